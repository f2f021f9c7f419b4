bhs_top: fifteenth build, the mended RTL, the aged clock paths and channels under 12 um
========================================================================================

One change set for one layout: the top's RTL with reused wordlines counted by block, the
cut held write and the cut clear mended (commits 33cff56 to 1f12bff), the grade that ages
late clock paths as well as data at SS with 30 ps of setup uncertainty (commit b5be1b2),
and a floorplan whose channels are all at most 12 um (commits 7d4a38b, 3945a3a, and the
power grid of the moved north row in commit b3ed334). It was built with ``make
top-final`` at 8 threads on the eleventh partition's views (:doc:`dec_build_eleventh`),
from an empty ``build/flow_top``.

Two starts stopped early and were mended before this run. The floorplan's new check of
the placed channels read the partitions' boxes with a wrong method (``Invalid method``,
floorplan.tcl line 106). Then the placement stage's supply check stopped on PSM-0069:
72 M6 supply pins of ``u_dec2`` and ``u_dec3`` were unconnected. With the horizontal
channel at 11.880 um the north row sits 0.144 um lower than before, and the M8 pattern,
fixed in absolute coordinates, then covered the places of the stacked vias to those
pins. The grid script now moves each row's M8 pattern with the row's pins
(``partition_u_dec2: M8 pattern moved -0.144 um with the row``), and both supplies
checked connected on the new grid before placement ran again.

Floorplan (``logs/2_floorplan.log``)::

    channel u_dec0 to u_dec1: 11.976 um
    channel u_dec2 to u_dec3: 11.976 um
    channel u_dec0 to u_dec2: 11.880 um
    channel u_dec1 to u_dec3: 11.880 um
    channel u_dec3 to the notch: 11.892 um

Stage times (``build/flow_top/logs/times.txt``)
-----------------------------------------------

::

    dec_views_slow 128 s     dec_views_fast 110 s     dec_views_typical 102 s
    1_synth 24 s             2_floorplan 15 s         3_pdn 6 s          3_scan 8 s
    4_place 391 s 4688 MB    7_cts 435 s              7_cts_divider 68 s
    7_hold 81 s              7_hold_cross 26 s        7_hold_shift 37 s
    8_groute 1808 s          8_groute_hold_shift 59 s 8_groute_hold_cross 54 s
    8_groute_electrical 69 s 8_groute_hold_final 50 s
    9_route 2388 s 20462 MB  10_eco 216 s             10_finish 667 s 11887 MB
    11_gds 66 s

From the views to GDS: 6,706 s (112 min) of stages, and 308 s more for the final reports
and the picture. The typical view was written after the run, when sign-off asked for it
(``make top-final`` does not build it).

Global route
------------

A session of the slow corner on ``8_groute.odb`` (functional mode, the flow's procedures;
the stage's own log line reads both corners and the free scan enable)::

    _28113_/ENA (ICGx4_ASAP7_75t_L)      1571.44 1633.40  -61.96 (VIOLATED)
    hist_ce_reg/D (SDFHx4_ASAP7_75t_L)   1725.65 1762.78  -37.13 (VIOLATED)
    u_collect/op_hist_reg/D              1725.41 1741.07  -15.66 (VIOLATED)
    _28111_/ENA (ICGx3_ASAP7_75t_L)      1604.82 1617.63  -12.80 (VIOLATED)

and hold +10.4 ps at FF. No overflow on any layer (5.18% of resources), 516,812 um of
wire; 547 short clock nets route as signals. The two worst paths start at
``clear_request_reg`` in the control domain (clock at 663.9 ps) and pass two hold
buffers (245 ps) before the collector's start logic, which now also reads the
clear's core-side flag, and end at the histogram macro's clock gate, whose clock
arrives at 484.7 ps.

Detailed route and ECO
----------------------

The router's violations by iteration::

    9447 1893 1051 27 5 5 0

The ECO stage (``logs/10_eco.log``; its session holds both corners and leaves scan_en
free, so its figures read worse than the reports') swapped 214 cells toward faster
thresholds for setup, and found no slew pin and no hold path to mend::

    routed: worst setup slack -362.1 ps, tns -406125.6 ps, worst hold slack -135.1 ps
    after the swaps: worst setup slack -166.9 ps, tns -34803.8 ps, worst hold slack -135.1 ps
    ECO: 0 swaps toward a slower threshold for hold
    ECO: 214 masters swapped on the routed database

Final database, the flow's reports (``reports/final_slow.txt``, ``final_fast.txt``):
setup -21.6 ps at SS, tns -44.3 ps, on four endpoints, and hold +8.4 ps at FF
(``u_dist/beat_samples[16]_reg``)::

    u_fit/scan_offset[1]_reg  -> _28111_/ENA (ICGx3)   -21.6
    clear_request_reg         -> _28113_/ENA (ICGx4)   -15.3
    u_fit/scan_offset[1]_reg  -> _28110_/ENA (ICGx3)    -6.5
    clear_request_reg         -> hist_ce_reg/D          -0.8

The clock-gate paths are those of the fourteenth top's global route (launch clock at
677.4 ps, the gate's at 463.8 ps), which closed there after routing. With the launch
branch now aged by 4% over its whole length they keep 21.6 ps of the loss. The path
still holds ten LVT and RVT cells (six wire buffers, OR3x1, AOI22x1, XNOR2x2 and
OR2x2), which the ECO's repair in its session of both corners did not swap.

Layout picture: ``runs/img/bhs_top_final_fifteenth.png``.

Sign-off
--------

``signoff run signoff/bhs_top.toml --only`` every check but DRC ``--record -j 6 --out
build/signoff/bhs_top`` (with ``--only`` the run is no sign-off) took 4,896 s, the
routing item the longest. A first start beside the CI run was stopped at about 5 min by
the kernel's out-of-memory killer (a 9.8 GB Python process) and was started again alone::

    SIGNOFF FAIL bhs_top (not signed off): 24 passed; failed: slack, clocks, levels;
    open: ir; not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

From ``build/signoff/bhs_top/report.json``:

- slack fails setup at SS in functional mode: -21.6 ps at ``_28111_/ENA`` from
  ``u_fit/scan_offset[1]_reg``, 4 of 11,203 endpoints, -44.3 ps in all (pending row
  ``bhs_top:slack``); hold passes, +8.4 ps at FF and +18.0 ps at SS, in both modes;
- clocks fails only on its pending row: port skew is 42.9 ps at SS against 55.55 ps
  (the fourteenth top read 89.7 ps), clock slew 33.8 ps, so the row ``bhs_top:clocks``
  goes;
- levels fails because the partition's own report says FAIL (its slew pins; pending
  row ``bhs_top:levels``);
- IR stays open on its ``tool:`` row: 3.910% on VDD at ``u_dec3``'s centre and 4.275%
  on VSS at ``u_dec0``'s;
- electrical passes (worst data slew 77.5 ps at SS, ``hist_wdata[188]_reg/D``); LVS,
  routing (0 violations), grid, placement, macros, equivalence, the RTL match,
  structure, crossings, SDC, constrained and exceptions pass; power 597.5 mW, 33,972
  placed cells, 457,476 um of wire;
- gate-level simulation 24 of 24, bench 15 of 15, coverage and mutants pass.

``--record`` rewrote the top's rows of ``runs/signoff.csv``.

Own checks
----------

On this database and sign-off's parasitics (``make check-channels check-slvt-top
check-chains-top check-trunk-top check-transition-top-slow check-transition-top-fast
check-flat-timing``, then ``make check-top-ir`` after sign-off's IR item)::

    CHECK channels PASS 11.880..11.976 um, 0 of 5 channels off
    CHECK slvt_share PASS 10.3% of the bhs_top cells
    CHECK scan_chains PASS bhs_top: 184 chains, longest 292 flops, 0 faults
    CHECK clock_trunk FAIL bhs_top: 89.8% on M6 and M7
    CHECK clock_transition PASS bhs_top worst 46.0 ps at slow, 0 pins over 50 ps
    CHECK clock_transition PASS bhs_top worst 33.1 ps at fast, 0 pins over 50 ps
    CHECK flat_timing FAIL setup WNS -21.6 ps TNS -44.3 ps at slow, hold WNS 5.9 ps TNS 0.0 ps at fast
    CHECK top_ir PASS VDD 0.766% at pins of u_dec2 (196.02, 270.993), VSS 0.614% at pins of u_dec1 (255.516, 159.003) (limit 1%)

``make sim-checks``::

    CHECK scan_shift_bhs_dec PASS 42 of 42 chains shift, 290 to 291 cycles, each equal to its flop count (12219 flops)
    CHECK scan_shift_bhs_top PASS 184 of 184 chains shift, 290 to 292 cycles, each equal to its flop count (53520 flops)
    CHECK reset_xprop_bhs_dec PASS 4 control outputs known at every clk cycle from 10 to 265 after the release in 1 reset sequence, all known from cycle -19
    CHECK reset_xprop_bhs_top PASS 12 control outputs known at every clk cycle from 10 to 265 after the release in 3 reset sequences, all known from cycle 10

``make own-checks-negative`` passed: every check failed on its broken input, the channel
check at 12.050 um (``u_dec0 to u_dec1: 12.050 um across x (off)``), and passed on the
stand-in (11.940 um). The trunk is 19.5 um short of 90% (381 nets, 8,436.5 um). Flat
timing agrees with sign-off on the setup miss; its hold (+5.9 ps) is 2.5 ps below
sign-off's on the views, inside the partitions.

``make handoff-dec`` and ``make handoff-top`` wrote 16 files each to ``build/handoff``
from the eleventh partition and this database.

Not run: the top's DRC (about 3 hours), so its pending row stays.
