# Top floorplan: L-shaped die, partitions, SRAMs, pins and taps
# Run from the project root: openroad -exit flow/top/floorplan.tcl

source flow/common.tcl
set_thread_count 4

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow_top"}]
set netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "$flow_dir/1_synth.v"}]
set dec_lef [expr {[info exists ::env(DEC_LEF)] ? $::env(DEC_LEF) : "build/flow_dec/views/bhs_dec.lef"}]

# Physical views and netlist
read_views
read_lef $dec_lef
read_libraries slow
read_liberty [file rootname $dec_lef]_slow.lib
read_verilog $netlist
link_design bhs_top

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# Die size from the partition outline
foreach lib [$db getLibs] {
  if {[$lib findSite $grade(site)] ne "NULL"} { set site [$lib findSite $grade(site)] }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
proc snap_x {value} { return [expr {round(double($value) / $::site_width) * $::site_width}] }
proc snap_y {value} { return [expr {round(double($value) / $::row_height) * $::row_height}] }
proc floor_x {value} { return [expr {int(floor(double($value) / $::site_width)) * $::site_width}] }
proc floor_y {value} { return [expr {int(floor(double($value) / $::row_height)) * $::row_height}] }

set dec_master [$db findMaster bhs_dec]
set dec_width [$dec_master getWidth]
set dec_height [$dec_master getHeight]
set channel [dbu 12]

# The partitions sit against the core edge on the west, so the west leg holds two partitions
# and two channels, and is 60% of a 1.6:1 box. place_macro moves a partition by up to a
# track to align its pins, so the channels across are aimed 60 nm inside 12 um and the rows
# upward are rounded down. The placed channels are checked below.
set channel_aim [expr {$channel - [dbu 0.06]}]
set core_margin [snap_x [dbu 2.16]]
set east_column [expr {$core_margin + $dec_width + $channel_aim}]
set notch_x [floor_x [expr {$east_column + $dec_width + $channel_aim}]]
set die_width [snap_x [expr {$notch_x / 0.6}]]
set die_height [snap_y [expr {$die_width / 1.6}]]
set notch_y [snap_y [expr {0.6 * $die_height}]]
set array_height [expr {2 * $dec_height + $channel}]
if {$die_height < $array_height + 2 * [dbu 10]} {
  error "the partition array ([um $array_height] um) leaves under 10 um at the north and south edges"
}
set south_margin [snap_y [expr {($die_height - $array_height) / 2}]]
set north_row [expr {$south_margin + [floor_y [expr {$dec_height + $channel}]]}]
puts [format "die %.3f x %.3f um, notch from (%.3f, %.3f)" \
  [um $die_width] [um $die_height] [um $notch_x] [um $notch_y]]

# The die is a polygon: OpenROAD cuts the rows and power straps to it and reserves the notch
# on every layer, so the channel sequencer's corner needs no blockages of our own
set die_points [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_margin_y [snap_y $core_margin]
set core_points [list $core_margin $core_margin_y \
  [expr {$die_width - $core_margin}] $core_margin_y \
  [expr {$die_width - $core_margin}] [expr {$notch_y - $core_margin_y}] \
  [expr {$notch_x - $core_margin}] [expr {$notch_y - $core_margin_y}] \
  [expr {$notch_x - $core_margin}] [expr {$die_height - $core_margin_y}] \
  $core_margin [expr {$die_height - $core_margin_y}]]
initialize_floorplan -site $grade(site) \
  -die_area [lmap value $die_points { um $value }] \
  -core_area [lmap value $core_points { um $value }]
source $grade(tracks)

# Partitions
# A 2 x 2 array mirrored so that every interface edge faces the central channel and every
# clock pin lies at the array's centre
set west_column $core_margin
set south_row $south_margin
set partition_sites [dict create \
  u_dec0 [list $west_column $south_row R0] \
  u_dec1 [list $east_column $south_row MY] \
  u_dec2 [list $west_column $north_row MX] \
  u_dec3 [list $east_column $north_row R180]]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bhs_dec"} { lappend partitions [$inst getName] }
}
if {[lsort $partitions] ne [lsort [dict keys $partition_sites]]} {
  error "expected partitions u_dec0 to u_dec3, found: $partitions"
}
dict for {name spot} $partition_sites {
  lassign $spot x y orientation
  place_macro -macro_name $name -location [list [um $x] [um $y]] -orientation $orientation
}

# Placed channels: at most 12 um, and at most 0.3 um narrower
proc partition_box {name} { return [[$::block findInst $name] getBBox] }
set channel_gaps [list \
  "u_dec0 to u_dec1" [expr {[[partition_box u_dec1] xMin] - [[partition_box u_dec0] xMax]}] \
  "u_dec2 to u_dec3" [expr {[[partition_box u_dec3] xMin] - [[partition_box u_dec2] xMax]}] \
  "u_dec0 to u_dec2" [expr {[[partition_box u_dec2] yMin] - [[partition_box u_dec0] yMax]}] \
  "u_dec1 to u_dec3" [expr {[[partition_box u_dec3] yMin] - [[partition_box u_dec1] yMax]}] \
  "u_dec3 to the notch" [expr {$notch_x - [[partition_box u_dec3] xMax]}]]
foreach {name gap} $channel_gaps {
  puts [format "channel %s: %.3f um" $name [um $gap]]
  if {$gap > $channel || $gap < $channel - [dbu 0.3]} {
    error "channel $name is [um $gap] um, outside 11.7 to 12 um"
  }
}

# SRAMs
# The histogram stands at the east mouth of the central channel with the collector in front
# of its pins, and the trajectory and fitted-shift SRAMs below it toward the reports and
# AXI4-Lite on the south edge. Every SRAM faces its pins west, with room for hold buffers.
proc find_sram {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} { error "expected one $master matching $pattern, found [llength $found]" }
  return [lindex $found 0]
}
set histogram [find_sram fakeram7_256x256 *]
set trajectory [find_sram fakeram_256x64 *traj*]
set fitted [find_sram fakeram_256x64 *shift*]

set pin_room [dbu 24]
set histogram_x [snap_x [expr {$notch_x + $pin_room}]]
set histogram_top [expr {$south_row + $dec_height}]
set histogram_y [snap_y [expr {$histogram_top - [[$histogram getMaster] getHeight]}]]
set lower_y [snap_y [expr {$histogram_y - $channel - [[$trajectory getMaster] getHeight]}]]
set fitted_x [snap_x [expr {$histogram_x + [[$histogram getMaster] getWidth] + $pin_room}]]
foreach {inst x y} [list $histogram $histogram_x $histogram_y $trajectory $histogram_x $lower_y $fitted $fitted_x $lower_y] {
  place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation R0
}

# Pins
# Every pin is placed on a routing track of its layer, at the die's edge or the notch's edge,
# and reaches inward by the layer's minimum area
set edges [dict create \
  south [list M5 y 0 1] \
  north [list M5 y $die_height -1] \
  east [list M4 x $die_width -1] \
  notch_west [list M4 x $notch_x -1] \
  notch_south [list M5 y $notch_y -1]]
set used_tracks {}

proc bus_bits {name} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    if {[regexp {^(.+)\[(\d+)\]$} [$bterm getName] -> base index] && $base eq $name} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {![llength $bits]} { error "no port $name" }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

proc ports {args} {
  set names {}
  foreach name $args {
    if {[$::block findBTerm $name] ne "NULL"} { lappend names $name } else { lappend names {*}[bus_bits $name] }
  }
  return $names
}

proc on_track {layer axis value} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set origin [lindex $lines 0]
  set pitch [expr {[lindex $lines 1] - $origin}]
  return [list [expr {$origin + round(double($value - $origin) / $pitch) * $pitch}] $pitch]
}

# Pins in order along an edge, from the position along it and a signed step between pins
proc pin_row {names edge first step} {
  lassign [dict get $::edges $edge] layer_name fixed_axis fixed inward
  set layer [$::tech findLayer $layer_name]
  set width [$layer getWidth]
  set depth [expr {2 * int(ceil([$layer getArea] * $::dbu * $::dbu / $width / 2.0))}]
  set along [expr {$fixed_axis eq "y" ? "x" : "y"}]
  set position $first
  foreach name $names {
    lassign [on_track $layer_name $along $position] track pitch
    while {[dict exists $::used_tracks $layer_name,$fixed,$track]} {
      set track [expr {$step < 0 ? $track - $pitch : $track + $pitch}]
    }
    dict set ::used_tracks $layer_name,$fixed,$track 1
    set middle [expr {$fixed + $inward * $depth / 2}]
    if {$fixed_axis eq "y"} {
      set location [list [um $track] [um $middle]]
      set size [list [um $width] [um $depth]]
    } else {
      set location [list [um $middle] [um $track]]
      set size [list [um $depth] [um $width]]
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
    set position [expr {$track + $step}]
  }
}

set pin_pitch [dbu 0.48]
set soft_pitch [dbu 0.384]
set corner_gap [dbu 4]

# Soft data on both notch edges, starting at the inner corner where the distributor sits
set soft [ports s_axis_soft_tvalid s_axis_soft_tready s_axis_soft_tlast s_axis_soft_tuser s_axis_soft_tdata]
set half [expr {[llength $soft] / 2}]
pin_row [lrange $soft 0 [expr {$half - 1}]] notch_west [expr {$notch_y + $corner_gap}] $soft_pitch
pin_row [lrange $soft $half end] notch_south [expr {$notch_x + $corner_gap}] $soft_pitch

# Clock at the foot of the vertical channel, with the core reset and the scan controls
set channel_foot [expr {$core_margin + $dec_width + $channel / 2}]
pin_row {clk} south $channel_foot $pin_pitch
pin_row {rst_n scan_en scan_mode} south [expr {$channel_foot + 4 * $pin_pitch}] $pin_pitch

# Reports, forwarded clock, AXI4-Lite and the control reset on the south edge of the south-east leg
set south_east [ports m_axis_rpt_tvalid m_axis_rpt_tready m_axis_rpt_tlast m_axis_rpt_tdata \
  s_axil_aclk \
  s_axil_awvalid s_axil_awready s_axil_awaddr s_axil_awprot \
  s_axil_wvalid s_axil_wready s_axil_wdata s_axil_wstrb \
  s_axil_bvalid s_axil_bready s_axil_bresp \
  s_axil_arvalid s_axil_arready s_axil_araddr s_axil_arprot \
  s_axil_rvalid s_axil_rready s_axil_rdata s_axil_rresp \
  ctl_rst_n]
pin_row $south_east south [expr {$notch_x + $pin_room}] $pin_pitch

# Partition chains face the die edge beside each partition's own scan pins
set scan_in [ports scan_in]
set scan_out [ports scan_out]
set chains 42
set partition_edges {u_dec0 south u_dec1 south u_dec2 north u_dec3 north}
dict for {name edge} $partition_edges {
  set index [string range $name end end]
  set inst [$block findInst $name]
  foreach kind {scan_in scan_out} {
    set top_ports [lrange [set $kind] [expr {$chains * $index}] [expr {$chains * $index + $chains - 1}]]
    for {set k 0} {$k < $chains} {incr k} {
      set box [[$inst findITerm "$kind\[$k\]"] getBBox]
      pin_row [list [lindex $top_ports $k]] $edge [expr {([$box xMin] + [$box xMax]) / 2}] $pin_pitch
    }
  }
}

# The top's own chains on the east edge of the south-east leg
set own_chains [concat [lrange $scan_in [expr {4 * $chains}] end] [lrange $scan_out [expr {4 * $chains}] end]]
set own_start [expr {($notch_y - [llength $own_chains] * $pin_pitch) / 2}]
pin_row $own_chains east $own_start $pin_pitch

# Partition pins on the top's routing tracks, in every orientation
foreach name [dict keys $partition_sites] {
  foreach iterm [[$block findInst $name] getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "VERTICAL"} {
      set axis x
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
      set axis y
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[lindex [on_track [$layer getName] $axis $middle] 0] != $middle} {
      error "$name/[$mterm getName] is off the [$layer getName] tracks"
    }
  }
}

# Every port placed once, inside the die and clear of the notch
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} { error "port [$bterm getName] has [llength $pins] pins" }
  set box [$bterm getBBox]
  if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $die_width || [$box yMax] > $die_height
      || ([$box xMax] > $notch_x && [$box yMax] > $notch_y)} {
    error "port [$bterm getName] lies outside the die"
  }
}

# Taps and rows
# Rows stop 2 um short of every macro, so that the tap rule holds beside them. The taps
# are the partition's own master: sign-off's well check counts a tap only if its master
# is placed at the level it reads, and the third top's L taps left all 7,206 R taps
# inside the partitions uncounted (4,916 n-wells without a tap).
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

# Macro checks: on the manufacturing grid, inside the core, no overlap
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % $grid} { error "[$inst getName] is off the manufacturing grid" }
  }
  if {[$box xMin] < $core_margin || [$box yMin] < $core_margin_y || [$box xMax] > $die_width - $core_margin
      || [$box yMax] > $die_height - $core_margin_y
      || ([$box xMax] > $notch_x - $core_margin && [$box yMax] > $notch_y - $core_margin_y)} {
    error "[$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
  puts [format "%-24s %-18s %-5s (%.3f, %.3f) - (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

write_db $flow_dir/2_floorplan.odb
