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
