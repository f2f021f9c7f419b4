Design review
=============

Lengthwise-BHS decodes soft reads of NAND wordlines on four layered min-sum LDPC
decoder partitions and keeps per-wordline statistics, threshold fits and a ranked
list of blocks at the top level. Before design work started, the architecture was
reviewed against the requirements alone, by working concrete cases through it and
recomputing its budgets. Every fault found is listed below with the case that shows
it, what we changed, and the test or run that covers it. A second reading of the plan
against the requirements, after the first layouts, found R18 to R23. Each of those
was first tested on the design as it then stood. A review of the first full pass
through layout found R24 and R25, each a reason to change the top's frozen RTL, the
global routes of the fifth and sixth tops found R26, and the eleventh top's gate-level
simulation found R27.

Bench runs are named by level and plusarg (``bhs_dec`` bench run test=NAME), model
tests by their name in the model's pytest suite, and flow runs by the report that
shows the result. "Planned" means the run does not exist yet.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 27 9 29 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A layer-by-layer stop rule that needed 12 clean layer passes confirmed a
       codeword one iteration after it had converged. One error fixed by layer 3 of
       iteration 1 stopped at layer 3 of iteration 2. A codeword corrected in its
       fourth and last iteration was reported as a failure, and a late convergence
       took 643 cycles a codeword against the limit of 630.
     - serious
     - A 12 x 80 syndrome bank fed at each column's last write-back of the iteration,
       turned into the column's other layers. It is exact at every iteration end, so
       decoding stops at the end of the first iteration whose hard decisions satisfy
       every check.
     - ``bhs_dec`` bench run test=iterations (convergence in iterations 1 to 4 under
       a limit of 4, a failure at the limit and an iteration-0 success, each report
       word compared with the model)
   * - R2
     - The per-pass unsatisfied-check count rose from 12 to 115 in iteration 1 while
       the true count fell from 176 to 18, and layers not yet passed kept the
       previous codeword's figures.
     - moderate
     - Layers not yet passed count their load-time figure, each layer is counted
       after its own write-back, and the count is exact at iteration ends. The
       trajectory memory keeps the iteration-end figures.
     - ``bhs_dec`` bench runs test=iterations and test=random (per-pass and final
       counts against the model), ``bhs_top`` bench run test=block (trajectory words)
   * - R3
     - A firmware table with a column twice in one layer, or a layer longer than the
       FIFO, deadlocked the decoder. Consecutive layers sharing a column in reverse
       order stalled 44 cycles a layer, giving 992-cycle iterations.
     - serious
     - The specification lists the rules of a legal table and the reason for each
       bound. The model checks a table before use, and a decoder meeting a breach
       that would hang ends the codeword with a table-error report. Cycle figures
       hold only for tables that keep the ordering rule.
     - ``bhs_dec`` bench run test=illegal (table-error report, no hang, then the
       default table again; a layer of 57 circulants among the breaches), ``bhs_top``
       bench run test=collide,longlayer (that layer ends a codeword on every decoder
       with a table error), ``bhs_dec`` bench run test=slowtable (stall measured
       against the model's figure), model tests test_legality_rejects_each_kind and
       test_slow_table_stalls_as_committed
   * - R4
     - With ``ctl_clk`` taken from the SoC's divider, its edges reached the pins one
       divider clock-to-output (34 to 122 ps) after ``clk``, which sign-off could not
       see. In scan shift it would have run at 20 ns.
     - serious
     - The divider is inside ``bhs_top``, ``ctl_clk`` is a generated clock and is
       forwarded as ``s_axil_aclk``, and a clock mux gives the control domain ``clk``
       in scan mode. The divider keeps running through a reset of either domain
       alone.
     - Sign-off timing in ``func`` and ``shift`` at both corners (planned, after
       routing). ``bhs_top`` bench runs test=rstcore and test=rstctl (each reset alone
       in mid-traffic, and an access in the first cycle after it)
   * - R5
     - The cell ceilings were twice the estimates, the 50 ps clock transition was
       held only at the typical corner's clock pins, and the end-of-life derate was
       not part of any locked setting.
     - moderate
     - The cell figures stay a ceiling, and the first synthesis count and the die
       area set at RTL freeze hold the planned size. The SDC sets 50 ps on clock
       paths, which sign-off's electrical check holds at every corner. The derate is
       written by the grade set-up that every SDC reads.
     - Sign-off electrical check at SS and FF, *bhs_dec: sign-off of the second
       build*: 298 pins over 80 ps at SS and 54 at FF. Clock pins by
       ``checks/clock_transition.py``: the second partition build has 210 over 50 ps at
       SS and 46 at FF, and the third top build 42 at SS and 18 at FF, worst at the
       partitions' clock pins (*bhs_top: third build, detailed route, GDS and
       sign-off*). The flat timing reports of that record read the grade's SDC, with
       its 5% OCV and the 4% end-of-life derate on late data cells at SS.
   * - R6
     - A code-table write during decoding took one of the decoder's own cycles on the
       single-port edge table, and the decoder's rewrite then restored the old column
       and shift.
     - moderate
     - ``cfg_ready`` admits writes only while the decoder is idle. At the top a
       code-table or MAX_ITER write is held until all four decoders are idle, and no
       codeword starts meanwhile.
     - ``bhs_dec`` bench run test=cfgbusy, ``bhs_top`` bench run test=cfgbusy
   * - R7
     - All east-west wiring passes the 12 um central channel. Four 64-bit report
       ports and the LLR bus needed 512 wires against about 527 usable tracks.
     - serious
     - Report ports send 16-bit beats and the scan pins sit on the partitions' outer
       edges, which leaves about 400 wires for about 700 tracks.
     - Trial global route of the placed top, *bhs_top: first placement on the placed
       partition's views*: no overflow on any layer and no congested cell in the
       central channel (``make top-groute``). Global route of the top after its clock
       tree and hold repair, *bhs_top: second clock tree and global route, detailed route unfinished*: no overflow on any layer,
       and the map drawn by ``flow/congestion_image.tcl`` shows the channel busy but
       short of overflow.
   * - R8
     - Ageing only the late data cells missed the ageing of the launch clock in setup,
       up to 12 ps on a 300 ps unshared launch branch.
     - moderate
     - The end-of-life derate ages the cells of late clock paths as well as data at
       SS, with clock reconvergence pessimism removal at the common point, so a
       launch branch is aged over its whole unshared length (about 546 ps from the
       top into the partitions, where the 12 ps of a 300 ps branch fell short). The
       setup uncertainty is 30 ps at every corner.
     - Flat timing of both routed levels (``checks/flat_timing.py``) with the derates
       of ``constraints/bhs_grade.sdc``, *bhs_top: fifteenth build, the mended RTL, the
       aged clock paths and channels under 12 um*: setup -21.6 ps at SS on four
       clock-gate enable paths of the top, a miss that stands open, and hold +5.9 ps at FF
   * - R9
     - About five hold buffers on each of 2,782 SRAM inputs would have added 8,500 to
       13,900 cells a partition and 140 ps to each input path. The posterior address
       came from an edge-table read in the same cycle.
     - moderate
     - The edge table is read a cycle or two ahead, every SRAM input comes from a
       register at the macro's pins, the SRAM clock pins share a branch with those
       registers, and hold buffers are counted in the cell budget.
     - Partition hold at FF after the clock tree, *bhs_dec: first clock tree, hold
       repair, global and detailed route*: with the SRAM clocks on buffers of their
       own, hold repair added 6,488 instances (1,599 hold buffers by the resizer's
       count). The worst misses left (-80.3 ps) are at the partition's input ports.
       How many of the buffers sit at SRAM inputs was not counted. The second build,
       *bhs_dec: second build to GDS, with the input hold budget*, added 6,314 and
       left +0.4 ps with both corners loaded.
   * - R10
     - A 39-circulant layer followed by a 38-circulant one collided for a cycle on the
       FIFO read port and the posterior write port.
     - moderate
     - A one-cycle bubble wherever a layer is longer than the next, so an iteration
       takes 464 to 468 cycles (465 with the default code).
     - ``bhs_dec`` bench run test=workload (FIGURE iteration_cycles against 590), and
       the assertions one_layer_on_fifo and one_source_on_write_port in ``bhs_dec``
       (see R23)
   * - R11
     - With ready registered inside the partition, a plain valid and ready handshake
       lost or duplicated report words, and the distributor could start a codeword in
       a decoder that had just begun decoding.
     - moderate
     - Credits on ``llr_`` and ``rpt_``, and the distributor tracks each decoder's
       credit itself.
     - ``bhs_dec`` bench run test=backpressure, ``bhs_top`` bench run
       test=backpressure,slices (report back-pressure while all four decoders report)
   * - R12
     - Two read-modify-writes of one histogram or trajectory word, from decoders
       finishing together, lost an update.
     - moderate
     - The collector serves one read-modify-write of a memory at a time, and the
       interface document gives the outcome wherever reports, the fitter and
       AXI4-Lite meet.
     - ``bhs_top`` bench run test=collide,longlayer (two offsets of one wordline
       finishing together)
   * - R13
     - A per-pass trajectory needs 480 bits against a 64-bit word.
     - moderate
     - The trajectory word holds the exact count at the end of each of the first four
       iterations of the nominal-offset read.
     - ``bhs_top`` bench run test=block (trajectory words read back and compared with
       the model)
   * - R14
     - The fitter and ranker could not tell when a wordline or block was complete,
       and the ranked list had no size.
     - moderate
     - Registers for codewords per read, wordlines per block and block number,
       outstanding counters, and a ranked list of 16 with a stated replacement rule.
     - ``bhs_top`` bench run test=block (a short block scanned end to end, block
       report checked), model tests test_fit_quarter_steps and
       test_ranked_list_rules
   * - R15
     - After a stop, reads already issued left scoreboard bits that no write-back
       would clear, so the next codeword could wait forever.
     - moderate
     - A stop drops the issued reads and clears the scoreboard and the FIFO. A
       first-iteration flag zeroes the old extrinsics.
     - ``bhs_dec`` bench run test=backtoback (back-to-back codewords with early stops)
   * - R16
     - The single-port macros have no write mask.
     - low
     - Edge-table rewrites write the whole word from a held copy.
     - Every ``bhs_dec`` decoding run, for example test=random
   * - R17
     - An LLR or prior of -32 does not fit a 5-bit magnitude.
     - low
     - Symmetric saturation at -31 and +31. Since R18 a written LLR table entry is
       stored saturated to -11 to +11, so -32 is stored as -11.
     - Model test test_saturation_of_minus_32, ``bhs_dec`` bench run test=extreme,
       ``bhs_top`` bench run test=extreme
   * - R18
     - Posteriors and extrinsics both saturated at 31, so a clipped posterior lost
       its history. A bit with LLR +10 and +20 from each of its four layers kept +31
       instead of +90, and in the next iteration ended at -9 although every message
       was positive. In the model, twelve strong errors among LLRs of 31 made a
       codeword fail that decodes without clipping.
     - serious
     - Channel LLRs are saturated to -11 to +11 (by the LLR table on write and again
       at the partition's load) and extrinsic magnitudes to 5, so a posterior is
       exactly its LLR plus at most four extrinsics and never clips. Of the splits of
       31 we compared in the model, 11 and 5 decoded the most codewords.
     - Model tests test_posterior_is_channel_plus_extrinsics and
       test_wide_limits_clip_posteriors_and_flip_bits (the old limits fail it), every
       decoding bench run on the regenerated vectors, ``model/limits_study.py``
   * - R19
     - At power-up both reset pins are low, the divider is held and the control
       domain has no clock. Released together, a control reset synchronizer that
       powered up at 1 would let the domain start without ever seeing its reset.
     - serious
     - Already in the design: the control reset is released only after the divider
       has run for seven ``clk`` cycles, so the domain sees its reset on at least two
       ``ctl_clk`` edges.
     - ``bhs_top`` bench run test=powerup (every register starts at 1, both pins
       released on one edge, every control register and LLR entry read back at its
       reset value, then decoding), and its run on a copy without the hold in
       ``make ci-bench-negative``
   * - R20
     - The ranker took the block number from its register when a block's last
       wordline was fitted. Firmware that wrote the next number as soon as the last
       beat was taken got block 7 reported as block 8, and block 8's codewords
       entered the statistics while block 7 was being scored.
     - serious
     - The distributor takes the block number and the other per-block settings at a
       block's first beat. A settings write starts a new block, whose first beat
       waits until the previous block's report has been taken (STATUS[7]).
     - ``bhs_top`` bench run test=blockswitch (on the RTL before the fix, block 7 was
       reported as block 8), model test test_block_settings_sampled_at_first_beat
   * - R21
     - The plan's count summed per-layer figures, each refreshed by its own layer,
       also at an iteration end. A later layer that corrects or breaks an earlier
       layer's checks makes the sum differ from the syndrome weight, and the
       trajectory memory would keep the wrong figure.
     - moderate
     - Already in the specification: layer 11's report gives popcount(S), and every
       per-layer figure is reset to its exact value there.
     - Model tests test_layer_11_reports_give_the_exact_syndrome_weight and
       test_committed_unsat_case_tells_the_sums_apart, ``bhs_dec`` bench run
       test=iterations (case dec_unsat, where the two differ)
   * - R22
     - The plan dropped only the reads issued after a stop. Write-backs of the next
       iteration could reach the posterior memory before the stop decision, and the
       final sweep would then count a mixture of two iterations.
     - moderate
     - The bubble from layer 11 to layer 0 has one more cycle, so the next
       iteration's first write-back falls in the decision cycle and is dropped on a
       stop. The RTL did this already, and the specification now says so (464 to 469
       cycles an iteration).
     - Assertions stop_before_next_iteration, nothing_after_stop and
       nothing_during_sweep in ``bhs_dec``, in every bench run of both levels;
       ``make ci-bench-negative`` shows the first failing without the extra cycle
   * - R23
     - The plan allowed 512 circulants, but 116 columns in four layers hold 464, so
       a full table puts a column in five layers, beyond the syndrome's four slots.
       With a one-cycle bubble, a 50-circulant layer followed by a 36 collided for 13
       cycles.
     - moderate
     - The legality rules put every column in 1 to 4 layers (512 is the edge table's
       size), and the bubble after a layer is len(l) - len(l + 1) cycles.
     - Model test test_legality_rejects_each_kind (a column in five layers),
       ``bhs_dec`` bench run test=bubble (table code_bubble with a 50 then a 36,
       every report word against the model, 481 cycles an iteration), assertions
       one_layer_on_fifo and one_source_on_write_port, and ``make ci-bench-negative``
       without the bubble
   * - R24
     - The distributor counted 232 beats and ignored ``s_axis_soft_tlast``. One lost
       beat shifted every later codeword by a beat, and one extra beat did the same
       the other way, with no sign to firmware: every report after it was of a
       misaligned codeword.
     - severe
     - The distributor checks ``tlast`` against its count. A codeword whose ``tlast``
       comes early is completed with erasures, one whose 232nd beat has no ``tlast``
       is cut there and the beats up to the next ``tlast`` are dropped. Either way the
       broken codeword is decoded and counted as specified, STATUS[8] (framing error)
       is set and stays set until the statistics are cleared, and the stream is back
       in step from the next ``tlast`` on.
     - ``bhs_top`` bench run test=rstboth,framing (a short and a long codeword in mid-traffic,
       then good codewords decode against the model)
   * - R25
     - An AXI4-Lite write whose strobes were not all set overwrote the whole 32-bit
       register, so a byte write from firmware cleared the other three bytes.
     - moderate
     - Such a write is answered with SLVERR at once and writes nothing, with no side
       effect (no clear, no held code-table write, no new block).
     - ``bhs_top`` bench run test=rank,strobes (partial strobes to registers, CTRL,
       MAX_ITER, the LLR table and a window, each read back)
   * - R26
     - The specification had every port registered next to its pin, but
       ``s_axis_soft_tvalid`` and ``tlast`` fed the distributor's acceptance,
       framing check, beat count, choice of decoder and hold on code-table writes,
       and ``m_axis_rpt_tready`` fed the ranker's report acceptance, ``rank_step``,
       the score and the failed-codeword count. At global route in the functional
       mode at SS, the fifth top missed setup by 26.6 ps from ``s_axis_soft_tvalid``
       through 15 cells to ``cfg_data[1]_reg``, and the sixth by 185.5 ps from
       ``m_axis_rpt_tready`` through 13 cells and three hold buffers to
       ``u_rank/rank_step[2]_reg``.
     - serious
     - A register slice of two entries (``bhs_axis_slice``) at each stream port,
       with every output and ``tready`` from a register, and a beat count at the
       soft-data port that closes it after ``tlast`` and ahead of the 232nd beat,
       so that a started codeword is still taken whole. Each stream gains a cycle
       of latency, the soft-data port idles two cycles between codewords, and the
       beat after a misplaced ``tlast`` may wait in the slice. BLOCKS_DONE counts a
       report, and the next block may start, once the report is in the slice. The
       top grows
       by 1,045 cells in synthesis. The AXI4-Lite handshakes keep their logic,
       whose worst path met setup by 275.9 ps on the sixth top.
     - ``bhs_top`` bench run test=backpressure,slices stalls both slices. Its
       test=slices holds the report ``tready`` at 0, so that BLOCKS_DONE counts a
       report held whole in the report slice while two more wait behind it, and
       then drives it at random every cycle, and its test=backpressure holds it low
       for long stretches. The soft-data slice is stalled only at codeword
       boundaries, since the distributor stays ready within a codeword and the
       port closes at its end. test=slices clears stream enable at each of 16 clk
       offsets from a codeword's first beat, and at one of them the skid entry
       fills and two beats wait in the slice. The run fails if no offset fills it.
       test=rstboth,framing checks ``tready`` at the port around a short and a long
       codeword as the interfaces document now gives it, and test=powerup judges
       the stream ports from the first edge at which the core reset has acted.
       test=workload still gives a codeword interval of 569 cycles.
   * - R27
     - The divider was held while both resets were asserted, so ``ctl_clk`` stopped
       in the first cycles after power-up, before the control domain's reset
       pipeline had taken the reset. The AXI4-Lite port then kept its power-up state
       through the whole reset: in the eleventh top's gate-level run test=powerup,
       whose scan flops start from another state than the RTL's, ``s_axil_bvalid``
       stood at 1 through the reset and in the three cycles after both resets were
       released together.
     - serious
     - The divider runs through every reset and is reset for one cycle on the edge
       that ends a joint reset, which keeps the known phase after power-up. The
       control port takes its reset within 14 ``clk`` cycles of the assertion.
     - ``bhs_top`` bench run test=powerup (every AXI4-Lite VALID and READY low
       from the 15th cycle of the joint reset on, and the first ``s_axil_aclk``
       rise eight or more cycles after a second joint release, made on the other
       parity, in the same phase as after power-up), and ``make ci-bench-negative``
       on a divider stopped through the joint reset and on one never restarted

The review also checked, and found sound, the memory word layouts and depths, the
6-cycle latency, the one-cycle two-minimum loop, the single-port schedules of the
edge table and the minima memory, a base matrix meeting the ordering rule, the
partition and top outlines against the SRAM areas, the IR split, the port budgets and
clock periods, and the pin count on the partition's interface edge.
