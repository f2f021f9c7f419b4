bhs_dec: sixth build, the new global-route stage routed and signed off
======================================================================

.. image:: img/bhs_dec_final_sixth.png
   :width: 400

The sixth build takes the fifth build's databases up to placement (same frozen RTL,
commit 6de522f, same flow through ``6_repair.odb``) and runs the stages from the clock
tree on with the flow of commit e42026e: the leaf rule of the clock-driver sizing in the
tree stage, and the global-route stage of :doc:`dec_groute_sixth` (both corners, hold
repair at FF, electrical repair twice, clock drivers sized or split on the router's
parasitics). ``make dec-final`` ran it with threads pinned at 10, beside the sixth top's
placement, tree and global route (4 threads). The ECO stage then gained slew repair by
threshold swaps (commit 8ba275a), and ``make dec-final`` ran the ECO, fill, GDS and
reports again on the same routed database. The first make run of this session had
started again at the floorplan behind an up-to-date build. The cause was that
``.SECONDARY:`` marks every file intermediate, so make looked through a checksum to the
``FORCE`` behind it; the Makefile now marks no file intermediate (commit fc1ae32), and
the second run started at the ECO stage as it should.

Stages
------

.. list-table:: Wall time and peak memory (``build/flow_dec/logs/times.txt``)
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
     - result
   * - tree and setup repair
     - 261 s
     - 1.4 GB
     - -95.2 ps after the tree, -13.2 ps after repair
   * - hold repair
     - 310 s
     - 1.9 GB
     - hold +9.7 ps, setup -15.4 ps (both corners in one session)
   * - global route with repair and antennas
     - 4,123 s
     - 3.4 GB
     - no overflow (M2 35.3%, M3 43.7%); -29.2 ps after the route, +5.1 ps setup and
       +4.5 ps hold at the end, 0 slew pins; 2,456 repair buffers, 754 hold buffers,
       19 clock nets split, 47 clock drivers resized
   * - detailed route
     - 6,738 s
     - 31.5 GB
     - 22,609 violations after the first pass, then 3,087, 1,916, 53, 2, 2 and 0;
       0 antenna violations
   * - ECO (first, Vt swaps for setup)
     - 317 s
     - 4.7 GB
     - setup -3.4 to +0.2 ps, one cell; 6 slew pins left (80.1 to 84.1 ps)
   * - ECO (with the slew swaps)
     - 359 s
     - 4.7 GB
     - the same setup swap, then six drivers to SLVT: 0 slew pins, hold +3.6 ps
       unchanged
   * - fill and final database, GDS
     - 227 s, 30 s
     - 3.2 GB, 1.1 GB
     -

The flow's own reports of the final database (one corner a session, extracted
parasitics) read +0.2 ps of setup at SS and +3.6 ps of hold at FF, with no pin over the
slew or capacitance limit at SS. The clock-driver rounds of the global-route stage split
the first buffer of each of the minima preload gates' trees (86.5 ps at their loads on
the router's parasitics before) and found every SRAM clock branch at 44.7 to 47.1 ps
with its BUFx12 as large as allowed.

The ECO's slew swaps are listed in its log:

.. code-block:: text

   ECO: place14349/A at 84.12 ps, driver place14350 BUFx3_ASAP7_75t_L to SLVT
   ECO: _101295_/B at 84.03 ps, driver place17073 BUFx3_ASAP7_75t_L to SLVT
   ...
   after the slew swaps: worst setup slack 0.2 ps, tns 0.0 ps, worst hold slack 3.6 ps
   after the slew swaps: 0 slew pins, 0 capacitance pins
   ECO: 7 cells swapped

Sign-off
--------

``signoff run signoff/bhs_dec.toml --record -j 6`` ran on the final database of the
first ECO (the setup swap and the six slew swaps) in 2,721 s beside the top's detailed
route. Slack, clocks and electrical now pass: each reads FAIL only because its pending
row has nothing left under it, and those rows are gone. The verdict is SIGNOFF FAIL on
four other checks (routing as well, below). Its recorded figures (``runs/signoff.csv``): setup +0.188 ps, hold +3.566 ps,
144.7 mW, 680.7 mm of wire; static drop 0.527% on VDD and 0.538% on VSS::

    FAIL  lvs          5 of 7 items passed
            fail gds/wires: 13 wires, vias or pins of the database are missing from the GDS:
                 on M2 at 46.734 32.517 um, on M2 at 70.674 57.663 um ... and 8 more
            fail opens: 5 of 88538 nets open: _000001_ (_058189_/A on M1 at 117.865 137.394 um
                 does not reach place23586/A), _000000_, _012649_ (u_synd/sweep_row[0]_reg/D),
                 net27328, clknet_leaf_84_clk_regs
    FAIL  parasitics   0 of 3 items passed
            fail SS: 5 of 88524 loaded nets have no or partial parasitics: the same five
    FAIL  drc          2 of 7 items passed (80 of the die's 400 windows)
            fail rule/M2.S.6: 237     fail rule/M3.S.6: 1562
            fail rule/V1.M2.EN.2: 21360     fail rule/V1.S.3: 7
    PASS  slack, clocks, electrical (pending rows only), ir, power, grid,
          placement, design, bench, coverage, mutants, equiv, rtl, crossings, gatesim, ...

Sign-off's routing check failed too, on the same five opens and on 19,855 M2, 1,237 M3
and 1,036 M4 minimum-area misses, corner spacing on M2 to M6 (823, 5,505, 973, 67 and 3)
and a few end-of-line spacings, with the note ``no wire has a patch: extract_parasitics
drops them, so write the database and the DEF before it``. That is the cause of the DRC
markers: the ECO stage extracted its parasitics in the session whose database it then
wrote, so the router's patches were gone from ``10_eco.odb`` and everything after it. The
fifth build was signed off on a database that had not been through the ECO. The stage now
extracts in a session of its own (``checks/extract.tcl``) and reads that SPEF.

The five open nets all lie within 3 um of ``u_synd/sweep_row[0]_reg``, the register that
``repair_timing`` swapped from RVT to SLVT for setup. A second ECO with registers held at
their threshold (``build/flow_dec_eco3``) reached the same +0.2 ps with another
combinational cell, ``place20350`` (BUFx5), and ``signoff --only lvs,parasitics,slack,
electrical,clocks`` on its database then found two nets open beside that cell instead,
``net20350`` and ``net20352``, with slack and electrical passing. The six cells that the
slew loop swapped with ``replace_cell`` kept their wires in both trials. So the session of
``repair_timing``, which swaps and restores cells on its way inside an incremental global
route that the stage never ends, loses wires on the nets of the cells it touched. The
stage now writes the list of swapped masters and applies it to a fresh copy of the routed
database by ``swapMaster`` (``flow/eco_apply.tcl``), with registers free again.

The 13 missing wires match the 13 warnings of the GDS step
(``Joining path (or parts of it) because of short-edged begin or end segments``). Each is
an M2 stub of 3 nm with a zero extension that the router left after a via, for example
``VIA23 ( 46740 * ) ( 46737 * 0 )`` on net32728. The fifth build's GDS step had none.
They are patches that the extraction cut short: the mended stage's GDS step below gives
no such warning, and sign-off's LVS then finds every wire.

Own checks
----------

``make check-transition-dec-slow check-transition-dec-fast check-trunk-dec check-slvt-dec
check-utilization check-chains-dec`` on the first ECO's final database, with sign-off's
parasitics (``PHYS_OUT=build/checks_phys6``)::

    CHECK clock_transition FAIL bhs_dec worst 61.5 ps at slow, 34 pins over 50 ps
    CHECK clock_transition FAIL bhs_dec worst 60.0 ps at fast, 13 pins over 50 ps
    CHECK clock_trunk PASS bhs_dec: 93.1% on M5 and M6
    CHECK slvt_share PASS 14.6% of the bhs_dec cells
    CHECK utilization PASS 46.6% of the bhs_dec core
    CHECK scan_chains PASS bhs_dec: 42 chains, longest 291 flops, 0 faults

The clock pins over 50 ps are the SRAM clock feed buffers' inputs (61.5 ps at SS) and the
SRAM clock buffers' outputs (58 ps), none of them a register or SRAM clock pin, which
sign-off's clock check covers and passes. The second build had 210 such pins, worst
120.8 ps.

The mended ECO
--------------

On the same routed database the mended stage (extraction in a session of its own, swaps
applied by ``flow/eco_apply.tcl``) chose the same seven swaps and wrote them onto a fresh
copy (``build/flow_dec_eco4``)::

    after the slew swaps: worst setup slack 0.2 ps, tns 0.0 ps, worst hold slack 3.6 ps
    after the slew swaps: 0 slew pins, 0 capacitance pins
    ECO: 7 cells swapped
    ECO: 7 masters swapped on the routed database

``signoff run --only lvs,parasitics -j 6`` on its final database and GDS (a copy of the
configuration pointed at ``build/flow_dec_eco4``, ``--out build/signoff/bhs_dec_eco4``),
beside the CI run, gave::

    FAIL  lvs          7 of 8 items passed, 470 s
            fail pending/*: nothing fails under the pending row bhs_dec:lvs: remove the row
    FAIL  parasitics   3 of 4 items passed, 642 s
            fail pending/*: nothing fails under the pending row bhs_dec:parasitics: remove the row

So LVS and parasitics pass on the mended stage: no open net and no wire missing from the
GDS, whose step now gives no joining warning, and both rows are gone. Routing and DRC were not run on it
in this session.

A DRC run on the same database (``--only drc -j 4``, niced beside CI) was stopped for
the end of the session after 40 of its 80 windows, so it gave no verdict. Counting the
markers in those 40 windows' reports, V1.M2.EN.2 has 38 where the first ECO's database
had 13,893 in the first 40 windows of its run; the remaining markers were not located.

Full sign-off on the mended stage, cut short
--------------------------------------------

``make dec-final THREADS=10`` then rebuilt ``build/flow_dec`` from its ECO stage on with the
mended stage: the same seven swaps as ``build/flow_dec_eco4``, fill, GDS, reports and
picture. ``signoff run signoff/bhs_dec.toml --record -j 6 --out build/signoff/bhs_dec`` was
started on it. Before the machine was shut down, its log had these verdicts:

- pass: lock, size, design, structure, bench, placement, crossings, equiv, coverage,
  lvs (642 s), grid, ir (1,500 s), constrained, clocks, sdc and rtl;
- fail: routing, 6 of 7 items passed (2,182 s);
- not finished: drc, slack, electrical, parasitics, power, mutants and the rest.

The run's report went with the machine, so which routing item failed is not known, and
``runs/signoff.csv`` was not rewritten, as the run did not end. Every database of this
build was lost with it.

What was not run
----------------

The mended stage has not been through a complete sign-off run. The next partition build
(:doc:`dec_cts_seventh`) starts from synthesis on a new machine.
The partition's views for the top were written from the first ECO's final database
(``build/flow_dec/views``), which has the same cells and masters. The top was not built
on them.
