bhs_top: placement with the top's own scan chains
=================================================

The top of commit e9b97cf was placed by ``make dec-views top-place`` with the partition
views written from the repaired 42-chain partition of commit d68fe02 (``DEC_PLACED``
pointing at its ``6_repair.odb``, one openroad session a corner), in a build folder of
its own, threads pinned at 4. The new ``3_scan`` stage swaps the top's 3,589 flops to
SDFH scan flops, and ``flow/top/scan_stitch.tcl`` stitches them by location after global
placement, clk and ctl_clk apart, into the 16 chains on ``scan_in[183:168]``. Views took
about 47 s a corner, synthesis 29 s, floorplan 27 s, power grid 9 s, scan 15 s and
placement with repair 934 s.

.. image:: img/bhs_top_place_scan.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - figure
     - without scan (same views)
     - with scan
   * - WNS / TNS at SS (ps)
     - -11.4 / -11.4
     - -28.7 / -61.3
   * - cells / buffers (taps aside)
     - 21,873 / 9,099
     - 22,719 / 9,961
   * - pins over the 80 ps transition limit
     - 18
     - 49
   * - chains
     - none
     - 13 on clk (231 to 232 flops), 3 on ctl_clk (193 to 194)

The worst path is the same logic as without scan and arrives at the same time
(1058.8 ps). The scan flop's setup time takes the 17.3 ps::

     1    2.7   20.2    6.1  561.1 ^ m_axis_rpt_tready (in)
     ...
                13.1    0.1 1058.8 ^ blocks_done[31]_reg/D (SDFHx2_ASAP7_75t_R)
                      -38.9 1030.1   library setup time
                             -28.7   slack (VIOLATED)

A first version without the second timing repair after the last electrical repair ended
at -64.3 ps, since ``repair_design`` had rebuffered the soft-data path. The flow now runs
``repair_timing -skip_buffer_removal`` once more after it.

``checks/floorplan_targets.py`` passes on this database (16 chains, longest 232, no mixed
domains), and sign-off's early run ends PARTIAL with its five checks passed. Open: 45 of the
49 transition misses are new QN nets that also drive an SI pin, up to 2.9 ps over 80 ps,
and 4 are the known long channel repeaters at about 303 ps. Hold on the QN-to-SI hops is
left to the clock-tree stages.
