Lengthwise-BHS integration notes
================================

The scanner reaches the chip as one hardened macro, ``bhs_top``, with its four
``bhs_dec`` partitions already placed inside it. The chip team places it with its notch
against the flash channel sequencer, connects its ports, times it with the views that
``make handoff`` writes and tests it through its scan chains. These notes collect what
the chip side needs for that. The ports themselves are described in *Lengthwise-BHS
interfaces*, and the reasons behind the budgets in *Lengthwise-BHS specification*,
section *Budgets and margins*.

Neither level is signed off on its latest build. The partition's eleventh build passes
every sign-off check but the electrical one, which finds three pins over the 80 ps slew
limit at SS, and ``make handoff-dec`` has written its hand-off from that database
(*bhs_dec: eleventh build, the aged clock paths and 30 ps of setup uncertainty*). The
top's fifteenth build, on the current RTL and grade, was routed, taken to GDS and through
a sign-off run of every check but DRC, and ``make handoff-top`` has written its hand-off
from that database (*bhs_top: fifteenth build, the mended RTL, the aged clock paths and
channels under 12 um*). The outline and the pin sides are fixed by the specification; the
top's figures below are those of the fifteenth build.


Outline and placement
---------------------

The block is an L. Its bounding box is 705.942 by 441.180 um, and its north-east
corner, 282.366 by 176.580 um, is cut out for the flash channel sequencer, so the L
covers 261,587 um\ :sup:`2`. Positions below are in the block's own coordinates
(orientation R0, origin at the south-west corner). The four partitions fill the
full-height west leg, and the top logic with its three SRAMs fills the south-east leg.

.. list-table:: Outline (um, origin at the south-west corner)
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - bounding box
     - (0, 0) to (705.942, 441.180)
   * - notch for the channel sequencer
     - (423.576, 264.600) to (705.942, 441.180)
   * - each partition
     - 198.72 um square, in a 2 by 2 array with 12 um channels
   * - signal layers
     - M1 to M7 (the partitions M1 to M6)
   * - power layers
     - M8 and M9

The abstract blocks every layer from M1 to M9 inside the L, so the chip routes nothing
over the block. The notch is free on every layer. ``write_abstract_lef`` blocks the
whole bounding box, so the hand-off's abstract has its obstructions cut back to the L.
The LEF's ``SIZE`` is still the bounding box, because the kit defines no ``OVERLAP``
layer, so a tool that reserves the whole ``SIZE`` of a macro needs the notch released by hand (a
placement or routing blockage of its own that excludes the notch, or the L from the
GDS boundary).


Pins
----

Every signal pin sits on a routing track at the die edge or at an edge of the notch. The
positions below are set by the top's floorplan script (``flow/top/floorplan.tcl``), whose
pin placement has not changed since the third build.

.. list-table:: Pin groups of ``bhs_top``
   :header-rows: 1
   :widths: 30 22 10 38

   * - pins
     - edge
     - layer
     - position (um)
   * - ``s_axis_soft_*``, first half (73)
     - west edge of the notch
     - M4
     - x = 423.576, y = 268.6 to 296.3
   * - ``s_axis_soft_*``, second half (74)
     - south edge of the notch
     - M5
     - y = 264.600, x = 427.6 to 455.6
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``
     - south, at the foot of the vertical channel
     - M5
     - x = 206.9 to 209.8
   * - ``m_axis_rpt_*`` (67)
     - south, south-east leg
     - M5
     - x = 447.6 to 479.3
   * - ``s_axil_aclk``
     - south, south-east leg
     - M5
     - x = 479.7
   * - ``s_axil_*`` (120)
     - south, south-east leg
     - M5
     - x = 480.2 to 537.3
   * - ``ctl_rst_n``
     - south, south-east leg
     - M5
     - x = 537.8
   * - ``scan_in[167:0]``, ``scan_out[167:0]``
     - south (``u_dec0``, ``u_dec1``) and north (``u_dec2``, ``u_dec3``)
     - M5
     - x = 9.9 to 403.8, beside each partition's own scan pins
   * - ``scan_in[183:168]``, ``scan_out[183:168]``
     - east, south-east leg
     - M4
     - x = 705.942, y = 124.6 to 139.5
   * - ``VDD``, ``VSS``
     - straps over the L
     - M9
     - see *Supply*

Soft-data pins are 0.384 um apart and start 4 um from the notch's inner corner at
(423.576, 264.600), where the distributor sits. The pins of the south-east leg, of the
top's own chains and beside ``clk`` are 0.48 um apart.


Soft data and the channel sequencer
-----------------------------------

The channel sequencer abuts the notch, and its soft-data stream enters on both notch
edges right at the distributor. That gives the stream the tightest budget of the block,
390 ps of the 1,111 ps period outside it in both directions. The sequencer's registers
that drive ``s_axis_soft_tvalid``, ``tdata``, ``tuser`` and ``tlast``, and the one that
takes ``s_axis_soft_tready``, should therefore stand at the notch edge next to the pins.

Inside the block the stream passes a register slice of two entries before the
distributor, and ``s_axis_soft_tready`` comes straight from a register. ``tdata``,
``tuser`` and ``tlast`` reach the slice's registers through at most one cell, and
``tvalid`` through at most three, with no logic steered by a pin (*Lengthwise-BHS
specification*, section *Stream ports*). So the 691 ps that the budget leaves inside
the block at SS cover little more than the wire. Before the slice, ``tvalid`` and
``tlast`` drove the distributor's acceptance, framing check and beat count directly,
and on the fifth top at global route the worst setup path of the functional mode ran
from ``s_axis_soft_tvalid`` through 15 cells to ``cfg_data[1]_reg``, 26.6 ps short at
SS, most of it the derate of the long clock paths (*bhs_top: fifth build to global
route, on the new RTL and grid*, and see *Open items*). No layout has been built with
the slices yet.

The stream follows the AXI4-Stream rules, with a codeword of exactly 232 beats
(*Lengthwise-BHS interfaces*, section *Soft-data stream*).


Clocks
------

.. list-table:: Clocks at the block's pins
   :header-rows: 1
   :widths: 18 10 14 58

   * - clock
     - dir
     - period
     - use
   * - ``clk``
     - in
     - 1.111 ns
     - every partition register and most of the top. Soft data, reports and scan count
       from it.
   * - ``s_axil_aclk``
     - out
     - 2.222 ns
     - ``clk`` divided by two inside the block and forwarded. The chip's AXI4-Lite
       master runs on it.

The control clock ``ctl_clk`` comes from a divider register (``u_clk/divider_reg``) and
is defined on the kit buffer after it (``u_clk/u_ctl_buf/Y``). It passes the scan clock
mux (``u_clk/u_scan_mux``) and a buffer (``u_clk/u_aclk_buf``) and leaves the block as
``s_axil_aclk``, a generated clock on the port. Each rising edge of ``s_axil_aclk``
therefore follows every second rising edge of ``clk``, later by the clock tree's delay to
the divider, the divider's clock-to-output and the cells on the way to the port. The two
are one clock family, and the block times every path between them. The AXI4-Lite budgets
count from ``s_axil_aclk`` at the port, so the chip's master must be clocked from that
pin (or from a buffer tree that the chip times from it), not from ``clk``. At power-up
the divider's phase is set by the two resets (see *Resets*). In shift mode the mux gives
the control domain ``clk``, and ``s_axil_aclk`` then follows ``clk`` at 10 ns.

Inside the block the tree clocks the divider early on purpose, so that the control
domain's registers line up with the core's. In the third build the divider's clock
arrived at 197 ps against 491 ps at an ordinary leaf, and after the tree stage the
control domain's registers stood 2.7 ps before the core's (*bhs_top: third build, detailed
route, GDS and sign-off*). The arrival of ``s_axil_aclk`` at its pin against ``clk`` at
its pin has not been measured in any run yet. The chip's timer
finds it by timing the block flat, with the hand-off's netlist, parasitics and flattened
SDC, which carry the generated clocks as sign-off reads them. Whether the top's timing
model carries the forwarded clock has not been checked.


Resets
------

``rst_n`` resets the core and ``ctl_rst_n`` the control domain. Both are active low and
asynchronous at the pins, and each meets a two-flop synchronizer on ``clk`` inside the
block. The control reset then passes a second one on ``ctl_clk``. The clock must
therefore run while a reset is asserted or released. The SDC bounds each reset wire to
one ``clk`` period (1,111 ps in the functional mode, from the clock's edge) and checks no
hold on it.

.. list-table:: Reset rules for the chip
   :header-rows: 1
   :widths: 34 66

   * - rule
     - value
   * - shortest assertion
     - 16 ``clk`` cycles, each reset
   * - power-up
     - both asserted together, then released in either order or together. The
       AXI4-Lite port has taken its reset within 14 ``clk`` cycles of the assertion,
       and the divider restarts as the joint reset ends, which gives ``s_axil_aclk`` a
       known phase
   * - release together
     - the core stays in reset until the control domain has taken its own, 12 ``clk``
       cycles after the release
   * - one reset alone
     - allowed at any time. The divider keeps running, so the other domain keeps its
       clock. ``rst_n`` alone keeps the control registers and AXI4-Lite, ``ctl_rst_n``
       alone keeps the core decoding what it holds
   * - ports after a reset
     - they stop within 10 ``clk`` cycles of the pin falling and resume within 10 of it
       rising. With MAX_ITER other than 4, the soft-data port takes a first beat
       offered from before the release 11 cycles after ``rst_n`` rises (9 with
       MAX_ITER 4), because MAX_ITER is sent to the decoders first. Stream enable is
       0 after a control reset, so no stream moves until firmware sets it

What each port does during either reset is given in *Lengthwise-BHS interfaces*,
section *Resets*.


Port budgets
------------

The block's SDC gives every port an outside delay, which is the time the chip may take
between its register and the block's pin. On ``clk`` the delays count from the mean clock
arrival at the block's registers, which the flattened SDC writes as a ``-reference_pin``
on the register nearest that mean. At SS that mean lay 668.5 ps after ``clk`` at the pin
in the third build (*bhs_top: complete sign-off run on the third build*) and 937.8 ps in
the fifth top at global route (*bhs_top: port registers on the fifth top's tree*). The
AXI4-Lite delays count from ``s_axil_aclk`` at its pin. Minimum delays are 0. The block
assumes a ``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each output. The timing
models carry the block's own clock insertion delay in their arcs from ``clk``, so the
chip's timer sees these budgets against the clock at the block's pins.

.. list-table:: Budgets outside the block
   :header-rows: 1
   :widths: 24 18 22 36

   * - ports
     - clock
     - input and output delay (max)
     - left inside the block at SS
   * - ``s_axis_soft_*``
     - ``clk``
     - 390 ps
     - 691 ps
   * - ``m_axis_rpt_*``
     - ``clk``
     - 555 ps
     - 526 ps
   * - ``s_axil_*``
     - ``s_axil_aclk``
     - 1,000 ps
     - 1,192 ps of the 2,222 ps period
   * - ``scan_*``
     - ``clk``
     - 30% of the period (3 ns in shift)
     - 7 ns in shift, less the uncertainty
   * - ``rst_n``, ``ctl_rst_n``
     - ``clk``
     - 0, with the wire bounded to one period
     -

Every output except ``s_axil_aclk`` comes from a register. The stream inputs enter
register slices, where they pass at most three cells and steer nothing, except
``m_axis_rpt_tready``, which must still choose whether the report slice holds its word
and so reaches that slice's own registers and clock-gate enables through at most four
cells (see *Soft data and the channel sequencer*). The AXI4-Lite valid and ready inputs
are combined with the slave's own ready or valid and meet up to five cells before a
register. The time left inside the block covers that logic as well as the wire.

The chip's own registers on these paths should be timed with the same grade (see
*Constraints and the grade*), since the budgets were split under it. Sign-off holds the
clock arrival of every port register within 5% of its clock's period from the mean (55.6
ps on ``clk``, 111.1 ps on ``ctl_clk``). The third top misses this on 3 of 354 port
registers, while the fifth top at global route is within it (see *Open items*).


Supply
------

The block has one supply, ``VDD`` and ``VSS``, whose pins are the M9 straps of the top
grid. The chip connects its bump array or its own metal above M9 to these straps.
Inside, the partitions have their supply pins on M6, and the top reaches them from M9
with stacked vias, keeping M7 over the partitions free for the signals that cross them.

The top grid was rebuilt after the third build for the top's 1% share of the static
drop, so the third build's views carry the earlier grid. The new grid has been built
on grid-only databases (*bhs_top: a top grid for the 1% static drop*) and in the fifth
top up to global route (*bhs_top: fifth build to global route, on the new RTL and grid*),
and in the routed tops since the eleventh, where our own measurement with each
partition's current spread along its pins reads 0.766% on ``VDD`` and 0.614% on ``VSS`` (fifteenth; *bhs_top: fifteenth
build, the mended RTL, the aged clock paths and channels under 12 um*).

.. list-table:: Top grid
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - current flow (``flow/top/pdn.tcl``)
     - third build
   * - M9 straps (the pins)
     - 2 um, in VSS-VDD pairs at a 6 um pitch across the L
     - 1.6 um, in pairs at a 24 um pitch
   * - M8 straps
     - 1.42 um, one a net every 10.8 um, over the whole L with the partitions
     - none over the partitions
   * - M7 pads of the stacks to the partition pins
     - at most 0.63 um across (four via columns)
     - as wide as the M9 strap
   * - feed points assumed
     - one bump a rail every 25 um in x and y on the M9 straps, the rails staggered by
       half a pitch (427 ``VDD`` and 399 ``VSS`` points)
     - the same array at 100 um (31 ``VDD`` and 22 ``VSS`` points)

.. list-table:: Power and drop
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - power (sign-off's figure)
     - 593.83 mW in all on the third top, counting each partition at the 144.2 mW of
       its own run at TT on the bench's workload (*bhs_top: complete sign-off run on the
       third build*, *bhs_dec: sign-off of the second build*). The signed-off eighth
       partition build reads 144.87 mW (*bhs_dec: eighth build, repeaters on long SRAM
       clock feeds*)
   * - static drop per rail (the specification's limit)
     - 2% in all, 1% in a partition and 1% at the top (7 mV each at the 0.7 V typical
       supply)
   * - partition feed
     - sign-off's drop check draws each partition's current at one point, on the centre
       line of its M6 supply pins. Our own check of the top spreads it along the 36 pin
       shapes, with a load every 5.4 um (*bhs_top: static drop of the top grid with the
       partitions' current spread*)

The 2% is the block's own share. The chip's package, bumps and any metal above M9 come
on top of it, and the block's figures hold only if the chip feeds the M9 straps at least
as densely as the 25 um array. On grid-only databases, with the top's own cells drawing
a stand-in 23 mW, our check read 0.511% (VDD) and 0.614% (VSS) for the new grid at the 25
um array, and 8% and 12% at a 100 um array (*bhs_top: a top grid for the 1% static
drop*). The drop of a routed top on the new grid has not been measured yet.


Scan
----

The block is full scan with 184 chains. Chains never mix clock domains, and in shift
mode every chain, the control domain's too, runs on ``clk``.

.. list-table:: Scan chains (*bhs_dec: eighth build, repeaters on long SRAM clock feeds*, *bhs_top: third build, detailed route, GDS and sign-off*)
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - chains
     - flops a chain
   * - ``scan_in[42i + 41 : 42i]``, ``scan_out`` alike
     - 42 in partition ``u_dec<i>``
     - 290 to 291
   * - ``scan_in[183:168]``, ``scan_out`` alike
     - 16 of the top
     - 193 to 232

.. list-table:: Test controls
   :header-rows: 1
   :widths: 24 76

   * - setting
     - value
   * - ``func``
     - ``scan_en`` = 0 and ``scan_mode`` = 0
   * - ``shift``
     - ``scan_en`` = 1 and ``scan_mode`` = 1. Every clock at 10 ns (100 MHz), the
       control domain on ``clk`` through the scan mux, every clock gate open through
       its test enable
   * - scan port budget
     - 30% of the period in and out, 3 ns in shift

The SDC has these two modes only. Capture (``scan_en`` = 0 with ``scan_mode`` = 1, the
control domain on ``clk``) has no constraints of its own, so the block's views do not
time it.

The kit's scan flops (``SDFHx1`` and its larger sizes) have only a QN output, and each
flop drives the next one's scan input from it, so every stage inverts. A pattern comes
out of ``scan_out[i]`` plain or inverted according to the number of flops and inverters
on the chain, which the ATPG set-up must take from the netlist. All 184 chains were shifted in simulation of
the routed netlists, each with a delay equal to its flop count
(*bhs_top: third build, detailed route, GDS and sign-off*).

The chain order is written by the flow's stitching stage, which runs with global
placement and orders each chain by location. It is kept in the database and in the final
netlist (``bhs_top.v`` and ``bhs_dec.v`` of the hand-off), where each flop's scan input
leads back, through any hold buffers that repair put on the link, to the ``QN`` of the
flop before it. The stitching stage also writes a summary, one line a chain with its
flop count, clock domain, and first and last flop, to ``reports/scan_chains.txt`` in each
level's build folder. That summary is not part of the hand-off.


Constraints and the grade
-------------------------

Each level has two modes, ``func`` and ``shift``, and the project's SDC for a mode is
``constraints/LEVEL_MODE.sdc``, which reads the level's interface SDC and the grade
(``constraints/bhs_grade.sdc``). The interface SDC takes its reference pins from
sign-off's own script (``at_mean_arrival``), so a chip team reads the flattened SDC of
the hand-off rather than the project's files. The hand-off writes each mode at each
corner flat, reading the parasitics before the SDC as sign-off does, so that every grade
setting becomes a plain value and every port budget gets its reference pin. Times are in
ps and capacitance in fF, as in the kit's cell libraries. The comments that give the
reasons for the exceptions stay in the project's SDC files.

.. list-table:: Modes of ``bhs_top``
   :header-rows: 1
   :widths: 14 43 43

   * - mode
     - clocks
     - settings and ports timed
   * - ``func``
     - ``clk`` at 1,111 ps. ``ctl_clk`` generated as ``clk`` divided by two on
       ``u_clk/u_ctl_buf/Y``. ``s_axil_aclk`` generated from ``ctl_clk`` on its port
     - ``scan_en`` and ``scan_mode`` held at 0, and the scan mux's ``clk`` leg cut.
       Every port timed with the budgets of *Port budgets*
   * - ``shift``
     - ``clk`` at 10 ns. ``s_axil_aclk`` generated from ``clk`` on its port
     - ``scan_en`` and ``scan_mode`` held at 1, and the scan mux's divider leg cut.
       Paths from and to the soft-data, report and AXI4-Lite ports are false, so only
       the scan ports and the resets are timed

The partition's SDC has the same two modes on its single clock, with 917 ps outside
delays on its ``llr_``, ``cfg_`` and ``rpt_`` ports and ``rst_n``, and a 111 ps minimum
input delay
(*Lengthwise-BHS specification*, section *Budgets and margins*).

The grade set-up script ``flow/grade_setup.tcl`` reads the installed ASAP7 kit
(``$FLOW_HOME/platforms/asap7``) and writes ``build/grade/grade.tcl``, which every stage
of the flow and every SDC reads. It holds the kit's libraries by corner and threshold
flavour, the SRAM views, the wire parasitics and the values below, which
``constraints/bhs_grade.sdc`` then applies. The script also writes run-time copies of the
kit's sequential libraries without the condition that disables the clock gate's output
arc while the gate is held open, as sign-off does. Without them, OpenSTA leaves every
register behind a clock gate unclocked in shift mode.

.. list-table:: The grade
   :header-rows: 1
   :widths: 40 60

   * - setting
     - value
   * - on-chip variation, cells and nets
     - 5% early and late, at every corner
   * - end of life
     - 4% on the cells of late paths, clock and data, at SS only, multiplied onto the
       OCV (late derate 1.092), with clock reconvergence pessimism removal at the
       common point. At SS the capture clock of a hold check is therefore aged too,
       more pessimistic than the requirement's hold without ageing. Hold at FF sees
       no ageing
   * - SRAMs (views at TT only)
     - 10% early and late at every corner, with the end-of-life factor on late paths at
       SS (1.144)
   * - setup uncertainty
     - 30 ps at every corner
   * - hold uncertainty
     - 10 ps
   * - transition limits
     - 80 ps on data, 50 ps on clock paths, at every corner
   * - clock trunk layers
     - M5 and M6 in the partition, M6 and M7 at the top. The flow estimates clock wires
       with their mean resistance and capacitance. The share of at least 90% of the
       trunk's length on them is the specification's, checked on the routed layout
   * - routing layers
     - M2 to M6 for partition signals, M2 to M7 for the top's, M8 and M9 for power

For the chip's own runs, we suggest the same grade on the logic around the block, so
that the budgets of *Port budgets* mean the same on both sides. The simplest way is to
take the ``set_timing_derate``, ``set_clock_uncertainty`` and ``set_max_transition``
lines of the flattened SDC of the matching corner, with the uncertainty put on the
chip's own clocks. To read the grade from source instead, set ``FLOW_HOME`` to the
chip's install of the flow scripts and run ``tclsh flow/grade_setup.tcl
build/grade/grade.tcl``, then, in each timing session, set the environment variable
``SIGNOFF_ROLE`` to ``slow``, ``typical`` or ``fast`` and the Tcl variable
``sram_masters`` to the chip's typical-only macros, and source
``constraints/bhs_grade.sdc`` after the clocks are created, from the folder that holds
``build/grade``, since the SDC reads the grade by that relative path. The mended
sequential libraries that the grade lists should be read in place of the kit's. Note
that the end-of-life derate applies at SS alone. The grade SDC takes one corner's
values, so we time one corner a session, as the flow's reports and the hand-off do.


Hand-off files
--------------

``make handoff`` writes both levels, each into ``build/handoff/LEVEL``. It reads the
final databases of ``DEC`` and ``TOP`` (``build/flow_dec`` and ``build/flow_top`` by
default), and at the top the partition views that the top was built on (``VIEWS``,
by default ``DEC/views``). It never starts the flow stages that write them, so it runs
on any build that has reached its GDS. ``make handoff-dec`` and ``make handoff-top``
write one level.

.. list-table:: Files of each level (LEVEL is ``bhs_dec`` or ``bhs_top``)
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents and origin
   * - ``LEVEL.gds``
     - the flow's GDS, at the top with the partition's GDS in each instance. The
       kit's SRAM macros ship no layout, so their cells are empty
   * - ``LEVEL.lef``
     - abstract from ``write_abstract_lef``, at the top cut to the L
   * - ``LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models from ``write_timing_model``, one corner a session, on the
       extracted parasitics and the ``func`` SDC read without ``set_driving_cell``.
       The partition's are the flow's own views (``make dec-views``) where they are
       newer than its final database, and are otherwise written by the same script
   * - ``LEVEL.v``
     - the flow's final netlist, without supply pins, fillers or tap cells
   * - ``LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - OpenRCX on the routed database with the kit's ``rcx_patterns.rules``. ASAP7 has
       one rule set, so the three files are copies of one extraction, as in sign-off
   * - ``LEVEL_MODE_CORNER.sdc``
     - the flattened SDC of each mode (``func``, ``shift``) at each corner
   * - ``LEVEL_trunk.txt``
     - every clock trunk net from the root to the last level before the leaf drivers,
       its routed length on each layer and its share on the trunk layers, with the
       totals against 90%
   * - ``MANIFEST.txt``
     - the final database that the level was taken from, with its date, then each file
       with its SHA-256, the stage that wrote it (and for a copy, the build file and its
       date) and the commit of the checkout that wrote it, marked ``modified`` when the
       tree had local changes

The timing models are written without the SDC's driving cell, because
``write_timing_model`` would count it into every arc (about 25 ps), and one corner a
session, because with several corners loaded the fast model gets the slow corner's
clock-to-output and hides hold misses. Each session reads the partition's extracted
parasitics back before it writes the model: without them the eighth partition's fast
model asked about 100 ps too little hold at the LLR inputs, and the eleventh top met the
model but missed flat timing by 38.8 ps. The chip adds its own drivers. The models time
the block from its pins; on the fifteenth top, flat timing of both levels' netlists
with sign-off's parasitics (``checks/flat_timing.py``) reads setup -21.6 ps at SS on the
top's own paths that the flow's report gives, and hold +5.9 ps at FF.

The hand-off holds no simulation models of the SRAM macros. The kit ships no usable
model of the two-port macros, so the project keeps its own models of all five in
``rtl/macros`` (*Lengthwise-BHS specification*, section *Memories*), and a gate-level
simulation of the block needs them.

Each level's logs are kept in ``build/handoff/logs/LEVEL``, with the wall time and peak
memory of every step that runs a tool in ``times.txt``.


Open items
----------

The partition's eleventh build, built from a clean ``build/`` with ``make dec-final``,
passes every sign-off check but the electrical one: setup +6.1 ps at SS, hold +5.9 ps at
FF, port skew 30.3 ps, static drop 0.66%, DRC and LVS clean, and every one of our own
checks passes on it (*bhs_dec: eleventh build, the aged clock paths and 30 ps of setup
uncertainty*). Three pins sit over the 80 ps slew limit at SS (84.9 ps at
``place15201/A``), on long nets whose drivers are already on SLVT. Its views are written
from that database one corner a session, with the extracted parasitics read back.

The top's fifteenth build, on the current RTL and grade and the eleventh partition's
views, went through routing, the ECO stage, GDS and a sign-off run of every check but
DRC (*bhs_top: fifteenth build, the mended RTL, the aged clock paths and channels under
12 um*). There sign-off passes hold (+8.4 ps at FF) in both modes, electrical, port skew
(42.9 ps at SS), LVS, routing, grid and the gate-level simulation (24 of 24 runs). Flat
timing of both levels' netlists with sign-off's parasitics reads setup -21.6 ps at SS and
hold +5.9 ps at FF, every clock pin is within 50 ps (worst 46.0 ps at SS), and the top
grid's own drop is 0.766% on ``VDD`` and 0.614% on ``VSS``. What is open:

.. list-table:: Open items of ``bhs_top`` (fifteenth build)
   :header-rows: 1
   :widths: 18 60 22

   * - item
     - figure
     - run
   * - setup
     - -21.6 ps at SS on four endpoints, in the flow's final report and in flat timing of
       both levels: the enables of the fitter's and the histogram's clock gates, whose
       launching registers are clocked about 213 ps after the gates and whose launch
       branches are aged over their whole length
     - *bhs_top: fifteenth build, the mended RTL, the aged clock paths and channels
       under 12 um*
   * - clock trunk
     - 89.8% of the trunk's 8,436.5 um on M6 and M7 against 90%. Short trunk nets
       released to the signal layers and nets that load clock gates, which the router
       treats as leaves, take the rest; keeping all short trunk nets on the clock layers
       stopped the twelfth top's detailed route from converging
     - same
   * - IR drop in sign-off
     - 3.91% on ``VDD`` and 4.28% on ``VSS``: the sign-off command draws each
       partition's whole current at one node at its centre. Our own measurement with
       the current spread along each partition's pins reads 0.766% and 0.614% for the
       top grid
     - same
   * - DRC
     - not run on the fifteenth build (the top's DRC item takes about 3 hours). The
       third build broke M7.W.2 (M7 at most 640 nm across) 421 times at the M7 pads of
       the stacked vias to the partitions' supply pins; the grid script limits those
       pads to 0.63 um since, but no DRC run has judged them
     - *bhs_top: complete sign-off run on the third build*

Until DRC has run on the top, a chip team should run its own DRC over the block's GDS
before taping out; the partition's GDS has passed sign-off's DRC on its own.

The hand-off's trunk report of each level lists the trunk net by net, with its total
against 90%.
