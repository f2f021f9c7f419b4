bhs_dec: twelfth build with the buffer ECO
==========================================

The twelfth build (:doc:`dec_build_twelfth`) missed the 80 ps data slew limit at SS on
five pins, 89.3 ps at ``place15201/A`` the worst, each at the far end of a long net whose
driver the ECO stage had already put on SLVT. The new buffer ECO (``flow/eco_buffer.tcl``
and ``flow/eco_reroute.tcl``, commit c915a8f) runs on the ECO stage's database
(``10_eco.odb``) and writes ``10_buffer.odb``, which fill reads. Stages 1 to 10_eco are
the twelfth build's, unchanged. Threads: 8, as for the ECO stage.

What the ECO did (``build/flow_dec/logs/10_buffer.log``)::

    buffer ECO input: worst setup slack 7.2 ps, tns 0.0 ps, worst hold slack 3.9 ps
    ECO: 0 delay cells for hold
    ECO: 15 data nets over 75.0 ps at SS
    ECO: net15202 over the aim ({place15201/A 89.31}), driver place15202 BUFx24_ASAP7_75t_SL, 94.2 um:
      repeater eco_slew_139039 BUFx12f at (75.02, 83.03) for 1 of its 1 loads, their setup slack 134.0 ps before
    ECO: net14154 over the aim ({place14153/A 82.75}), driver place14154 BUFx10_ASAP7_75t_SL, 93.7 um:
      repeater eco_slew_239040 BUFx10 at (134.70, 129.06) for 1 of its 1 loads, their setup slack 116.7 ps before
    ECO: net21771 over the aim (29 pins from _099459_/A1 80.19 to _099104_/A1 75.47), driver place21771
      BUFx10_ASAP7_75t_SL, 9.6 um: repeater eco_slew_339041 BUFx10 for 29 of its 48 loads, setup slack 383.2 ps before
    ECO: net14294 over the aim ({_076819_/A 78.58}), driver place14294 BUFx3_ASAP7_75t_L to SLVT, then 70.8 ps
    ... (eleven more drivers to SLVT, each then at 65.8 to 72.9 ps)
    ECO: 12 drivers to SLVT, 3 repeaters for slew
    ECO: eco_slew_139039 on placement parasitics, worst slew at the loads of: A net15202 29.6 ps; Y eco_slew_1_net38996 25.9 ps

Legalisation moved the three repeaters by 1.4 um in all and no other cell. The hold
sessions (one corner and one mode each) found no endpoint under the 4 ps margin.

The route (``build/flow_dec/logs/10_reroute.log``) routed the six touched nets globally
on M2 to M6. Its first version then ran the detailed route with every other wire kept;
that route stopped in its second iteration on ``[ERROR DRT-1231] Pin
u_minima\/g_preload\[0\].word\[48\]_reg/SI does not have access point``, a pin the ECO
had not touched, and a route from the guides in the same session after it ended with
206 spacing violations after 60 iterations (that log was overwritten; the figures are
from its DRC reports and our reading of it at the time). The script now removes every
signal wire and routes from the guides, as the clock ECO at the top does. That route
(``10_reroute 2901 s 31184 MB``) ran 22782, 3119, 1895, 47, 9, 9 and 0 violations, and
no antenna remained.

The flow's own report of the result (``reports/final_slow.txt``): setup +8.4 ps at SS,
SLVT share 11.6% of cells (14.6% of instances in sign-off's count on the twelfth build).

Layout picture: ``runs/img/bhs_dec_final_twelfth_buffer.png``.

Sign-off
--------

``signoff run signoff/bhs_dec.toml --record -j 4 --out build/signoff/bhs_dec`` on commit
8e338a2 with the pending row ``bhs_dec:electrical`` removed (a first run with the row still
in place failed only on it, "nothing fails under the pending row bhs_dec:electrical:
remove the row", and was stopped)::

    SIGNOFF PASS bhs_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    (1,988 s at -j 4)

.. list-table::
   :header-rows: 1

   * - figure
     - twelfth build
     - twelfth build with the buffer ECO
   * - setup at SS, hold at FF
     - +7.4 ps, +8.3 ps
     - +8.4 ps (``llr_tag[15]`` to ``llr_tag_q[15]_reg/D``), +6.1 ps (``llr_tag_q[9]_reg/QN`` to
       ``llr_data_q[15]_reg/SI``)
   * - slew pins over 80 ps (SS, TT, FF)
     - 5, 1, 1 (89.3 ps at ``place15201/A``)
     - 0, 0, 0 (worst 76.2 ps at ``place24983/A`` at SS, 69.1 ps at TT, 68.5 ps at FF)
   * - port skew at SS, clock slew at TT
     - 30.4 ps, 34.7 ps
     - 30.6 ps, 34.8 ps
   * - static drop
     - 0.650% (VDD), 0.622% (VSS)
     - 0.649% (VDD), 0.619% (VSS)
   * - DRC
     - clean, 30,113 markers in the 14 rules that stock blocks break
     - clean on 80 of the die's 400 windows, 30,289 markers in those 14 rules
   * - placed cells, wire
     - 88,062
     - 88,065, 678,188 um, 894,915 vias

Every other check passes as on the twelfth build: lock, design, bench (15 of 15), coverage
(99.4% of lines, 99.0% of branches), mutants (26 of 30, 19 of 20 on control), the
gate-level simulation (24 of 24), equivalence, the RTL match, structure, crossings,
placement, macros, grid, routing, power, LVS, corners, parasitics, SDC, constrained,
exceptions and goals.

Own checks
----------

On this database and sign-off's parasitics (``make check-utilization check-slvt-dec
check-chains-dec check-trunk-dec check-transition-dec-slow check-transition-dec-fast``,
and the partition's half of ``make check-flat-timing`` and ``make sim-checks``, whose
results stand in :doc:`top_buffer_seventeenth`)::

    CHECK utilization PASS 46.6% of the bhs_dec core (routed, for reference: 53.8%)
    CHECK slvt_share PASS 14.6% of the bhs_dec cells
    CHECK scan_chains PASS bhs_dec: 42 chains, longest 291 flops, 0 faults
    CHECK clock_trunk PASS bhs_dec: 92.4% on M5 and M6
    CHECK clock_transition PASS bhs_dec worst 42.4 ps at slow, 0 pins over 50 ps
    CHECK clock_transition PASS bhs_dec worst 33.5 ps at fast, 0 pins over 50 ps
