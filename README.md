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

![bhs_top routed (seventeenth build with the clock-tree ECO): four partitions in the west leg of the L, top logic and its three SRAMs in the south-east leg](runs/img/bhs_top_final_seventeenth_eco.png)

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

The machine was replaced before the current builds, and the partition's scripts of its
eleventh build gave a different database on it, the twelfth build
([runs/dec_build_twelfth.rst](runs/dec_build_twelfth.rst), `make dec-final`, 116 min).
Its full `signoff run --record` (commit fe5d816, `SIGNOFF OPEN bhs_dec`, 27 passed, 1,973 s
at -j 4) reads setup +7.4 ps at SS, hold +8.3 ps at FF, static drop 0.65%, port skew
30.4 ps, DRC and LVS clean. Its electrical check stays open on its pending row, five pins
over the 80 ps slew limit at SS (89.3 ps at `place15201/A`), whose drivers the ECO stage
had already put on SLVT, so the partition is not signed off. Every one of our own checks
of the partition passes on it.

The top's seventeenth build ([runs/top_eco_seventeenth.rst](runs/top_eco_seventeenth.rst))
holds the sixteenth build's RTL, constraints, flow and floorplan
([runs/top_route_sixteenth.rst](runs/top_route_sixteenth.rst)) on the twelfth partition,
with channels of 11.880 to 11.976 um. Its ECO stage repairs the clock tree on the routed
database and then repairs setup in the functional mode
([runs/top_eco_sixteenth.rst](runs/top_eco_sixteenth.rst)): the one register on a branch
net moves to a leaf, three clock gates go to SLVT, a gate's root buffer still over the
45 ps aim moves halfway to its gate (two of them), two branch drivers get a twin for the
far half of their loads, 31 trunk nets are routed again on the clock layers, and every
wire is routed again from the guides. The stage and fill took 51 min.

Only part of sign-off was run on it, in two runs side by side: setup passes at every
corner and mode, parasitics, corners, LVS and power pass, and every item of the clocks
check passes, port skew at 52.9 ps against 55.6 ps at SS (61.3 ps on the sixteenth build). Electrical fails on
two data pins of one net over the 80 ps limit at SS (97.3 ps at `wire8806/A`, driven by the
hold buffer `hold14956`), and hold fails at FF by 4.8 ps on one endpoint, the scan input of
`u_soft_slice/skid_valid_reg`, which the clock ECO moves to a later leaf. The second run was stopped by the
out-of-memory killer after LVS and power, when a CI run was started beside it, so IR,
levels and routing were not judged on this build (the detailed route ended with 0
violations and no antenna). The IR item stays a `tool:` row on the sixteenth build's
figures, and the levels check is open while the partition's report is. Each miss stands in `signoff/pending` with
its figure. Lock, design, bench, coverage, mutants, the gate-level simulation, size,
equivalence, the RTL match, structure, crossings, placement, macros, grid, antenna, SDC,
constrained, exceptions, goals and DRC were not run on this build.

Our own checks on it: every clock pin is within 50 ps (46.0 ps at SS on
`u_soft_slice/skid_valid_reg/CLK`, 38.0 ps at FF), and the root buffer of the fitter's
gate `_28984_` reads 24.3 ps at SS. The clock trunk reads 87.0% on M6 and M7 against 90%
(89.8% on the fifteenth build). The channels, SLVT share (9.7%) and scan chains pass.
Flat timing, the scan-shift simulation, the reset check and the top grid's own drop were
not run on this build.

No `make signoff` run from a clean checkout has completed. Its stages were run here one
by one: 116 min for the partition's flow (twelfth build), 89 min for the top's flow to
the routed database and 51 min more for its ECO stage and fill, the partition's 33 min
sign-off beside it, 90 to 105 min for the top's sign-off without DRC (sixteenth build),
and 2 h 15 min (8,122 s at -j 4) for the top's DRC in a run of its own on the sixteenth
build, on 639 of the die's 3,195 windows. That is over the six hours that
the plan allows `make signoff`.

| target (specification) | limit | measured | run |
|---|---|---|---|
| iteration cycles, longest of the workload | at most 590 | 465 | `bhs_dec` bench `test=workload`, commit 6de522f |
| codeword interval at four iterations | at most 630 | 569 | `bhs_top` bench `test=workload`, commit 6de522f |
| bench runs | all pass | 15 of 15 at each level | the twelfth partition build's sign-off (commit fe5d816), and CI's function checks of the top at commit fe5d816, whose run `+test=backpressure,slices,rankhold` holds the new test `rankhold` |
| line and branch coverage | 90% | 99.4% and 99.0% (`bhs_dec`), 99.1% and 98.3% (`bhs_top`) | same runs |
| mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30 and 19 of 20 (`bhs_dec`), 26 of 30 and 18 of 20 (`bhs_top`) | same runs |
| partition cells | the plan's size is the measured one (first estimate about 26,000, an estimate and not a limit) | 65,486 in the frozen netlist with scan (64,952 synthesized), 88,062 placed in the twelfth build | [runs/dec_build_twelfth.rst](runs/dec_build_twelfth.rst) |
| top cells | about 15,000 (ceiling 30,000) | 18,212 synthesized (18,205 in sign-off's own synthesis); 16,933 in sign-off's size check, buffers and ties aside, and 34,274 at the flow's last legalization, hold and repair buffers included (sixteenth build) | [runs/top_route_sixteenth.rst](runs/top_route_sixteenth.rst) |
| setup and hold, routed partition | 0 | sign-off passes setup and hold in both modes at SS, TT and FF: setup +7.4 ps at SS, hold +8.3 ps at FF (twelfth build) | [runs/dec_build_twelfth.rst](runs/dec_build_twelfth.rst) |
| setup and hold, routed top | 0 | missed: sign-off passes setup at every corner and mode and fails hold at FF by 4.8 ps on one endpoint, the scan input of `u_soft_slice/skid_valid_reg` (seventeenth build with the clock-tree ECO, a pending row; the sixteenth build missed setup by 4.3 ps and passed hold); flat timing not run on this build | [runs/top_eco_seventeenth.rst](runs/top_eco_seventeenth.rst) |
| partition utilization | 47% at RTL freeze: the frozen netlist (flops at scan size) and the macros over the fixed core | 46.6% (scan stage); 54.4% routed in the twelfth build, reported beside it | `checks/utilization.py` on the twelfth build |
| channels between partitions | at most 12 um | 11.880 to 11.976 um (seventeenth build) | `checks/channels.py` |
| scan chains | at most 300 flops | 42 chains of 290 to 291 (`bhs_dec`, twelfth build), 184 at the top, longest 293 (seventeenth build) | `checks/scan_chains.py` |
| SLVT share | at most 25% of instances | 14.6% (`bhs_dec`, twelfth build), 9.7% (`bhs_top`, seventeenth build with the clock-tree ECO) | `checks/slvt_share.py` |
| transitions | 80 ps data, 50 ps clock | partition (twelfth build): missed, sign-off's electrical check finds 5 pins over 80 ps at SS (89.3 ps at `place15201/A`, a pending row); its clock slew passes (34.7 ps at TT), and `checks/clock_transition.py` finds every clock pin within 50 ps (worst 42.1 ps at SS, 33.4 ps at FF); top (seventeenth build with the clock-tree ECO): missed, sign-off's electrical check finds 2 data pins over 80 ps at SS on one net (97.3 ps at `wire8806/A`, a pending row), and `checks/clock_transition.py` finds every clock pin within 50 ps (worst 46.0 ps at SS on `u_soft_slice/skid_valid_reg/CLK`, 38.0 ps at FF; `clkbuf_0__15548_/A` 24.3 ps at SS) | [runs/dec_build_twelfth.rst](runs/dec_build_twelfth.rst), [runs/top_eco_seventeenth.rst](runs/top_eco_seventeenth.rst) |
| global-route overflow | none, none in the central channel | partition 0 (eleventh build); top 0 on every layer (sixteenth build); not read on the twelfth and seventeenth builds | [runs/dec_build_eleventh.rst](runs/dec_build_eleventh.rst), [runs/top_route_sixteenth.rst](runs/top_route_sixteenth.rst) |
| routing, DRC, LVS, grid | clean | partition (twelfth build): sign-off passes routing, DRC (no marker outside the 14 rules that stock blocks break), LVS and grid; top (seventeenth build with the clock-tree ECO): sign-off passes LVS, and its routing, grid and DRC checks were not judged on this build (the router ended with 0 violations; the sixteenth build passed routing and grid, and DRC in a run of its own on 639 of the die's 3,195 windows) | [runs/dec_build_twelfth.rst](runs/dec_build_twelfth.rst), [runs/top_eco_seventeenth.rst](runs/top_eco_seventeenth.rst), [runs/top_eco_sixteenth.rst](runs/top_eco_sixteenth.rst) |
| static IR drop | at most 1% a rail at each level | partition 0.65%, in sign-off's run (twelfth build); top, with the supply fed at one bump a rail every 25 um as *Lengthwise-BHS specification*, section *Electrical and power*, requires of the chip (at 100 um the top alone dropped 8% and 12%): 3.91% and 4.28% in sign-off's run of the sixteenth build with the clock-tree ECO, with each partition's current drawn at one node (a `tool:` row), and 0.766% (VDD) and 0.614% (VSS) for the top grid alone by `checks/top_ir.py` with each partition's current spread along its supply pins; not run on the seventeenth build | [runs/dec_build_twelfth.rst](runs/dec_build_twelfth.rst), [runs/top_eco_sixteenth.rst](runs/top_eco_sixteenth.rst), [runs/top_ir_grid.rst](runs/top_ir_grid.rst) |
| port skew | at most 5% of the period | partition 30.4 ps at SS (twelfth build); top 52.9 ps at SS against 55.6 ps on `u_soft_slice/skid_valid_reg` (seventeenth build with the clock-tree ECO; 61.3 ps on the sixteenth) | [runs/dec_build_twelfth.rst](runs/dec_build_twelfth.rst), [runs/top_eco_seventeenth.rst](runs/top_eco_seventeenth.rst) |
| clock trunks | 90% on M5/M6 (partition) and M6/M7 (top) | 92.4% on M5 and M6 (`bhs_dec`, twelfth build), 87.0% on M6 and M7 (`bhs_top`, seventeenth build with the clock-tree ECO, missed; 89.8% on the fifteenth build) | `checks/clock_trunk.py` |
| scan shift, every chain | all shift | 42 of 42 (`bhs_dec`), 184 of 184 (`bhs_top` with the partition's netlist in each instance), on the eleventh and sixteenth builds; not run on the twelfth and seventeenth | `checks/scan_shift.py` |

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

What is open: at the top, hold at FF (-4.8 ps, one endpoint), two data slew pins at SS
(97.3 ps against 80 ps), the clock trunk share (87.0% against 90%), the IR
item (a `tool:` row, with our own measurement passing on the sixteenth build) and its
levels check, and the sign-off checks not run on the seventeenth build; at the partition,
five slew pins (89.3 ps at SS against 80 ps); proofs for the surviving mutants and the
two-state bench's blindness to the divider's; and a `make signoff` run from a clean
checkout. `signoff/pending` lists each with its figure, cause and attempts. Figures in
this file come from the runs named in the table; the layout pictures are those runs'
own.

## Known issues

Misses of the kit's rules or of our limits that sign-off's own checks do not show stand
here under the item name of the timing run that reported them, and not in
`signoff/pending`.

| item | limit | seventeenth build | run |
|---|---|---|---|
| `bhs_top:electrical:slew/func/SS` and `bhs_top:electrical:slew/shift/SS`, clock pins | 50 ps, the SDC's limit on clock paths | met in our own check: every clock pin within 50 ps at SS, worst 46.0 ps at `u_soft_slice/skid_valid_reg/CLK`, and `clkbuf_0__15548_/A` at 24.3 ps (50.8 ps in our check and 52.3 ps in that run on the sixteenth build); the same sign-off items fail on two data pins over 80 ps, which `signoff/pending` lists | `checks/clock_transition.py` on sign-off's SPEF, [runs/top_eco_seventeenth.rst](runs/top_eco_seventeenth.rst) |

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
negatives 360 s.
