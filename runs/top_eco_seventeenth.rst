bhs_top: seventeenth build, a clock gate's root buffer moved halfway to its gate
================================================================================

On the sixteenth top with the clock-tree ECO (:doc:`top_eco_sixteenth`) one clock pin
read over the 50 ps clock limit at SS: ``clkbuf_0__15548_/A``, the root buffer of the
fitter's gate ``_28984_``, at 50.8 ps in ``checks/clock_transition.py``, while
sign-off's electrical check passed. The tree builder had
put that buffer at the centre of its subtree, about 90 um of wire from the gate, which
sits by its enable logic.

The clock ECO (``flow/top/clock_eco.tcl``) now moves a gate's root buffer halfway to the
gate when its input is still over the 45 ps aim after the gate's swap to SLVT and it lies
40 um or more from the gate, so that gate and buffer each drive half the wire. The first
version put the buffer beside the gate. A trial on this build's ECO input with placement
parasitics (which read 2 to 8 ps above the extracted ones on the three root pins) showed
that it would have given the loads of ``clknet_0_u_rank/list_clk`` 67 to 78 ps, so that
run was stopped and the rule changed::

    extracted  clkbuf_0__15548_/A 54.0   clkbuf_0__15510_/A 49.8   clkbuf_0_u_rank/list_clk/A 47.1
    placement  clkbuf_0__15548_/A 56.4   clkbuf_0__15510_/A 57.7   clkbuf_0_u_rank/list_clk/A 55.0
    halfway, placement parasitics:
      clkbuf_0__15548_/A 28.1, its loads 21.3 and 21.9
      clkbuf_0__15510_/A 24.7, its loads 25.4 and 26.0

The machine had been replaced and ``build/`` was empty, so the whole build ran again with
``make top-final`` at 8 threads, on the twelfth partition build
(:doc:`dec_build_twelfth`) and the sixteenth top's scripts otherwise. Its database is not
the sixteenth's (the ECO's input read -2.8 ps of setup where the sixteenth's read -25.5
ps), though the tree names and the ECO's moves are the same.

What the ECO did (``build/flow_top/logs/10_clock.log``)::

    clock ECO input: worst setup slack -2.8 ps, tns -2.8 ps, worst hold slack 26.4 ps
    clock ECO: u_soft_slice\/skid_valid_reg/CLK from branch clkbuf_2_1_0_clktrunk_logic_net_10_regs_split_1_net
      to leaf clknet_leaf_24_clktrunk_logic_net_10_regs (44.7 um to its nearest register)
    clock ECO: _15510_ 49.8 ps at its loads, gate _28946_ ICGx5_ASAP7_75t_L to SLVT
    clock ECO: root buffer clkbuf_0__15510_ BUFx16f_ASAP7_75t_SL at 45.5 ps, 90.0 um from gate _28946_, moved halfway to it
    clock ECO: _15548_ 54.0 ps at its loads, gate _28984_ ICGx5_ASAP7_75t_L to SLVT
    clock ECO: root buffer clkbuf_0__15548_ BUFx16f_ASAP7_75t_SL at 49.2 ps, 88.2 um from gate _28984_, moved halfway to it
    clock ECO: u_rank\/list_clk 47.1 ps at its loads, gate u_rank\/u_list_gate\/u_cell ICGx5_ASAP7_75t_R to SLVT
    clock ECO: 3 clock gates to SLVT, 2 root buffers halfway to their gates, 0 buffers sized up, 2 twin buffers
    clock ECO: 31 trunk nets to route again on M6 and M7

The detailed route from the guides ran eight iterations (9696, 2116, 1278, 62, 5, 4, 4, 0
violations), and no antenna remained. The setup step then read +5.6 ps at SS in the
functional mode, and its hold sessions found ``u_soft_slice/skid_valid_reg/SI`` at
-4.8 ps at FF, with no cell on the path left to swap (its hold buffer ``hold11350`` is
already an HB4xp67 on the regular threshold).

Stage times (``build/flow_top/logs/times.txt``): synthesis to routed database 5,351 s
(89 min), then::

    10_eco 128 s    10_clock 2205 s 22139 MB    10_eco_setup 101 s
    10_finish 573 s    11_gds 44 s

Layout picture: ``runs/img/bhs_top_final_seventeenth_eco.png``.

Sign-off
--------

Only part of sign-off was run on this build, in two runs side by side at -j 4 (``--only
electrical,slack,clocks,parasitics,corners --out build/signoff/bhs_top`` and ``--only
power,ir,levels,lvs,routing --out build/signoff/bhs_top_b``), without ``--record``. The
second run was stopped by the kernel's out-of-memory killer after LVS and power, when a
CI run was started beside it, so it wrote no report and IR, levels and routing were not
judged on this build::

    FAIL  electrical   11 of 13 items passed, 1021 s
            fail slew/func/SS: 2 pins over; worst wire8806/A 0.09732 ns (at most 0.08), hold14956/Y 0.09703 ns (at most 0.08)
            fail slew/shift/SS: 2 pins over; worst wire8806/A 0.09732 ns (at most 0.08), hold14956/Y 0.09703 ns (at most 0.08)
    PASS  parasitics   3 of 3 items passed, 1022 s
    OPEN  slack        34 of 36 items passed, 1022 s
            fail hold/func/FF: -0.00478 ns (at least 0), u_dist/beat_samples[53]_reg/QN to u_soft_slice/skid_valid_reg/SI;
              1 of 11259 endpoints miss
            fail hold/shift/FF: the same path
    PASS  corners      11 of 11 items passed, 1022 s
    FAIL  clocks       13 of 14 items passed, 1344 s
            pass port_skew/func/SS/clk: 0.052867 ns (at most 0.05555), u_soft_slice/skid_valid_reg/CLK at 0.64, mean 0.5871;
              0 of 365 port registers over
            pass slew/func/TT: 37.386 ps (at most 50), u_soft_slice/skid_valid_reg/CLK; 0 of 4673 pins over
            fail pending/*: nothing fails under the pending row bhs_top:clocks: remove the row
    PASS  lvs          7 of 7 items passed, 1161 s
    PASS  power        3 of 3 items passed, 1320 s

Setup passes at every corner and mode, and so does port skew, whose pending row was
then removed. The two slew pins over the 80 ps data limit are on
one net of the routed database: the hold buffer ``hold14956`` (HB4xp67) drives
``wire8806`` over a long wire, 135.0 ps at its input before the flow's ECO stage put the
buffer on SLVT. The hold miss is that of the register that the ECO moves off its branch
net: it is now clocked 89 ps after its scan predecessor ``u_dist/beat_samples[53]_reg``.
Not run on this build: lock, design, bench, coverage, mutants, the gate-level simulation,
size, equivalence, the RTL match, structure, crossings, placement, macros, grid, antenna,
SDC, constrained, exceptions, rebuilt, goals, faults and DRC; not judged: IR, levels and
routing. The flow's detailed route ended with 0 violations and no antenna.

Own checks
----------

On this database and sign-off's SPEF (``make check-transition-top-slow
check-transition-top-fast check-trunk-top check-slvt-top check-channels
check-chains-top``)::

    CHECK clock_transition PASS bhs_top worst 46.0 ps at slow, 0 pins over 50 ps
    CHECK clock_transition PASS bhs_top worst 38.0 ps at fast, 0 pins over 50 ps
    CHECK clock_trunk FAIL bhs_top: 87.0% on M6 and M7
      bhs_top: 376 trunk nets of 842 clock nets, 8651.4 um routed
      M2 151.1 um, M3 227.5 um, M4 338.0 um, M5 404.8 um, M6 3721.3 um, M7 3808.7 um
    CHECK slvt_share PASS 9.7% of the bhs_top cells
    CHECK channels PASS 11.880..11.976 um, 0 of 5 channels off
    CHECK scan_chains PASS bhs_top: 184 chains, longest 293 flops, 0 faults

The clock pins at SS from the transition check's log::

    clkbuf_0__15548_/A 24.3 ps    clkbuf_0__15510_/A 20.8 ps    clkbuf_0_u_rank/list_clk/A 35.9 ps
    u_soft_slice/skid_valid_reg/CLK 46.0 ps (the worst)

Not run on this build: flat timing, the scan-shift simulation, the reset check and the
top grid's own drop.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - limit
     - sixteenth top with the ECO
     - seventeenth top with the ECO
   * - own clock pins, SS and FF
     - 50 ps
     - 50.8 ps (``clkbuf_0__15548_/A``) and 39.0 ps
     - 46.0 ps (``u_soft_slice/skid_valid_reg/CLK``) and 38.0 ps
   * - ``clkbuf_0__15548_/A`` at SS
     - 50 ps
     - 50.8 ps
     - 24.3 ps
   * - sign-off data slew at SS
     - 80 ps
     - passes
     - 2 pins over, 97.3 ps
   * - setup at SS, hold at FF
     - 0
     - -4.3 ps, +3.8 ps
     - passes, -4.8 ps
   * - sign-off port skew, SS, functional mode
     - 55.55 ps
     - 61.3 ps
     - 52.9 ps
   * - clock trunk on M6 and M7
     - 90%
     - 88.1%
     - 87.0%
