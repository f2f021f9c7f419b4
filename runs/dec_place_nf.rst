bhs_dec: placement with the &nf mapping
=======================================

Commit 1a65168 changed ABC's script (``flow/abc.script``) from ``map -B 0.9`` to one
choice pass (``&dch``) and ``&nf`` mapping, and the partition was placed with the
timing-driven single pass of ``flow/place.tcl`` and the repair of ``flow/repair.tcl``.
The run was repeated from a clean build folder on commit 00ee530 with ``make dec-place
THREADS=8`` and gave the same figures to the last digit: synthesis 129 s, floorplan 26 s,
power grid 135 s, scan flops 20 s, global placement and stitching 929 s, repair about
9 minutes.

.. image:: img/bhs_dec_place_nf.png
   :width: 400

.. list-table::
   :header-rows: 1

   * - figure
     - ``map -B 0.9`` (earlier runs)
     - ``&nf``
   * - synthesized cells
     - 85,750
     - 66,004
   * - WNS at SS after global placement (ps)
     - -118
     - -4.6
   * - WNS / TNS at SS after repair (ps)
     - not repaired on this placement
     - +0.8 / 0
   * - worst hold at FF, ideal clocks (ps)
     - not run
     - -18.5
   * - cells after repair (taps aside)
     - 100,199
     - 78,187
   * - core, utilization
     - 203.0 um, 52%
     - 194.4 um (die 198.72 um), 51.2%
   * - SLVT share
     - 23.5%
     - 14.8%

The worst paths after repair are the partition's report outputs, which keep 194 ps of
the period under the 917 ps outside budget::

     2    2.6   36.7   72.9   72.9 v rpt_data[9]_reg/QN (SDFHx2_ASAP7_75t_L)
     1    1.9   10.2   28.2  101.1 v place25520/Y (BUFx6f_ASAP7_75t_L)
     1    0.7    7.4    9.0  110.1 ^ _104747_/Y (INVx3_ASAP7_75t_R)
     1   10.6   58.9   39.7  149.8 ^ output27771/Y (BUFx2_ASAP7_75t_SL)
                                    0.8   slack (MET)

Nine pins stay up to 1.7 ps over the 80 ps transition limit, among them a scan input
(``u_synd/sweep_row[0]_reg/SI``) and a posterior write-data register. The cell count is
still three times the estimate of 26,000 and over the limits' ceiling of 52,000. The
11,963 flops dominate it (each with its scan twin and a share of the 15,861 buffers), so
the count stands open in ``signoff/pending``; the RTL keeps the specified widths.

Not run on this database: clock tree, routing, hold repair.
