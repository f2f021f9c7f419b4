bhs_top: sixth build to global route, and the repairs after it
==============================================================

The sixth top is the top RTL of commit b642d44 on the flow of commit e42026e, built by
hand stage by stage (the Makefile's command lines, threads pinned at 4) on the fifth
partition's global-route views (``build/views_dec5gr``: slow and fast as written for the
fifth top, typical written in this run, one corner a session). It ran beside the sixth
partition build. Views written from the sixth partition's global-route database give the
same hold constraints at the partition inputs (379.8 ps at SS and 252.3 ps at FF, the
largest, at ``llr_data[201]``), so the top was not built again on them.

.. list-table:: Stages (``build/flow_top/logs/times.txt``)
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - synthesis, floorplan, grid, scan
     - 33 s, 25 s, 7 s, 10 s
     - 0.5 GB
   * - placement with chains and repair
     - 639 s
     - 4.6 GB
   * - tree and setup repair
     - 1,000 s
     - 1.4 GB
   * - hold repair: both corners, crossings at FF, shift mode
     - 165 s, 54 s, 69 s
     - 1.7 GB
   * - global route with repair and antennas (both corners)
     - 4,229 s
     - 3.6 GB
   * - repairs after global route, four sessions
     - 6.5 min in all
     - 2.8 GB

What the global-route stage left
--------------------------------

The stage's reports (``flow/report.tcl``, one corner a session, functional mode):

.. code-block:: text

   SS  worst slack max -185.5 ps   m_axis_rpt_tready to u_rank/rank_step[2]_reg
       555.0 input external delay, then input2, wire8252, hold11097, hold14762,
       _16324_ (AND2x4), hold11555, ... 13 cells of logic
   FF  worst slack min -24.3 ps    llr_table[190]_reg (ctl_clk) to u_dist/row[46]_reg
                        -22.6 ps   u_axil/w_data[11]_reg to shift_wdata[11]_reg
   SS  20 slew pins; on the session's own estimate 94, the worst
       u_clk/u_scan_mux/B2   293.2 ps   (u_clk/u_mode_inv/Y, an INVxp67 59 um away)
       hold12904/A           124.9 ps   (a hold buffer driving a channel wire)
       clkbuf_leaf_11_clk_regs/A  95.5 ps   (trunk net clknet_1_1__leaf_clk_regs)

Three causes. The stage's two-corner hold repair leaves the crossings between the core
and control domains to a session of the fast corner alone (the divided clock's latency
mixes corners otherwise), and that session ran only after the tree, so the crossings
came out of global route 24.3 ps short. Its hold buffers come after its last electrical
repair, and the weak delay cells drive the rest of their nets across the channel. And
the clock-driver sizing of ``flow/clock_ports.tcl`` takes only leaf nets and gate
outputs, so trunk nets such as a BUFx16f with eleven leaf buffers over 60 by 70 um stay
as the tree built them. The scan-mode inverter is instantiated by hand in ``u_clk``,
and ``scan_mode`` is a case constant in every stage after placement, so electrical repair
never sees its output.

The m_axis_rpt_tready paths are a fourth matter: the input meets 13 cells of the
ranker's logic before a register, and hold at FF (minimum input delay 0, capture
clock later than the budget's mean arrival) put three hold buffers on the same path.
In the fifth top, without them, this path read -12.2 ps.

Repairs after global route
--------------------------

``flow/top/groute_hold.tcl`` runs four sessions on the global-route database, each
inside an incremental global route: hold in shift mode at both corners, hold at the fast
corner alone (every functional path, with the late-data factor of ``flow/hold_cross.tcl``
that keeps hold buffers off paths that SS needs), electrical repair at SS with the clock
trunk's drivers grown to BUFx16f or split, and hold at the fast corner again. The order
was found by trial on this database. Electrical repair run after the hold passes sped
their buffers up and took 13.1 ps of hold at FF from the crossings. Run inside the
shift-mode session, it did not reach the functional ports' nets.

.. list-table:: Global-route database, stage reports after each change (SS slew pins as
   the report lists them)
   :header-rows: 1

   * - state
     - SS setup
     - FF hold
     - SS slew pins
   * - after the global-route stage
     - -185.5 ps
     - -24.3 ps
     - 20
   * - hold passes, then electrical repair (first order tried)
     - -185.5 ps
     - -13.1 ps
     - not counted
   * - shift, FF, electrical, FF, without the trunk
     - -185.5 ps
     - +10.0 ps
     - 21 at least (the list was read cut short)
   * - shift, FF, electrical with the trunk, FF (committed)
     - -176.1 ps
     - +10.0 ps
     - 19

The trunk step resized ``u_clk/u_ctl_buf`` (the divided clock's BUFx4, 57.2 ps at its
loads), two BUFx6f feeds and a BUFx12f, and split ``clknet_1_1__leaf_clk_regs`` (80.0
ps), ``clknet_1_0__leaf_clk_regs`` and ``clknet_0_ctl_clk_regs``. The last FF session
added 90 hold cells behind it. Of the 19 slew pins left, four are the scan-mode
inverter and its net (mended for the next build by placing the inverter onto the mux
before legalization, ``flow/top/place.tcl``), three are the control clock's root, where
the hand-placed AO22x2 scan mux drives two buffers at 86 ps, and most of the rest are hold
buffers of the last FF session driving channel wires, the worst at 130.8 ps
(``hold15721``). So the hold cells themselves are what breaks the limit, and a repair
that sizes them after placing them is still missing.

Open from this run: the m_axis_rpt_tready setup (-176.1 ps), for which the ranker's
input needs a register next to the pin, as the specification's port budgets assume
(the RTL change is prepared but not yet through the bench); and clock pins, which this
report does not cover and which need the routed database.
