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

The database went on to detailed route (``make dec-final THREADS=10``).
