source $::env(PFE_FLOW)/settings.tcl

pfe_read_db placed.odb
pfe_read_sdc $::env(PFE_SDC)
pfe_set_parasitics
set block [ord::get_db_block]

# TIMING
# Func mode at the slow corner, ideal clocks, wires estimated from the placement.
estimate_parasitics -placement
set handle [open $reports/placed_timing.txt w]
puts $handle [format "wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $handle
report_checks -path_delay max -group_path_count 10 -format end >> $reports/placed_timing.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $reports/placed_timing.txt

# AREA
set cells 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set handle [open $reports/placed_area.txt w]
puts $handle [format "placed_cells %d" $cells]
puts $handle [format "placed_cell_area_um2 %.1f" $cell_area]
close $handle
report_design_area

# PICTURE
save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/placed.png

# CONGESTION
# A global route gives the congestion estimate; the routing itself belongs to a later stage.
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion -congestion_report_file $reports/placed_congestion.rpt -verbose
