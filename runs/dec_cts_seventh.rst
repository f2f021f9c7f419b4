bhs_dec: seventh build, SRAM clock branches, judged at global route
===================================================================

The machine was replaced, so the partition was rebuilt from synthesis (``make dec-place``
then ``make dec-groute``, threads pinned at 10) with one change in ``flow/cts.tcl``,
aimed at the sixth build's 34 clock pins over 50 ps at SS (:doc:`dec_route_sixth`):

- each SRAM clock pin has a BUFx12 of its own (the sixth build drove both 25 fF pins of an
  SRAM from one BUFx12, 55.5 to 58.2 ps after routing);
- the feed buffers are BUFx12 (1.2 fF input) instead of BUFx12f (2.3 fF), and a feeder
  net takes at most three added buffer inputs; an SRAM whose nearest feeder is full goes
  to the next nearest leaf's (the sixth build hung seven BUFx12f feeds on one net of
  eleven loads, 57.0 to 61.5 ps at their inputs).

Stage times (``build/flow_dec/logs/times.txt``)
-----------------------------------------------

::

    1_synth 75 s 676 MB        5_place 549 s 1025 MB     7_cts 116 s 1367 MB
    3_pdn 74 s 1542 MB         6_repair 166 s 1007 MB    7_hold 128 s 1907 MB
    8_groute 2041 s 3340 MB

Results
-------

Tree stage log (``logs/7_cts.log``): 20 SRAMs on 37 clock buffers and 18 feeds; setup skew
242.7 ps; setup -94.7 ps after the tree (sixth build -95.2 ps), +1.2 ps after setup repair.

Global-route stage log (``logs/8_groute.log``)::

    after global route: worst setup slack -21.8 ps, tns -579.4 ps, worst hold slack -0.6 ps
    after repair: worst setup slack 5.3 ps, tns 0.0 ps, worst hold slack 9.9 ps
    after repair: 2 slew pins, 0 capacitance pins

``reports/8_groute_slow.txt``::

    clkbuf_sram_28/A                       80.00   89.13   -9.13 (VIOLATED)
    clkbuf_sram_27/A                       80.00   89.12   -9.12 (VIOLATED)

Both are the buffers of ``g_fifo[4]``'s two clock pins, on a feed that the load cap sent
to a delay-buffer net (``delaynet_15_clk``) 127.4 um away; ``g_fifo[6]`` went the same way
over 93.0 um. So the load cap trades the crowded feeder for long feed wires: the change is
not yet a fix. Next: a feed longer than the feed limit gets a second feed buffer halfway,
or the crowded feeder's driver is split instead. The clock-pin transitions of this
database were not measured with ``checks/clock_transition.py`` in this session, and the
build was not routed (no time left in the session to route it, about two hours at 10
threads).

A top placement trial at target density 0.40 (``flow/top/place.tcl``) was placed on views
written from this build's placed database (``build/views_dec_place``, 436 s, 4.7 GB): the
south-east leg's cells spread over its western third instead of the solid clusters around
the SRAMs seen at 0.60; its tree and global route were stopped unfinished at the end of
the session, so the change is not yet judged at global route.
