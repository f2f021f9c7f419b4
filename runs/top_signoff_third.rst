bhs_top: complete sign-off run on the third build
=================================================

``signoff run signoff/bhs_top.toml --record -j 6 --out build/sig_top_full3``, from a
checkout of commit 3ef4242 (the RTL and flow that built the layout, :doc:`top_route_third`)
with ``signoff/bhs_top.toml`` and ``signoff/pending`` as they stand at commit 014f3bb (the
``[[allow]]`` and ``[[crossing]]`` entries written after the first attempt). The layout is
the third top build on the second partition build's views and GDS. The run shared the
machine with the fourth partition build and the trials of :doc:`clock_trials_fourth`.

It ran for 3 h 20 min (02:07 to 05:27 by the machine's clock), most of it in the DRC
windows. Its verdict::

   SIGNOFF FAIL bhs_top (not signed off): 22 passed; failed: ir, drc, lvs, clocks, levels;
   open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Checks
   :header-rows: 1

   * - check
     - verdict
     - what it said
   * - lock, size, structure, design, equiv, coverage, bench, crossings, gatesim,
       placement, mutants, rtl, parasitics, corners, grid, constrained, exceptions, sdc,
       power, macros, routing
     - pass
     - bench 13 of 13, gatesim 20 of 20, mutants 2 of 2 items; equivalence with
       ``scan_en`` and ``scan_mode`` at 0; power counts each partition at its own run's
       144.2 mW
   * - electrical
     - open (pending row)
     - ``slew/func/SS: 215 pins over; worst wire8440/A 0.4067 ns``: the scan_en and
       scan_mode feeds of ``u_dec2`` run 204 um over ``u_dec0`` and ``u_dec2`` from one
       BUFx6f to the next (the repeater chains of commit 01d2547 answer this)
   * - slack
     - open (pending row)
     - setup -3.9 ps at SS (2 endpoints at a clock gate's enable); hold -128.8 ps at FF
       on ``u_clk/divider_reg`` to ``u_clk/divider_hold_reg/SI``; shift hold -388.0 ps at
       SS from ``scan_in[183]`` into ``llr_table``; output hold -14.8 ps at FF on 34
       ``scan_out`` ports
   * - clocks
     - fail
     - ``port_skew/func/SS/clk: 0.060673 ns (at most 0.05555), rpt_credit[0]_reg/CLK at
       0.7292, mean 0.6685; 3 of 354 port registers over``
   * - lvs
     - fail
     - ``wells: 4916 n-wells reach no tap (fill every row): 307.566,399.72 um, ...``; the
       other six items (GDS against the database, devices, ports, shorts, opens) pass
   * - ir
     - fail
     - ``drop/VDD: 38.761 % (at most 1), 271 mV at u_dec2 (101.52, 327.813)``;
       ``drop/VSS: 35.207 %, 246 mV at u_dec1``
   * - drc
     - fail
     - ``rule/M7.W.2: 421 of 'Max. horizontal width of M7 : 640nm' at (228.49, 207.60) in
       bhs_top, (324.49, 207.60), (327.69, 207.99) and 418 more; stock blocks have none``;
       the deck ran on 639 of the die's 3195 windows; 188,705 markers in 18 rules that
       stock blocks break too are not judged
   * - levels
     - fail
     - ``bhs_dec: build/signoff/bhs_dec/report.json says FAIL`` (the partition's own
       run, :doc:`dec_signoff_second`)
   * - goals
     - pass
     -

The LVS wells item
------------------

The five points that the item names lie inside ``u_dec3`` (placed R180). Mapped into the
partition, they fall on its filler cells in filled rows, 3 to 4.5 um from the partition's
own tap cells (``TAPCELL_ASAP7_75t_R``, read from the second partition build's
``final.odb``). The partition's own full run passes the same item (``0 n-wells reach no
tap``) on the same GDS. The run's other 4,911 points are not printed, so whether every
failing well lies inside a partition, or inside the mirrored ones only, was not found. The
item stands open with this figure.

The IR items
------------

``ir/VDD.voltage.csv`` of this run holds one row for each partition, at its centre: its
whole current (144.2 mW, about 0.2 A at 0.7 V) enters the grid at that one point, on the
partition's M6 supply pins, which the abstract carries as straps of 0.288 um. Those four
points read 0.43 to 0.51 V, and the drop spreads into the top grid around them: the top's
own cells in the central channel read down to 0.4996 V. The top joins each partition's M6
pins from the M9 straps with 288 stacked via arrays a partition (V6, V7 and V8, counted in
``3_pdn.odb``). Inside the partition its own grid carries the current (1.33% drop in its
own run, :doc:`dec_signoff_second`). How much of the 38.8% comes from the single entry
point and how much from the top grid's straps and the 31 VDD feed points was not
separated: that needs a drop analysis of the top with each partition's current spread over
its area, which has not been written. The item stands pending with its figure.

The DRC item
------------

The three points printed lie over ``u_dec1`` near its north edge, at x = 228.49 and
324.49 um, four M9 strap pitches of 24 um apart, on the row of one of the partition's M6
supply pins. The top reaches those pins from its M9 straps, 1.6 um wide, with stacked vias
(``via6_7_1600_288_3_12``, 288 a partition), and pdngen lands each stack on M7 with a pad
as wide as the M9 strap; the deck allows M7 640 nm across. The other 418 points were not
printed, so that every marker is such a pad is inferred from these three and the via
count, not read. The stacks need at most as many via columns as fit in 640 nm.

Figures (``--record``, ``runs/signoff.csv``)::

   bench_codeword_interval=569 synth_cells=13682 die_area_um2=3.1145e+05
   core_area_um2=3.0651e+05 cell_area_um2=3856.2 wire_length_um=3.8659e+05
   power_mw=593.83 period_ns=1.111 setup_slack_ns=-0.003886 hold_slack_ns=-0.38804
   timed_endpoints=18483 exceptions=10 excepted_endpoints=457 max_delays_ns=11.111

Power counts the four partitions at 144.2 mW each from their own run. This is the first
complete sign-off run of the top; the pending row that said there was none is gone, and
rows for clocks, lvs and ir name this run. Flat timing of both levels was run again on
the same netlists and parasitics with the corrected port reference
(``checks/flat_timing.py`` of commit 1a87ae3): setup -9.0 ps at SS, the partition's own
miss that its sign-off run reports, then -3.9 ps at the top's clock gate (it read -94.6 ps
before, on a mean clock arrival that the partitions' registers had moved); hold -128.8 ps
at FF on the divider's scan link and -114.5 ps into ``u_dec3``'s LLR input registers. The
expanded path of the latter puts the capturing register 366 ps after the partition's
clock pin at FF (96 ps of it in the partition's first buffer, behind a 195 ps slew at the
pin), where the partition's fast view asks for the data 166.6 ps after the clock at that
pin (``hold_rising`` of ``llr_data[9]``); why the view's arc is so much smaller was not
found.
