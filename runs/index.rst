Runs
====

One row a run that decided something. Times are at SS with every derate in force (up to
the tenth partition and the fourteenth top, end of life on late data cells and 42 ps of
setup uncertainty; from the eleventh partition and the fifteenth top, end of life on late
clock and data cells and 30 ps), parasitics estimated from placement or the global route,
clocks ideal before the tree and propagated after it. Hold is at FF. Cell counts leave
out tap cells. Each record names the commit that it ran on.

.. list-table::
   :header-rows: 1
   :widths: 16 9 14 9 11 9 9 7 16

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area, cells
   * - :doc:`dec_synth_first`
     - bhs_dec
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 17,790 um2 with SRAMs, 80,632 cells
   * - :doc:`dec_synth_first` (later RTL)
     - bhs_dec
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 18,005 um2, 85,750 cells
   * - :doc:`top_synth_first`
     - bhs_top
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,180 um2 with SRAMs, 14,857 cells
   * - :doc:`dec_place_timing_driven`
     - bhs_dec
     - global placement (stopped, then one pass)
     - -118 (second attempt)
     - not recorded
     - not run
     - not run
     - not run
     - n/a
   * - :doc:`dec_synth_flop_inverters`
     - bhs_dec
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 84,298 cells (1.7% fewer), not taken
   * - :doc:`dec_place_first`
     - bhs_dec
     - repair and detailed placement
     - -690.2
     - -58,159
     - -18.8
     - not run
     - not run
     - 21,443 um2 over a 41,225 um2 core (52.0%), 105,887 cells
   * - :doc:`top_place_first`
     - bhs_top
     - repair and detailed placement
     - -2.5
     - -2.5
     - not run
     - 0
     - not run
     - 64.5% of the L core, 23,056 cells
   * - :doc:`dec_place_nf`
     - bhs_dec
     - repair and detailed placement
     - +0.8
     - 0
     - -18.5
     - not run
     - not run
     - 51.2% of a 194.4 um core, 78,187 cells
   * - :doc:`top_place_scan`
     - bhs_top
     - repair and detailed placement, with scan
     - -28.7
     - -61.3
     - not run
     - not run
     - not run
     - 22,719 cells
   * - :doc:`dec_route_first`
     - bhs_dec
     - detailed route, fill and GDS
     - +0.1 (global route)
     - 0
     - -95.3 (global route)
     - 0
     - 0 (router)
     - 54.0% of the core, 86,340 cells after hold repair
   * - :doc:`top_route_first`
     - bhs_top
     - global route (stopped during repair)
     - -183.8
     - -61,354
     - -225.2
     - 0
     - not run
     - not counted
   * - :doc:`dec_signoff_first`
     - bhs_dec
     - full sign-off run
     - -3.0
     - -3.5
     - -84.1 (-111.3 at SS)
     - n/a
     - see the record
     - n/a
   * - :doc:`dec_route_second`
     - bhs_dec
     - detailed route, fill and GDS (input hold budget, SRAM clock buffers)
     - -9.0 (extracted)
     - -15.5
     - -16.8 (extracted)
     - 0
     - 0 (router)
     - 53.9% of the core
   * - :doc:`top_route_second`
     - bhs_top
     - global route; detailed route not finished
     - -130.0 (global route, scan-enable pins)
     - -2,817
     - +7.4 (FF alone, after hold repair)
     - 0
     - not run
     - 64.6% of the L core, 22,295 cells placed
   * - :doc:`dec_signoff_second`
     - bhs_dec
     - full sign-off run
     - -9.0
     - -15.5
     - -16.8
     - n/a
     - see the record
     - n/a
   * - :doc:`top_route_third`
     - bhs_top
     - detailed route, fill, GDS and sign-off (on the second partition build)
     - -3.9 (extracted)
     - -7.4
     - -128.8 (FF, a scan shift path)
     - 0
     - 0 (router)
     - 26,866 cells
   * - :doc:`clock_trials_fourth`
     - both
     - tree, hold and global-route trials on the earlier builds' placements
     - -9.4 (top, global route)
     - -18.9
     - -21.4 (top, global route)
     - 0
     - not run
     - n/a
   * - :doc:`dec_groute_fourth`
     - bhs_dec
     - global route (frozen RTL); detailed route stopped by the out-of-memory handler
     - +0.2
     - 0.0
     - -24.2
     - 0
     - not run
     - 54.0% of the core, 86,812 cells
   * - :doc:`top_signoff_third`
     - bhs_top
     - complete sign-off run (third build)
     - -3.9
     - -7.4
     - -128.8 (func), -388.0 (shift, SS)
     - n/a
     - 421 markers of M7.W.2
     - 26,866 cells
   * - :doc:`top_groute_fourth`
     - bhs_top
     - global route (frozen RTL, on the partition's global-route views)
     - -99.8
     - -5,679.9
     - -38.1
     - 0
     - not run
     - 28,888 cells
   * - :doc:`top_hold_trials`
     - bhs_top
     - hold-repair trials on the fourth top's tree database
     - -126.2
     - -4,515
     - -2.7
     - n/a
     - not run
     - n/a
   * - :doc:`top_lvs_wells`
     - bhs_top
     - LVS wells of the third top; tap swap on a copy
     - n/a
     - n/a
     - n/a
     - n/a
     - lvs passes on the copy
     - n/a
   * - :doc:`top_ir_first`
     - bhs_top
     - own IR check on the third routed top (32.0% VDD, 35.0% VSS)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - :doc:`top_ir_grid`
     - bhs_top
     - grid-only trials of the new top grid (0.511% VDD, 0.614% VSS at a 25 um bump array)
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
   * - :doc:`dec_route_fifth`
     - bhs_dec
     - GDS and complete sign-off run (frozen RTL, current flow); ECO trial stopped by memory
     - -3.5
     - -3.5
     - -26.5
     - 0
     - 0 (sign-off's drc)
     - 86,064 cells, 53.9% of the core at global route
   * - :doc:`top_groute_fifth`
     - bhs_top
     - global route (RTL of b642d44, new grid, fifth partition's global-route views)
     - -26.6 (-122.9 with scan enable free)
     - -206.8
     - -50.0
     - 0
     - not run
     - 22,726 cells placed
   * - :doc:`top_clock_ports_fifth`
     - bhs_top
     - port registers on the fifth top's tree; trunk trial at the tree stage
     - -42.1 to -40.1 (port inputs)
     - n/a
     - -66.9 to -65.3 (port inputs)
     - n/a
     - n/a
     - n/a
   * - :doc:`dec_eco_fifth`
     - bhs_dec
     - ECO on the fifth routed build: route of the changed nets stopped at 32.3 GB; Vt-swap repair
     - -3.5 to +0.6
     - -3.5 to 0
     - -26.5 (not repaired)
     - n/a
     - n/a
     - 1 cell swapped
   * - :doc:`dec_groute_sixth`
     - bhs_dec
     - global-route stage's new steps on a copy of the fifth build's global-route database
     - +5.3
     - 0
     - +4.0 (+9.2 before the last setup repair)
     - 0
     - n/a
     - 816 hold buffers, 216 repair buffers, 16 clock nets split
   * - :doc:`dec_groute_sixth` (routed trial)
     - bhs_dec
     - trial database through detailed route, Vt-swap ECO and fill
     - +0.6
     - 0
     - +2.7
     - 0
     - 0 (router)
     - 64 slew misses on data nets
   * - :doc:`top_groute_sixth`
     - bhs_top
     - global route and the repairs after it (RTL of b642d44, fifth partition's global-route views)
     - -176.1
     - -12,414.4
     - +10.0
     - 0
     - not run
     - 28,415 cells at global route, 19 slew pins at SS
   * - :doc:`top_clock_insertion_sixth`
     - bhs_top
     - clock trunks laid at placement, on a copy of the fifth top's placed database, through global route
     - -62.6 (port inputs; -185.5 on the sixth top at the same stage)
     - -1,239.5
     - +10.0 after the first two hold passes of flow/top/groute_hold.tcl
     - 0
     - n/a
     - partition pins 186 ps, register mean 574 ps at SS at the tree stage (904 ps before)
   * - :doc:`dec_route_sixth`
     - bhs_dec
     - GDS and a complete sign-off run (first ECO); routing, DRC, LVS and parasitics fail on the ECO stage's lost patches and wires
     - +0.2
     - 0
     - +3.6
     - 0
     - 0 (router); sign-off: 21,360 V1.M2.EN.2 and more in 80 of 400 windows
     - sign-off passes slack, clocks, electrical, IR (0.527% and 0.538%)
   * - :doc:`dec_cts_seventh`
     - bhs_dec
     - seventh build from synthesis: a buffer for each SRAM clock pin, feeds with a load cap; through global route only
     - +5.3
     - 0
     - +9.9
     - 2 (clkbuf_sram_27/A and 28/A, 89.1 ps, feed over 127.4 um)
     - not routed
     - change not yet a fix: the load cap sends two feeds over 93 and 127 um
   * - :doc:`dec_build_eighth`
     - bhs_dec
     - eighth build from synthesis: repeaters on SRAM clock feeds over 70 um; global route
     - +5.3
     - 0
     - +6.7
     - 0
     - not yet routed
     - 87,566 cells at global route; 0 slew pins
   * - :doc:`top_groute_ninth`
     - bhs_top
     - ninth build (R26 RTL, density 0.40, clock trunks) on the partition's global-route views; global route
     - -90.1
     - -190.6
     - +10.0
     - 0
     - not routed
     - 29,893 cells; 32 slew pins over 80 ps
   * - :doc:`top_groute_ninth`
     - bhs_top
     - tenth build on the signed-off partition's final views, SLVT reset chains, three-round trunk pass; global route
     - -34.0
     - -123.2
     - +10.0
     - 0
     - not routed
     - 29,945 cells; 7 slew pins over 80 ps
   * - :doc:`handoff_dec_eighth`
     - bhs_dec
     - hand-off views of the signed-off eighth build (make handoff-dec)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 16 files with manifest; trunk 93.1% on M5 and M6
   * - :doc:`top_groute_ninth`
     - bhs_top
     - eleventh build: scan-mode chain to the clock mux, higher clock levels split at global route; global route
     - -45.5
     - -114.0
     - +10.0
     - 0
     - not routed
     - 29,946 cells; 3 slew pins over 80 ps (83.8 ps)
   * - :doc:`dec_build_ninth`
     - bhs_dec
     - ninth build from the tree: higher clock levels split at global route; GDS and a sign-off run stopped after the slack check
     - +2.5
     - 0
     - +0.6 (FF); sign-off -0.24 at SS
     - 0
     - 0 (router)
     - worst clock pin 41.2 ps at SS; not adopted
   * - :doc:`top_groute_ninth`
     - bhs_top
     - eleventh build, detailed route (R26 RTL, density 0.40) on the signed-off partition's views
     - not read
     - not read
     - not read
     - 0 at global route
     - 0 (router, 22 iterations)
     - 19.6 GB, 63 min at 8 threads; no ECO, GDS or sign-off
   * - :doc:`dec_build_ninth`
     - bhs_dec
     - ninth build with the ECO's hold swaps (two input buffers to RVT), full sign-off
     - +2.5
     - 0
     - +4.3 (ECO's reading)
     - 0
     - 0 (sign-off)
     - sign-off fails port skew, 55.8 ps against 55.55 ps at SS; not adopted
   * - :doc:`dec_build_eighth_eco`
     - bhs_dec
     - eighth build with the ECO's hold swaps (two buffers to RVT), full sign-off
     - +3.3
     - 0
     - +4.3 (FF)
     - 0
     - 0 (sign-off)
     - SIGNOFF PASS, 28 checks; views equal the eighth build's; own check: one clock pin at 50.5 ps at SS
   * - :doc:`top_route_eleventh`
     - bhs_top
     - eleventh build: ECO with hold swaps, fill, GDS, sign-off without DRC
     - +0.8
     - 0
     - +2.6 (FF)
     - 0 at global route
     - not run in sign-off
     - 29,946 cells; sign-off fails gatesim (0 of 24) and IR (tool row); slack, electrical, clocks, LVS, routing pass
   * - :doc:`top_route_twelfth`
     - bhs_top
     - twelfth build: setup repair with scan_en at 0, buffered clock mux and forwarded clock port, short trunk nets on the clock layers; global route, detailed route stopped
     - -4.6
     - -4.6
     - +10.0
     - 0
     - 131 (router, 20 iterations, not converging)
     - 9 slew pins at global route, worst 167.5 ps at a leaf clock buffer's input; stopped
   * - :doc:`dec_build_tenth`
     - bhs_dec
     - tenth build, from a clean build/ (``make dec-final``, flow of the eighth with the ECO's hold swaps), full sign-off
     - +3.5
     - 0
     - +5.1 (FF)
     - 0
     - 0 (sign-off)
     - SIGNOFF PASS, 28 checks; own checks pass, worst clock pin 48.7 ps at SS; 97 min synthesis to GDS, 31.4 GB peak
   * - :doc:`top_route_fourteenth`
     - bhs_top
     - fourteenth build, from a clean build/ on the tenth partition's views (written with the extracted parasitics): ECO, fill, GDS, sign-off without DRC
     - +17.6 (flow's report)
     - 0
     - +3.4 (FF)
     - 0 at global route
     - not run in sign-off
     - sign-off fails the clocks check (port skew 89.7 ps at SS) and IR (tool row); gatesim 24 of 24, slack, electrical, LVS pass; flat timing +6.5 / +3.4 ps; trunk 89.4%
   * - :doc:`dec_build_eleventh`
     - bhs_dec
     - eleventh build, clean build/, aged clock paths and 30 ps setup uncertainty, full sign-off
     - +6.1
     - 0
     - +5.9 (FF)
     - 0
     - 0 (sign-off)
     - sign-off fails electrical only (3 slew pins, 84.9 ps at SS); own checks pass; 111 min synthesis to GDS
   * - :doc:`top_route_fifteenth`
     - bhs_top
     - fifteenth build: mended RTL, aged clock paths and 30 ps, channels 11.880 to 11.976 um; ECO, GDS, sign-off without DRC
     - -21.6 (sign-off)
     - -44.3
     - +8.4 (FF)
     - 0 at global route
     - not run in sign-off
     - sign-off fails slack (4 clock-gate enables) and levels (partition's slew pins), IR tool row; port skew 42.9 ps passes; flat timing -21.6 / +5.9 ps; trunk 89.8%
   * - :doc:`top_route_sixteenth`
     - bhs_top
     - sixteenth build: the collector takes a report's block from its codeword; ECO, GDS, sign-off without DRC, DRC in a run of its own
     - -25.5 (sign-off)
     - -52.9
     - +6.6 (FF)
     - 0 at global route
     - 0 judged (639 of 3,195 windows)
     - sign-off fails clocks (port skew 66.6 ps at SS, one clock pin 57.5 ps at TT) and slack (4 endpoints), levels open (partition GDS streamed again); flat timing -25.5 / +5.9 ps; trunk 86.5%
   * - :doc:`top_eco_sixteenth`
     - bhs_top
     - sixteenth build with the clock-tree ECO: registers off branch nets, twin branch drivers, gates on SLVT, trunk nets routed again, functional-mode setup swaps; sign-off without DRC, DRC in a run of its own
     - -4.3 (sign-off)
     - -8.2
     - +3.8 (FF)
     - n/a (ECO)
     - 0 judged (639 of 3,195 windows)
     - sign-off fails clocks (port skew 61.3 ps at SS; clock slew passes) and slack (2 endpoints); own clock pins 50.8 ps at SS (1 pin); flat timing -4.3 / +3.8 ps; trunk 88.1%
   * - :doc:`dec_build_twelfth`
     - bhs_dec
     - twelfth build, the eleventh's scripts from synthesis on a replacement machine, full sign-off
     - +7.4
     - 0
     - +8.3 (FF)
     - 0
     - 0 (sign-off)
     - sign-off open on electrical only (5 slew pins, 89.3 ps at SS); own checks pass; 116 min synthesis to GDS
   * - :doc:`top_eco_seventeenth`
     - bhs_top
     - seventeenth build: the sixteenth's scripts on the twelfth partition on a replacement machine, with a gate's root buffer over the slew aim moved halfway to its gate; part of sign-off
     - +5.6 (flow)
     - 0
     - -4.8 (FF, sign-off)
     - n/a (ECO)
     - not run
     - sign-off passes setup, clocks (port skew 52.9 ps), LVS, power; fails electrical (2 data pins, 97.3 ps at SS) and hold (1 endpoint); own clock pins pass (46.0 ps at SS); trunk 87.0%
   * - :doc:`dec_buffer_twelfth`
     - bhs_dec
     - twelfth build with the buffer ECO (three repeaters, twelve drivers to SLVT, route again from the guides), full sign-off
     - +8.4
     - 0
     - +6.1 (FF)
     - n/a (ECO)
     - 0 (sign-off)
     - SIGNOFF PASS bhs_dec, 28 passed; worst data slew 76.2 ps at SS; 88,065 cells
   * - :doc:`top_buffer_seventeenth`
     - bhs_top
     - seventeenth build with the buffer ECO (two delay cells, two repeaters, two drivers to SLVT, 19 trunk nets on M6 and M7 alone, route again from the guides); every check but DRC, and DRC in a run of its own
     - +6.9
     - 0
     - +4.2 (FF)
     - n/a (ECO)
     - 0 (sign-off, 639 of 3,195 windows)
     - sign-off passes 27 checks, IR open on its tool: row (3.91%, 4.27%); worst data slew 75.5 ps at SS; own clock pins 45.9 ps at SS; flat timing +6.9 / +4.2 ps; trunk 91.6%
