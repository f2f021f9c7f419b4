bhs_top: the clock insertion delay of the top's tree
====================================================

On the fifth top the port input paths miss in the functional mode (setup -26.6 ps at SS,
hold -50.0 ps at FF at global route), and most of each gap is the 5% derate on the two
clock paths of a port budget, which the timer does not credit for the trunk they share
(:doc:`top_clock_ports_fifth`). So the insertion delay of about 940 ps was what to cut. We
traced the tree of the fifth build's ``7_cts.odb`` from the port, every tree cell with its
place and its arrival at SS on placement parasitics, to find where that delay comes from.

The ``clk`` port stands at the foot of the vertical channel, at (206.9, 0) um, and the
four partitions' clock pins meet 221 um straight above it. The tree builder sorts the
port's loads into registers and the rest, and the rest holds the four partitions, the 38
clock gates of the south-east leg and the scan mux. It roots that macro tree at the middle
of its sinks, among the gates. The partitions' clock therefore ran east along the south
margin and north on ten wire-repair buffers to the root at (413.8, 158.6) um, 277 ps, then
about 180 um back west on three more to a leaf at (261.3, 224.5) um, and arrived at 415 ps
before any delay buffer. The builder's latency balancing then delays every register to the
partitions' arrival plus their insertion delay, which it takes as the mean of the view's
``max_clock_tree_path`` rise and fall (395.8 and 419.0 ps, 407.4 ps). That is where the 19
to 34 delay buffers on each register's path come from, 238 in all, 327 to 577 ps of delay
and 480 ps on average. Without them the top's own registers would be clocked at 254 to 575
ps. Neither the buffer list nor the clock wire setting (the mean of M6 and M7) is the
cause, and the trees below the root take at most 300 ps. The earlier trunk trial rebuilt
the leg to the root, which every sink shares, and left the detour to the partitions in
place, so it gained little.

.. code-block:: text

   fifth top (7_cts.log)
   [INFO CTS-0011]  Clock net "clk" for macros has 43 sinks.
   [INFO CTS-0036]  inserted 238 delay buffers
   bhs_dec clock pins at 474.5 508.9 473.3 495.7 ps, mean 488.1 ps, centre 206.9 220.7 um

The fix lays two clock trunks at the end of placement (``flow/top/clock_trunk.tcl``,
sourced by ``flow/top/place.tcl``). The port drives two BUFx16f at its foot. One heads a
trunk straight up the channel to the array's centre, four BUFx16f 75 um apart, for the
partitions. The other heads a trunk along the south margin and up the clock divider's
column into the south-east leg, nine BUFx16f 50 um apart, for everything else. The tree
builder then sees a port net of two loads, builds the rest below each trunk, and balances
the two branches from the port with the partitions' insertion delay in view. The
partitions' pins now arrive at 181 ps and the builder inserts 66 delay buffers.

.. code-block:: text

   trial (the tree stage's log)
   [WARNING CTS-0041] Net "clktrunk_partitions_net_0" has 1 sinks. Skipping...
   [INFO CTS-0036]  inserted 66 delay buffers
   bhs_dec clock pins at 181.3 180.8 181.4 180.8 ps, mean 181.1 ps, centre 206.9 220.7 um
   partition clock pins fed from clknet_0_clktrunk_partitions_net_3, 7.3 ps from the tree's arrival

Two side effects needed steps of their own. With the top no longer waiting for the
partitions, the builder delays no gated branch after its gate, so each gate drives its
branch's root alone, up to 66 um away. The first trial left the gates at ICGx1, and the
tree stage's slew sizing then took 29 of them to ICGx2 to ICGx5 after the balancing, which
left the u_rank list's 848 registers 48 ps before the mean and the ungated branch, which
holds most port registers, up to 68 ps after it, over the port skew limit of 55.6 ps. The
placement step therefore also sizes each gate for the wire to the middle of its registers
(``size_clock_gates``), and the tree stage then sizes none. The second effect is the
divider. The control domain's tree is some 375 ps deep at SS below the divider, and no
tree net beside the divider is that early, so the climb of ``balance_divided_clock`` went
up the trunk to a net 86 um away and left 134.7 ps at the divider's clock pin. A second
session in the tree stage's rule (``flow/top/divider_clock.tcl``) moves the pin to the
tree net within 60 um that brings the control domain closest to ``clk`` among those that
keep the pin under 45 ps. The control domain is then 77 ps late at SS and 15 ps at FF.

.. code-block:: text

   u_clk/divider_reg on clktrunk_logic_net_5 (36.0 um): ctl_clk registers 60.0 ps after clk's, 65.9 ps at its clock pin
   u_clk/divider_reg on clktrunk_logic_net_6 (14.7 um): ctl_clk registers 76.7 ps after clk's, 30.0 ps at its clock pin
   u_clk/divider_reg stays on clktrunk_logic_net_6: ctl_clk 76.7 ps after clk, 30.0 ps at its clock pin

What was run: the new end of placement on a copy of the fifth build's ``4_place.odb``
(from ``optimize_mirroring`` on: the trunks, the gate sizes, legalizing), then the tree
stage, the divider session, the hold stage and the global-route stage of this commit's
scripts, in a build folder outside the repository, with ``VIEWS`` on a copy of the fifth
build's global-route views and threads pinned at 1 (2 for global route). The tables come
from our own sessions of one corner each, which load a database as ``flow/report.tcl``
does, with scan enable at 0 as sign-off's functional mode holds it, and take register
means and port registers by sign-off's rule. They use placement parasitics at the tree
stage and the router's at global route. "Before" at the tree stage is the fifth build's
``7_cts.odb``. "Before" at global route is the sixth top (:doc:`top_groute_sixth`), the
same RTL, views and flow without this change: the global-route stage's database, copied
before the repairs after it. Sign-off did not run.

.. list-table:: Tree stage (7_cts.odb), functional mode
   :header-rows: 1

   * -
     - before (fifth build)
     - after (trial)
   * - ``clk`` register mean, SS / FF
     - 903.9 / 583.5 ps
     - 573.8 / 384.2 ps
   * - partition clock pins, SS midway and slew / FF
     - 488.3 ps, 35.0 ps / 311.1 ps, 25.5 ps
     - 185.6 ps, 34.7 ps / 126.5 ps, 25.3 ps
   * - port inputs, setup at SS
     - -42.1 ps (16 endpoints)
     - -31.0 ps (1, ``cfg_data[1]_reg``)
   * - port inputs, hold at FF
     - -66.9 ps (145)
     - -60.4 ps (141)
   * - whole design, setup at SS, worst / TNS
     - -50.4 / -518.8 ps
     - -31.0 / -77.6 ps
   * - port registers from the mean at SS, earliest / latest
     - not taken / +36.3 ps
     - -3.4 / +33.1 ps
   * - ``ctl_clk`` mean after ``clk``'s, SS / FF
     - +1.5 / -30.0 ps
     - +76.7 / +15.0 ps
   * - register clock pins over 50 ps at SS
     - 15 (54.5 ps)
     - 0 (49.3 ps)
   * - wall time, peak memory
     - 1,442 s at 4 threads, 1.4 GB
     - 23 s (placement end, 1.1 GB), 1,044 s and 112 s at 1 thread, 1.3 GB
   * - hold stage after it, wall time and cells
     - 210, 65 and 85 s at 4 threads, 2,884, 285 and 3 cells
     - 137, 38 and 67 s at 1 thread, 1,995, 70 and 0 cells

At the tree stage the port hold misses at FF are hardly touched by the shorter tree. The
soft-data inputs run from the input buffer straight into their registers (12 ps at FF into
``u_dist/beat_samples[59]_reg``), so even the derate of a 384 ps clock path, some 39 ps,
is more than the data path gives, and these paths need hold buffers whatever the tree. The
setup miss at the tree stage is the input logic of ``cfg_data[1]_reg``: 615.6 ps from the
port in the trial against 564.7 ps in the fifth build, where setup repair had swapped six
of its cells to SLVT, while the clock side of that path fell from 132 to 65 ps.

.. list-table:: Global route (8_groute.odb), functional mode
   :header-rows: 1

   * -
     - before (sixth top)
     - after (trial)
   * - ``clk`` register mean, SS / FF
     - 933.4 / 614.8 ps
     - 606.3 / 413.9 ps
   * - partition clock pins, midway and slew, SS / FF
     - 535.3 ps, 40.3 ps / 354.7 ps, 31.9 ps
     - 190.8 ps, 39.7 ps / 133.0 ps, 31.5 ps
   * - soft-data inputs, setup at SS
     - -130.7 ps (52 endpoints)
     - -49.8 ps (5, ``s_axis_soft_tvalid`` to ``u_dist/in_flight[4]_reg``)
   * - report ready, setup at SS
     - -185.5 ps (62)
     - -62.6 ps (35, ``m_axis_rpt_tready`` to ``u_rank/rank_step[1]_reg``)
   * - port inputs, hold at FF
     - +12.9 ps
     - +3.4 ps
   * - whole design, setup at SS, worst / TNS
     - -185.5 / -12,490.1 ps
     - -62.6 / -1,212.9 ps
   * - whole design, hold at FF, worst / TNS
     - -24.3 / -543.5 ps (56 crossings)
     - -18.8 / -18.8 ps (1 crossing)
   * - into the partitions, setup at SS
     - -70.0 ps (``rst_n`` of two partitions)
     - -7.8 ps (the same two)
   * - into the partitions, hold at FF, worst and paths under 100 ps
     - +16.4 ps, 579
     - +50.8 ps, 448
   * - out of the partitions, hold at FF, worst and paths under 100 ps
     - +26.5 ps, 244
     - +11.7 ps, 244 (``u_dec1/llr_credit``)
   * - port registers from the mean at SS, latest
     - +39.8 ps (every register)
     - +38.0 ps
   * - ``ctl_clk`` mean after ``clk``'s, SS / FF
     - -1.5 / -37.9 ps
     - +73.1 / +7.4 ps
   * - register clock pins over 50 ps at SS
     - 0 (43.0 ps)
     - 0 (43.6 ps)
   * - overflow, wire
     - none, 439.0 mm
     - none, 430.2 mm
   * - the stage's own session after repair (both corners, scan enable free)
     - -308.8 ps setup, TNS -257,473.6 ps, hold -395.7 ps, 20 slew pins
     - -106.5 ps setup, TNS -57,891.2 ps, hold -134.0 ps, 14 slew pins
   * - wall time, peak memory
     - 4,229 s, 3.6 GB
     - 4,972 s at 2 threads, 3.6 GB

So the shorter tree takes 81 ps off the soft-data setup miss and 123 ps off the report
ready's at global route, with the port inputs' hold met at FF in both. The paths into the
partitions gain setup and hold together, and those out of them lose 15 ps of hold at FF
but keep 11.7 ps. The one crossing left at -18.8 ps is for the hold passes after global
route (``flow/top/groute_hold.tcl``). We ran its first version, crossings at FF and shift
mode, on a copy of the trial's database afterwards (117 s and 137 s at 2 threads, 2.8 GB,
8 and 0 cells): hold at FF is then +10.0 ps with no miss, and setup stays at -62.6 ps (TNS
-1,239.5 ps). The misses that are left are input logic. The stage's hold repair at FF puts
hold buffers on these inputs, which meet some registers with almost no logic, and their
setup then runs through the rest. ``s_axis_soft_tvalid`` reaches
``u_dist/in_flight[4]_reg`` through 630 ps at SS (two hold buffers of 50 ps, seven
repeaters with the input buffer, and nine gates) after its 390 ps budget, and
``m_axis_rpt_tready`` reaches ``u_rank/rank_step[1]_reg`` through 492 ps after its 555 ps:

.. code-block:: text

    390.0 1037.3 v input external delay
     2.5 1039.7 v s_axis_soft_tvalid (in)
    24.9 1156.8 v hold10649/Y (BUFx2_ASAP7_75t_SL)
    25.3 1182.1 v hold13403/Y (BUFx2_ASAP7_75t_SL)
    68.4 1385.9 v _19072_/Y (XNOR2x2_ASAP7_75t_R)
    63.6 1607.3 ^ _19080_/Y (AO32x1_ASAP7_75t_R)
     0.3 1669.7 ^ u_dist/in_flight[4]_reg/D (SDFHx2_ASAP7_75t_L)
           -49.8   slack (VIOLATED)

The clock path of that check now carries 73 ps between the budget's reference and the
register, against 132 ps on the fifth top's miss. What would close the rest is a register
on ``s_axis_soft_tvalid``, ``tlast``, ``tuser`` and ``m_axis_rpt_tready`` at the port, so
that each budget ends at a flop behind the input buffer and its hold buffers, and the
logic moves behind it. That is an RTL change to the distributor and the ranker, a cycle of
latency on the soft-data and report handshakes, and it was not made.

Trials that did not go in, each at the tree stage with the same measurements: trunks at 50
um for both branches with the gates at ICGx1 (mean 580.7 ps at SS, registers up to +67.4
ps after it, the divider's clock pin at 137.6 ps), and the 75 um partitions' trunk and the
divider's column with the gates at ICGx1 (mean 530.7 ps, port inputs -12.0 ps at SS but a
clock gate enable at -54.9 ps and registers up to +59.9 ps after the mean).

Not run: the later four sessions of ``flow/top/groute_hold.tcl``, the placement stage
through ``make`` (the trunks were laid on the fifth build's placed database, so main's
later move of the scan-mode inverter is not in the trial), TT (the global-route views have
no typical view of the partition), timing in the shift mode, routed parasitics, detailed
route, sign-off and flat timing. The control domain's lateness changes the crossings'
timing, which the hold stage repaired at FF (70 cells in ``hold_cross``), and the
shift-mode clock leg of the scan mux was balanced before the divider moved (``hold_shift``
added no cell).
