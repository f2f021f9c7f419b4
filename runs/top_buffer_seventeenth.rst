bhs_top: seventeenth build with the buffer ECO
==============================================

The seventeenth top with the clock-tree ECO (:doc:`top_eco_seventeenth`) failed hold at
FF by 4.8 ps on ``u_soft_slice/skid_valid_reg/SI`` behind a hold buffer already on the
regular threshold, and the 80 ps data slew limit at SS on one net (97.3 ps at
``wire8806/A``, driven by the hold buffer ``hold14956``, an HB4xp67 already on SLVT); its
clock trunk read 87.0% on M6 and M7 against 90%. The ECO stages mended hold and slew by
threshold swaps alone, which keep every wire.

The new buffer ECO (``flow/eco_buffer.tcl`` and ``flow/eco_reroute.tcl``, commits c915a8f
and 8e338a2, ``make top-buffer``) runs on the seventeenth top's ECO database
(``10_eco.odb``) and writes ``10_buffer.odb``, which fill reads. Stages 1 to 10_eco are the
seventeenth build's, made on the twelfth partition's views; the buffer ECO and everything
after it ran on the views of the twelfth partition with its own buffer ECO
(:doc:`dec_buffer_twelfth`), whose interface timing we did not compare with the old
views'. A ``make`` from a clean checkout runs the top from synthesis on the new views,
and would give a database of its own. Threads: 8.

What the ECO did (``build/flow_top/logs/10_buffer.log``)::

    ECO: hold -4.8 ps at u_soft_slice/skid_valid_reg/SI in func at fast   (and in shift)
    ECO: hold 3.9 ps at u_collect/beat_data[11]_reg/SI in func at fast    (and in shift)
    ECO: hold -4.8 ps at u_soft_slice/skid_valid_reg/SI: eco_hold_114997 HB1xp67 at (456.43, 241.24),
      hold slack up 10.5 ps for 8.8 ps wanted, setup slack 858.0 ps (885.2 before)
    ECO: hold 3.9 ps at u_collect/beat_data[11]_reg/SI: eco_hold_214998 HB1xp67 at (483.32, 191.01),
      hold slack up 12.3 ps for 0.1 ps wanted, setup slack 947.7 ps (976.0 before)
    ECO: 4 data nets over 75.0 ps at SS
    ECO: net14939 over the aim ({wire8806/A 97.32} {hold14956/Y 97.03}), driver hold14956 HB4xp67_ASAP7_75t_SL,
      22.1 um: repeater eco_slew_314999 BUFx4f at (245.23, 223.64) for 1 of its 1 loads, their setup slack 623.7 ps before
    ECO: net6722 over the aim ({_19711_/B2 76.81}), driver wire6738 BUFx6f_ASAP7_75t_L to SLVT, then 71.6 ps
    ECO: net2752 over the aim (_27644_/A1 76.77 and two more), driver wire2768 BUFx6f_ASAP7_75t_L to SLVT, then 71.1 ps
    ECO: net9794 over the aim ({wire9810/A 75.73}), driver wire9811 BUFx4f_ASAP7_75t_SL, 72.1 um:
      repeater eco_slew_415000 BUFx8 at (413.02, 186.95) for 1 of its 1 loads, their setup slack 309.2 ps before

A short net of one or two loads whose driver already is on SLVT is slow for the driver's
weakness (here a delay cell), so its repeater goes a tenth of the way from the driver; a
first version put it halfway, where the HB4xp67 would still have driven half the wire and
the repeater's input. Legalisation moved the four new cells by 3.8 um in all and no other
cell.

The route (``build/flow_top/logs/10_reroute.log``) first routed the eight touched nets
globally on M2 to M7, then took the wires off the 19 trunk nets whose pins span 20 um or
more and which had 4 um or more of wire off M6 and M7, and routed those (with the touched
nets, whose guides were then put back) with the global router's signal layers set to M6
and M7. In a trial on this build's ECO database, with the signal layers M2 to M7 and the
clock layers M6 and M7, the same router had given 49 such trunk nets 1,050 um of M4 and M5
guide (``clknet_2_1__leaf_u_rank/list_clk`` 72 um of M4 and 58 um of M5), with or without
the SDC loaded; with the signal layers set to M6 and M7, 607 um, the pin stacks alone. Its
first run stopped in the detailed route with DRT-0255 (no path to pins below M6 on
``net4478``, ``net507`` and four more), as the detailed router takes its layers from the
same setting; the script now sets the level's layers again before it. The detailed route
from the guides, every signal wire removed, ran 9363, 2137, 1324, 43, 13, 8, 8 and 0
violations, and no antenna remained.

Trunk nets before and after (``checks/clock_trunk.py --report``), um off M6 and M7 of the
net's routed length::

    clknet_2_1__leaf_u_rank/list_clk                            86.2 of 100.1   3.4 of 99.1
    clkbuf_2_0_0_clktrunk_logic_net_10_regs_split_1_net         67.1 of 130.1   2.5 of 131.0
    delaynet_70_clk                                             67.1 of 120.6   2.0 of 119.6
    delaynet_24_clk                                             58.2 of 65.2    7.3 of 65.6
    clkbuf_2_1_0_clktrunk_logic_net_10_regs_split_1_twin_net    31.9 of 67.5    1.3 of 67.7
    clktrunk_logic_net_9                                        30.4 of 48.8    0.7 of 46.1
    delaynet_25_clk                                             27.7 of 39.3    0.9 of 38.9
    clkbuf_0_ctl_clk_regs_split_1_net                           18.8 of 72.0    3.2 of 72.7
    all 376 trunk nets                                        1123.4 of 8651.4  725.5 of 8656.0

The largest share left off the clock layers lies on short trunk nets, which stay on the
signal layers: ``clknet_leaf_13_ctl_clk`` 17.9 of 17.9 um, ``clknet_0__15532_`` 17.5 of
17.6 um.

The flow's own final reports: setup +6.9 ps at SS, hold +4.2 ps at FF.

Stage times (``build/flow_top/logs/times.txt``)::

    10_buffer 84 s 2397 MB    10_reroute 2342 s 21049 MB    10_finish 597 s 11857 MB    11_gds 51 s

Layout picture: ``runs/img/bhs_top_final_seventeenth_buffer.png``.

Sign-off
--------

``signoff run signoff/bhs_top.toml --only`` every check but DRC ``--record -j 4 --out
build/signoff/bhs_top`` on commit 8e338a2, with the pending rows ``bhs_top:slack``,
``bhs_top:electrical``, ``bhs_top:levels`` and ``clock_trunk_bhs_top`` taken out first
(each of their items passed), and DRC in a run of its own beside it (``--only drc -j 4
--out build/signoff/bhs_top_drc``). Nothing else ran beside the two but our own checks
of the partition::

    SIGNOFF PARTIAL bhs_top (not signed off): 27 passed; open: ir; not applicable: frozen, antenna,
    rebuilt, faults, record; not run: drc    (5,158 s at -j 4)

    PASS  slack        36 of 36 items passed
            setup/func/SS +6.946 ps, u_fit/scan_offset[0]_reg/QN to _28980_/ENA
            hold/func/FF and hold/shift/FF +4.2 ps, u_rank/entry_block[0][8]_reg/QN to rank_rdata[8]_reg/D
            hold at SS +23.7 ps, at TT +14.1 ps (u_fit/three_d[4]_reg/QN to u_fit/curvature[5]_reg/SI)
    PASS  electrical   13 of 13 items passed
            slew/func/SS: 0 pins over; worst hist_wdata[168]_reg/D 0.0755 ns (at most 0.08)
    PASS  clocks       13 of 13 items passed
            port_skew/func/SS/clk: 0.052808 ns (at most 0.05555), u_soft_slice/skid_valid_reg/CLK
            slew/func/TT: 37.368 ps (at most 50)
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 3.9074 % (at most 1), 27.4 mV at u_dec3 (312.216, 327.693)
            fail drop/VSS: 4.2721 % (at most 1), 29.9 mV at u_dec0 (101.52, 113.103)
    PASS  routing      6 of 6 items passed (0 of 35165 signal nets open, 0 violations)
    PASS  levels       1 of 1 items passed (build/signoff/bhs_dec/report.json says PASS)
    PASS  goals        2 of 2 items passed (codeword interval 569, at most 630)

Passed as well: lock, size (16,933 cells, buffers and ties aside), design, structure,
equivalence, bench (15 of 15), coverage (99.1% of lines, 98.3% of branches), the
gate-level simulation (24 of 24), placement, the RTL match, power (597.2 mW), mutants (26
of 30, 18 of 20 on control), LVS, grid, crossings, parasitics, corners, macros,
exceptions, constrained and SDC. The IR item reads each partition's whole current at one
node, as on the earlier builds, and stays the ``tool:`` row of ``signoff/pending``.

DRC in its own run (7,051 s at -j 4)::

    PASS  drc          3 of 3 items passed, 7051 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x64
            note: the deck ran on 639 of the die's 3195 windows; --seed draws others
            note: 223744 markers lie in 18 rules that stock blocks break too, and are not judged

With the two runs together, every check of the top passes but IR, which stays open on
the ``tool:`` row.

Own checks
----------

On this database and sign-off's parasitics (``make check-transition-top-slow
check-transition-top-fast check-trunk-top check-slvt-top check-channels check-chains-top
check-flat-timing check-top-ir``, ``make sim-checks``)::

    CHECK clock_transition PASS bhs_top worst 45.9 ps at slow, 0 pins over 50 ps
      (u_soft_slice/skid_valid_reg/CLK; clkbuf_0__15548_/A 24.4 ps)
    CHECK clock_transition PASS bhs_top worst 38.0 ps at fast, 0 pins over 50 ps
    CHECK clock_trunk PASS bhs_top: 91.6% on M6 and M7
      bhs_top: 376 trunk nets of 842 clock nets, 8656.0 um routed
      M2 147.5 um, M3 221.3 um, M4 175.7 um, M5 180.2 um, M6 3898.5 um, M7 4032.8 um
    CHECK slvt_share PASS 9.7% of the bhs_top cells
    CHECK channels PASS 11.880..11.976 um, 0 of 5 channels off
    CHECK scan_chains PASS bhs_top: 184 chains, longest 293 flops, 0 faults
    CHECK flat_timing PASS setup WNS 6.9 ps TNS 0.0 ps at slow, hold WNS 4.2 ps TNS 0.0 ps at fast
    CHECK top_ir PASS VDD 0.765% at pins of u_dec2 (196.02, 270.993), VSS 0.613% at pins of u_dec1 (255.516, 159.003) (limit 1%)
    CHECK scan_shift_bhs_dec PASS 42 of 42 chains shift, 290 to 291 cycles, each equal to its flop count (12219 flops)
    CHECK scan_shift_bhs_top PASS 184 of 184 chains shift, 290 to 293 cycles, each equal to its flop count (53549 flops)
    CHECK reset_xprop_bhs_dec PASS 4 control outputs known at every clk cycle from 10 to 265 after the release
    CHECK reset_xprop_bhs_top PASS 12 control outputs known at every clk cycle from 10 to 265 after the release
      in 3 reset sequences, all known from cycle 10

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - item
     - limit
     - seventeenth top with the clock-tree ECO
     - with the buffer ECO
   * - sign-off hold at FF, both modes
     - 0
     - -4.8 ps (``u_soft_slice/skid_valid_reg/SI``)
     - +4.2 ps (``rank_rdata[8]_reg/D``)
   * - sign-off setup at SS
     - 0
     - passes (+5.6 ps in the flow)
     - +6.9 ps
   * - sign-off data slew at SS
     - 80 ps
     - 2 pins over, 97.3 ps at ``wire8806/A``
     - 0 over, 75.5 ps at ``hist_wdata[168]_reg/D``
   * - own clock pins at SS and FF
     - 50 ps
     - 46.0 and 38.0 ps
     - 45.9 and 38.0 ps
   * - sign-off port skew at SS
     - 55.55 ps
     - 52.9 ps
     - 52.8 ps
   * - clock trunk on M6 and M7
     - 90%
     - 87.0%
     - 91.6%
   * - IR, sign-off (one node a partition) and our own top grid check
     - 1%
     - not judged
     - 3.91% and 4.27% (``tool:`` row); 0.765% and 0.613%
