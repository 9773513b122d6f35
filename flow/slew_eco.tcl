# SLEW ECO
# The second ECO round judges the nets it changes on its own estimates, so a wire-bound net can
# end over the kit's 320 ps slew limit on the extraction of its route: in run F12 a scan-enable
# net of 31 group buffers, 58 by 62 um, read 322.1 ps at FF at its far end with its BUFx24 driver
# switching in 19 ps, which no stronger driver mends. Here every net with a pin over 98% of the
# limit, at SS or FF, on the extraction of the last route has its far loads buffered, and the
# new cells' nets, their neighbors' and the nets on pins with M2 shapes are routed again.
#
# Steps, each a session of its own: extract, the parasitics of 6_final.odb; repair, the buffers,
# the legalization, the incremental global route and the fill, written as slew_repaired.odb, or
# 6_slew.odb itself when no pin is over; route, as in the ECO rounds (eco_route.tcl). A route that
# stops on a pin without access point (DRT-1231) names it in slew_route_stopped.txt, and the retry
# step routes the repaired database again with the wires of every named pin's cell stripped too,
# the names of earlier stops kept. The reroute step of the ECO rounds, which routes the whole
# block again, is the last resort.
source $::env(PFE_FLOW)/corners.tcl

set step $::env(PFE_SLEW_STEP)
set eco_stage slew
set eco_output 6_slew.odb
set repaired slew_repaired.odb
set stopped $reports/slew_route_stopped.txt
set spef $build/6_final.spef

set named $reports/slew_route_named.txt
if {$step in {route retry reroute}} {
  if {![file exists $build/$repaired]} {
    puts "slew: no repaired database, so nothing to route"
    exit 0
  }
  pfe_read_db_corners $repaired
} else {
  file delete $named
  file delete $build/$repaired $stopped
  pfe_read_db_corners 6_final.odb
}
set ::clock_tree_built 1
pfe_read_sdc $::env(PFE_SDC)
pfe_set_parasitics
set block [ord::get_db_block]
set stage_start [clock seconds]
set figures {}

proc eco_after {} {
  global figures eco_stage stage_start
  set figures [concat $figures [pfe_slack_figures ${eco_stage}_after]]
  lappend figures ${eco_stage}_after_slew_violations [sta::max_slew_violation_count]
  set figures [concat $figures [pfe_cell_figures]]
  lappend figures ${eco_stage}_seconds [expr {[clock seconds] - $stage_start}]
  pfe_figures $eco_stage $figures
}

if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  exit 0
}
if {$step eq "retry"} {
  set handle [open $stopped]
  set pins [split [string trim [read $handle]] \n]
  close $handle
  if {[file exists $named]} {
    set handle [open $named]
    set pins [concat [split [string trim [read $handle]] \n] $pins]
    close $handle
  }
  set pins [lsort -unique $pins]
  set handle [open $named w]
  puts $handle [join $pins \n]
  close $handle
  file delete $stopped
  global_route -start_incremental
  set count 0
  foreach pin $pins {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      puts "check: FAIL the router named $pin, whose cell is not in the database"
      exit 1
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
  }
  set_global_routing_layer_adjustment M2 0.45
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-M7 0.25
  if {[catch {global_route -end_incremental -congestion_report_file $reports/slew_congestion_retry.rpt} message]} {
    puts "check: FAIL global route for the retry left overflow: $message"
    exit 1
  }
  set handle [open $reports/slew_repair_figures.tcl]
  eval [read $handle]
  close $handle
  set handle [open $reports/slew_repair_figures.tcl w]
  puts $handle [list set figures [concat $figures [list slew_retry_pins [llength $pins] slew_retry_nets $count]]]
  close $handle
  set step route
}
if {$step in {route reroute}} {
  source $::env(PFE_FLOW)/eco_route.tcl
  exit 0
}

foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
pfe_read_sdc $::env(PFE_SDC)
pfe_free_cases $::env(PFE_SDC)

# PINS OVER THE LIMIT
# PFE_SLEW_SHARE lowers the share of the limit for a test of the repair on a database that is
# not over it.
set limit_ps [expr {$::env(PFE_SLEW_SHARE) * 320.0}]
set over [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  foreach load [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction == input"] {
    set slew [get_property $load slew_max]
    if {$slew ne "" && $slew > $limit_ps} {
      puts "slew: [get_full_name $load] [format %.1f $slew] ps"
      dict set over [$net getName] $net
    }
  }
}
lappend figures slew_nets_over [dict size $over]
if {![dict size $over]} {
  pfe_write_db $eco_output
  eco_after
  exit 0
}

# REPAIR
# The global router keeps the shares of each layer's tracks that the ECO rounds keep free.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25
global_route -start_incremental
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
pfe_read_sdc $::env(PFE_SDC)
pfe_free_cases $::env(PFE_SDC)
# The resizer would judge these nets on its own estimate of the wire, which finds them under the
# limit (RSZ-0034 with nothing changed, on run F12's route), so each is split here: the loads
# farther from the driver than half the farthest one are cut along the longer side of their box
# into groups of at most eight, and each group gets a BUFx4f halfway between the driver and the
# group's centroid, so that the wire is cut where a weak driver meets a long one too (a scan flop
# drove a scan input 23 um away at 324.8 ps in F12).
set dbu [$block getDbUnitsPerMicron]
foreach {name net} $over {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list $iterm $x $y]
    }
  }
  if {![llength $driver]} {
    puts "check: FAIL $name has a pin over the slew limit and no driving cell"
    exit 1
  }
  lassign $driver dx dy
  set reach [tcl::mathfunc::max {*}[lmap load $loads {expr {abs([lindex $load 1] - $dx) + abs([lindex $load 2] - $dy)}}]]
  set far [lsearch -all -inline -not -exact [lmap load $loads {
    expr {abs([lindex $load 1] - $dx) + abs([lindex $load 2] - $dy) > $reach / 2 ? $load : "near"}
  }] near]
  set xs [lmap load $far {lindex $load 1}]
  set ys [lmap load $far {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set far [lsort -integer -index $axis $far]
  set groups [expr {([llength $far] + 7) / 8}]
  set size [expr {([llength $far] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $far]} {incr first $size} {
    set group [lrange $far $first [expr {$first + $size - 1}]]
    set cx [expr {(double([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]]) / [llength $group] + $dx) / 2 / $dbu}]
    set cy [expr {(double([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]]) / [llength $group] + $dy) / 2 / $dbu}]
    set pins [lmap load $group {
      set iterm [lindex $load 0]
      get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    puts "slew: $name, [llength $group] of [llength $loads] loads to a buffer at [format {%.1f %.1f} $cx $cy] um"
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pins -location [list $cx $cy] \
      -buffer_name slew_split -net_name slew_split_net
  }
}

# LEGALIZE
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# NETS ROUTED AGAIN
# Every net on a new, resized or moved cell loses its wires, and so does every net of a cell
# whose outline lies within 1 um of such a cell in the same row, since a new neighbor can take a
# pin's only access point (DRT-1231).
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    lappend added $inst
  }
}
set nets [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach new $added {
    set near [$new getBBox]
    if {[$box yMin] != [$near yMin] && $inst ne $new} continue
    if {[$box xMax] < [$near xMin] - $dbu || [$box xMin] > [$near xMax] + $dbu} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
}
# Every net on a pin with an M2 shape loses its wires too, as in the ECO rounds (eco.tcl, NETS ON
# PINS WITH M2 SHAPES): a kept wire that meets such a pin away from its access points stops the
# router in a later session (DRT-1231), wherever on the die it lies.
set m2_terms [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] eq "M2"} {
            dict set m2_terms [$master getName]/[$mterm getName] 1
          }
        }
      }
    }
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if {![dict exists $m2_terms $master/[[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
lappend figures slew_changed_cells [llength $added] slew_rerouted_nets [dict size $nets]
if {[catch {global_route -end_incremental -congestion_report_file $reports/slew_congestion.rpt} message]} {
  puts "check: FAIL global route after the slew repair left overflow: $message"
  exit 1
}
pfe_fill
pfe_write_db $repaired
set handle [open $reports/slew_repair_figures.tcl w]
puts $handle [list set figures $figures]
close $handle
puts "slew: [llength $added] cells changed, [dict size $nets] nets to route, $repaired written for the route step"
