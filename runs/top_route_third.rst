bhs_top: third build, detailed route, GDS and sign-off
=======================================================

.. image:: img/bhs_top_final_third.png
   :width: 600

The top of commit 3ef4242 was built from synthesis to GDS on the views of the second
routed partition (:doc:`dec_route_second`, views written one corner a session), with the
flow of that commit and threads pinned at 8. The machine ran nothing else of this size
beside it, so the detailed route finished this time. The stages were started one after
the other by hand, with the commands that ``make top-final`` prints for them, because
``make`` wanted to rebuild the partition's floorplan on the existing build for reasons
it did not give (``--debug=why`` printed "unknown reasons"). A clean build is not
affected, but the cause is not found.

.. list-table:: Stages
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis, floorplan, grid, scan flops
     - 70
     -
   * - placement with scan chains and repair
     - 809
     - +3.3 ps at SS with ideal clocks, 22,300 cells
   * - clock tree and setup repair
     - 512
     - divider clocked from delaynet_105_clk (control domain 2.7 ps before the core),
       -74.3 ps with scan enable free (worst at u_clk/divider_reg/SE)
   * - hold repair
     - 139
     - both corners in one session: -364.8 ps before, -178.0 ps after (RSZ-0064)
   * - global route with repair and antennas
     - 1,092
     - no overflow on any layer (4.4% of the resources used), -133.3 ps after repair
       with scan enable free
   * - detailed route
     - 7,682
     - 11,077 violations after the first pass, 0 after the twentieth, 16.7 GB at most,
       0 antenna violations
   * - fill and final database
     - 906
     - 26,866 cells without fill
   * - GDS
     - 97
     - with the partition's GDS in each instance

The flow's own reports on the final database (``reports/final_slow.txt`` and
``final_fast.txt``, extracted parasitics, one corner each):

.. code-block:: text

   worst slack max -3.9     (u_collect/assembly_full[3]_reg to clock gate _21223_/ENA)
   tns max -7.4
   worst slack min -128.8   (u_clk/divider_reg to u_clk/divider_hold_reg/SI)
   tns min -369.0

The worst hold miss is a scan shift path. The chain runs from the divider flop, which the
tree clocks early on purpose (197 ps) so that the control domain lines up with the core,
into the divider's hold flop at an ordinary leaf (491 ps). Hold repair put three delay
cells on it and stopped (RSZ-0064). The next build should keep the divider out of the
scan chains or give that link a delay chain of its own. The other hold misses at FF (up
to -19.5 ps, u_rank/entry_score into m_axis_rpt_tdata) and the 3.9 ps setup miss at a
clock gate enable are small.

The detailed route converged as below (violations after each pass):

.. code-block:: text

   11077 4164 3076 882 388 267 228 185 133 126 85 34 18 10 10 10 5 5 5 0

Own checks on the final database (``make check-channels check-slvt-top
check-chains-top check-trunk-top sim-shift-top``):

.. code-block:: text

   CHECK channels PASS 11.952..12.024 um, 0 of 5 channels off
   CHECK slvt_share PASS 12.8% of the bhs_top cells
   CHECK scan_chains PASS bhs_top: 184 chains, longest 232 flops, 0 faults
   CHECK clock_trunk FAIL bhs_top: 81.2% on M6 and M7
     M2 170.4 um, M3 230.8 um, M4 259.2 um, M5 333.9 um, M6 1976.2 um, M7 2318.9 um
   CHECK scan_shift_bhs_top PASS 184 of 184 chains shift, 193 to 291 cycles, each equal
     to its flop count (52468 flops)

The trunk misses 90% because the trunk nets' ends drop to the lower layers at the
buffers, about 1,000 um of 5,289 um. The tree's trunk layers need a longer minimum
run before the router may leave M6 and M7, or the trunk buffers need to sit under the
straps.

Flat timing and clock pins
--------------------------

``make check-transition-top-slow check-transition-top-fast check-flat-timing`` ran on
our own extraction of the routed top (sign-off's parasitics of the top were not written
yet) and on sign-off's netlist and SPEF of the second partition build in each of the
four instances. The reports carry the 42 ps setup uncertainty at SS and 10 ps hold
uncertainty at FF, with the derates of ``constraints/bhs_grade.sdc``.

.. code-block:: text

   CHECK clock_transition FAIL bhs_top worst 195.8 ps at slow, 42 pins over 50 ps
     u_dec2/clk 195.8 ps
     u_dec3/clk 191.3 ps
     wire9037/A 127.4 ps
   CHECK clock_transition FAIL bhs_top worst 187.1 ps at fast, 18 pins over 50 ps
   CHECK flat_timing FAIL setup WNS -94.6 ps TNS -1885.2 ps at slow, hold WNS -128.8 ps
     TNS -35213.3 ps at fast
     s_axis_soft_tready_reg/D         -94.61 (setup, from s_axis_soft_tvalid)
     u_clk/divider_hold_reg/SI       -128.76 (hold)
     u_dec3/llr_data_q[9]_reg/D      -114.50 (hold, inside the partition)

The partition clock pins are the cause of most of this. One BUFx8 leaf driver
(clkbuf_leaf_0_clk) drives the clock pins of u_dec2 and u_dec3 together, with a delay
buffer and a load cell, and gives them a 190 ps edge. The partitions' own trees then
start late and slow, so their input registers (llr_data_q, llr_tag_q) miss hold by up to
115 ps against top registers that the tree balanced to the partitions' Liberty views,
which assume a sharp edge at the pin. The views cannot show this, and flat timing does.
The next top build needs a strong driver of its own for each partition clock pin, placed
at the pin, before the tree is balanced. The setup misses of up to 95 ps are top paths
from the soft-stream input port into tready and the clock gates, which the flow's report
on its own parasitics gave at +12.6 ps.

Sign-off
--------

``signoff run signoff/bhs_top.toml --record -j 6`` ran from a checkout of commit 3ef4242
(the RTL that the layout came from), on this build and the second partition build, and
printed:

.. code-block:: text

   PASS  lock, size, design, equiv, bench (13 of 13), coverage, gatesim (20 of 20),
         rtl, placement, grid (7 of 7), mutants
   FAIL  structure    11 constant outputs and 23 unread inputs not listed under [[allow]]
   FAIL  crossings    the two reset pins into their synchronizers have no [[crossing]]
                      entry

It was then at the GDS windows of its DRC check (319 of them), with the parasitics,
timing, power, IR, DRC and LVS checks still to come, and it was stopped to leave time
for the record. So the top has no complete sign-off run yet, and the record file was not
written.

Both failures were configuration. The constant outputs are reserved bits 8 to 0 of the
block report and the low bit of bresp and rresp, and the unread inputs are tdata bits
127 to 120, tlast, address bits 1 and 0, and the prot and wstrb signals, all as the
interface document states. With them listed under [[allow]] and the reset pins under
[[crossing]] (commit 7bd003d), ``--only structure,crossings`` passes both (7 of 7 and
4 of 4 items).

A second run, ``--only parasitics,corners,slack,clocks,electrical,sdc,constrained,
exceptions,macros,power,ir,routing``, printed the following before the session's end
(clocks, sdc, constrained, exceptions, macros, IR and routing had not printed yet):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   7 of 13 items passed
           slew/func/SS: 215 pins over; worst wire8440/A 0.4067 ns (at most 0.08)
           slew/func/TT: 26 pins over; slew/func/FF: 24 pins over
   FAIL  slack        28 of 36 items passed
           setup/func/SS: -0.003886 ns, u_collect/assembly_full[3]_reg/QN to _21223_/ENA,
             2 of 9093 endpoints
           hold/func/SS: -0.11907 ns, u_clk/divider_reg/QN to u_clk/divider_hold_reg/SI
           hold/func/TT: -0.12136 ns, 7 endpoints; hold/func/FF: -0.12876 ns, 33 endpoints
           hold/shift/SS: -0.38804 ns, scan_in[183] to llr_table[174]_reg/SI, 62 endpoints
           hold/shift/TT: -0.30323 ns; hold/shift/FF: -0.26552 ns, 84 endpoints
           output_hold/shift/FF: -0.014763 ns, u_dec0/scan_out[27] to scan_out[27],
             34 of 184 endpoints
   PASS  corners      11 of 11 items passed
   PASS  power        3 of 3 items passed (each bhs_dec counted at the 144.2 mW of its
                      own run)

Sign-off times the partitions by their Liberty views, so the hold misses at u_dec3's
input registers that flat timing shows are not in these figures. The worst slew pins
(wire8440/A, wire13472/A) are inputs of buffers that repair_design inserted, then
u_dec2/clk at 195.8 ps. The shift-mode hold misses run from the scan input ports into
control-domain registers, which scan mode clocks from clk through the scan mux. Neither
was diagnosed further in this session.
