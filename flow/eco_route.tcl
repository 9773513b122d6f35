# DETAILED ROUTE OF AN ECO ROUND
# Sourced by eco.tcl in its route and reroute steps, each a fresh session on the repaired database.
#
# A pin that the router finds without an access point stops it (DRT-1231). It came in the ECO
# rounds of runs F2, F4, F7 and F8, in the router's second or third iteration, and never in the
# route stage. In F8 the cause was read off the database: wires kept from the route stage met
# pins with M2 shapes away from their access points, on the edge of a worker box that held no
# access point of the pin; the repair step now strips the wires of every net on such a pin (see
# eco.tcl). Should the router still stop, the route step ends with the pins named in
# ${eco_stage}_route_stopped.txt, and the reroute step routes as the route stage does: every
# signal and clock net loses its wires, the global route runs in full with the stage's layer
# adjustments, and the detailed router routes the block from those guides. A stop in the reroute
# step, or one whose text names no pin, fails the round. A router that has stopped once in a
# session does not route again there (run F8: called again in that session, it went on from the
# stop's 1,681 violations through 60 iterations of no work). The router's own messages are
# captured as it writes them (OpenROAD's log file is written late).
set handle [open $reports/${eco_stage}_repair_figures.tcl]
eval [read $handle]
close $handle

if {$step eq "reroute"} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  lappend figures ${eco_stage}_rerouted_all_nets $count
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-M7 0.25
  if {[catch {global_route -congestion_iterations 50 -congestion_report_file $reports/${eco_stage}_congestion_full.rpt} message]} {
    puts "check: FAIL the ECO's full global route left overflow: $message"
    exit 1
  }
}

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $reports/${eco_stage}_route_drc.rpt -verbose 1} message]
set text [utl::teeStringEnd]
if {$failed} {
  set pins [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {set pin}]
  if {$step eq "route" && [llength $pins]} {
    set handle [open $stopped w]
    puts $handle [join $pins \n]
    close $handle
    puts "eco: detailed route stopped on [llength $pins] pins without access point ([join $pins {, }]); the reroute step follows"
    exit 1
  }
  puts "check: FAIL the ECO's detailed route stopped in the $step step: $message"
  exit 1
}
lappend figures ${eco_stage}_route_step $step
lappend figures ${eco_stage}_router_violations [pfe_router_violations $reports/${eco_stage}_route_drc.rpt]
pfe_write_db $eco_output

# The database is written first: extraction drops the router's patches from it in memory.
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/${eco_stage}_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/${eco_stage}_after.spef
}
pfe_read_sdc $::env(PFE_SDC)
pfe_clock_report ${eco_stage}_clocks_after
eco_after
