bhs_top: eighth to tenth builds to global route, on the R26 RTL
===============================================================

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

Tenth build: on the signed-off partition's views
------------------------------------------------

``build/flow_top`` was placed on views written from the eighth partition build's final
database, the one that passed sign-off, with the SLVT reset chains, and took the
three-round electrical pass at global route (``make top-cts
build/flow_top/8_groute_congestion.png TOP=build/flow_top THREADS=4``)::

    4_place 4.7 GB    8_groute 1633 s 3609 MB    8_groute_electrical 64 s 2515 MB

The electrical pass now reached the trunk nets that one round had left::

    round 1, clknet_1_1_0_clktrunk_logic_net_8_regs: 90.0 ps at its loads, BUFx12f_ASAP7_75t_SL
    round 2, clknet_1_0_0_clktrunk_logic_net_8_regs: 165.2 ps at its loads, BUFx12f_ASAP7_75t_SL
    round 3, clknet_1_0_0_clktrunk_logic_net_8_regs: 158.9 ps at its loads, BUFx16f_ASAP7_75t_SL
    clknet_1_0_0_clktrunk_logic_net_8_regs: loads split between two BUFx16f_ASAP7_75t_SL

Global route has no overflow (475,995 um, 29,945 cells).

.. list-table::
   :header-rows: 1

   * - at global route, SS setup and FF hold
     - ninth build
     - tenth build
   * - worst setup, total
     - -90.1 ps, -190.6 ps
     - -34.0 ps, -123.2 ps
   * - ``u_dec0/rst_n``
     - -90.1 ps
     - met
   * - hold at FF
     - +10.0 ps
     - +10.0 ps
   * - pins over 80 ps at SS
     - 32, worst 367.2 ps
     - 7, worst 366.7 ps

The worst setup paths now run inside the collector, from ``u_collect/last_served[1]_reg``
to ``op_corrected[4]``, ``[8]``, ``[11]`` and ``[5]`` (-34.0 to -14.3 ps), with 15 wire
and slew buffers on a path of 1,009 ps and the capturing register clocked 106.6 ps before
the launching one; the clock-gate enable of the fit unit reads -24.4 ps. Of the seven
slew pins, four are the clock mux's scan-mode pins and inverter (366.7, 365.3, 140.9 and
118.1 ps). The tree stage moves the mux, which the placement stage had put beside its
inverter, 58 um away, and scan_mode is a case constant, so no repair sees those nets. The
other three are the trunk's first buffers (``clkbuf_regs_1_clk/A`` 88.7 ps,
``clkbuf_0_ctl_clk/A`` 88.6 ps, ``u_clk/u_scan_mux/Y`` 88.3 ps).

The scan-mode pins now get a repeater chain from the input buffer after the tree stage,
with the inverter moved beside the mux (``flow/top/divider_clock.tcl``); on a copy of the
tenth build's tree-stage database that read 45.2 ps at A2 and 27.6 ps at B2. The eleventh
build takes it from the tree stage on the same placement.

Eleventh build: the scan-mode chain
-----------------------------------

``build/flow_top11`` took the tenth build's placement (placed again, since
``flow/clock_ports.tcl`` changed) through the tree and global route with the scan-mode
chain of ``flow/top/divider_clock.tcl`` and the split of higher clock levels at global
route (``make -o build/flow_dec/final.odb top-cts ... TOP=build/flow_top11 THREADS=4``;
the ``-o`` keeps make from rebuilding the signed-off partition, whose tree stage reads
``flow/clock_ports.tcl`` too). The tree-stage log::

    scan mux: 45.2 ps at A2, 27.6 ps at B2

At global route (no overflow, 29,946 cells):

.. list-table::
   :header-rows: 1

   * - at global route
     - tenth build
     - eleventh build
   * - worst setup at SS, total
     - -34.0 ps, -123.2 ps
     - -45.5 ps, -114.0 ps
   * - hold at FF
     - +10.0 ps
     - +10.0 ps
   * - pins over 80 ps at SS
     - 7, worst 366.7 ps (scan mux B2)
     - 3, worst 83.8 ps (``clkbuf_regs_1_clk/A``, ``clkbuf_0_ctl_clk/A``,
       ``u_clk/u_scan_mux/Y``)

The setup misses are all in the collector (``u_collect/op_corrected[5]`` -45.5 ps,
``[8]`` -23.4 ps, ``credit_owed[0][5]`` -19.0 ps, ``op_corrected[11]`` -11.7 ps,
``assembly_full[1]`` -8.1 ps). The worst path carries 21 wire and slew buffers: the
collector's cells are spread over the leg, and the global-route repair cannot shorten the
wires. That is not yet mended, and neither are the three slew pins at the clock mux's
output. Not routed in this session.

Eleventh build: detailed route
------------------------------

Global route had no overflow and setup was within 46 ps, so the eleventh build went on
to detailed route (``make -o build/flow_dec/final.odb build/flow_top11/9_route.odb
TOP=build/flow_top11 THREADS=8``), beside the ninth partition build's ECO stage and
sign-off run::

    9_route 3772 s 19570 MB

The router's violations fell over 22 iterations to none::

    11438 3625 2676 974 726 569 476 445 367 342 130 62 47 39 10 10 2 2 1 1 1 0

The sixth top, at density 0.60, began at 22,153 and had 9,164 left after three
iterations (78 min at 10 threads). Between the two, the RTL (review row R26), the views,
the clock and feed scripts and the placement density all changed, and the density is the
one aimed at the router's crowding on M2 to M4. The
routed database (306,708 vias) has not been through the ECO stage, fill, GDS or any
sign-off check in this session, and its timing after routing has not been read.
