# Lengthwise-BHS

Lengthwise-BHS is the NAND block health scanner of an automotive SSD controller. Firmware
streams soft reads of a block's wordlines at eight read-retry offsets. Four identical
layered min-sum LDPC decoder partitions (`bhs_dec`, placed as `u_dec0` to `u_dec3`)
decode every codeword of a quasi-cyclic code of 12 layers by 116 columns of 80-row
circulants, with a column-based parity check that stops a codeword at the end of the
iteration that converges. The top level (`bhs_top`) maps soft samples to LLRs, keeps a
histogram record for every wordline and offset, fits a read threshold shift for every
wordline and ranks blocks for refresh or retirement. The block is built on ASAP7 at
900 MHz (1.111 ns at SS, 0.63 V, 100 C) with an automotive end-of-life grade.

![bhs_top routed: four partitions in the west leg of the L, top logic and its three SRAMs in the south-east leg](runs/img/bhs_top_final_third.png)

The design is described in `doc/` (reStructuredText): *Lengthwise-BHS specification*,
*Lengthwise-BHS interfaces* and the design review table.

## Status

RTL freeze is declared at commit 6de522f, and a later change needs a reason from a
report, a review or a failing test. The freeze follows the second review of the plan
(review rows R18 to R23), which changed the decoding arithmetic (channel LLRs within 11,
extrinsics within 5, so posteriors never clip) and the top's block boundaries (settings
taken at a block's first beat). The partition's RTL has not changed since. The top's RTL
changed first at commit b642d44, for review rows R24 and R25 from the first full pass
through layout: the distributor checks `tlast` against its beat count and resynchronizes
on it with a sticky framing error in STATUS[8], and a write with partial strobes is
answered with SLVERR. Both benches passed there with coverage over 90% and the mutant bars met.
It changed again for review row R26: register slices of two entries at both stream
ports, so that the stream inputs no longer reach the distributor's and ranker's logic.
The top's bench was revised for it: test=rstboth,framing checks `tready` at the port as
the interfaces document now gives it, test=powerup judges the stream ports once the
reset has acted, and the new test=slices stalls both slices. On that RTL sign-off's
design, bench, coverage and mutant checks of the top pass: 12 of 12 bench runs, 98.5% of
lines and 97.7% of branches, 28 of 30 mutants and 18 of 20 on control caught, and a
codeword interval of 569 cycles.

The frozen partition RTL has been built on the current flow to GDS and through a complete
`signoff run` (fifth build, [runs/dec_route_fifth.rst](runs/dec_route_fifth.rst)):
setup -3.5 ps at SS, hold -26.5 ps at FF, 32 slew pins and clock pins up to 65.2 ps at TT
stay open, while the IR drop (0.53% and 0.54%), DRC, LVS, routing and the function
checks pass. On that routed database the ECO stage, now setup repair by threshold-voltage
swaps, took setup to +0.6 ps in the flow's own session
([runs/dec_eco_fifth.rst](runs/dec_eco_fifth.rst)). The other three classes go back to
the global-route stage, which now repairs hold at FF, repairs slew a second time and
sizes or splits clock drivers on the router's parasitics. The stage itself ended at
+5.2 ps of setup at SS and +6.6 ps of hold at FF with no slew miss, and with its clock
driver rule corrected no register clock pin over 50 ps at SS; a routed trial of its
steps read +0.6 ps and +2.7 ps after the ECO, with 64 slew misses on data nets
([runs/dec_groute_sixth.rst](runs/dec_groute_sixth.rst)). The sixth build of the
committed stage has not been routed or signed off yet. The top RTL of commit b642d44 has
been through placement, the tree, hold repair and global route on that build's
global-route views, with the new top grid
([runs/top_groute_fifth.rst](runs/top_groute_fifth.rst)): in the functional mode -26.6
ps of setup at SS and -50.0 ps of hold at FF, both on port input paths, where most of the
gap is the derate of a clock path of about 940 ps
([runs/top_clock_ports_fifth.rst](runs/top_clock_ports_fifth.rst)). The top grid was
rebuilt for its 1% share of the static drop (M8 over the whole
L, dense M9, bumps every 25 um), judged on grid-only databases
([runs/top_ir_grid.rst](runs/top_ir_grid.rst)). The last top taken to GDS and through
sign-off is older: RTL of commit 3ef4242 on the second partition build's views
([runs/top_route_third.rst](runs/top_route_third.rst),
[runs/top_signoff_third.rst](runs/top_signoff_third.rst)). Nothing is signed off. The
table gives each target of the specification against what the named run measured.
Sign-off's figures of each full run are kept in `runs/signoff.csv`, which `signoff run
--record` writes.

| target (specification) | limit | measured | run |
|---|---|---|---|
| iteration cycles, longest of the workload | at most 590 | 465 | `bhs_dec` bench `test=workload`, commit 6de522f |
| codeword interval at four iterations | at most 630 | 569 | `bhs_top` bench `test=workload`, commit 6de522f |
| bench runs | all pass | 15 of 15 items at each level | `signoff --only design,bench,coverage,mutants`: `bhs_dec` at commit 6de522f, `bhs_top` at commit a253177 |
| line and branch coverage | 90% | 99.1% and 98.0% (`bhs_dec`), 98.5% and 97.5% (`bhs_top`) | same runs |
| mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30 and 19 of 20 (`bhs_dec`), 27 of 30 and 18 of 20 (`bhs_top`) | same runs |
| partition cells | the plan's size is the measured one (first estimate about 26,000, an estimate and not a limit) | 65,486 in the frozen netlist with scan (about 66,000 synthesized), 86,064 at global route in the fifth build | [runs/dec_route_fifth.rst](runs/dec_route_fifth.rst) |
| top cells | about 15,000 (ceiling 30,000) | 22,300 placed with scan, 26,866 routed | [runs/top_route_third.rst](runs/top_route_third.rst) |
| setup and hold, routed partition | 0 | setup -3.5 ps at SS (1 endpoint); hold -26.5 ps at FF (66 endpoints), -19.2 ps at TT, -6.4 ps at SS, worst on a scan input | [runs/dec_route_fifth.rst](runs/dec_route_fifth.rst) |
| setup and hold, routed top | 0 | sign-off's slack check: setup -3.9 ps at SS, hold -128.8 ps at FF (func), -388.0 ps at SS (shift); flat timing of both levels (`checks/flat_timing.py` as of commit 1a87ae3): setup -9.0 ps (the partition's own miss), hold -128.8 ps, and -114.5 ps into `u_dec3`'s LLR input registers, which the partition's fast view does not show | [runs/top_signoff_third.rst](runs/top_signoff_third.rst), [runs/top_route_third.rst](runs/top_route_third.rst) |
| partition utilization | 47% at RTL freeze: the frozen netlist (flops at scan size) and the macros over the fixed core | 46.6% (scan stage of the frozen RTL, commit 6de522f); 53.4% routed in the second build, reported beside it | `checks/utilization.py` on the fourth build's scan stage |
| channels between partitions | at most 12 um | 11.952 to 12.024 um | `checks/channels.py` on the routed top |
| scan chains | at most 300 flops | 42 chains of 290 to 291 (`bhs_dec`), 184 at the top, longest 232 | `checks/scan_chains.py` |
| SLVT share | at most 25% of instances | 16.0% (`bhs_dec` routed), 12.8% (`bhs_top` routed) | `checks/slvt_share.py` |
| transitions | 80 ps data, 50 ps clock | partition routed (fifth build): 32 pins over 80 ps at SS, worst 252.6 ps on the scan-enable tree's root; top routed (third build): 215 over 80 ps at SS, worst 406.7 ps, and 42 clock pins over 50 ps | [runs/dec_route_fifth.rst](runs/dec_route_fifth.rst), [runs/top_route_third.rst](runs/top_route_third.rst) |
| global-route overflow | none, none in the central channel | partition 0 (fifth build); top 0 on every layer (fifth build, global route) | [runs/dec_route_fifth.rst](runs/dec_route_fifth.rst), [runs/top_groute_fifth.rst](runs/top_groute_fifth.rst) |
| routing, DRC, LVS, grid | clean | partition (fifth build): sign-off's routing, DRC (80 of 400 windows), LVS and grid pass; top (third build): routing and grid pass, LVS fails on wells (4,916 n-wells reach no tap), DRC fails on M7.W.2 (421 markers at the M7 pads of the stacked vias to the partitions' supply pins) in the 639 windows it ran on | [runs/dec_route_fifth.rst](runs/dec_route_fifth.rst), [runs/top_signoff_third.rst](runs/top_signoff_third.rst) |
| static IR drop | at most 1% a rail at each level | partition (fifth build) 0.53% (VDD) and 0.54% (VSS), in sign-off's run; top: 38.8% and 35.2% in sign-off's run of the third build, with each partition's current entering at one point, and 0.511% and 0.614% by `checks/top_ir.py` on grid-only databases of the new grid with bumps every 25 um | [runs/dec_route_fifth.rst](runs/dec_route_fifth.rst), [runs/top_signoff_third.rst](runs/top_signoff_third.rst), [runs/top_ir_grid.rst](runs/top_ir_grid.rst) |
| port skew | at most 5% of the period | top: 60.7 ps at `rpt_credit[0]_reg` against 55.6 ps at SS (3 of 354 port registers) in the third build's sign-off; fifth top at global route +36.3 ps at worst, none over (our session, sign-off's rule) | [runs/top_signoff_third.rst](runs/top_signoff_third.rst), [runs/top_clock_ports_fifth.rst](runs/top_clock_ports_fifth.rst) |
| clock trunks | 90% on M5/M6 (partition) and M6/M7 (top) | 93.5% on M5 and M6 (`bhs_dec`), 81.2% on M6 and M7 (`bhs_top`) | `checks/clock_trunk.py` |
| scan shift, every chain | all shift | 42 of 42 (`bhs_dec`), 184 of 184 (`bhs_top` with the partition's netlist in each instance) | `checks/scan_shift.py` |

Open items stand in `signoff/pending` with their figures. One own negative run is a
known miss: the two-state power-up bench run does not fail on a copy of the RTL that
releases the control reset before the divider runs (`checks/bench_negative.py
control_release`), so CI leaves that break out. The four-state reset check does fail on
that copy, and `make sim-checks-negative` runs it.

Three mutants of the top's sign-off draw survive (27 of 30 are caught, over the bar of
85%), all inside the partition instances. Two are one-to-one relabellings that no port
can see: an inverted bit of `sweep_iteration` in `u_dec0`'s syndrome unit, which toggles
every cycle and is right again at the only row that reports, and an inverted address bit
of `u_dec2`'s minima memory on every read and write. The third changes the corrected-bit
count of `u_dec1`'s odd-layer pass reports, a field that the top never reads; the
partition's own bench sees that port. The bench test `reduced` catches a load-order
mutant of `u_dec1` only on its drawn reading (slots 2 and 3); the other reading (slots 0
and 1) is no longer caught by any top test.

What is closed: the specification, the interface document and the review table; the
reference model and its vectors; the frozen RTL of both levels with both benches
passing, coverage over 90% and the mutant bars met at both levels, the top's also
after review row R26; constraints by level
and mode that pass sign-off's early run; the flow from RTL to GDS at both levels (`make
dec-final`, `make top-final`, `make signoff`); the project's own checks (`make
own-checks`, `make sim-checks`, each with its negative run).

What is open: closure of the partition (the fifth build's misses as the table gives,
with the new global-route stage still to be routed and signed off); the top's detailed
route on the new RTL and grid and every sign-off item after it, which the third build's
record lists (slack, electrical, clocks, LVS wells, IR drop, DRC); the top's port input
paths, which carry the derate of its long clock paths; the top's clock trunk share; the
flat-timing hold miss into the partitions' input registers, which the partition's views
do not show; and a `make signoff` run from a clean checkout. Figures in this file come from the runs named
in the table; the layout pictures are those runs' own.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/dec`, `rtl/top` | SystemVerilog of the partition and the top, one module per file |
| `rtl/common`, `rtl/macros` | wrappers for SRAMs, clock gates and synchronizers; our models of the kit's SRAM macros |
| `tb` | self-checking testbenches of both levels (Verilator) |
| `model` | Python reference model: code construction, encoder, bit-exact decoder, table images, statistics |
| `tests/cases` | test vectors and code tables written by `model/gen_cases.py` |
| `constraints` | SDC by level and mode |
| `flow` | Yosys and OpenROAD scripts, one a stage, and the grade set-up |
| `checks` | our own checks: floorplan and scan targets, physical targets of the final layouts, scan shift and reset simulations |
| `signoff` | sign-off configuration and the locked limits |
| `runs` | run table, run records, layout pictures and report excerpts |

## Tools

The project needs these tools on the machine: the `signoff` command (sign-off of every
check that it makes), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5,
KLayout, Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `pytest` is installed from PyPI by `.ci/run`.

## Building

`make dec-place` takes the partition from RTL through detailed placement, `make
dec-final` on through the clock tree, hold repair, routing, the ECO stage (setup repair
by threshold-voltage swaps on the extracted wires, which changes no wire) and fill to its
GDS, and `make
top-final` builds the routed partition's views and takes the top to its GDS. `make
signoff` runs both and then `signoff run` on each level and the project's own checks
(`make own-checks sim-checks`); it takes hours and is not part of CI. `make dec-gpl`
stops the partition after global placement. Every stage writes its
database under `build/` and reruns when the content of one of its source inputs has
changed (checksums under `build/stamps`, dated like their source when first made) or a
database before it is newer. Set
`THREADS` (default 8) to pin the thread count; runs repeat exactly at a fixed count.
Memory: the partition's detailed route peaks at about 30 GB and the top's at about 17 GB,
and a full sign-off run of the top holds 13 to 20 GB for hours; on a machine of 47 GB the
partition's router does not fit beside either of the others.

## Test

The test command is `make ci`. It runs the model's tests, sign-off's lock, design,
bench, coverage and mutant checks at both levels, the partition flow through global placement
(whose stages stop on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), `signoff run --early` on both levels, the
floorplan and scan target check of the placed partition, and that check on a broken
copy, which it must reject. It also builds the partition's bench on two broken copies of
the RTL (no bubble after a longer layer, no stop cycle at the iteration end), whose
schedule assertions must fire. `.ci/run` installs what these use and calls `make ci`.
The steps run side by side in lanes (`mk/ci.mk`): the partition flow keeps its threads at
full priority and the function checks run niced beside it, and each step's verdict and
wall time go to `build/ci/results.txt`. From a clean clone of commit a8813a3, `.ci/run`
took 32 min with all nine steps passing, on a machine that was not idle (the partition's
detailed route held 8 of its 15 cores); the longest steps were the partition flow
(26.5 min) and the function checks (about 25 min each). On the otherwise idle machine,
from a clean clone of commit 84004c6, it took 25 min 16 s with all nine steps passing:
the partition flow 20.6 min, then the early partition run 4.6 min beside the targets and
negatives; the top's function checks took 15.2 min and the partition's 8.7 min beside
the flow. The partition flow through global placement (placement alone about 17 min) is
what keeps it over 20 minutes. The latest timing, from a clean clone of commit c985991
with nothing else running, took 22 min 56 s with all nine steps passing: the partition
flow 18.3 min, the top's function checks 13.8 min beside it, then the early partition
run 4.5 min.
