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

![bhs_top after placement: four partitions in the west leg of the L, top logic in the south-east leg](runs/img/bhs_top_place_second.png)

The design is described in `doc/` (reStructuredText): *Lengthwise-BHS specification*,
*Lengthwise-BHS interfaces* and the design review table.

## Status

Both levels have been taken through the whole flow. The partition (RTL of commit
d68fe02, flow of commit 9c3153b) was built again from its floorplan to GDS by `make`, and
`signoff run` has run on it in full. The top (RTL of commit 802cf80) went through
placement, its clock tree, hold repair and global route under `make`, on views of the
first routed partition. Its detailed route did not finish: two attempts beside the
partition's router were stopped for memory, and a third ran out of session time
([runs/top_route_second.rst](runs/top_route_second.rst)). So the top has no GDS and no
sign-off run yet, and RTL freeze is not declared. Nothing is signed off. The table gives
each target of the specification against what the named run measured. Sign-off's
figures of each full run are kept in `runs/signoff.csv`, which `signoff run --record`
writes.

| target (specification) | limit | measured | run |
|---|---|---|---|
| iteration cycles, longest of the workload | at most 590 | 465 | `bhs_dec` bench `test=workload`, commit d68fe02 |
| codeword interval at four iterations | at most 630 | 569 | `bhs_top` bench `test=workload`, commit b8be04a |
| bench runs | all pass | 14 of 14 items (`bhs_dec`, second build's sign-off) | `signoff run signoff/bhs_dec.toml` |
| line and branch coverage | 90% | 99.6% and 98.2% (`bhs_dec`); 98.7% and 97.1% (`bhs_top`, commit f24c19d) | `signoff --only coverage` |
| mutants caught, all and control | 26 of 30, 14 of 20 | 26 and 20 (`bhs_dec`, commit d68fe02), 26 and 18 (`bhs_top`, commit d621060) | `signoff --only mutants` |
| partition cells | about 26,000 (ceiling 52,000) | 66,004 synthesized, 78,252 placed, about 86,200 after hold repair | [runs/dec_route_second.rst](runs/dec_route_second.rst) |
| top cells | about 15,000 (ceiling 30,000) | 22,295 placed with scan | [runs/top_route_second.rst](runs/top_route_second.rst) |
| setup and hold, routed partition | 0 | setup -9.0 ps at SS (3 endpoints); hold -16.8 ps at FF (4 endpoints), -0.4 ps at TT | sign-off of the second build, [runs/dec_signoff_second.rst](runs/dec_signoff_second.rst) |
| partition utilization | 47% at RTL freeze | 46.7% at the floorplan, 53.9% routed | `checks/utilization.py`, [runs/dec_route_second.rst](runs/dec_route_second.rst) |
| channels between partitions | at most 12 um | 11.95 to 12.02 um | `checks/channels.py` on the placed top |
| scan chains | at most 300 flops | 42 chains of 290 to 291 (`bhs_dec`), 16 of 193 to 232 (`bhs_top`) | `checks/scan_chains.py`, `checks/scan_shift.py` |
| SLVT share | at most 25% of instances | 16.0% (`bhs_dec` routed) | `checks/slvt_share.py` |
| transitions | 80 ps data, 50 ps clock | partition routed: 298 pins over 80 ps at SS, worst 216 ps | sign-off of the second build |
| global-route overflow | none, none in the central channel | partition 0; top 0 on every layer | [runs/dec_route_second.rst](runs/dec_route_second.rst), [runs/top_route_second.rst](runs/top_route_second.rst) |
| routing, DRC, LVS, grid | clean | `bhs_dec`: detailed route with no violation, sign-off's LVS and grid pass | [runs/dec_signoff_second.rst](runs/dec_signoff_second.rst) |
| clock trunks | 90% on M5/M6 (partition) and M6/M7 (top) | 93.5% on M5 and M6 (`bhs_dec` routed) | `checks/clock_trunk.py` |
| scan shift, every chain | all shift | 42 of 42 chains of the second routed partition | `checks/scan_shift.py` |

Open items stand in `signoff/pending` with their figures.

What is closed: the specification, the interface document and the review table; the
reference model and its vectors; the full RTL of both levels with both benches passing,
coverage over 90% and the mutant bars met at both levels; constraints by level and mode
that pass sign-off's early run; the flow from RTL to GDS at both levels (`make dec-final`,
`make top-final`, `make signoff`); the project's own checks (`make own-checks`, `make
sim-checks`, each with its negative run).

What is open: the top's detailed route to the end, its GDS and sign-off, flat timing of
both levels and the top's own checks on its layout; the partition's last setup, hold,
slew and clock-transition misses and its IR drop, for which an ECO stage that routes only
the changed nets is still to be written (the first attempt rerouted every net); the
partition's utilization and cell count; RTL freeze. Figures in this file come from the runs named in the table;
the layout pictures are those runs' own.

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
dec-final` on through the clock tree, hold repair, routing and fill to its GDS, and `make
top-final` builds the routed partition's views and takes the top to its GDS. `make
signoff` runs both and then `signoff run` on each level and the project's own checks
(`make own-checks sim-checks`); it takes hours and is not part of CI. `make dec-gpl`
stops the partition after global placement. Every stage writes its
database under `build/` and reruns when the content of one of its source inputs has
changed (checksums under `build/stamps`, dated like their source when first made) or a
database before it is newer. Set
`THREADS` (default 8) to pin the thread count; runs repeat exactly at a fixed count.

## Test

The test command is `make ci`. It runs the model's tests, sign-off's lock, design,
bench, coverage and mutant checks at both levels, the partition flow through global placement
(whose stages stop on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), `signoff run --early` on both levels, the
floorplan and scan target check of the placed partition, and that check on a broken
copy, which it must reject. `.ci/run` installs what these use and calls `make ci`.
