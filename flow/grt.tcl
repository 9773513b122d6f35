source $::env(PFE_FLOW)/corners.tcl

pfe_read_db_corners 4_cts.odb
set ::clock_tree_built 1
pfe_read_sdc $::env(PFE_SDC)
pfe_set_parasitics
set block [ord::get_db_block]
set stage_start [clock seconds]
set figures {}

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
set step [pfe_lap global_route $step]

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
set_placement_padding -global -left 1 -right 1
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
set step [pfe_lap grt_repair $step]

# SECOND HOLD ROUND
# Inside the incremental route the hold repair reported every endpoint met, yet the estimates from
# the finished route left -21.9 ps at FF in run F2, behind the gated clocks of tag pipeline 0. A
# second round repairs against those estimates, and the design is routed globally again. On the F2
# tree it took 11 minutes and 517 buffers, and left -4.0 / -14.4 ps at SS / FF (TNS -208 ps at FF).
set_dont_use [concat $dont_use $slvt_cells]
pfe_free_cases $::env(PFE_SDC)
repair_timing -hold -hold_margin 8 -max_utilization 70
pfe_read_sdc $::env(PFE_SDC)
detailed_placement
if {[catch {check_placement -verbose} message]} {
  puts "check: FAIL placement is not legal after the second hold round: $message"
  exit 1
}
if {[catch {global_route -congestion_iterations 50 -congestion_report_file $reports/5_congestion_hold.rpt} message]} {
  puts "check: FAIL global route after the second hold round left overflow: $message"
  exit 1
}
estimate_parasitics -global_routing
set figures [concat $figures [pfe_slack_figures grt_hold]]
set step [pfe_lap grt_hold $step]

# ANTENNAS
# The kit's technology LEF states no antenna rules and the library has no diode, so this reports
# and repairs nothing. It stays, so that a kit with rules is caught.
set antennas [check_antennas -report_file $reports/5_antennas_grt.rpt]
lappend figures antenna_violations_grt $antennas

lappend figures grt_seconds [expr {[clock seconds] - $stage_start}]
pfe_figures grt $figures
pfe_write_db 5_grt.odb
