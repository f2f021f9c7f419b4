bhs_dec: first clock tree, hold repair, global and detailed route
=================================================================

.. image:: img/bhs_dec_final.png
   :width: 400

The partition of commit d68fe02 (42 chains, 12,219 flops, with the staging registers of
commit a0e7152) was placed by ``make dec-place`` and taken on by ``make dec-cts dec-groute
dec-route dec-final`` with the flow of commits 00de234 and 0e27df3, threads pinned at 8.
Placement repeated the figures of :doc:`dec_place_nf` closely: +1.0 ps WNS at SS after
repair, 78,252 cells, 15.7% SLVT. Stage times: tree and setup repair 273 s, hold repair
419 s, global route with repair and antennas 1,120 s, detailed route 8,786 s.

Clock tree
----------

The first tree (a trial on the previous placement) hung the SRAM clock pins back on the
nearest leaf of the register tree, where they had been taken off before
``clock_tree_synthesis``. The FIFO SRAMs along the south edge found their nearest leaf
up to 67 um away and were clocked 250 ps after their write-data registers, which gave
3,678 hold misses at FF, the worst -222.6 ps at ``g_fifo[4]`` (required 520.5 ps against
an arrival of 297.9 ps). Each SRAM now gets a buffer of its own beside its clock pins,
fed one level above the nearest leaf buffer. On this run the SRAMs' clock arrivals at SS
lie between 348 and 456 ps and the registers' between 337 and 442 ps (median 374 ps).
The setup skew that OpenSTA reports is 275 ps at SS between a clock gate and a register,
and the gated branches are the latest.

.. list-table::
   :header-rows: 1

   * - figure
     - after placement
     - after the tree
     - after setup repair
     - after hold repair
     - after global route and repair
   * - WNS at SS (ps)
     - +1.0
     - -75.3
     - +2.0
     - +1.8
     - +0.1
   * - worst hold at FF (ps)
     - -18.8 (ideal clocks)
     - not run
     - not run
     - -80.3
     - -95.3
   * - cells (taps aside)
     - 78,252
     - not counted
     - not counted
     - 86,340
     - not counted

Hold
----

Hold repair at FF alone (the first trial) put three HB4 cells onto each partition input
that needed 80 ps there, and cost 277 ps of setup at SS. The stage now loads both
corners, so the resizer keeps each hold buffer off a path whose setup at SS it would
break. It added 6,488 instances and left the hold misses at the partition's input ports,
from -80.3 ps down, with a total of -21.1 ns at FF::

                      220.5  220.5   clock network delay (propagated)
                        0.0  220.5 v input external delay
     1    1.0    6.9    0.9  221.3 v llr_data[210] (in)
     1    0.8    4.9   10.4  231.7 v input26994/Y (BUFx2_ASAP7_75t_L)
                 4.9    0.0  231.8 v llr_data_q[210]_reg/D (SDFHx1_ASAP7_75t_L)
                      295.0  295.0   clock network delay (propagated)
                       10.0  305.0   clock uncertainty
                        7.0  312.1   library hold time
                             -80.3   slack (VIOLATED)

The input budget refers to the clock's mean arrival, the early copy at the reference
register (220.5 ps) against the late one at the capturing register (295 ps), with no
credit for the shared part of the tree, which OpenSTA does not give to a reference pin.
The window is too narrow for a delay that FF needs and SS can afford: 80 ps of buffers
at FF cost about 200 ps at SS, where the input has about 118 ps. The cure is a tree that
clocks the input registers early (within the 5% that the clock check allows) and the
output registers late, and a shorter insertion delay, which shrinks the 10% OCV window.
That is the next work.

The first trial of the hold stage also showed that the port budgets were read before
any parasitics existed, so ``at_mean_arrival`` chose a reference register that was 34 ps
early once the wires were estimated. Every stage now estimates parasitics before it reads
the SDC.

Global route
------------

No overflow on any layer. Usage is 35.5% of M2, 44.8% of M3, 22.1% of M4, 17.3% of M5
and 8.6% of M6, 816 mm of wire in all. The trunk of the tree (clock nets that drive no
register) is kept on M5 and M6 by ``set_routing_layers -clock``. ``repair_antennas``
found no violation.

Detailed route
--------------

``detailed_route`` on 8 threads took 2 h 16 min and peaked at 30.4 GB. The violation
count went 23,663, 3,188, 1,882, 23, 1, 1 and 0 over seven rounds, and
``check_antennas`` found no violation, so no diode round ran. The first run of the fill
stage stopped on ``DPL-0050`` (no filler for the LVT rows, since it named RVT fillers
alone); fill now takes the fillers of all three flavours. The fill stage and the GDS
(148 MB, 239 cells, written in 28 s) were run by hand with the committed scripts, because
the build's dates were older than the checksums that make now keeps. Timing after
routing is what sign-off's run reports; the flow's own extracted reports were not run.
