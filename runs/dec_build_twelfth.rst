bhs_dec: twelfth build, the eleventh's scripts on a replacement machine
=======================================================================

The machine was replaced and ``build/`` was empty, so the partition was built again with
``make`` from synthesis on the scripts, RTL and constraints of the eleventh build, threads
pinned at 10 through detailed route and 8 after, and signed off with ``signoff run
signoff/bhs_dec.toml --record -j 4 --out build/signoff/bhs_dec`` on commit fe5d816. The
tool versions print the same (OpenROAD 26Q2), yet the database is not the eleventh's:
global placement already took 592 s against 419 s, and every later figure moved a
little. We did not find the cause, so the thread pinning gives the same database on one
machine only.

Stage times (``build/flow_dec/logs/times.txt``)
-----------------------------------------------

::

    1_synth 85 s 701 MB        5_place 592 s 1021 MB     7_hold 240 s 1901 MB
    2_floorplan 12 s 662 MB    6_repair 151 s 927 MB     8_groute 2812 s 3447 MB
    3_pdn 82 s 1541 MB         7_cts 196 s 1396 MB       9_route 2466 s 31644 MB
    4_scan 9 s 539 MB          10_eco 194 s 4717 MB      10_finish 126 s 3111 MB
    11_gds 14 s 1099 MB

From synthesis to GDS: 6,979 s (116 min).

The ECO stage (``logs/10_eco.log``) found 33 slew pins on the routed database and left
five after its swaps::

    routed: 33 slew pins, 0 capacitance pins
    ECO: place15201/A at 90.65 ps, driver place15202 BUFx24_ASAP7_75t_L to SLVT
    ECO: place14153/A at 85.45 ps, driver place14154 BUFx10_ASAP7_75t_L to SLVT
    ...
    after the slew swaps: 5 slew pins, 0 capacitance pins

Sign-off
--------

``SIGNOFF OPEN bhs_dec (not signed off): 27 passed; open: electrical; not applicable:
frozen, antenna, rebuilt, levels, faults, record`` (1,973 s at -j 4):

.. list-table::
   :header-rows: 1

   * - figure
     - eleventh build
     - twelfth build
   * - setup at SS, hold at FF
     - +6.1 ps, +5.9 ps
     - +7.4 ps, +8.3 ps
   * - slew pins over 80 ps (SS, TT, FF)
     - 3, 1, 1 (84.9 ps at ``place15201/A``)
     - 5, 1, 1 (89.3 ps at ``place15201/A``, 82.8 ps at ``place14153/A``)
   * - port skew at SS, clock slew at TT
     - 30.3 ps, 34.5 ps
     - 30.4 ps, 34.7 ps
   * - static drop
     - 0.664%
     - 0.650% (VDD), 0.622% (VSS)
   * - DRC markers in the 14 rules that stock blocks break
     - 30,113
     - 30,244 (0 judged violations on 80 windows)
   * - placed cells, cell area, wire length
     - 88,392, 12,454 um2, 680,133 um
     - 88,062, 12,426 um2, 678,152 um
   * - power (TT, workload)
     - 144.75 mW
     - 144.64 mW

LVS, routing, grid, equivalence, the RTL match, gate-level simulation (24 of 24), bench
(15 of 15), coverage (99.4% of lines, 99.0% of branches) and mutants (26 of 30, 19 of
20 on control) pass. The electrical item stays on its pending row
``bhs_dec:electrical``, whose cause is that of the eleventh build. ``--record`` rewrote the
partition's rows of ``runs/signoff.csv``.

Own checks
----------

``make check-utilization check-slvt-dec check-chains-dec check-trunk-dec
check-transition-dec-slow check-transition-dec-fast`` on this database and sign-off's
SPEF::

    CHECK utilization PASS 46.6% of the bhs_dec core
    CHECK slvt_share PASS 14.6% of the bhs_dec cells
    CHECK scan_chains PASS bhs_dec: 42 chains, longest 291 flops, 0 faults
    CHECK clock_trunk PASS bhs_dec: 92.4% on M5 and M6
    CHECK clock_transition PASS bhs_dec worst 42.1 ps at slow, 0 pins over 50 ps
    CHECK clock_transition PASS bhs_dec worst 33.4 ps at fast, 0 pins over 50 ps

Layout picture: ``runs/img/bhs_dec_final_twelfth.png``. Its views (``build/flow_dec/views``,
one corner a session) are those of the seventeenth top.
