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

![bhs_top routed (fourteenth build): four partitions in the west leg of the L, top logic and its three SRAMs in the south-east leg](runs/img/bhs_top_final_fourteenth.png)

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
codeword interval of 569 cycles. It changed last for review row R27, from the eleventh
top's gate-level power-up run: the control clock's divider runs through a joint reset and
restarts for one cycle as it ends, so the AXI4-Lite port takes its reset while the pins
are held. The partition's RTL changed only in its assertions' start flag, which synthesis
removes (the synthesized netlist is byte for byte the same).

The partition is signed off. Its tenth build, made from an empty `build/` with `make
dec-final` (the flow of its signed-off eighth build with the ECO stage's hold swaps,
threads pinned at 10 through detailed route and 8 after), gave SIGNOFF PASS in a full
`signoff run --record`, 28 checks passed
([runs/dec_build_tenth.rst](runs/dec_build_tenth.rst)): setup +3.5 ps at SS, hold
+5.1 ps at FF, static drop 0.60% on VDD and 0.48% on VSS, worst data slew 79.3 ps, worst
register clock pin 38.6 ps at TT, port skew 35.5 ps, DRC and LVS clean. Every one of our
own checks passes on it, the clock pins at 48.7 ps at SS among them (the eighth build
missed by 0.5 ps there).

The top is not signed off, so the design is not signed off. Its fourteenth build (the
R27 RTL, the tenth partition's views, now written with the extracted parasitics read
back) was taken from the views through detailed route, the ECO stage, fill and GDS, and
through a sign-off run of every check but DRC
([runs/top_route_fourteenth.rst](runs/top_route_fourteenth.rst)). Sign-off passes 25 checks there: setup +17.6 ps at SS and
hold +3.4 ps at FF in both modes, electrical, LVS (wells included), routing, grid,
equivalence, the RTL match and the gate-level simulation (24 of 24 runs, both
netlists). It fails the clocks check on port skew, 89.7 ps at SS against 55.6 ps at the
stream port's register slice, whose clock branch picked up four repeaters and a split at
global route (a pending row; the eleventh top passed it), and its IR item stays a
`tool:` row.
Our own checks pass on it but one: flat timing of both levels' netlists and sign-off's
parasitics reads setup +6.5 ps at SS and hold +3.4 ps at FF (the eleventh top's
-38.8 ps of hold into the partitions' LLR inputs is gone, since the views now ask for
the hold that the partition needs and the top's hold repair met it), every clock pin is
within 50 ps (worst 41.2 ps at SS), and the clock trunk reads 89.4% on M6 and M7 against
90%, which stays open. DRC was not run on it: the top's DRC item took most of the third
top's 3 h 20 min, more than this session had left. Its IR item stays a `tool:` row (each
partition's current drawn at one node), with our own measurement of the top grid beside
it. The table gives each target of the specification against what the named run
measured. Sign-off's figures of each full run are kept in `runs/signoff.csv`, which
`signoff run --record` writes.

No `make signoff` run from a clean checkout has completed. The stages it runs were run
here one by one from an empty `build/` (the partition's flow and sign-off, the views, the
top's flow, the top's sign-off without DRC, our own checks), and their measured times add
to about 7 hours with the top's DRC: 97 min for the partition's flow, 117 min for the
views and the top's flow (the partition's 36 min sign-off beside it), about 200 min for
the top's sign-off with DRC, and about 30 min for our own checks. That is over the six
hours that the plan allows `make signoff`, and the top's DRC alone, which checks a fifth
of its 10 um windows, is about 3 hours of it.

| target (specification) | limit | measured | run |
|---|---|---|---|
| iteration cycles, longest of the workload | at most 590 | 465 | `bhs_dec` bench `test=workload`, commit 6de522f |
| codeword interval at four iterations | at most 630 | 569 | `bhs_top` bench `test=workload`, commit 6de522f |
| bench runs | all pass | 15 of 15 at each level | sign-off runs of the tenth partition build (commit e347fac) and the fourteenth top (commit e347fac) |
| line and branch coverage | 90% | 99.4% and 99.0% (`bhs_dec`), 99.1% and 98.2% (`bhs_top`) | same runs |
| mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30 and 19 of 20 (`bhs_dec`), 27 of 30 and 19 of 20 (`bhs_top`) | same runs |
| partition cells | the plan's size is the measured one (first estimate about 26,000, an estimate and not a limit) | 65,486 in the frozen netlist with scan (64,952 synthesized), 86,825 placed in the tenth build | [runs/dec_build_tenth.rst](runs/dec_build_tenth.rst) |
| top cells | about 15,000 (ceiling 30,000) | 14,945 synthesized; 30,208 placed in sign-off's count, hold and repair buffers included (fourteenth build) | [runs/top_route_fourteenth.rst](runs/top_route_fourteenth.rst) |
| setup and hold, routed partition | 0 | sign-off passes setup and hold in both modes at SS, TT and FF: setup +3.5 ps at SS, hold +5.1 ps at FF (tenth build) | [runs/dec_build_tenth.rst](runs/dec_build_tenth.rst) |
| setup and hold, routed top | 0 | sign-off passes setup and hold in both modes at SS, TT and FF: setup +17.6 ps at SS, hold +3.4 ps at FF (fourteenth build); flat timing of both levels (`checks/flat_timing.py` on sign-off's parasitics): setup +6.5 ps at SS, hold +3.4 ps at FF | [runs/top_route_fourteenth.rst](runs/top_route_fourteenth.rst) |
| partition utilization | 47% at RTL freeze: the frozen netlist (flops at scan size) and the macros over the fixed core | 46.6% (scan stage); 53.5% routed in the tenth build, reported beside it | `checks/utilization.py` on the tenth build |
| channels between partitions | at most 12 um | channels at most 12 um (figure of the new layout pending) FIGURE-PENDING | `checks/channels.py` |
| scan chains | at most 300 flops | 42 chains of 290 to 291 (`bhs_dec`), 184 at the top, longest 267 (fourteenth build) | `checks/scan_chains.py` |
| SLVT share | at most 25% of instances | 14.7% (`bhs_dec`, tenth build), 10.1% (`bhs_top`, fourteenth build) | `checks/slvt_share.py` |
| transitions | 80 ps data, 50 ps clock | partition (tenth build): sign-off's electrical and clock checks pass (data 79.3 ps at SS, register clock pins 38.6 ps at TT), and `checks/clock_transition.py` finds every clock pin within 50 ps (worst 48.7 ps at SS, 42.7 ps at FF); top (fourteenth build): sign-off's electrical check passes (data 76.2 ps at SS) and its clock slew 37.6 ps at TT, and `checks/clock_transition.py` finds every clock pin within 50 ps (worst 41.2 ps at SS, 37.9 ps at FF) | [runs/dec_build_tenth.rst](runs/dec_build_tenth.rst), [runs/top_route_fourteenth.rst](runs/top_route_fourteenth.rst) |
| global-route overflow | none, none in the central channel | partition 0 (tenth build); top 0 on every layer (fourteenth build) | [runs/dec_build_tenth.rst](runs/dec_build_tenth.rst), [runs/top_route_fourteenth.rst](runs/top_route_fourteenth.rst) |
| routing, DRC, LVS, grid | clean | partition (tenth build): sign-off passes routing, DRC (no marker outside the 15 rules that stock blocks break), LVS and grid; top (fourteenth build): sign-off passes routing (0 violations, opens or shorts), LVS and grid pass, DRC not run (third build: M7.W.2) | [runs/dec_build_tenth.rst](runs/dec_build_tenth.rst), [runs/top_route_fourteenth.rst](runs/top_route_fourteenth.rst), [runs/top_signoff_third.rst](runs/top_signoff_third.rst) |
| static IR drop | at most 1% a rail at each level | partition 0.60% (VDD) and 0.48% (VSS), in sign-off's run; top, with the supply fed at one bump a rail every 25 um as *Lengthwise-BHS specification*, section *Electrical and power*, requires of the chip (at 100 um the top alone dropped 8% and 12%): 3.67% and 4.28% in sign-off's run of the fourteenth build, with each partition's current drawn at one node (a `tool:` row), and 0.620% (VDD) and 0.614% (VSS) for the top grid alone by `checks/top_ir.py` on the fourteenth build with each partition's current spread along its supply pins (with the partition's own drop, 1.22% and 1.10% against the two levels' 2%) | [runs/dec_build_tenth.rst](runs/dec_build_tenth.rst), [runs/top_route_fourteenth.rst](runs/top_route_fourteenth.rst), [runs/top_ir_grid.rst](runs/top_ir_grid.rst) |
| port skew | at most 5% of the period | partition: 35.5 ps at SS against 55.6 ps, in sign-off's run; top (fourteenth build): sign-off's clocks check fails: 89.7 ps at SS against 55.6 ps at `port_beats[6]_reg`, 10 of 363 port registers over (a pending row); `ctl_clk` ports 50.8 ps against 111.1 ps | [runs/dec_build_tenth.rst](runs/dec_build_tenth.rst), [runs/top_route_fourteenth.rst](runs/top_route_fourteenth.rst) |
| clock trunks | 90% on M5/M6 (partition) and M6/M7 (top) | 93.2% on M5 and M6 (`bhs_dec`, tenth build), 89.4% on M6 and M7 (`bhs_top`, fourteenth build) | `checks/clock_trunk.py` |
| scan shift, every chain | all shift | 42 of 42 (`bhs_dec`), 184 of 184 (`bhs_top` with the partition's netlist in each instance) | `checks/scan_shift.py` |

Open items stand in `signoff/pending` with their figures. One own negative run is a
known miss: the two-state power-up bench run does not fail on a copy of the RTL that
releases the control reset before the divider runs (`checks/bench_negative.py
control_release`), so CI leaves that break out. The four-state reset check does fail on
that copy, and `make sim-checks-negative` runs it.

Mutants that survive stand here until a better test catches them, or with the reason
that none can. On commit 3f5be40 the partition's draw catches 26 of 30 and 19 of 20 on
control, and the top's 28 of 30 and 19 of 20. Two survivors of the earlier runs now
have tests. A layer of 57 circulants must end each decoder's codeword in a table error
(partition run test=illegal, top run test=collide,longlayer), which catches
`position == 55` stuck at 0 in the sequencer of `u_dec0`. The top's test=reduced now
also streams codewords that fail only in layers 0 to 3, which sit in the first two
load-order slots of every column, so a wrong reading of the valid bit of slots 0 and 1
fails run test=rstctl,reduced as the reading of slots 2 and 3 did. These steps add about
1 us of simulated time to the partition's test=illegal and 13 us to the top's runs
(test=collide,longlayer from 39 to 45 us, test=rstctl,reduced from 66 to 73 us), about
0.7 s a pass of the top bench.

The top's RTL of review row R27 (the divider runs through a joint reset) leaves one more
survivor in the top's draw, run at commit aa2c9a8 (`signoff run --only
lock,design,bench,coverage,mutants`: 15 of 15 bench runs, 99.1% of lines and 98.2% of
branches, 27 of 30 mutants and 19 of 20 on control caught): `divider_started == 3'd7`
stuck at 1 into `u_clk.ctl_reset_done`, so the core reset no longer waits for the control
domain's. In a two-state simulation the control domain takes its reset during every
joint reset, because the divider now runs through it, so no port can show the change.
In a four-state simulation the control registers are unknown until the divider restarts
at the release, and the core then acts on them: our four-state reset check
(`checks/reset_xprop.py`) fails on a copy of the RTL with this change (`s_axis_soft_tready`
unknown at cycle 10 after a joint release), and `make sim-checks-negative` runs that copy.
The bench itself still lets it through, which we list as a weakness of the two-state draw.

By our reading of the RTL, each of the eight older survivors changes nothing at the ports
under a legal input. That is reasoning and not a proof: sign-off's own analysis of a
survivor stops with "the design is too large", and no formal check of ours was run:

- Top, `u_dec0`: bit 2 of `sweep_iteration` in the syndrome unit inverted at its
  multiplexer. The register then toggles every cycle from the sweep's start and is right
  again twelve cycles on, at row 11, the only row whose iteration goes into a report.
- Top, `u_dec1`: `corrected_next[6]` stuck at 0 into `corrected_odd`. It changes only
  the corrected-bit count of odd layers' pass reports, which the collector drops. The
  partition's bench compares every pass report and fails on a copy of the RTL with
  this change.
- Top, `u_dec1`: `fetch_want` stuck at 1 in `write_now`. An edge word's rewrite then
  waits a cycle when no fetch wants the port. It still lands long before the word is
  read again, and the fetch it delays starts while at least five circulants are queued
  or on their way, so no issue waits. A rewrite put off into a stop's flush is lost,
  but it holds only prior signs, which the next codeword's iteration 1 ignores and
  rewrites. A copy of the RTL with this change passes all twelve partition bench runs
  with the same iteration cycles.
- Partition: the minima's `spare_fetch_word` without its reset. The spare queue
  restarts in the second cycle after reset and sets it to 0, and no fetch uses it
  before then.
- Partition: bit 16 of the edge table's low macro output cleared while the macro is
  idle. The sequencer takes read data only in the cycle after the read.
- Partition: the edge table's high macro writing in every cycle. It holds only the
  prior signs of rows 16 to 79 of a word's second circulant. A stray write lands only
  on the word last read or rewritten, each word that a codeword reads is rewritten
  before the codeword reads it again, and iteration 1 ignores the signs.
- Partition: scan enable inverted at the clock gate of syndrome row 8, which holds the
  gate open. The row's next value equals its present one whenever the gate's enable is
  low.
- Partition: `r4_position == 0` stuck at 0 for the second minimum of lane 5. At
  position 0 the first minimum still starts at 31 and moves into the second, because a
  prior is at most 26 in magnitude on a legal table (a channel LLR within 11 and three
  extrinsics within 5), so the stale value is never used.

What is open, all at the top: the port skew at the stream port's register slice (89.7 ps
at SS against 55.6 ps), the clock trunk share (89.4% against 90%), DRC (not run on the
fourteenth build), the IR item (a `tool:` row, with our own measurement passing),
proofs for the eight older surviving mutants and the two-state bench's blindness to the
new one, and a `make signoff` run from a clean checkout, which by the measured stage
times takes about 7 hours. `signoff/pending` lists each with its figure, cause and
attempts. Figures in this file come from the runs named in the table; the layout
pictures are those runs' own.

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
dec-final` on through the clock tree, hold repair, routing, the ECO stage (setup, slew and hold
repair by threshold-voltage swaps of combinational cells on the extracted wires, which
changes no wire; hold is read in sessions of one corner and one mode) and fill to its
GDS, and `make
top-final` builds the routed partition's views and takes the top to its GDS. `make
signoff` runs both and `signoff run` on each level (the partition's beside the top's
flow), then the project's own checks (`make own-checks sim-checks`), and writes each
part's wall time to `build/signoff/times.txt`; by the stage times measured in
[runs/dec_build_tenth.rst](runs/dec_build_tenth.rst) and
[runs/top_route_fourteenth.rst](runs/top_route_fourteenth.rst) it takes about 7 hours,
and it is not part of CI. `make handoff` writes the hand-off views of both levels from
their final databases into `build/handoff/LEVEL` with a manifest of checksums; it starts
no flow stage. `make dec-gpl`
stops the partition after global placement. Every stage writes its
database under `build/` and reruns when the content of one of its source inputs has
changed (checksums under `build/stamps`, dated like their source when first made) or a
database before it is newer. Set
`THREADS` (default 8) to pin the top's thread count; the partition's stages are pinned
at 10 threads through detailed route and 8 after (`DEC_THREADS`, `DEC_ECO_THREADS`), the
counts of its signed-off builds. Runs repeat exactly at a fixed count on one machine; the
tenth partition build, on a replaced machine, did not repeat the eighth's.
Memory: the partition's detailed route peaks at about 31 GB and the top's at about 19 GB,
and a full sign-off run of the top holds 13 to 21 GB for hours (its IR check alone took 21 GB
on the eleventh top, and a run beside a partition sign-off and an ECO was stopped by the
kernel's out-of-memory killer); on a machine of 47 GB the
partition's router does not fit beside either of the others.

## Test

The test command is `make ci`. It runs the model's tests, sign-off's lock, design,
bench, coverage and mutant checks at both levels, the partition flow through global placement
(whose stages stop on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), `signoff run --early` on both levels, the
floorplan and scan target check of the placed partition, and that check on a broken
copy, which it must reject. It also builds the partition's bench on two broken copies of
the RTL (no bubble after a longer layer, no stop cycle at the iteration end), whose
schedule assertions must fire, and the top's bench on two broken copies of the clock
divider (stopped for the whole joint reset, never restarted at its end), on which the
power-up run must fail. `.ci/run` installs what these use and calls `make ci`.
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
run 4.5 min. From a clean clone of commit 3f42643 (the top RTL of review row R26), with two
sign-off runs of the partition beside it, it took 25 min 24 s with all nine steps passing. The landing of commit ae82044 reported
its CI run, on a clean clone, as passing in 685 s (11 min 25 s), and that of commit
8a4b77d in 743 s (12 min 23 s); we have no breakdown of those runs' steps. From a clean clone of commit b5447ec, with
an empty HOME and nothing else running, `.ci/run` took 757 s (12 min 37 s) with all
nine steps passing (`build/ci/results.txt`): the partition flow 618 s, the top's function
checks 542 s and the partition's 397 s beside it, then the early partition run 136 s,
the bench negatives 132 s, the early top run 67 s, the negatives 22 s, the targets 15 s
and the model tests 3 s. From a clean clone of commit ec81292 (review row R27 and its bench), with an empty
HOME and the partition's global-route stage running beside it (load average about 2 of
15 cores), `.ci/run` took 731 s (12 min 11 s) with all nine steps passing: the
partition flow 594 s, the top's function checks 552 s and the partition's 420 s, the
bench negatives 220 s (now four breaks), the early partition run 132 s, the early top
run 73 s, the negatives 20 s, the targets 10 s and the model tests 3 s. From a clean clone of commit 07a4675, with an empty HOME and nothing else
running, `.ci/run` took 754 s (12 min 34 s) with all nine steps passing.
