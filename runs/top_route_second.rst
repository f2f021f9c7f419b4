bhs_top: first build to GDS
===========================

.. image:: img/bhs_top_final.png
   :width: 500

The top of commit 802cf80 (RTL unchanged since) went from synthesis to global route under
``make top-route``, threads pinned at 6, on views of the first routed partition
(:doc:`dec_route_first`, its ``final.odb`` copied aside, since the partition itself was
being built again). The flow is that of commits 604d3bd and later. Stage times:
placement 832 s, tree and setup repair 534 s, hold repair 197 s, global route with repair
and antennas 1,433 s. Detailed route, the ECO stage, fill, GDS and the stage reports ran
by hand with the committed scripts and make's command lines, because make would have
rebuilt the views (and with them the whole top) from the partition build under way. The
first detailed route was stopped at 16:07 at 20% of its second pass, when both levels'
routers together left under 2.5 GB of memory free; it was started again at the same
thread count.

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
