bhs_top: the frozen RTL to global route on the fourth partition's early views
===========================================================================

.. image:: img/bhs_top_place_fourth.png
   :width: 600

The frozen top (RTL of commit 6de522f) with the flow of commits 7782fcb to 0abb28f:
repeater chains to the partitions' scan controls and resets, the partitions' clock pins on
a buffer of their own, the scan mux's clk leg balanced, shift-mode hold repair, and the
tree builder's buffers at most 50 um apart. The partition was not routed
(:doc:`dec_groute_fourth`), so its views were written from its global-route database, one
corner a session, with parasitics estimated from placement: they judge the top's flow, and
the top must be built again on the routed partition's views. The stages were run by hand
with the commands of ``flow/top/top.mk`` and ``flow/top/route.mk`` (threads 4), since
``make`` would have rebuilt the partition from its tree stage, whose script had changed.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - partition views (slow, fast, typical)
     - 78, 72, 66
     -
   * - synthesis, floorplan, grid, scan flops
     - 65
     - 13,890 cells synthesized; 3,642 flops to scan flops
   * - placement with scan chains, feeds and repair
     - 602
     - +2.7 ps at SS with ideal clocks, 22,704 cells, 102 feed buffers
   * - clock tree and setup repair
     - 1,607
     - partition clock pins fed from ``delaynet_100_clk``, 0.8 ps from the builder's
       arrival, 34.8 ps of slew at the pins; divider -4.6 ps from clk; scan mux clk leg
       -2.4 ps from the divided leg; -149.4 ps with scan enable free
   * - hold repair, first attempt (commit 88b4d1d)
     - 307, and 75 in shift mode
     - with both corners in the session the scan-input mending put chains of up to seven
       delay cells on 28 scan inputs into the control domain: -443.1 ps of setup at SS
       (``scan_in[182]`` to ``llr_table[73]_reg/SI``); fixed in commit 0abb28f and run again
   * - hold repair (commit 0abb28f)
     - about 300, and 75 in shift mode
     - 4,062 cells added, one delay cell at the divider's scan link; shift mode -273.7 ps
       before its repair, +10.0 ps after (26 cells). One corner a session: setup
       -154.6 ps at SS, hold +10.0 ps at FF

   * - global route with repair (first attempt)
     - stopped
     - repair stopped with ``RSZ-3006`` where it wanted to buffer a feed chain's net
       whose next buffer was marked do-not-touch; the chains are now released for
       electrical repair and held for timing repair (commit f378c01)
   * - global route with repair
     - 2,278
     - no overflow on any layer (4.45% of the resources used); -255.6 ps with scan enable free after repair. One corner a session
       (``reports/8_groute_*.txt``): setup -99.8 ps at SS (TNS -5,679.9 ps; input ports
       ``m_axis_rpt_tready`` into ``u_rank/score`` and ``s_axis_soft_tvalid`` into
       ``cfg_data``), hold -38.1 ps at FF (``s_axis_soft_tdata`` into
       ``u_dist/beat_samples``), 51 pins over 80 ps at SS, worst 254.1 ps at
       ``u_clk/u_scan_mux/B2`` behind the RTL's ``INVxp67`` on ``scan_mode``; 28,888 cells

The tree now gives the partitions' clock pins one buffer at the array's centre (34.8 ps of
slew at the pins at the tree stage), and the scan mux's clk leg lines up with the divided
leg (-2.4 ps), so shift-mode hold starts at -273.7 ps rather than -388 ps and the shift
repair closes it with 26 cells. Two faults showed here first. The scan-input mending
acted on every scan input in the two-corner session (fixed in commit 0abb28f). And the
two-corner hold session adds hold buffers on control-to-core crossings: 16 buffers on
``u_axil/window_request_reg`` (control clock) to ``hist_addr[6]_reg`` (core clock), whose
setup then misses by 154.6 ps at SS, while the fast corner alone reads +10.0 ps of hold
after repair; sign-off's notes on tool traps (``signoff help closing``) warn that a divided clock's latency mixes the
corners in such a session. That is the next fix (hold repaired one corner a session, or
those crossings kept out of the two-corner repair), before the top is built on the
routed partition's views.
