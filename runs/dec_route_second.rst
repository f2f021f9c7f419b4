bhs_dec: second build to GDS, with the input hold budget
========================================================

.. image:: img/bhs_dec_final_second.png
   :width: 400

The partition of :doc:`dec_route_first` (RTL of commit d68fe02, unchanged since) was
built again from its floorplan by ``make``, with threads pinned at 8, on the flow of
commits 3167d66 to 604d3bd. Three things changed against the first build: the scan-enable
tree's nets have names of their own (the first build's netlist did not read in Yosys),
each SRAM's clock pins hang on a BUFx12, and the partition inputs carry a minimum input
delay of 111 ps. Stage times: placement 974 s, repair 283 s, tree and setup repair 239 s,
hold repair 400 s, global route with repair and antennas 975 s.

Input window
------------

The first build missed hold at its input ports by 111 ps at SS and 84 ps at FF (306
endpoints). We first tried to clock the input registers earlier. A trial on the first
build's placement gave the leaves that clock input registers clones of their own, hung on
trunk buffers fed from higher up the tree, and moved each trunk a level at a time until
its registers' mean arrival lay between 20 and 35 ps before the mean (the clock check
allows 55 ps). That worked as far as the clock goes, but the registers then missed setup
from their pins::

    Startpoint: cfg_data[4] (input port clocked by clk)
    Endpoint: cfg_data_q[4]_reg (rising edge-triggered flip-flop clocked by clk)
                          417.0  417.0   clock network delay (propagated)
                          917.0 1334.0 ^ input external delay
         1   12.6   14.5   20.2 1360.6 ^ input26864/Y (BUFx12f_ASAP7_75t_SL)
                    39.9   12.2 1373.9 ^ cfg_data_q[4]_reg/D (SDFHx2_ASAP7_75t_R)
                          296.7 1407.7   clock network delay (propagated)
                          -42.0 1365.7   clock uncertainty
                          -43.2 1322.5   library setup time
                                 -50.4   slack (VIOLATED)

Setup and hold of one input path add up to a fixed sum whatever the clock does. With the
registers 54 ps after the mean (the first build) setup had 29 ps and hold missed by 111 ps
at SS, so no clock arrival closes both. The 194 ps that the partition side keeps of the
period do not cover the reference register's early and the capturing register's late
clock (5% OCV each on about 380 ps), 52 ps of uncertainty and the register's setup and
hold times. The trunks were taken out again, and the inputs now carry a minimum delay of
111 ps, which the top guarantees in its channel (specification, *Budgets and margins*).
The top's own hold repair sees the requirement through the partition's views.

SRAM clocks
-----------

In the first build the SRAM clock buffers (one BUFx4f for both clock pins of 25 fF each)
gave 141 ps of slew at the pins, which sign-off's electrical check failed. A BUFx12f for
each pin cured the slew on a trial, but its 2.3 fF input on the feeding branches raised
the tree's setup skew from 275 to 340 ps and left setup 29 ps short after repair. A BUFx12
for both pins (1.2 fF input) leaves the tree as it was: setup skew 275.4 ps.

Stages
------

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - after setup repair
     - after hold repair
     - after global route
     - after repair
   * - WNS at SS (ps)
     - -76.1
     - +0.3
     - -3.0 (both corners loaded)
     - -42.7
     - +0.3
   * - worst hold (ps)
     - -81.6
     - -81.6
     - +0.4
     - -10.1
     - -9.5

Hold repair added 6,314 cells (6,488 in the first build). Global route ended with no
overflow (M2 35.5%, M3 44.8%, M4 22.0%, M5 17.1%, M6 8.6%, 816 mm of wire), and the
682 short clock nets routed as signals.

Detailed route
--------------

``detailed_route`` on 8 threads took 7,788 s (2 h 10 min): 23,908 violations after the
first pass, then 2,899, 1,929, 54, 1 and 0. Antenna check: 0 net and 0 pin violations.
It shared the machine with the top's router for most of that time, and the two together
peaked at about 46 GB of the machine's 47.

ECO stage (stopped)
-------------------

A new stage was to repair on the extracted wires of the routed partition and route only
the changed nets. On this build it measured setup -9.0 ps, hold -17.0 ps and 151 slew
violations, and the resizer added 197 buffers for slew, resized 4 cells for setup and
added 1 hold buffer (the other hold misses would have broken setup at SS), 565 nets in
all to route again. The detailed route that followed did not keep the other nets' wires:
track assignment took all 87,000 nets, and halfway through the first pass it counted
1,234,004 violations. The stage was stopped and taken out of the chain (commit 9c3153b),
and fill reads the routed database again. An incremental route of the changed nets alone
is open work.

Final database
--------------

Stage reports of ``final.odb`` (extracted once by ``flow/report.tcl``, each corner alone):
setup -9.0 ps at SS (the next two -3.4 and -3.1 ps), hold -16.8 ps at FF
(``u_seq/queue[5][3]_reg`` to ``r0_column[3]_reg``, 76 ps of skew between them). Own
checks on ``final.odb``: utilization 53.9% (fails the 47% target), SLVT 16.0% of the
cells, 42 chains of at most 291 flops, clock trunk 93.5% on M5 and M6.
