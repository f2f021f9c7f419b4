bhs_dec: first full sign-off run
================================

``signoff run signoff/bhs_dec.toml -j 8`` ran on the routed partition of
:doc:`dec_route_first` (RTL of commit d68fe02, flow as of commit f38eefd; the database,
GDS and synthesized netlist named in ``signoff/bhs_dec.toml``). Every check ran once on the
real layout, in 33 minutes. The verdict was ``SIGNOFF FAIL bhs_dec (not signed off): 17
passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, slack,
clocks, electrical, record``. The results, check by check, with the tool's own lines:

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - check
     - verdict
     - figure or cause
   * - lock, design, bench, coverage, mutants, size, placement, macros
     - pass
     - mutants 26 of 30 and 20 of 20; size passes
   * - grid, lvs, drc, routing, corners, sdc, constrained, exceptions, goals
     - pass
     - LVS traced metal and vias to every pin; the SRAMs are black boxes on their LEF
       pins; DRC ran the flow's KLayout deck with no marker beyond a stock block's
   * - record
     - error
     - ``runs/signoff.csv has no row for bhs_dec: run once with --record``; this run was
       made without it
   * - slack
     - fail
     - ``setup/func/SS: -0.002989 ns``, 2 endpoints; ``hold/func/SS: -0.11128 ns,
       llr_data[168] to llr_data_q[168]_reg/D; 306 of 26736 endpoints miss``; hold
       -84 ps at FF on 308; shift hold -4.4 ps at FF on 2 SRAM write-data pins
   * - clocks
     - fail
     - ``slew/func/TT: 53.042 ps (at most 50), finished_minima[921]_reg/CLK; 8 of 12219
       pins over``; the port registers' arrivals pass
   * - electrical
     - fail
     - ``slew/func/SS: 410 pins over; worst place23985/A 0.1799 ns``
   * - parasitics
     - fail
     - ``553 of 87761 loaded nets have no or partial parasitics``, the scan-enable tree
       nets first
   * - gatesim (final netlist), power, ir, rtl, structure, crossings, equiv
     - error
     - ``Cannot add cell `\scan_en_tree_1_0000' because a signal with the same name was
       already created``: the final netlist does not read in Yosys
   * - antenna, levels, frozen, rebuilt, faults
     - n/a
     - the kit has no antenna rules; nothing else applies to this run

The run's figures line::

    synth_cells=66375 die_area_um2=39490 core_area_um2=37791 cell_area_um2=12270
    wire_length_um=6.7334e+05 period_ns=1.111 setup_slack_ns=-0.002989
    hold_slack_ns=-0.11128 timed_endpoints=53273 exceptions=6 excepted_endpoints=326

Diagnosis
---------

Most failures come from one fault of our flow. ``buffer_tree`` in ``flow/common.tcl``
gave each scan-enable buffer and the net it drives one name. OpenROAD keeps them apart,
but the written netlist then declares a wire and a cell of one name, which Yosys rejects,
and the SPEF cannot tell the net from the instance, so those nets lose their parasitics.
Commit 802cf80 names the nets ``<buffer>_net``; the partition has to be built again from
its scan stage for it to take effect. The slew misses are likely to shrink with it, since
they were measured with 553 nets partly annotated; that is not yet shown.

The hold misses at the input ports are the ones of :doc:`dec_route_first` and need the
tree change described there. Setup misses by 3 ps on two endpoints after routing.
