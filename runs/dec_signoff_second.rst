bhs_dec: sign-off of the second build
=====================================

``signoff run signoff/bhs_dec.toml --record -j 6`` ran on the partition of
:doc:`dec_route_second` (RTL of commit d68fe02, flow of commit 9c3153b, configuration of
commit 9c3153b; the ``[[allow]]`` entry for ``scan_mode`` was added after this run
started). The netlist checks that the first run could not start now read the final
netlist, since the scan-enable tree's nets have names of their own.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - check
     - verdict
     - figure or cause
   * - lock, size, design, bench, coverage, placement, macros, grid, lvs, routing,
       corners, sdc, constrained, exceptions
     - pass
     - bench 14 of 14 items, LVS traced metal and vias to every pin (the SRAMs are black
       boxes on their LEF pins)
   * - gatesim, power, rtl, crossings, equiv, parasitics
     - pass
     - these failed only on their pending rows, which are gone; every loaded net has
       its parasitics
   * - structure
     - fail
     - ``unread_input: scan_mode``: the partition's clock gates take their test enable
       from ``scan_en``, so nothing reads ``scan_mode``. Listed under ``[[allow]]``
       since
   * - slack
     - fail
     - ``setup/func/SS: -0.009032 ns, u_read/r2_amount[0]_reg/QN to
       u_read/g_prior[51].value[0]_reg/D; 3 of 26736 endpoints miss``;
       ``hold/func/FF: -0.016802 ns, u_seq/queue[5][3]_reg/QN to r0_column[3]_reg/D;
       4 of 26736 endpoints miss``; ``hold/func/TT: -0.000444 ns`` (1 endpoint); the
       same in shift mode. The input ports pass
   * - electrical
     - fail
     - ``slew/func/SS: 298 pins over; worst _105100_/A1 0.2159 ns (at most 0.08)``; 70
       at TT, 54 at FF
   * - clocks
     - fail
     - ``slew/func/TT: 52.134 ps (at most 50), finished_minima[926]_reg/CLK; 7 of 12219
       pins over``; the port registers' arrivals pass
   * - ir
     - fail
     - ``drop/VDD: 1.3251 % (at most 1), 9.28 mV at g_fifo[2].u_sram/u_macro``;
       ``drop/VSS: 1.278 %`` at ``g_fifo[1]``
   * - drc, routing
     - pass
     - the deck ran on 80 of the die's 400 windows; 29,033 markers lie in 15 rules
       that stock blocks break too, and are not judged
   * - record
     - pass
     - 14 figures written to ``runs/signoff.csv`` by ``--record``; this run failed on
       the old pending row only

The verdict was ``SIGNOFF FAIL bhs_dec (not signed off): 17 passed; failed: gatesim,
equiv, rtl, crossings, power, parasitics, record; open: structure, ir, slack, clocks,
electrical``. Every check in the first list failed only on a pending row of the first
run that no longer applied; those rows are gone. ``signoff run --only structure`` with
the ``[[allow]]`` entry then passed (7 of 7 items). The run took 44 minutes. Its figures::

    bench_iteration_cycles=465 bench_codeword_cycles=2273 synth_cells=66375
    die_area_um2=39490 core_area_um2=37791 cell_area_um2=12256 wire_length_um=6.7297e+05
    power_mw=144.15 period_ns=1.111 setup_slack_ns=-0.009032 hold_slack_ns=-0.016802
    timed_endpoints=53273 exceptions=6 excepted_endpoints=326

Power is 144 mW at TT on the bench's workload, with the SRAMs at what their Liberty and
``power.macro_mw`` state. The IR drop peaks at the FIFO SRAMs on the south edge.

Own checks on the same database: utilization 53.9% (fails), SLVT 16.0%, 42 chains of at
most 291 flops, clock trunk 93.5% on M5 and M6, and ``make sim-shift-dec``: 42 of 42
chains shift, 290 to 291 cycles each. The clock-pin transition check on sign-off's
parasitics fails at both corners::

    CHECK clock_transition FAIL bhs_dec worst 120.8 ps at slow, 210 pins over 50 ps
      clkbuf_sram_10/A 120.8 ps
    CHECK clock_transition FAIL bhs_dec worst 116.5 ps at fast, 46 pins over 50 ps

The worst pins are the inputs of the SRAM clock buffers. Each buffer stands at its
SRAM's clock pins and is fed from one level above the nearest leaf, so the slew problem
moved from the SRAM pins (141 ps in the first build) to the nets that feed their
buffers. Those nets' lengths were not measured. Sign-off's own clock check judges
register clock pins at TT only and does not see them. The next tree should put a
repeater on each long feed or place the buffer near its feeder and drive the long wire
from it.
