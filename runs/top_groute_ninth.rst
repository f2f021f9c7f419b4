bhs_top: eighth and ninth builds to global route, on the R26 RTL
================================================================

Both builds take the top RTL of review row R26 (register slices at both stream ports),
the clock trunks of ``flow/top/clock_trunk.tcl`` and a placement target density of 0.40
in place of 0.60 (``flow/top/place.tcl``), with threads pinned at 4. Neither was routed.

Eighth build: views from a placed partition
-------------------------------------------

``build/flow_top8`` was placed on views written from the eighth partition build's placed
database (``6_repair.odb``), which has no clock tree. The tree builder then balanced the
top's registers against the partitions' clock pins with a chain of several hundred
BUFx16f delay buffers (``delaybuf_66_clk`` onwards, 17 ps each), and the stage log read::

    bhs_dec clock pins at 3071.0 2896.2 3098.4 2885.0 ps, mean 2987.6 ps
    after the tree: worst setup slack -4546.7 ps, tns -8433963.6 ps, worst hold slack -4498.4 ps

The build was stopped in hold repair. A top's tree needs views from a partition that has
its own tree, so the ninth build took the partition's global-route database.

Ninth build: views from the partition's global route
----------------------------------------------------

``make top-cts build/flow_top9/8_groute_congestion.png TOP=build/flow_top9
VIEWS=build/views_dec_gr DEC_PLACED=build/flow_dec/8_groute.odb THREADS=4``::

    4_place 452 s 4666 MB      7_cts 518 s 1399 MB       8_groute 2114 s 3605 MB

Global route has no overflow on any layer (477,004 um of wire, 29,893 cells). The
congestion map (``runs/img/bhs_top_groute_ninth_congestion.png``) is hottest along the
horizontal channel between the partitions, without overflow, and around the three
SRAMs. The slices moved the stream ports' paths off the worst list: the sixth top's
-176.1 ps on ``m_axis_rpt_tready`` reads -11.1 ps here, of which 241 ps is two hold
buffers (HB4xp67) that the fast-corner repair put on the port's path.

The stage's setup report at SS in a session of its own (``reports/8_groute_slow.txt``,
worst -90.1 ps, total -190.6 ps, hold at FF +10.0 ps):

.. list-table::
   :header-rows: 1

   * - endpoint
     - slack (ps)
     - cause
   * - ``u_dec0/rst_n`` from ``core_rst_n_reg``
     - -90.1
     - the reset chain of 13 BUFx4f in regular Vt (``feed_u_dec0_rst_n_*``, about 55 ps
       a stage) plus four wire buffers, 887 ps from the register to the pin
   * - clock-gate enable ``_23036_/ENA`` from ``u_fit/scan_offset[0]_reg``
     - -34.0
     - 31 cells with 13 wire and slew buffers on the fit unit's offset logic
   * - ``u_dec2/rst_n``
     - -11.7
     - as ``u_dec0``, on a shorter chain
   * - ``m_axis_rpt_tvalid_reg`` from ``m_axis_rpt_tready``
     - -11.1
     - 241 ps of hold buffers on the port's path

Slew at SS: 32 pins over 80 ps. The worst are the scan mux's mode input
(``u_clk/u_scan_mux/B2`` at 367.2 ps from ``u_clk/u_mode_inv``, a case-constant net in
both modes) and the inputs of the leaf buffers under
``clknet_1_0_0_clktrunk_logic_net_8_regs``: a BUFx16f driving 13 leaf buffers and one
register over 60 by 95 um, up to 157.7 ps. The top's electrical pass had sized that
driver from a BUFx12f to a BUFx16f, in its single round, and stopped.

Fixes for the next build
------------------------

- The reset chains to the partitions use BUFx4f in SLVT (``flow/top/feeds.tcl``); the
  scan controls stay in regular Vt, since they are static in each mode.
- The electrical pass sizes and splits the clock trunk in up to three rounds, each on the
  new cells' global routes (``flow/top/groute_hold.tcl``).
- At global route a clock net of a higher level whose loads read more than the aim less
  4 ps is split (``flow/clock_ports.tcl``), which reaches such nets at both levels.

The tenth top (``build/flow_top``) was placed on the eighth partition build's final views
with the first of these.
