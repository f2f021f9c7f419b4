bhs_top: second clock tree and global route, detailed route unfinished
======================================================================

.. image:: img/bhs_top_place_second.png
   :width: 500

The top of commit 802cf80 (RTL unchanged since) went from synthesis to global route under
``make top-route``, threads pinned at 6, on views of the first routed partition
(:doc:`dec_route_first`, its ``final.odb`` copied aside, since the partition itself was
being built again). The flow is that of commit 604d3bd. Stage times: placement 832 s,
tree and setup repair 534 s, hold repair 197 s, global route with repair and antennas
1,433 s. The top has no detailed route yet, so no GDS and no sign-off run.

Detailed route ran three times beside the partition's router and did not finish:

.. list-table::
   :header-rows: 1

   * - attempt
     - threads
     - how far
     - why it stopped
   * - 1
     - 6
     - first pass (11,897 violations), 20% of the second
     - a memory guard beside it stopped it with under 2.5 GB of the 47 GB free, to keep the
       partition's router alive (about 30 GB with the top's 15 GB)
   * - 2
     - 6, started by hand with the committed ``flow/route.tcl``
     - passes 1 to 3 (11,897, 4,290, 2,912 violations), 40% of the fourth
     - killed by the kernel's out-of-memory handler when the partition's ECO stage
       started its own router
   * - 3
     - 9, ``-droute_end_iter 1`` in a run-time copy of the script
     - in its second pass when this record was written
     - the option did not stop the router after its first pass

Passes 2 and 3 of attempt 2 list the usual local faults (end-of-line keep-out 1,322,
shorts 551, metal spacing 450 and cut spacing 224 after the third pass), most of them
on M2 to M4 and one on M7, where the top crosses the partitions. Routing both levels at once needs
about 46 GB at the peak, so the next top route should run alone, or once the partition's
router is past its first pass.

Control clock
-------------

The control domain is clocked by a divider register on ``clk`` followed by the divided
tree. On the first tree (:doc:`top_route_first`) it arrived 280 ps after the core domain at
FF, and every crossing missed hold, by up to 225 ps. The tree step now moves the
divider's clock pin up the tree that clocks it, one level a round, and keeps the level
where the two domains' mean arrivals meet::

    u_clk/divider_reg clocked from clk_regs: ctl_clk registers 256.3 ps after clk's
    u_clk/divider_reg clocked from delaynet_126_clk: ctl_clk registers 213.0 ps after clk's
    ...
    u_clk/divider_reg clocked from delaynet_112_clk: ctl_clk registers 0.4 ps after clk's
    u_clk/divider_reg clocked from delaynet_111_clk: ctl_clk registers -14.8 ps after clk's
    u_clk/divider_reg stays on delaynet_112_clk: ctl_clk 0.4 ps after clk

The top's register tree carries a chain of delay buffers from the tree builder, which
balances the registers against the partitions' clock pins and their 0.44 ns of insertion
delay, so the divider found its level inside that chain.

Stages
------

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - after the tree
     - after setup repair
     - after hold repair
     - after global route and repair
   * - WNS at SS (ps)
     - +4.7 (ideal clocks)
     - -234.4
     - -71.6
     - -189.1 (both corners loaded)
     - -130.0
   * - worst hold (ps)
     - not run
     - -348.6
     - -348.6
     - -207.3 (both corners loaded)
     - -14.9

Most of the setup misses in the flow are on scan-enable pins: the flow leaves
``scan_en`` free and times it against the 1.111 ns clock with its 30% budget, while
sign-off holds it at 0 in the functional mode and shifts at 10 ns. The worst of them is
the divider itself (``u_clk/divider_reg/SE``, -64.9 ps at global route), which the
balance moved early. Hold at FF alone, after hold repair, was met everywhere (worst
+7.4 ps on ``s_axis_soft_tdata[67]``); the -207.3 ps of the two-corner session are on the
forwarded ``s_axil_aclk``, whose latency mixes the corners in such a session.

Global route
------------

No overflow on any layer: M2 7.4%, M3 5.6%, M4 4.6%, M5 2.4%, M6 3.3%, M7 0.6%. The map
drawn by ``flow/congestion_image.tcl`` shows the central channel busy along its whole
length but short of overflow (R7 of the review table):

.. image:: img/bhs_top_groute_congestion.png
   :width: 500

Own checks on the global-routed database
----------------------------------------

Run on ``8_groute.odb``, since there is no final database yet: channels 11.952 to 12.024 um
(0 of 5 off), SLVT 12.9% of the top's cells, 184 chains with the partitions' (longest
232 flops at the top), no chain fault. The trunk, transition and flat timing checks need
the routed top and were not run.
