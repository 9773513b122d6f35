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
# Setup in func mode with SLVT allowed, and slew and capacitance with every case analysis lifted:
# the resizer skips a net held constant, and in run F2 the scan-enable nets, which the func
# constraints hold at 0, reached sign-off 121 ps over the slew limit.
#
# Hold is not repaired here. The global router lays the clock nets differently on each run, and
# hold judged on its estimates moved by up to 40 ps between two routes of one placement (run F3:
# -67.3, -37.2 and -45.3 ps at FF in three rounds of repair and route). Inside the incremental route
# the estimates disagree with the finished route as well: the F3 hold repair there inserted 1,211
# buffers and left setup at -103.4 ps. Hold is repaired after the tree on placement estimates and
# after routing on extracted parasitics.
estimate_parasitics -global_routing
set figures [concat $figures [pfe_slack_figures grt_before_repair]]
lassign [pfe_port_skew] count port_mean port_worst
lappend figures grt_port_skew_before_ps [format %.1f $port_worst]
global_route -start_incremental
set_dont_use $dont_use
pfe_free_cases $::env(PFE_SDC)
repair_design -slew_margin 10 -cap_margin 10
lappend figures grt_slew_violations_after_repair [sta::max_slew_violation_count]
pfe_hold_cases $::env(PFE_SDC)
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 70
set_placement_padding -global -left 1 -right 1
detailed_placement
if {[catch {global_route -end_incremental -congestion_report_file $reports/5_congestion_repaired.rpt} message]} {
  puts "check: FAIL global route after repair left overflow: $message"
  exit 1
}

# Setup repair judges the nets that slew repair has just changed on the incremental route's
# parasitics, which stay optimistic until they are estimated again. Replayed on run F5's tree
# database, the worst path read +13.2 ps at the end of the repair and -90.3 ps once estimated again;
# one more round of setup repair on the new estimates left +8.3 ps, which held when estimated once
# more (design review, row K14). Setup repair therefore repeats on fresh estimates while the worst
# setup slack is negative, three rounds at most.
estimate_parasitics -global_routing
set setup_rounds 0
while {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0.0 && $setup_rounds < 3} {
  incr setup_rounds
  global_route -start_incremental
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 70
  detailed_placement
  if {[catch {global_route -end_incremental -congestion_report_file $reports/5_congestion_repaired.rpt} message]} {
    puts "check: FAIL global route after setup round $setup_rounds left overflow: $message"
    exit 1
  }
  estimate_parasitics -global_routing
}
lappend figures grt_setup_rounds $setup_rounds
if {[catch {check_placement -verbose} message]} {
  puts "check: FAIL placement is not legal after repair: $message"
  exit 1
}
set figures [concat $figures [pfe_slack_figures grt]]
lassign [pfe_port_skew] count port_mean port_worst
lappend figures grt_port_skew_ps [format %.1f $port_worst]
puts [format "port registers at global route: %d, mean %.1f ps at SS, worst %.1f ps from the mean" \
  $count $port_mean $port_worst]
report_checks -path_delay max -group_path_count 20 -format end > $reports/grt_setup.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/grt_hold.txt
set step [pfe_lap grt_repair $step]

# ANTENNAS
# The kit's technology LEF states no antenna rules and the library has no diode, so this reports
# and repairs nothing. It stays, so that a kit with rules is caught.
set antennas [check_antennas -report_file $reports/5_antennas_grt.rpt]
lappend figures antenna_violations_grt $antennas

set figures [concat $figures [pfe_cell_figures]]
lappend figures grt_seconds [expr {[clock seconds] - $stage_start}]
pfe_figures grt $figures
pfe_write_db 5_grt.odb
