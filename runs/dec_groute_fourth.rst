bhs_dec: fourth build, the frozen RTL to global route
=====================================================

.. image:: img/bhs_dec_groute_fourth_congestion.png
   :width: 400

The first build of the frozen RTL (commit 6de522f): ``make dec-final
DEC=build/flow_dec4 THREADS=8`` in a new build folder, with the flow of commit 8bca8e4
(SRAM clock feeds through a buffer beside the feeding level's buffer, global-route repair
aiming slew 25% under the limit; see :doc:`clock_trials_fourth`). It ran beside the top's
full sign-off run, whose process held 13 to 20 GB of the machine's 47 GB; the partition's
router peaked at 30.3 GB in the second build (27 GB from its first pass on). Detailed
routing was paused during its pin access, then started again by hand with the stage's
own command (``make`` would have rebuilt from the tree stage, whose script had changed in
the meantime): in its first pass, beside sign-off's IR solver (7 GB), the kernel's
out-of-memory handler stopped it at 21.5 GB. The sign-off run went on. The stage reports
at global route were made afterwards with ``flow/report.tcl`` (one corner a session).

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis
     - 113
     - 16,521 um2 of cells and SRAMs (``reports/synth_stat.txt``)
   * - floorplan, grid, scan flops
     - 122
     -
   * - global placement and scan chains
     - 834
     - 12,714 um2 of standard cells; 12,219 flops in 42 chains
   * - repair and detailed placement
     - 239
     -
   * - clock tree and setup repair
     - 231
     - -89.0 ps after the tree, +0.2 ps after setup repair; 17 SRAMs fed through a feed
       buffer (39.6 to 129.5 um)
   * - hold repair (both corners)
     - 426
     - 6,401 cells added; -2.9 ps setup, +9.7 ps hold in the two-corner session
   * - global route with repair and antennas
     - 2,825 (975 in the second build)
     - no overflow (27.6% of the resources used); 2,970 slew violations repaired
       at the 25% margin; 0 antenna violations
   * - detailed route
     - stopped by the out-of-memory handler in its first pass
     - see above

At global route, one corner a session:

.. code-block:: text

   reports/8_groute_slow.txt   worst slack max 0.2      tns max 0.0
   reports/8_groute_fast.txt   worst slack min -24.2    tns min -1077.4
                               (u_seq/cfg_staged[153]_reg to edge_wdata[153]_reg)
   core 194.40 x 194.40 um, 37791 um2
   utilization 54.0% (cells and taps 12503 um2, macros 7912 um2)
   cells 86812   flops 12219   buffers 25362   SLVT share 14.7%
   max slew: 9 pins over 80 ps at SS, worst 104.4 ps at place24786/A; the SRAM feed
   buffers' inputs at 87.5 ps on the router's estimate (clkbuf_sram_feed_17/A)

The frozen RTL places and routes globally as the second build did (second build at this
stage: 78,252 placed cells and +0.3 ps after setup repair; 86,200 after hold repair). Hold
at FF drifts by about 24 ps from the tree stage to the global route; the next build repairs
hold on the router's parasitics (``flow/groute.tcl``, tried in
:doc:`clock_trials_fourth`). Utilization stays at 54.0% against the 47% target.
