bhs_top: sixteenth build, reports counted in the block of their codeword
=========================================================================

One change set for one layout: the collector takes a report's block from its codeword
(commits 4c43b0c to 49e5e5a). Histogram words change blocks only at the distributor's
block start, so a late extra report adds to its own block's record, and the reports of
codewords taken before a statistics clear are dropped. The change adds the
distributor's block-start pulse, its pending flag and a pulse a decoder for each
codeword taken, and in the collector a 4-bit count of codewords in flight on each
decoder with the count of them still owed at the last clear, and a second flag a
wordline for HIST writes made for the next block. The flags of fitted wordlines and
their counter go. Constraints, flow and floorplan are those of the fifteenth build
(:doc:`top_route_fifteenth`). It was built with ``make top-final`` at 8 threads on the
eleventh partition's views (:doc:`dec_build_eleventh`), from the fifteenth build's
``build/flow_top`` with every stage rerun, since synthesis changed.

Synthesis gives 18,212 cells (6,740 um2) against 17,771 (6,703 um2) of the fifteenth
build. The floorplan places the same channels::

    channel u_dec0 to u_dec1: 11.976 um
    channel u_dec2 to u_dec3: 11.976 um
    channel u_dec0 to u_dec2: 11.880 um
    channel u_dec1 to u_dec3: 11.880 um
    channel u_dec3 to the notch: 11.892 um

Stage times (``build/flow_top/logs/times.txt``)
-----------------------------------------------

::

    1_synth 25 s             2_floorplan 16 s         3_pdn 7 s          3_scan 7 s
    4_place 332 s 4780 MB    7_cts 367 s              7_cts_divider 71 s
    7_hold 69 s              7_hold_cross 23 s        7_hold_shift 39 s
    8_groute 1733 s          8_groute_hold_shift 61 s 8_groute_hold_cross 51 s
    8_groute_electrical 66 s 8_groute_hold_final 46 s
    9_route 2525 s 20139 MB  10_eco 197 s             10_finish 614 s 11884 MB
    11_gds 56 s

From synthesis to GDS: 6,305 s (105 min) of stages, and 274 s more for the final
reports and the picture. The partition's GDS was streamed again from its unchanged
final database on the way.

Global and detailed route
-------------------------

No overflow on any layer at the final global route (5.29% of resources), 525,866 um of
wire. The router's violations by iteration::

    10144 2516 1356 184 45 25 1 0

The ECO stage (``logs/10_eco.log``, its session of both corners with scan_en free)
swapped 121 cells toward faster thresholds, four of them the drivers of slew pins,
all hold buffers (``HB4xp67``)::

    routed: worst setup slack -375.3 ps, tns -446838.7 ps, worst hold slack -104.2 ps
    after the swaps: worst setup slack -187.2 ps, tns -81599.2 ps, worst hold slack -104.2 ps
    ECO: wire2193/A at 110.72 ps, driver hold15155 HB4xp67_ASAP7_75t_R to SLVT
    ECO: 121 cells swapped

Final database, the flow's reports (``reports/final_slow.txt``, ``final_fast.txt``):
setup -25.5 ps at SS, tns -52.9 ps, and hold +6.6 ps at FF::

    u_fit/scan_offset[2]_reg -> _28984_/ENA (ICGx5)    -25.5
    u_fit/scan_offset[2]_reg -> _28980_/ENA            -20.6
    u_collect/slice[0]_reg   -> hist_wdata[202]_reg/D   -6.8
    clear_request_reg        -> u_rank/u_list_gate      -0.1

The fitter's clock-gate paths are those of the fifteenth build: the launching register
is clocked at 700.1 ps and the gate at 450.3 ps, so the path has 250 ps less than a
period before the 30 ps of uncertainty, and the end-of-life derate ages the whole
launch branch.

Layout picture: ``runs/img/bhs_top_final_sixteenth.png``.

Sign-off
--------

``signoff run signoff/bhs_top.toml --only`` every check but DRC ``--record -j 6 --out
build/signoff/bhs_top`` (with ``--only`` the run is no sign-off) took 5,419 s, the
routing item the longest; DRC ran beside it in a run of its own (``--only drc -j 2 --out
build/signoff/bhs_top_drc``)::

    SIGNOFF FAIL bhs_top (not signed off): 25 passed; failed: clocks; open: slack, levels;
    not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

- slack stays open on its pending row: setup -25.5 ps at SS in functional mode, at
  ``_28984_/ENA`` from ``u_fit/scan_offset[2]_reg``, 4 of 11,261 endpoints, -52.9 ps
  in all; hold passes, +6.6 ps at FF in both modes;
- clocks fails on two items that passed on the fifteenth build::

      fail port_skew/func/SS/clk: 0.066552 ns (at most 0.05555), soft_valid_reg/CLK at 0.6642,
        mean 0.5977; 8 of 365 port registers over
      fail slew/func/TT: 57.497 ps (at most 50), u_soft_slice/skid_valid_reg/CLK; 1 of 4673 pins over

  The tree builder hung the port register ``u_soft_slice/skid_valid_reg`` on
  ``clkbuf_2_1_0_clktrunk_logic_net_10_regs_split_1_net``, a branch net of 185.7 um
  driven by a ``BUFx16f`` whose other seven loads are leaf buffers, so it sees the
  branch's slew; the leaf buffer ``clkbuf_leaf_24`` on the same net reads 63.2 ps at SS
  in our own clock check. A new pending row holds both figures;
- levels stays open: ``bhs_dec: no run of its own has judged this GDS``. The top's
  ``make`` had run the partition's fill stage and stream again, since a date in its
  chain was newer, and wrote a byte-identical ``final.odb`` and ``final.def`` but a new
  GDS. The partition's sign-off was then run again on it (below);
- electrical passes, as do LVS, routing (0 violations), grid, placement, macros,
  equivalence, the RTL match, structure, crossings, SDC, constrained, exceptions,
  power (18.61 mW for the top's own cells, 466,870 um of wire), the gate-level
  simulation (24 of 24), bench (15 of 15), coverage and mutants;
- IR passed at 0.64% on VDD and 0.51% on VSS, but its script gave ``u_dec0`` to
  ``u_dec3`` 0.0 W, where the fifteenth build's gave each 0.1447 W, the partition's
  power from its sign-off report. With the levels link broken the partitions drew no
  current, so this pass measures the top's own cells alone. The power figure of that
  run (18.61 mW, also in ``runs/signoff.csv``) leaves them out too.

After the partition's sign-off was run again on its current GDS (``SIGNOFF OPEN
bhs_dec``, 27 passed, electrical open on its pending row, 2,341 s at -j 4), ``signoff
run signoff/bhs_top.toml --only power,ir,levels -j 4 --out build/signoff/bhs_top_ir``
took 1,366 s::

    PASS  power        3 of 3 items passed, 342 s
            note: each bhs_dec counts with the 144.7 mW of its own run
    FAIL  ir           0 of 2 items passed, 1366 s
            fail drop/VDD: 3.9103 % (at most 1), 27.4 mV at u_dec3 (312.216, 327.693)
            fail drop/VSS: 4.2753 % (at most 1), 29.9 mV at u_dec0 (101.52, 113.103)
    OPEN  levels       0 of 1 items passed, 0 s
            fail bhs_dec: build/signoff/bhs_dec/report.json says OPEN
    figures: power_mw=597.59

The drop is the fifteenth build's to the last digit, at the partitions' centres, where
the command draws each partition's whole current, so the ``tool:`` row stays. The levels
row now reads the partition's open electrical item.

``--record`` rewrote the top's rows of ``runs/signoff.csv``.

DRC ran in a run of its own beside the others (``--only drc -j 2``, 13,531 s)::

    FAIL  drc          3 of 4 items passed, 13531 s
            fail pending/*: nothing fails under the pending row bhs_top:drc: remove the row
            note: the deck ran on 639 of the die's 3195 windows; --seed draws others
            note: 224341 markers lie in 17 rules that stock blocks break too, and are not judged

Every rule item passes, so the M7.W.2 breaks of the third top are gone with the 0.63 um
via pads of commit 61d5b5c, and the pending row was removed.

Own checks
----------

On this database and sign-off's parasitics (``make check-channels check-slvt-top
check-chains-top check-trunk-top check-transition-top-slow check-transition-top-fast
check-flat-timing``, ``make sim-checks``, then ``make check-top-ir`` after the partition's
second sign-off)::

    CHECK channels PASS 11.880..11.976 um, 0 of 5 channels off
    CHECK slvt_share PASS 9.6% of the bhs_top cells
    CHECK scan_chains PASS bhs_top: 184 chains, longest 293 flops, 0 faults
    CHECK clock_trunk FAIL bhs_top: 86.5% on M6 and M7
    CHECK clock_transition FAIL bhs_top worst 63.2 ps at slow, 4 pins over 50 ps
    CHECK clock_transition FAIL bhs_top worst 56.7 ps at fast, 2 pins over 50 ps
    CHECK flat_timing FAIL setup WNS -25.5 ps TNS -52.9 ps at slow, hold WNS 5.9 ps TNS 0.0 ps at fast
    CHECK scan_shift_bhs_top PASS 184 of 184 chains shift, 290 to 293 cycles, each equal to its flop count (53549 flops)
    CHECK reset_xprop_bhs_top PASS 12 control outputs known at every clk cycle from 10 to 265 after the release in 3 reset sequences, all known from cycle 10
    CHECK top_ir PASS VDD 0.766% at pins of u_dec2 (196.02, 270.993), VSS 0.614% at pins of u_dec1 (255.516, 159.003) (limit 1%)

The clock pins over 50 ps are the leaf buffer ``clkbuf_leaf_24_clktrunk_logic_net_10_regs``
and the port register on the 185.7 um branch net, and at SS two more leaf buffers
(``clkbuf_0__15548_/A`` 55.3 ps, ``clkbuf_leaf_19_clktrunk_logic_net_10_regs/A``
51.3 ps). The trunk lost 3.3 points against the fifteenth build: 1,130.5 um of its
8,347.5 um lie off M6 and M7, 402.7 um of them on M5 and 353.8 um on M4. The partition's
own checks were not run again, since its database is byte-identical to the eleventh
build's.

Not changed under this build's change set, and open: the setup miss on the fitter's
gates, the clock pins and port skew, and the trunk. A scripted ECO on the routed
database (threshold swaps on the four setup paths in a session of the slow corner, the
port registers moved to nearby leaf nets) is the next step for the first two.
