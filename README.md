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

![bhs_top routed (seventeenth build with the clock-tree ECO and the buffer ECO): four partitions in the west leg of the L, top logic and its three SRAMs in the south-east leg](runs/img/bhs_top_final_seventeenth_buffer.png)

The design is described in `doc/` (reStructuredText): *Lengthwise-BHS specification*,
*Lengthwise-BHS interfaces* and the design review table.

## Status

The design is not signed off. RTL freeze is at commit 6de522f, and every later change
gives its reason in its commit message. The partition's RTL is that of the freeze. The
top's RTL was last changed so that every report counts in the block in which its
codeword was taken (*Lengthwise-BHS specification*, section *Statistics, fit and
ranking*). Histogram words change blocks only at a block's first beat, which waits for
every earlier codeword, so an extra report that lands after its block was reported adds
to that block's record and starts no fit. The reports of codewords taken before a
statistics clear are dropped. Blocks with no settings write between them share their
histogram words, so firmware writes a block setting between blocks that reuse wordline
numbers. On that RTL sign-off's function checks of the top pass (`signoff run
signoff/bhs_top.toml --only lock,design,bench,coverage,mutants -j 3`, commit 49e5e5a): 15
of 15 bench items with the new tests `lateextra` and `clearflight`, 99.1% of lines and
98.3% of branches, 26 of 30 mutants and 18 of 20 on control caught, and a codeword
interval of 569 cycles. CI's function checks at commit fe5d816, with the test `rankhold` added to
the run `+test=backpressure,slices,rankhold`, read the same bench, coverage and mutant
figures.

The grade ages the cells of late clock paths as well as data by 4% at SS, with clock
reconvergence pessimism removal at the common point, and the setup uncertainty is 30 ps
at every corner (*Lengthwise-BHS specification*, section *Derates and uncertainty*).

The partition's database is its twelfth build
([runs/dec_build_twelfth.rst](runs/dec_build_twelfth.rst), the eleventh build's scripts
on a replacement machine, which gave a different database) with the buffer ECO
([runs/dec_buffer_twelfth.rst](runs/dec_buffer_twelfth.rst)): three repeaters on the data
nets still over 75 ps at SS whose drivers were already on SLVT, twelve more drivers on
SLVT, and a detailed route again from the guides. Its full `signoff run --record` (commit
8e338a2, 1,988 s at -j 4) reads `SIGNOFF PASS bhs_dec`: setup +8.4 ps at SS, hold +6.1 ps
at FF, the worst data slew 76.2 ps at SS (89.3 ps before the ECO), static drop 0.65%,
port skew 30.6 ps, DRC and LVS clean. Every one of our own checks of the partition passes
on it.

The top's database is its seventeenth build
([runs/top_eco_seventeenth.rst](runs/top_eco_seventeenth.rst): the sixteenth build's RTL,
constraints, flow and floorplan on the twelfth partition, with the clock-tree ECO and the
functional-mode setup swaps) with the buffer ECO
([runs/top_buffer_seventeenth.rst](runs/top_buffer_seventeenth.rst)): a delay cell ahead
of `u_soft_slice/skid_valid_reg/SI` (-4.8 ps at FF before) and of one more scan input under
the 4 ps margin, repeaters on the two data nets still over 75 ps at SS whose drivers were
already on SLVT (`wire8806/A` at 97.3 ps before), two more drivers on SLVT, the 19 long
trunk nets with 4 um or more off M6 and M7 routed again on those layers alone, and a
detailed route again from the guides. Its stages up to the ECO ran on the twelfth
partition's views before the partition's own buffer ECO; the buffer ECO, fill and sign-off
ran on the views after it.

Sign-off of every check but DRC (`--record`, commit 8e338a2, 5,158 s at -j 4) passes 27
checks and leaves IR open on its `tool:` row (3.91% and 4.27%, with each partition's
whole current drawn at one node): setup +6.9 ps at SS and hold +4.2 ps at FF in both
modes, every data pin within 80 ps (75.5 ps at SS the worst) and every clock item within
its limit (port skew 52.8 ps against 55.6 ps at SS, clock slew 37.4 ps at TT), routing,
LVS, grid, levels (the partition's report says PASS) and goals among them. DRC passes in a run of its own (7,051 s at -j 4, on 639 of the
die's 3,195 windows that the deck drew, 223,744 markers in the 18 rules that stock blocks
break, not judged). The top is therefore open on its IR row alone, which is the tool's.

Our own checks on it: every clock pin is within 50 ps (45.9 ps at SS on
`u_soft_slice/skid_valid_reg/CLK`, 38.0 ps at FF; `clkbuf_0__15548_/A` 24.4 ps at SS), the
clock trunk reads 91.6% on M6 and M7 against 90%, flat timing of the top with the
partition's netlist in each instance passes (setup +6.9 ps at SS, hold +4.2 ps at FF), and
the channels, SLVT share (9.7%) and scan chains pass. Every
chain of both levels shifts (`make sim-checks`: 42 of 42 and 184 of 184), the four-state
reset check passes at both levels, and the top grid's own drop is 0.765% on VDD and
0.613% on VSS (`checks/top_ir.py`).

No `make signoff` run from a clean checkout has completed. Its stages were run here one
by one: 116 min for the partition's flow (twelfth build) and 52 min for its buffer ECO
(3.5 min of analysis and 48 min of route), 89 min for the top's flow to the routed
database and 51 min for its clock ECO and fill (seventeenth build), 41 min for the top's
buffer ECO and 10 min for fill, the partition's 33 min sign-off beside the top's route,
86 min for the top's sign-off without DRC, and 118 min for the top's DRC beside it. That
is over the six hours that the plan allows `make signoff`.

| target (specification) | limit | measured | run |
|---|---|---|---|
| iteration cycles, longest of the workload | at most 590 | 465 | `bhs_dec` bench `test=workload`, commit 6de522f |
| codeword interval at four iterations | at most 630 | 569 | `bhs_top` bench `test=workload`, commit 6de522f |
| bench runs | all pass | 15 of 15 at each level | the sign-off runs of the twelfth partition and the seventeenth top with the buffer ECO (commit 8e338a2), whose top run `+test=backpressure,slices,rankhold` holds the test `rankhold` |
| line and branch coverage | 90% | 99.4% and 99.0% (`bhs_dec`), 99.1% and 98.3% (`bhs_top`) | same runs |
| mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30 and 19 of 20 (`bhs_dec`), 26 of 30 and 18 of 20 (`bhs_top`) | same runs |
| partition cells | the plan's size is the measured one (first estimate about 26,000, an estimate and not a limit) | 65,486 in the frozen netlist with scan (64,952 synthesized), 88,065 placed in the twelfth build with the buffer ECO | [runs/dec_buffer_twelfth.rst](runs/dec_buffer_twelfth.rst) |
| top cells | about 15,000 (ceiling 30,000) | 18,212 synthesized (18,205 in sign-off's own synthesis); 16,933 in sign-off's size check, buffers and ties aside, and 34,415 placed, hold and repair buffers included (seventeenth build with the buffer ECO) | [runs/top_buffer_seventeenth.rst](runs/top_buffer_seventeenth.rst) |
| setup and hold, routed partition | 0 | sign-off passes setup and hold in both modes at SS, TT and FF: setup +8.4 ps at SS, hold +6.1 ps at FF (twelfth build with the buffer ECO) | [runs/dec_buffer_twelfth.rst](runs/dec_buffer_twelfth.rst) |
| setup and hold, routed top | 0 | sign-off passes setup and hold in both modes at SS, TT and FF: setup +6.9 ps at SS, hold +4.2 ps at FF (seventeenth build with the buffer ECO); flat timing with the partition's netlist in each instance reads the same | [runs/top_buffer_seventeenth.rst](runs/top_buffer_seventeenth.rst) |
| partition utilization | 47% at RTL freeze: the frozen netlist (flops at scan size) and the macros over the fixed core | 46.6% (scan stage); 53.8% routed in the twelfth build with the buffer ECO (54.4% in sign-off's count), reported beside it | `checks/utilization.py` |
| channels between partitions | at most 12 um | 11.880 to 11.976 um (seventeenth build with the buffer ECO) | `checks/channels.py` |
| scan chains | at most 300 flops | 42 chains of 290 to 291 (`bhs_dec`), 184 at the top, longest 293 (both with the buffer ECO) | `checks/scan_chains.py` |
| SLVT share | at most 25% of instances | 14.6% (`bhs_dec`), 9.7% (`bhs_top`), both with the buffer ECO | `checks/slvt_share.py` |
| transitions | 80 ps data, 50 ps clock | partition (twelfth build with the buffer ECO): sign-off's electrical check finds no pin over 80 ps (worst 76.2 ps at SS at `place24983/A`; 89.3 ps at `place15201/A` before the ECO), its clock slew passes (34.8 ps at TT), and `checks/clock_transition.py` finds every clock pin within 50 ps (worst 42.4 ps at SS, 33.5 ps at FF); top (seventeenth build with the buffer ECO): no data pin over 80 ps (worst 75.5 ps at SS at `hist_wdata[168]_reg/D`; 97.3 ps at `wire8806/A` before), its clock slew passes (37.4 ps at TT), and every clock pin is within 50 ps (worst 45.9 ps at SS on `u_soft_slice/skid_valid_reg/CLK`, 38.0 ps at FF) | [runs/dec_buffer_twelfth.rst](runs/dec_buffer_twelfth.rst), [runs/top_buffer_seventeenth.rst](runs/top_buffer_seventeenth.rst) |
| global-route overflow | none, none in the central channel | partition 0 (eleventh build); top 0 on every layer (sixteenth build); not read on the twelfth and seventeenth builds | [runs/dec_build_eleventh.rst](runs/dec_build_eleventh.rst), [runs/top_route_sixteenth.rst](runs/top_route_sixteenth.rst) |
| routing, DRC, LVS, grid | clean | partition (twelfth build with the buffer ECO): sign-off passes routing, DRC (no marker outside the 14 rules that stock blocks break, on 80 of the die's 400 windows), LVS and grid; top (seventeenth build with the buffer ECO): sign-off passes routing, LVS and grid; DRC passes in a run of its own (on 639 of the die's 3,195 windows, no marker outside the 18 rules that stock blocks break) | [runs/dec_buffer_twelfth.rst](runs/dec_buffer_twelfth.rst), [runs/top_buffer_seventeenth.rst](runs/top_buffer_seventeenth.rst) |
| static IR drop | at most 1% a rail at each level | partition 0.65%, in sign-off's run (twelfth build with the buffer ECO); top, with the supply fed at one bump a rail every 25 um as *Lengthwise-BHS specification*, section *Electrical and power*, requires of the chip (at 100 um the top alone dropped 8% and 12%): 3.91% and 4.27% in sign-off's run of the seventeenth build with the buffer ECO, with each partition's current drawn at one node (a `tool:` row), and 0.765% (VDD) and 0.613% (VSS) for the top grid alone by `checks/top_ir.py` with each partition's current spread along its supply pins | [runs/dec_buffer_twelfth.rst](runs/dec_buffer_twelfth.rst), [runs/top_buffer_seventeenth.rst](runs/top_buffer_seventeenth.rst), [runs/top_ir_grid.rst](runs/top_ir_grid.rst) |
| port skew | at most 5% of the period | partition 30.6 ps at SS; top 52.8 ps at SS against 55.6 ps on `u_soft_slice/skid_valid_reg` (both with the buffer ECO) | [runs/dec_buffer_twelfth.rst](runs/dec_buffer_twelfth.rst), [runs/top_buffer_seventeenth.rst](runs/top_buffer_seventeenth.rst) |
| clock trunks | 90% on M5/M6 (partition) and M6/M7 (top) | 92.4% on M5 and M6 (`bhs_dec`), 91.6% on M6 and M7 (`bhs_top`; 87.0% before the buffer ECO), both with the buffer ECO | `checks/clock_trunk.py` |
| scan shift, every chain | all shift | 42 of 42 (`bhs_dec`), 184 of 184 (`bhs_top` with the partition's netlist in each instance), both with the buffer ECO | `checks/scan_shift.py` |

Open items stand in `signoff/pending` with their figures. One own negative run is a
known miss: the two-state power-up bench run does not fail on a copy of the RTL that
releases the control reset before the divider runs (`checks/bench_negative.py
control_release`), so CI leaves that break out. The four-state reset check does fail on
that copy, and `make sim-checks-negative` runs it.

Weaknesses of the top bench's tests of blocks and clears, found while writing them:
`lateextra` takes the extra codeword's outcome at MAX_ITER 7 (status 1, seven
iterations, 147 corrected) as a constant from `model/decoder.py`, so a change of the
default code table or the decoder model must update it. It and `clearflight` assume the
default LLR table and would break if joined after `extreme`. `clearflight` checks the
histogram at block 6's first beat with nine reads (about 180 cycles), which must finish
before block 6's first report lands (about 700 cycles). The collector's 4-bit count of
codewords in flight on each decoder relies on a decoder holding at most eight
(*Lengthwise-BHS specification*, section *Block boundaries*), which no assertion checks.

The test `rankhold` (in the run `+test=backpressure,slices,rankhold`) holds a fitted
wordline at the ranker's input while the collector completes the wordline behind it: the
report port is closed while two blocks and the first wordlines of a third are streamed,
once with one wordline a block and once with two, the held wordline then being its block's
worst. It fails on a copy of the RTL whose fitter loads the result's wordline whenever a
record is offered (`checks/bench_negative.py fit_wordline`, in CI), with "block report 2
names worst wordline 43, expected 42". Its weaknesses: the fitted-shift store goes to the
wrong address under that fault only if window accesses delay it by four cycles or more
past the next record's offer, which no test times, so the FIT words of `rankhold` match
even on the broken copy; the ranker's shorter waits (a ranked-list read, a clear) are not
used; its expected reports assume that wordlines complete in stream order, which holds
for its codewords of one and two iterations; and the break's expected message names the
wordlines of its first pass. The top bench prints BENCH FAIL but exits with status 0, so
`checks/bench_negative.py` judges a run by its log.

Mutants that survive stand here until a better test catches them, or with the reason
that none can. The partition's draw (its eleventh and twelfth builds' sign-off) catches
26 of 30 and 19 of 20 on control, and the top's (commit 49e5e5a, the same draw in the
sixteenth build's sign-off and in CI at commit fe5d816) 26 of 30 and 18 of 20. Two mutants of that draw fall in the
collector's new logic (a constant bit of `final_take`, and the reset of
`decoder_stale`), and the bench's test clearflight catches both. Two of the top's survivors are in the fitter's clear and
window logic. By our reading of the RTL neither changes anything at the ports, which is
reasoning and not a proof:

- Top, `u_fit`: `~clear_done` stuck at 0 in `clear_pending`. The fitter then starts a
  clear one cycle later, from its own flag, which is set in the request's first cycle.
  The control domain issues no window while a clear is busy, a store in that cycle is
  wiped by the clear, and the fit's hand-off to the ranker is held by `clear_request`.
- Top, `u_fit`: the match of the capture step inverted in the logic of `window_ack`
  alone. A FIT read is then acknowledged from the idle step on, up to two `clk` cycles
  before its data is captured, and a write up to three cycles before it is stored. The
  control domain samples the acknowledge on `ctl_clk` and takes the read data at its
  next edge, and a further access needs a new AXI4-Lite transaction, so neither is seen.
  The bench's test=extreme,fitwindow, which writes and reads FIT words through the
  window, fails on a copy of the RTL whose fitter takes reads for writes, but not on
  this one.

The top's RTL of review row R27 (the divider runs through a joint reset) leaves a
survivor that the two-state bench cannot catch: `divider_started == 3'd7` stuck at 1
into `u_clk.ctl_reset_done`, so the core reset no longer waits for the control domain's.
In a two-state simulation the control domain takes its reset during every joint reset,
because the divider runs through it, so no port can show the change. Our four-state
reset check (`checks/reset_xprop.py`) fails on a copy of the RTL with this change
(`s_axis_soft_tready` unknown at cycle 10 after a joint release), and `make
sim-checks-negative` runs that copy. We list it as a weakness of the two-state draw.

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

What is open: the IR item at the top (a `tool:` row: sign-off draws each partition's
whole current at one node, while our own measurement of the top grid passes);
proofs for the surviving mutants and the two-state bench's blindness to the divider's; and
a `make signoff` run from a clean checkout, which the top's database does not match: its
stages up to the ECO ran on the partition's views from before the partition's buffer ECO,
and a clean run takes the top from synthesis on the views after it. `signoff/pending`
lists the IR row with its figures, cause and attempts. Figures in this file come from the
runs named in the table; the layout pictures are those runs' own.

## Known issues

Misses of the kit's rules or of our limits that sign-off's own checks do not show stand
here under the item name of the timing run that reported them, and not in
`signoff/pending`.

| item | limit | seventeenth build with the buffer ECO | run |
|---|---|---|---|
| `bhs_top:electrical:slew/func/SS` and `bhs_top:electrical:slew/shift/SS`, clock pins | 50 ps, the SDC's limit on clock paths | met in our own check: every clock pin within 50 ps at SS, worst 45.9 ps at `u_soft_slice/skid_valid_reg/CLK`, and `clkbuf_0__15548_/A` at 24.4 ps (50.8 ps in our check and 52.3 ps in that run on the sixteenth build); the same sign-off items pass on the data pins (75.5 ps the worst) | `checks/clock_transition.py` on sign-off's SPEF, [runs/top_buffer_seventeenth.rst](runs/top_buffer_seventeenth.rst) |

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
top-final` builds the routed partition's views and takes the top to its GDS. The top's
ECO stage adds two steps after those swaps: a repair of the clock tree on the routed
database, which moves registers off branch nets, puts slow clock gates on SLVT, gives
slow branch drivers a twin and routes every wire again from the guides
(`flow/top/clock_eco.tcl`), and setup swaps in the functional mode with `scan_en` held
(`flow/top/eco_setup.tcl`). At both levels a buffer ECO follows on the routed database
(`flow/eco_buffer.tcl`, `make dec-buffer` and `make top-buffer`): each endpoint still
under 4 ps of hold slack in a session of one corner and one mode gets a delay cell beside
its pin, each data pin still over 75 ps at SS first gets its driver on SLVT and then, if
the driver already was, a repeater for the far half of its loads; the new cells are
legalised with every other cell held, and `flow/eco_reroute.tcl` routes the nets that
they touch. At the top it also routes again, on M6 and M7 alone, each trunk net whose pins
span 20 um or more and which has 4 um or more of wire off those layers, since the global
router, with the signal layers open, gives some of them M4 and M5 although their loads are
clock buffers alone. Its detailed route starts from the guides with every signal wire
removed, as the clock ECO's does. `make
signoff` runs both and `signoff run` on each level (the partition's beside the top's
flow), then the project's own checks (`make own-checks sim-checks`), and writes each
part's wall time to `build/signoff/times.txt`; by the stage times measured in
[runs/dec_build_eleventh.rst](runs/dec_build_eleventh.rst) and
[runs/top_route_sixteenth.rst](runs/top_route_sixteenth.rst) it takes about 8 hours,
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
power-up run must fail, and on a copy of the fitter that takes a waiting result's
wordline from the next record offered, on which the run `rankhold` must fail. `.ci/run` installs what these use and calls `make ci`.
The steps run side by side in lanes (`mk/ci.mk`): the partition flow keeps its threads at
full priority and the function checks run niced beside it, and each step's verdict and
wall time go to `build/ci/results.txt`. From a clean clone of commit 9165cf6, with an
empty HOME and the top's DRC run beside it, `.ci/run` took 12 min 26 s with all nine
steps passing: the partition flow 617 s, the top's function checks 614 s and the
partition's 458 s beside it, the bench negatives 248 s, the early partition run 126 s,
the early top run 80 s, the negatives 21 s, the targets 10 s and the model tests 3 s. A
clone of commit 49e5e5a took 17 min 42 s beside the top's detailed route, and one of
commit a8d9015 15 min 29 s with all nine steps passing, beside nothing else. A clone of
commit f29ff57, with the bench negative `fit_wordline`, passed all nine steps beside
nothing else, the partition flow 722 s, the top's function checks 621 s and the bench
negatives 360 s. A clone of commit 47dd62b, with the buffer ECO's stages, passed all nine
steps in 18 min 38 s beside the top's DRC and our own check of the top grid: the
partition flow 960 s, the top's function checks 920 s, the partition's 604 s, the bench
negatives 556 s, the early partition run 152 s, the early top run 140 s, the negatives
27 s, the targets 15 s and the model tests 5 s.
