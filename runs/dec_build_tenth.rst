bhs_dec: tenth build, from a clean build/ at the current flow, full sign-off
============================================================================

The machine was replaced and build/ was empty, so the partition was built from synthesis
with ``make dec-final`` (commit aa2c9a8's flow: the eighth build's flow with the ECO
stage's hold swaps, threads pinned at 10 through detailed route and 8 for the ECO stage
and after, as ``Makefile`` now does for every partition build). During the run the
partition's RTL took one change that synthesis does not see (commit 723273e: the
assertions' start flag takes its initial value without an ``ifdef``); a synthesis of the
new RTL gave a netlist byte for byte equal to ``1_synth.v``, so the stages were marked
current (``make -t dec-final``) rather than rerun. Sign-off then ran on commit e347fac
(``signoff run signoff/bhs_dec.toml --record -j 4 --out build/signoff/bhs_dec``).

The build is not the eighth build again, though the flow and thread counts are the same:
the tree stage read -94.4 ps of setup after the tree where the eighth read -94.3 ps, and
the two differ from there on. The machine's processors differ from the earlier one's
(placement took 362 s against 422 s), which we take for the cause; we did not look further.

Stage times (``build/flow_dec/logs/times.txt``)
-----------------------------------------------

::

    1_synth 53 s 675 MB        5_place 362 s 1029 MB     7_hold 118 s 1906 MB
    2_floorplan 9 s 661 MB     6_repair 119 s 1007 MB    8_groute 1786 s 3335 MB
    3_pdn 56 s 1542 MB         7_cts 117 s 1366 MB       9_route 2760 s 31417 MB
    4_scan 7 s 540 MB          10_eco 249 s 4622 MB      10_finish 145 s 3115 MB
    11_gds 21 s 1099 MB

From synthesis to GDS: 5,802 s (97 min), with the detailed route alone at 31.4 GB.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage (SS setup, FF hold, flow's own sessions)
     - eighth build
     - tenth build
   * - after the tree, setup
     - -94.3 ps
     - -94.4 ps
   * - after setup repair
     - +0.2 ps
     - +0.1 ps
   * - global route, before repair (setup, hold)
     - -21.7 / -12.2 ps
     - -19.1 / -0.4 ps
   * - global route, after repair (setup, hold)
     - +5.3 / +6.7 ps
     - +5.4 / +9.4 ps
   * - slew pins after repair
     - 0
     - 0
   * - global-route overflow
     - 0
     - 0 (27.7% of resources used; M3 43.8%)
   * - router violations by iteration
     - 22,663, 2,949, 1,848, 28, 1, 1, 0
     - 22,969, 3,047, 1,962, 70, 3, 3, 0
   * - ECO stage, routed (setup, hold, slew pins)
     - +3.3 / +2.6 ps, 3
     - +3.0 / +5.1 ps, 2

The ECO stage (``logs/10_eco.log``) swapped the drivers of the two slow pins to SLVT and
found no hold path under its 4 ps margin::

    routed: worst setup slack 3.0 ps, tns 0.0 ps, worst hold slack 5.1 ps
    routed: 2 slew pins, 0 capacitance pins
    ECO: place15242/A at 84.74 ps, driver _074109_ OR2x4_ASAP7_75t_L to SLVT
    ECO: _074139_/A1 at 81.95 ps, driver place16207 BUFx3_ASAP7_75t_R to SLVT
    ECO: 0 swaps toward a slower threshold for hold
    ECO: 2 masters swapped on the routed database

Sign-off
--------

``SIGNOFF PASS bhs_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record`` in 2,160 s at ``-j 4`` (DRC the longest item, 2,086 s). From
``build/signoff/bhs_dec/report.json``:

- setup +3.5 ps at SS (``cfg_data[10]`` to ``cfg_data_q[10]_reg/D``), hold +5.1 ps at FF
  (``fifo_wdata[484]_reg`` to ``g_fifo[7].u_sram/u_macro/wdata_in[36]``), +19.5 ps at SS,
  both modes;
- worst data slew 79.3 ps at SS (``place14000/A``), 0 pins over 80 ps;
- worst register clock pin 38.6 ps at TT (``entry[33]_reg/CLK``), port skew 35.5 ps at SS
  against 55.55 ps (``cfg_data_q[20]_reg``);
- static drop 0.604% on VDD (4.23 mV at ``clkbuf_sram_29``) and 0.483% on VSS;
- DRC: 0 violations on the 80 windows the deck ran, 30,114 markers in the 15 rules that
  stock blocks break too; LVS, routing, grid, equivalence and the RTL match pass;
- gate-level simulation 24 of 24, bench 15 of 15, coverage and mutants pass;
- power 144.68 mW, wire length 679,094 um, 12,320 um2 of cells.

``--record`` rewrote the partition's rows of ``runs/signoff.csv``.

Own checks
----------

``make check-utilization check-slvt-dec check-chains-dec check-trunk-dec
check-transition-dec-slow check-transition-dec-fast`` on this database and sign-off's
SPEF::

    CHECK utilization PASS 46.6% of the bhs_dec core       (routed, for reference: 53.5%)
    CHECK slvt_share PASS 14.7% of the bhs_dec cells
    CHECK scan_chains PASS bhs_dec: 42 chains, longest 291 flops, 0 faults
    CHECK clock_trunk PASS bhs_dec: 93.2% on M5 and M6      (271 trunk nets, 9,396.8 um)
    CHECK clock_transition PASS bhs_dec worst 48.7 ps at slow, 0 pins over 50 ps
    CHECK clock_transition PASS bhs_dec worst 42.7 ps at fast, 0 pins over 50 ps

The clock-pin check, which missed by 0.5 ps on the eighth build (one leaf buffer's input
at 50.5 ps), passes on this one: 15,679 clock pins, worst 48.7 ps at SS. Nothing in the
flow changed for it; the tree came out differently.

Layout picture: ``runs/img/bhs_dec_final_tenth.png``.

This database is the partition of the top's fourteenth build (``build/flow_dec``), whose
views (``build/flow_dec/views``) were written one corner a session with the extracted
parasitics read back (commit 7f91384).
