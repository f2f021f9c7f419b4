Clock tree, hold and feed trials for the fourth builds
=====================================================

The misses of the second partition build and the third top build were traced to their
cause and each fix was judged at the stage where it first shows, on those builds' own
placed databases (partition RTL of commit d68fe02, top RTL of commit 3ef4242, the second
partition's views), before any of it went into a full build. Threads were pinned at 3 or
4. Slews are at SS with parasitics estimated from placement (tree stage) or from the
global route, unless the line says otherwise. The scripts are those of commits 8bca8e4
and 7782fcb and of the commit that adds this record.

Partition tree: SRAM clock feeds, buffer spacing, clock gates
-------------------------------------------------------------

In the second build, the worst clock pins were the inputs of the SRAMs' own clock buffers
(120.8 ps routed, ``clkbuf_sram_10/A``). Each buffer stood at its SRAM's pins and hung on
the net one level above the nearest leaf, whose wire then ran to the SRAM. The tree stage
was run again on the second build's ``6_repair.odb`` with ``flow/cts.tcl`` changed, and
every clock pin read with the same probe (slew at SS, placement parasitics):

.. list-table::
   :header-rows: 1

   * - tree script
     - clock pins over 50 ps
     - worst
     - SRAM pins, worst
   * - as built (second build's ``7_cts.odb``)
     - 121
     - 112.1 ps at ``clkbuf_sram_11/A``
     - 44.7 ps
   * - SRAM buffer moved beside the feeding level's buffer
     - not counted
     - 392.7 ps at ``g_fifo[3]`` (the buffer then drives 114 um to the SRAM)
     - 392.7 ps
   * - buffer at the SRAM, fed through a BUFx12f beside the feeding level's buffer when
       over 30 um away (commit 8bca8e4)
     - 114
     - 79.7 ps (``clkbuf_0`` of a minima preload gate)
     - 43.2 ps; SRAM buffer inputs at most 66.0 ps
   * - and ``-distance_between_buffers 50``
     - 78
     - 79.7 ps (same pin)
     - 42.8 ps; SRAM buffer inputs at most 51.7 ps
   * - and clock gates upsized, with the first buffer after each (commit 7782fcb)
     - 75
     - 57.2 ps, the level below a minima preload gate's first buffer
     - under 45 ps

The second row was tried and dropped. The last row is the tree script from commit 7782fcb
on: what remains over 50 ps are the sixteen-way first levels of the minima's preload
gates, whose root buffers are already BUFx16f. The setup slack after the tree improved
from -52.2 ps (first row's script) to -39.6 ps (last row), and setup repair closed it to
+0.2 ps in each trial. The fourth partition build (:doc:`dec_route_fourth`) was started
with the script of commit 8bca8e4, before the last two rows were tried.

Top: partition clock pins, scan mux leg, scan-input hold
--------------------------------------------------------

The third top's misses came from three places. The tree builder hung the partitions'
clock pins on leaves up to 130 um away, two on one BUFx8 (195.8 ps at ``u_dec2/clk``
routed). The scan mux's clk leg sat at the end of 32 delay buffers that balanced it as a
sink, so in shift mode the control domain was clocked 570 ps after the divided clock
would have clocked it (shift hold -388 ps at SS from ``scan_in`` into the control
domain). And the divider's output is both the control clock and a scan link, which the
resizer would not buffer (hold -128.8 ps at FF on ``u_clk/divider_hold_reg/SI``). The
tree and hold stages were run again on the third top's ``4_place.odb`` with commit
7782fcb's scripts (threads 4):

.. code-block:: text

   bhs_dec clock pins at 402.9 422.3 410.5 409.2 ps, mean 411.2 ps, centre 206.9 220.7 um
     fed from clknet_1_0_0_clk (88.8 um): pins at 394.7 ps, slew 174.9 ps at the buffer, 26.1 ps at the pins
     fed from clknet_leaf_10_clk (55.6 um): pins at 407.7 ps, slew 53.3 ps at the buffer, 18.8 ps at the pins
     fed from net9017 (35.0 um): pins at 421.8 ps, slew 33.9 ps at the buffer, 17.7 ps at the pins
     fed from delaynet_42_clk (35.9 um): pins at 430.9 ps, slew 14.6 ps at the buffer, 16.6 ps at the pins
   partition clock pins fed from net9017, 10.6 ps from the tree's arrival
   u_clk/divider_reg stays on delaynet_105_clk: ctl_clk -1.5 ps after clk
   u_clk/u_scan_mux/A1 on delaynet_32_clk: 572.5 ps after u_clk/u_scan_mux/B1
   ...
   u_clk/u_scan_mux/A1 stays on delaynet_97_clk: -2.4 ps after u_clk/u_scan_mux/B1
   6 delay cells in front of scan inputs
   shift mode before hold repair: worst setup slack 6145.5 ps, tns 0.0 ps, worst hold slack 7.2 ps
   shift-mode hold repair added 3 cells

The flow's stage reports, one corner a session (``flow/report.tcl``), and the same reading
in shift mode:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (func)
     - hold at FF (func)
     - hold at FF (shift)
     - partition clock pins at SS
   * - third build, after hold repair
     - -101.5 ps
     - -225.2 ps
     - not read
     - 195.8 ps routed
   * - trial, after hold repair
     - -95.3 ps (input ports into ``cfg_data`` and a clock gate)
     - +8.5 ps
     - not read
     - not read
   * - trial, after global route and its repair
     - -9.4 ps (``s_axis_soft_tvalid`` into ``cfg_data[4]_reg``)
     - -21.4 ps (scan links into ``m_axis_rpt_tdata`` registers, soft-data input ports)
     - -21.4 ps (same links); +12.3 ps at SS
     - 19.0 to 19.3 ps (14 ps at FF); 36.3 ps at the new buffer's input

The global route had no overflow on any layer. Hold that holds at the tree stage drifts
by about 20 ps at FF by the global route, so a hold repair on the router's parasitics was
tried next.

Top: trunk layers
-----------------

The third top had 81.2% of its trunk length on M6 and M7. Per net, most of the rest lies
on a few long trunk nets: ``delaynet_38_clk`` 94 um on M4 and M5, ``net9021`` (a repair
buffer on the partitions' clock feed, gone with the buffer of their own) 91 um on M5. The
guides of the trial's first global route, written before any repair, already give
``delaynet_38_clk`` 64 um on M5 and ``net9021`` 87 um, although ``flow/groute.tcl`` sets
the clock layers to M6-M7 and both nets drive only buffers. Why the router takes these
nets below the clock layers was not found.

Partition: hold repair at global route (not taken)
--------------------------------------------------

The fourth partition build read -24.2 ps of hold at FF at global route
(:doc:`dec_groute_fourth`). A hold repair on the router's parasitics, with both corners in
the stage's session, was tried on the second build's ``7_hold.odb`` (threads 4, at low
priority beside the sign-off run):

.. code-block:: text

   after repair: worst setup slack 0.0 ps, tns 0.0 ps, worst hold slack -28.6 ps
   after hold repair: worst setup slack -1.6 ps, tns -2.4 ps, worst hold slack -13.3 ps
   hold repair at global route added 159 cells
   reports/8_groute_fast.txt   worst slack min -9.7    tns min -20.0
   reports/8_groute_slow.txt   worst slack max -1.5    tns max -1.9
                               458 pins over 80 ps, worst 190.4 ps at _069218_/A1

Hold improved, but the stage ended with 458 slew violations at SS (the fourth build's
one-corner stage: 9 pins, worst 104.4 ps), so the change was not taken into the flow.
Whether the second corner in the session or the hold buffers cause them was not
separated.

Top grid: M7 pads of the partitions' via stacks
-----------------------------------------------

The top's sign-off DRC (:doc:`top_signoff_third`) found 421 M7 shapes over 640 nm across,
at the stacked vias from the M9 straps to the partitions' M6 supply pins. ``flow/top/pdn.tcl``
run on the frozen top's floorplan with ``-max_columns 4`` on that connection: the 2,304
M7 pads of these stacks measure 0.63 um across (1.542 um before), the straps' own vias
0.544 um. The change is in commit 61d5b5c; DRC has not been run on a layout built with it.
