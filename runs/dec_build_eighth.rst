bhs_dec: eighth build, repeaters on long SRAM clock feeds
=========================================================

The machine was replaced again, so the partition was rebuilt from synthesis (``make
dec-place``, then ``make dec-groute``, threads pinned at 10) with one change in
``flow/cts.tcl`` after the seventh build (:doc:`dec_cts_seventh`). A feed wire to an
SRAM's clock buffers that is longer than 70 um now gets BUFx12 repeaters spaced evenly
along its path, x first. In the seventh build one feed drove 127.4 um to the buffers of
``g_fifo[4]`` and read 89.1 ps at their inputs at SS after global route.

Stage times (``build/flow_dec/logs/times.txt``)
-----------------------------------------------

::

    1_synth 62 s 726 MB        5_place 422 s 1025 MB     7_cts 120 s 1367 MB
    3_pdn 61 s 1542 MB         6_repair 131 s 1008 MB    7_hold 141 s 1910 MB
    8_groute 2199 s 3354 MB

Tree and global route
---------------------

The tree stage put three FIFO SRAMs behind a repeater (``logs/7_cts.log``)::

    g_fifo\[3\].u_sram\/u_macro fed through clkbuf_sram_feed_6 over 82.7 um from clknet_3_5_0_clk_regs (3 added loads)
      repeater clkbuf_sram_feed_6_1 at 42.2 um along the feed
    g_fifo\[1\].u_sram\/u_macro fed through clkbuf_sram_feed_8 over 74.9 um from clknet_sram_feed_6 (1 added loads)
      repeater clkbuf_sram_feed_8_1 at 38.3 um along the feed
    g_fifo\[6\].u_sram\/u_macro fed through clkbuf_sram_feed_12 over 80.9 um from clknet_sram_feed_6 (2 added loads)
      repeater clkbuf_sram_feed_12_1 at 39.6 um along the feed

Five FIFO SRAMs now hang on feed nets (``g_fifo[1]``, ``[4]`` and ``[6]`` on
``clknet_sram_feed_6``, ``g_fifo[0]`` and ``[2]`` on ``clknet_sram_feed_8``) rather than on
tree nets, because the search for the nearest leaf buffer also finds the SRAM buffers
already added, and their feeds count as feeders. Those SRAMs are clocked one or two
BUFx12 stages later than the others. Hold and setup repair absorbed that at global route,
and the routed clock pins are measured after the ECO stage.

.. list-table::
   :header-rows: 1

   * - stage (SS setup, FF hold)
     - seventh build
     - eighth build
   * - after the tree, setup
     - -94.7 ps
     - -94.3 ps
   * - after setup repair
     - +1.2 ps
     - +0.2 ps
   * - global route, before repair (setup, hold)
     - -21.8 / -0.6 ps
     - -21.7 / -12.2 ps
   * - global route, after repair (setup, hold)
     - +5.3 / +9.9 ps
     - +5.3 / +6.7 ps
   * - slew pins after repair
     - 2 (clkbuf_sram_27/A, 28/A at 89.1 ps)
     - 0
   * - global-route overflow
     - 0
     - 0

The global-route stage log ends::

    after repair: worst setup slack 5.3 ps, tns 0.0 ps, worst hold slack 6.7 ps
    after repair: 0 slew pins, 0 capacitance pins

Detailed route, ECO and sign-off
--------------------------------

``make dec-final THREADS=10`` went on from that database::

    9_route 2469 s 31565 MB    10_eco 162 s 4642 MB     10_finish 121 s 3113 MB
    11_gds 15 s 1099 MB

The router's violations fell 22,663, 2,949, 1,848, 28, 1, 1 and 0 over its seven
iterations (41 min, against about two hours for the sixth build). The ECO stage read
setup +3.3 ps at SS and hold +2.6 ps at FF on its own extraction, with three slew pins,
which three threshold swaps mended (``logs/10_eco.log``)::

    routed: worst setup slack 3.3 ps, tns 0.0 ps, worst hold slack 2.6 ps
    routed: 3 slew pins, 0 capacitance pins
    after the slew swaps: 0 slew pins, 0 capacitance pins
    ECO: 3 masters swapped on the routed database

The first full sign-off run (``signoff run signoff/bhs_dec.toml --record -j 6``, 22 min)
passed every check except routing and DRC, and each of those two failed only because its
pending row still stood::

    FAIL  routing      6 of 7 items passed, 1120 s
            fail pending/*: nothing fails under the pending row bhs_dec:routing: remove the row
    PASS  mutants      2 of 2 items passed, 1338 s
    SIGNOFF FAIL bhs_dec (not signed off): 26 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +3.3 ps, hold +2.6 ps, 53,273 timed endpoints, 144.87 mW, 87,566
cells. So the mended ECO stage keeps the router's patches and wires, and the routing and
DRC rows were removed from ``signoff/pending`` for a second full run.

Our own checks on this database (``make check-utilization check-slvt-dec
check-chains-dec check-trunk-dec check-transition-dec-slow check-transition-dec-fast``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - utilization
     - 46.6% at the scan stage (target 47%); 53.7% routed, for reference
   * - SLVT share
     - 14.6% of 87,566 cells
   * - scan chains
     - 42 chains, 290 to 291 flops
   * - clock trunk
     - 93.1% on M5 and M6
   * - clock pins at FF
     - worst 44.7 ps, none over 50 ps
   * - clock pins at SS
     - fails: one pin of 15,683 over, ``clkbuf_leaf_99_clk_regs/A`` at 50.5 ps (sixth
       build: 34 pins, worst 61.5 ps)

The pin over the limit is a leaf buffer's input on ``clknet_4_13__leaf_clk_regs``, a
BUFx16f driving twelve leaf BUFx8 over 48 by 30 um. The global-route stage sizes and
splits the drivers of leaf nets and gates only, so this higher level was never looked
at. The stage now splits a higher level whose loads read over its aim less 4 ps
(``flow/clock_ports.tcl``), and the partition was rebuilt from the tree in a build
folder of its own (``build/flow_dec9``), since the sign-off run was still reading this
one.

Second full sign-off run
------------------------

With the two rows removed, the second full run on the same database (``signoff run
signoff/bhs_dec.toml --record -j 6 --out build/signoff/bhs_dec2``, 22 min) gave::

    PASS  routing      6 of 6 items passed, 1170 s
    PASS  ir           2 of 2 items passed, 1173 s
    SIGNOFF PASS bhs_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

This is the partition's first SIGNOFF PASS. Its figures are in ``runs/signoff.csv``. The
database was built by the flow of commit 3d7f4d2. Our own clock-pin check still fails at
SS by 0.5 ps on one leaf buffer's input, as above, and stands in ``signoff/pending``.
