bhs_dec: eleventh build, the aged clock paths and 30 ps of setup uncertainty
=============================================================================

The grade changed (commit b5be1b2): the 4% end-of-life derate now ages the cells of late
clock paths as well as data at SS, with the timer's clock reconvergence pessimism removal
at the common point, and the setup uncertainty is 30 ps at every corner, where the slow
corner had 42 ps. The partition's RTL is unchanged. The machine was new and ``build/``
empty, so the partition was built with ``make dec-final`` from synthesis, threads pinned
at 10 through detailed route and 8 after, and signed off with ``signoff run
signoff/bhs_dec.toml --record -j 4 --out build/signoff/bhs_dec`` on commit e703edf.

Stage times (``build/flow_dec/logs/times.txt``)
-----------------------------------------------

::

    1_synth 63 s 725 MB        5_place 419 s 1021 MB     7_hold 197 s 1901 MB
    2_floorplan 11 s 661 MB    6_repair 133 s 925 MB     8_groute 2710 s 3458 MB
    3_pdn 62 s 1541 MB         7_cts 141 s 1400 MB       9_route 2457 s 31744 MB
    4_scan 7 s 540 MB          10_eco 256 s 4726 MB      10_finish 167 s 3111 MB
    11_gds 17 s 1101 MB

From synthesis to GDS: 6,640 s (111 min). Global route took 924 s more than on the
tenth build, most of it in its repair, which started from -101.8 ps.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage (SS setup, FF hold, flow's own sessions)
     - tenth build (old grade)
     - eleventh build
   * - after the tree, setup
     - -94.4 ps
     - -102.8 ps
   * - after setup repair
     - +0.1 ps
     - +0.1 ps
   * - global route, before repair (setup, hold)
     - -19.1 / -0.4 ps
     - -40.0 / -7.9 ps
   * - global route, after repair (setup, hold)
     - +5.4 / +9.4 ps
     - +4.7 / +5.8 ps
   * - global-route overflow
     - 0
     - 0 (27.7% of resources used; M3 43.4%)
   * - router violations by iteration
     - 22,969, 3,047, 1,962, 70, 3, 3, 0
     - 22,426, 2,949, 1,902, 34, 4, 4, 0
   * - ECO stage, routed (setup, hold, slew pins)
     - +3.0 / +5.1 ps, 2
     - +6.1 / +2.1 ps, 6

The aged clock costs the partition's setup about 8 ps after the tree: most launch and
capture registers part near the root, so the launch branch aged by 4% is longer than
the 300 ps that the old 12 ps stood for. Repair recovered it at every stage.

The ECO stage (``logs/10_eco.log``) found six slew pins on the routed database and
swapped each driver to SLVT, which leaves three over the limit in sign-off::

    routed: 6 slew pins, 0 capacitance pins
    ECO: place15201/A at 86.12 ps, driver place15202 BUFx24_ASAP7_75t_L to SLVT
    ECO: place14153/A at 86.05 ps, driver place14154 BUFx10_ASAP7_75t_L to SLVT
    ...
    ECO: 6 masters swapped on the routed database

Sign-off
--------

``SIGNOFF FAIL bhs_dec (not signed off): 27 passed; failed: electrical; not applicable:
frozen, antenna, rebuilt, levels, faults, record`` (from ``build/signoff/bhs_dec/report.json``):

- setup +6.1 ps at SS, hold +5.9 ps at FF and +13.4 ps at SS (where the capture clock is
  now aged too), both modes;
- electrical fails on slew: 3 pins over 80 ps at SS, worst ``place15201/A`` 84.9 ps and
  ``place14153/A`` 83.4 ps, one at TT and FF (``place15201/A`` 82.7 and 82.1 ps). Each
  is the input of a buffer at the far end of a long net whose driver is already a
  BUFx24 or BUFx10 on SLVT, so no threshold swap is left, and a buffer on the net needs
  a new route, which the ECO stage does not do. Pending row ``bhs_dec:electrical``;
- clock latency 362.6 ps at SS, skew 76.2 ps, clock slew 34.5 ps at TT, port skew
  30.3 ps at SS against 55.55 ps;
- static drop 0.664% (4.65 mV); DRC 0 violations on the 80 windows the deck ran (30,113
  markers in the 14 rules that stock blocks break too); LVS, routing, grid, equivalence
  and the RTL match pass;
- gate-level simulation 24 of 24, bench 15 of 15, coverage 99.4% of lines and 99.0% of
  branches, mutants 26 of 30 and 19 of 20 on control;
- power 144.75 mW, wire length 680,133 um, 12,454 um2 of cells, 88,392 placed cells.

``--record`` rewrote the partition's rows of ``runs/signoff.csv``.

Own checks
----------

``make check-utilization check-slvt-dec check-chains-dec check-trunk-dec
check-transition-dec-slow check-transition-dec-fast`` on this database and sign-off's
SPEF::

    CHECK slvt_share PASS 14.5% of the bhs_dec cells
    CHECK utilization PASS 46.6% of the bhs_dec core
    CHECK scan_chains PASS bhs_dec: 42 chains, longest 291 flops, 0 faults
    CHECK clock_trunk PASS bhs_dec: 92.7% on M5 and M6
    CHECK clock_transition PASS bhs_dec worst 33.2 ps at fast, 0 pins over 50 ps
    CHECK clock_transition PASS bhs_dec worst 42.1 ps at slow, 0 pins over 50 ps

Layout picture: ``runs/img/bhs_dec_final_eleventh.png``. Its views
(``build/flow_dec/views``, one corner a session) are those of the fifteenth top.
