bhs_top: fourteenth build, from a clean build/ on the tenth partition's views
==============================================================================

The top RTL of review row R27 (the divider runs through a joint reset), the current flow,
and the partition of :doc:`dec_build_tenth` with its views written one corner a session
with the extracted parasitics read back (commit 7f91384). The machine had been replaced,
so ``build/`` was empty; after the partition's ``make dec-final`` and its sign-off, the
chain ran as ``make dec-views top-final`` (the top at ``THREADS=8``) with the partition's
databases held (``-o``), at commit e347fac, the flow of commit aa2c9a8. The thirteenth
build (the old views) was stopped at global route in an earlier session and a first
fourteenth on the R27 RTL was lost with that machine; neither is recorded further.

Stage times (``build/flow_top/logs/times.txt``)
-----------------------------------------------

::

    dec_views_slow 89 s 2277 MB     dec_views_fast 83 s 1896 MB    dec_views_typical 96 s 1890 MB
    1_synth 17 s                    2_floorplan 10 s               3_pdn 7 s        3_scan 8 s
    4_place 312 s 4669 MB           7_cts 316 s 1409 MB            7_cts_divider 67 s
    7_hold 69 s 1663 MB             7_hold_cross 31 s              7_hold_shift 42 s
    8_groute 1212 s 3637 MB         8_groute_hold_shift 75 s       8_groute_hold_cross 51 s
    8_groute_electrical 64 s        8_groute_hold_final 51 s
    9_route 3583 s 19304 MB         10_eco 179 s 3704 MB           10_finish 591 s 11904 MB
    11_gds 50 s 3063 MB

From the views to GDS: 7,003 s (117 min) of stages, 121 min of wall time with the final reports; the detailed route held 19.3 GB at 8 threads.

Global route
------------

The flow's reports (``reports/8_groute_slow.txt``, ``_fast.txt``; functional mode, one
corner a session):

- setup -34.8 ps at SS, tns -55.9 ps, on two clock-gate enables: ``u_fit/scan_offset[0]_reg``
  into ``_23115_/ENA`` and ``_23114_/ENA``. The launching register's clock arrives at
  720.2 ps and the gate's at 480.9 ps, so the gate check loses 239 ps of skew, and the
  path's 22 cells include three regular-Vt complex gates of 73 to 94 ps each;
- hold +10.0 ps at FF (the repair's margin), with no partition input among the worst
  paths: the LLR-input hold that the new views ask for (:doc:`top_route_eleventh`,
  249.2 ps at ``llr_data[48]`` at FF) was repaired here, where the old views hid it;
- no overflow on any layer (4.84% of resources), 480,016 um of wire; 558 short clock nets
  released to the signal layers; after the electrical pass no slew or capacitance pin.
  The twelfth top's leaf-buffer slews (up to 167.5 ps) did not appear.

Detailed route and ECO
----------------------

The router's violations by iteration::

    11349 3684 2721 911 722 403 326 165 125 111 105 29 21 7 7 7 0

The ECO stage (``logs/10_eco.log``; its session holds both corners and leaves scan_en
free, so its figures read worse than the reports') swapped 138 cells toward faster
thresholds for setup, one slew driver to SLVT and 8 buffers toward slower thresholds for
hold::

    routed: worst setup slack -233.4 ps, tns -169580.5 ps, worst hold slack -176.9 ps
    after the swaps: worst setup slack -59.1 ps, tns -1140.8 ps, worst hold slack -176.9 ps
    ECO: wire8141/A at 83.37 ps, driver wire8142 BUFx4f_ASAP7_75t_L to SLVT
    ECO: hold -5.9 ps from scan_in[181] to s_axil_rdata[18]_reg/SI in shift at fast
    ...
    ECO: 8 swaps toward a slower threshold for hold
    ECO: 138 masters swapped on the routed database

Final database, the flow's reports: setup +17.6 ps at SS (tns 0), hold +3.4 ps at FF
(``rank_rdata[30]_reg/D``).

Layout picture: ``runs/img/bhs_top_final_fourteenth.png``.

Sign-off
--------

``signoff run signoff/bhs_top.toml --only lock,design,bench,coverage,mutants,gatesim,size,
equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,lvs,
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,
faults,record --record -j 4 --out build/signoff/bhs_top`` (every check but DRC; with
``--only`` the run is no sign-off) took about 81 min from 06:19 (the routing item alone 4,918 s), after the partition's full
run of :doc:`dec_build_tenth` had passed::

    SIGNOFF FAIL bhs_top (not signed off): 25 passed; failed: gatesim, clocks; open: ir;
    not applicable: frozen, antenna, rebuilt, faults, record; not run: drc

From ``build/signoff/bhs_top/report.json``:

- slack passes (36 items): setup +17.6 ps at SS (``u_collect/last_served[0]_reg`` to
  ``u_collect/op_corrected[0]_reg/D``), hold +3.4 ps at FF (``u_rank/entry_score[0][30]_reg``
  to ``rank_rdata[30]_reg/D``), +23.3 ps at SS, both modes;
- electrical passes: worst data slew 76.2 ps at SS (``wire846/A``), every port buffered;
- gatesim: all 24 runs pass on the synthesized and the final netlist, from three random
  starts and from all ones (the eleventh top: 0 of 24). The check fails only on its
  pending row, which said it failed, and the row is now removed;
- clocks fails on port skew of ``clk``: 89.7 ps at SS against 55.55 ps
  (``port_beats[6]_reg/CLK`` at 636.1 ps, mean 546.4 ps, 10 of 363 port registers over),
  72.8 ps at TT and 64.6 ps at FF; ``ctl_clk`` 50.8 ps against 111.1 ps; clock slew 37.6 ps
  at TT on 4,053 pins. The stream port's slice hangs on a branch that leaves the trunk at
  (420.8, 130.7) um and runs about 120 um through four repeaters of the electrical repair
  (``net9285`` BUFx12f, ``net9284`` BUFx6f, ``wire9301`` BUFx6f, ``net9283`` BUFx12f) to
  ``clknet_leaf_13_clktrunk_logic_net_8_regs``, which global route then split into two
  BUFx16f, so its registers are clocked about 90 ps after the mean (a database query of
  the clock path, ``build/scratch``, not committed). Pending row ``bhs_top:clocks``;
- IR stays open on its ``tool:`` row: the command sets each partition's 0.1447 W on the
  instance again and reads 3.668% on VDD at ``u_dec1``'s centre and 4.278% on VSS at
  ``u_dec0``'s;
- levels passes (the partition's passing run on this GDS and RTL); LVS (wells: 0 n-wells without a tap), routing (0 violations, opens or shorts), grid,
  placement, macros, equivalence, RTL match, structure, crossings, SDC, constrained and
  exceptions pass; power 596.48 mW;
- bench 15 of 15, coverage 99.1% of lines and 98.2% of branches, mutants 27 of 30 and 19
  of 20 on control.

Own checks
----------

On this database and sign-off's parasitics (``make check-channels check-slvt-top
check-chains-top check-trunk-top check-transition-top-slow check-transition-top-fast
check-flat-timing`` beside the sign-off run, then ``make check-top-ir`` after its IR
item; a first ``check-top-ir`` beside that item was stopped by the kernel's
out-of-memory killer)::

    CHECK channels PASS 11.952..12.024 um, 0 of 5 channels off
    CHECK slvt_share PASS 10.1% of the bhs_top cells
    CHECK scan_chains PASS bhs_top: 184 chains, longest 267 flops, 0 faults
    CHECK clock_trunk FAIL bhs_top: 89.4% on M6 and M7
    CHECK clock_transition PASS bhs_top worst 41.2 ps at slow, 0 pins over 50 ps
    CHECK clock_transition PASS bhs_top worst 37.9 ps at fast, 0 pins over 50 ps
    CHECK flat_timing PASS setup WNS 6.5 ps TNS 0.0 ps at slow, hold WNS 3.4 ps TNS 0.0 ps at fast
    CHECK top_ir PASS VDD 0.620% at clkbuf_sram_1 (444.96, 118.53), VSS 0.614% at pins of u_dec1 (255.564, 159.003) (limit 1%)

``make sim-checks``::

    CHECK scan_shift_bhs_dec PASS 42 of 42 chains shift, 290 to 291 cycles, each equal to its flop count (12219 flops)
    CHECK scan_shift_bhs_top PASS 184 of 184 chains shift, 194 to 291 cycles, each equal to its flop count (52929 flops)
    CHECK reset_xprop_bhs_dec PASS 4 control outputs known at every clk cycle from 10 to 265 after the release in 1 reset sequence, all known from cycle -19
    CHECK reset_xprop_bhs_top PASS 12 control outputs known at every clk cycle from 10 to 265 after the release in 3 reset sequences, all known from cycle 10

Flat timing now agrees with sign-off on the views. On the eleventh top it read -38.8 ps
of hold into the LLR input registers, which the old fast view (written without the
extracted parasitics) hid; with the views of commit 7f91384 the top's hold repair met
those inputs at global route, and flat timing reads +3.4 ps, the same worst path as
sign-off (``rank_rdata[30]_reg/D``). The worst flat setup path is inside the partitions
(+6.5 ps at ``u_decN/u_synd/row_nonzero_q[8]_reg/D``), where the views time the
partition with its own setup figures. Every clock pin of the top, the partitions'
included through their views, is within 50 ps: the buffers that the tree stage now puts
at the clock mux's output and on the forwarded clock's port removed the eleventh top's
five pins at up to 76.6 ps. The trunk share rose from 87.0% to 89.4%; 471.6 of the 842.1
um off M6 and M7 lie on trunk nets under 20 um that global route releases to the signal
layers.

Hand-off
--------

``make handoff-top`` wrote 16 files to ``build/handoff/bhs_top`` from this database at
commit e347fac (manifest ``MANIFEST.txt``), and ``make handoff-dec`` 16 files for the
tenth partition. Trunk-layer report of the top (``bhs_top_trunk.txt``), first lines and
total::

    root                 stage  net                         driver                                    loads  um      M2   M3   M4   M5   M6   ...
    clk                  0      clk                         port                                      1      2.6     -    0.1  0.0  0.2  0.2
    clk                  1      clknet_0_clk                clkbuf_0_clk (BUFx16f_ASAP7_75t_SL)       2      1.5     0.4  1.2  -    -    -
    clk                  3      clktrunk_partitions_net_0   clktrunk_partitions_0 (BUFx16f_ASAP7_75t_SL)  1  71.9    -    0.2  0.1  1.1  0.2
    ...
    total                       390 nets                                                                 7913.9  156.0  254.2  196.4  235.3  3129.2  3942.8  89.4

that is 89.4% of 7,913.9 um on M6 and M7 against 90% (the eleventh top: 87.0%). The
partition's report (``bhs_dec_trunk.txt``) totals 93.2% of 9,396.8 um on M5 and M6 over
271 nets.
