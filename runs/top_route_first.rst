bhs_top: first clock tree, hold repair and global route
======================================================

The top of commit b8be04a went through ``make top-place top-cts top-route`` with the
partition's views written from the partition's global-routed database of
:doc:`dec_route_first` (``DEC_PLACED`` pointing at ``8_groute.odb``: tree built,
parasitics estimated, not extracted), threads pinned at 4. Placement took 628 s, the tree
and setup repair 719 s, hold repair 180 s. The run was stopped during the repair after
global route: the RTL had moved on by then (commit 802cf80 registers the block count),
so its database can't be signed off, and the partition's routing needed the cores.

.. list-table::
   :header-rows: 1

   * - figure
     - after placement
     - after the tree
     - after setup repair
     - after hold repair
     - after global route
   * - WNS at SS (ps)
     - -89.6
     - -189.3
     - -179.0
     - -179.7
     - -183.8
   * - worst hold at FF (ps)
     - not run
     - not run
     - not run
     - -225.2
     - not run
   * - overflow
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (second attempt)

Placement on these views read -89.6 ps at SS against -28.7 ps in
:doc:`top_place_scan`. The worst path is the same one, ``m_axis_rpt_tready`` into
``blocks_done[31]``, through a 32-bit increment behind ten OR gates, 1130.4 ps against
1058.8 ps there. After the tree the path is 180 ps short, which no placement would mend,
so commit 802cf80 steps the count a cycle after the report's last beat.

Clock tree
----------

The tree balances the top's registers against the partitions' clock pins, whose views
carry the partition's own insertion delay (444 ps at SS). The top's registers are clocked
about 1.03 ns after the clock port and the partitions' pins about 0.44 ns after it. The
control domain's registers (behind the divider and the scan mux) arrive between 1.19 and
1.44 ns. A trial on views of the placed partition, before its tree, had given every top
register 5.2 ns of delay buffers: that view's clock pin carried 2,883 fF and a
max_clock_tree_path of 4,021 ps from the unbuffered clock net. The top's views must come
from a partition with its tree built.

Hold
----

Hold repair with both corners loaded left -225.2 ps at FF on the scan inputs of the three
chains of the control domain (``scan_in[181]`` to ``[183]``), whose budget refers to the
clk domain's mean arrival while their registers are clocked 200 ps later. The repair
stopped at its margin (RSZ-0064) after 1,335 hold buffers.

Global route
------------

The first attempt ran 100 rounds of overflow removal and was stopped. It held all 931
clock nets that drive no register to M6 and M7 with the tree's double spacing, and 806 of
them are short nets from the clock gates of the control block to their first buffers;
the router disabled their spacing rule one by one (GRT-0273). Clock nets shorter than
20 um now route with the signals (commit 60af298), and the second attempt routed in 79 s
with no overflow on any layer (usage 7.4% of M2, 3.0% of M6, 0.5% of M7).

What is open: hold on the control domain's scan inputs; the top's 1 ns clock latency,
which widens every OCV window; detailed route, which was not reached.
