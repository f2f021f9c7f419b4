# Global-route congestion map of a stage, as a picture
# Run by: QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit with ODB, PNG and DESIGN set

source flow/common.tcl
read_db $::env(ODB)

# The router runs again on the stage's placement, with the flow's layers and adjustment
lassign $grade(signal_layers,[level]) bottom top
lassign $grade(clock_layers,[level]) clock_bottom clock_top
set_routing_layers -signal $bottom-$top -clock $clock_bottom-$clock_top
set_global_routing_layer_adjustment $bottom-$top 0.25
global_route -allow_congestion

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
set box [[ord::get_db_block] getBBox]
set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -resolution [expr {[ord::dbu_to_microns [$box getDX]] / 1200}] $::env(PNG)
