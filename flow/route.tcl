source $::env(PFE_FLOW)/corners.tcl

pfe_read_db_corners 4_cts.odb
set ::clock_tree_built 1
pfe_read_sdc $::env(PFE_SDC)
pfe_set_parasitics
set block [ord::get_db_block]
set stage_start [clock seconds]
set figures {}

proc lap {name since} {
  lappend ::figures ${name}_seconds [expr {[clock seconds] - $since}]
  return [clock seconds]
}

# PIN SHAPES
# The floorplan draws every pin upright, 0.024 x 0.24 um, which suits M5 on the south and north
# edges. The west and east pins lie on M4, whose tracks run east-west, and the router found no
# access point on them (DRT-0074). Those pins are turned to run along their track, from the die
# edge inward, at the same place.
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set boxes [$bpin getBoxes]
    if {[llength $boxes] != 1} continue
    set box [lindex $boxes 0]
    set layer [$box getTechLayer]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    if {[$layer getDirection] ne "HORIZONTAL" || $width >= $height} continue
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$die xMin]} {
      set x0 [$die xMin]
      set x1 [expr {$x0 + $height}]
    } else {
      set x1 [$die xMax]
      set x0 [expr {$x1 - $height}]
    }
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    odb::dbBox_create $bpin $layer $x0 [expr {$y - $width / 2}] $x1 [expr {$y + $width / 2}]
  }
}

# GLOBAL ROUTE
# M2 carries most pin access, so it keeps more of its tracks free for the detailed router.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25
set step [clock seconds]
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $reports/5_congestion.rpt -verbose} message]} {
  puts "check: FAIL global route left overflow: $message"
  exit 1
}
puts "check: pass global route without overflow"
set step [lap global_route $step]

# REPAIR AT GLOBAL ROUTE
# The same split as after the tree: setup in func mode with SLVT allowed, hold with the case
# analysis removed and in LVT only.
estimate_parasitics -global_routing
set figures [concat $figures [pfe_slack_figures grt_before_repair]]
global_route -start_incremental
set_dont_use $dont_use
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 70
set_dont_use [concat $dont_use $slvt_cells]
pfe_free_cases $::env(PFE_SDC)
repair_timing -hold -hold_margin 8 -max_utilization 70
pfe_read_sdc $::env(PFE_SDC)
detailed_placement
if {[catch {global_route -end_incremental -congestion_report_file $reports/5_congestion_repaired.rpt} message]} {
  puts "check: FAIL global route after repair left overflow: $message"
  exit 1
}
if {[catch {check_placement -verbose} message]} {
  puts "check: FAIL placement is not legal after repair: $message"
  exit 1
}
estimate_parasitics -global_routing
set figures [concat $figures [pfe_slack_figures grt]]
set step [lap grt_repair $step]
pfe_write_db 5_grt.odb

# ANTENNAS
# The kit's technology LEF states no antenna rules and the library has no diode, so this reports
# and repairs nothing. It stays, so that a kit with rules is caught.
set antennas [check_antennas -report_file $reports/5_antennas_grt.rpt]
lappend figures antenna_violations_grt $antennas

# DETAILED ROUTE
detailed_route -output_drc $reports/5_route_drc.rpt -output_maze $build/maze.log \
  -drc_report_iter_step 5 -verbose 1
set step [lap detailed_route $step]
set violations 0
if {[file exists $reports/5_route_drc.rpt]} {
  set handle [open $reports/5_route_drc.rpt]
  set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $handle]]]
  close $handle
}
lappend figures router_violations $violations
set antennas [check_antennas -report_file $reports/5_antennas.rpt]
lappend figures antenna_violations $antennas
if {$violations || $antennas} {
  pfe_figures route $figures
  pfe_write_db 5_route_failed.odb
  puts "check: FAIL detailed route left $violations violations and $antennas antenna violations"
  exit 1
}
puts "check: pass detailed route without violations"
pfe_write_db 5_route.odb

# FILL
# Decap goes first so that it takes the wide gaps, and plain filler closes the rest.
filler_placement [list DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L]
global_connect
if {[catch {check_placement -verbose} message]} {
  puts "check: FAIL placement is not legal after fill: $message"
  exit 1
}
set step [lap fill $step]

set figures [concat $figures [pfe_cell_figures]]
lappend figures route_seconds [expr {[clock seconds] - $stage_start}]
pfe_figures route $figures
pfe_write_db 6_final.odb
