# Small routed stand-in of both levels for exercising the physical checks.
# Run from the project root: LEVEL=dec|top STAGE=floorplan|finish OUT=folder openroad -exit checks/mini_design.tcl
# (between the two stages flow/scan.tcl swaps the flops to scan flops)

source flow/common.tcl
set level $::env(LEVEL)
set stage $::env(STAGE)
set out $::env(OUT)
set cases tests/cases/phys_mini
set views [file dirname $out]/views
set ::env(DESIGN) bhs_$level
set ::env(VIEWS) $views
# Channels aimed 60 nm inside 12 um, since place_macro moves a block by up to a track
set channel 11.94

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

if {$stage eq "floorplan"} {
  read_views
  read_libraries slow
  if {$level eq "top"} {
    read_lef $views/bhs_dec.lef
    if {![llength [get_libs -quiet bhs_dec_slow]]} { read_liberty $views/bhs_dec_slow.lib }
  }
  read_verilog $out/1_synth.v
  link_design bhs_$level

  if {$level eq "dec"} {
    # A sparse core and the clock pin in the north-east corner, as in the real partition,
    # give the trunk a length like the real one's against the pin stubs
    initialize_floorplan -site $grade(site) -utilization 8 -aspect_ratio 1 -core_space 2.16
    source $grade(tracks)
    set east [um [[[ord::get_db_block] getDieArea] xMax]]
    set_io_pin_constraint -pin_names clk -region top:[expr {$east - 6}]-[expr {$east - 1}]
    place_pins -hor_layers M4 -ver_layers M5
  } else {
    # An L like the real top: 2 x 2 partitions with channels, and the notch one channel east
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster bhs_dec]
    set width [um [$master getWidth]]
    set height [um [$master getHeight]]
    set margin 4.32
    set notch_x [expr {$margin + 2 * $width + 2 * $channel}]
    set die_width [expr {$notch_x + 40}]
    set die_height [expr {2 * $margin + 2 * $height + $channel + 20}]
    set notch_y [expr {$margin + 10 + $height + $channel / 2}]
    initialize_floorplan -site $grade(site) \
      -die_area [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height] \
      -core_area [list 2.16 2.16 [expr {$die_width - 2.16}] 2.16 [expr {$die_width - 2.16}] [expr {$notch_y - 2.16}] \
        [expr {$notch_x - 2.16}] [expr {$notch_y - 2.16}] [expr {$notch_x - 2.16}] [expr {$die_height - 2.16}] \
        2.16 [expr {$die_height - 2.16}]]
    source $grade(tracks)
    set west $margin
    set east [expr {$margin + $width + $channel}]
    set south [expr {$margin + 10}]
    set north [expr {$south + $height + $channel}]
    foreach {name x y orientation} [list u_dec0 $west $south R0 u_dec1 $east $south MY \
                                      u_dec2 $west $north MX u_dec3 $east $north R180] {
      place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    }
    place_pins -hor_layers M4 -ver_layers M5
    place_pin -pin_name clk -layer M5 -location [list [expr {$margin + $width + $channel / 2}] 0] \
      -pin_size {0.048 0.5} -force_to_die_boundary
  }
  tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2
  write_db $out/3_pdn.odb
  exit
}

# Placement, scan chains, clock tree, routing and extraction
read_db $out/4_scan.odb
read_libraries slow
if {$level eq "top" && ![llength [get_libs -quiet bhs_dec_slow]]} { read_liberty $views/bhs_dec_slow.lib }
set ::env(SIGNOFF_ROLE) slow
read_sdc $cases/bhs_$level.sdc
set_parasitics $level
global_placement -density 0.6 -pad_left 1 -pad_right 1
set block [ord::get_db_block]

if {$level eq "dec"} {
  source flow/scan_stitch.tcl
} else {
  # The top's own chains, one a clock domain, on the ports after the partitions' own:
  # chain 8 on clk and chain 9 on the divided clock
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    set on_port [expr {[llength [$clock getBTerms]] > 0}]
    dict lappend domains [expr {$on_port ? 8 : 9}] $inst
  }
  dict for {index flops} $domains {
    set input [$block findBTerm "scan_in\[$index\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$index\]"]
      $input connect $previous
    }
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }
    set output [$block findBTerm "scan_out\[$index\]"]
    set tied [$output getNet]
    $output disconnect
    $output connect $previous
  }
}
detailed_placement

lassign $grade(clock_layers,$level) bottom top
set_routing_layers -signal [join $grade(signal_layers,$level) -] -clock $bottom-$top
# The partitions' clock pins load the top's leaf buffers heavily
set buffers [expr {$level eq "top" ? "BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R"}]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list $buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin [expr {$level eq "top" ? 100 : 30}]
detailed_placement

# The divided clock runs from the divider to its buffer on a net that the tree builder
# leaves alone, so it is typed as clock to be routed on the clock layers
if {$level eq "top"} {
  [[[$block findInst u_ctl_buf] findITerm A] getNet] setSigType CLOCK
}
global_route
detailed_route -verbose 0
write_db $out/final.odb
write_verilog $out/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $grade(kit)/rcx_patterns.rules
file mkdir $out/parasitics
write_spef $out/parasitics/slow.spef
file copy -force $out/parasitics/slow.spef $out/parasitics/fast.spef
report_checks -path_delay min_max

if {$level eq "dec"} {
  file mkdir $views
  write_timing_model -library_name bhs_dec_slow -cell_name bhs_dec $views/bhs_dec_slow.lib
  write_abstract_lef -bloat_occupied_layers $views/bhs_dec.lef
}
