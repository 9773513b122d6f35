source $::env(PFE_FLOW)/corners.tcl
source $::env(PFE_FLOW)/rvt.tcl

# BASE
# The routed database of the frozen release. Every cell stays where it is, fill included, so the
# change is carried by the wiring alone.
read_db $::env(PFE_METAL_BASE)
pfe_read_rvt_lef
if {[[ord::get_db] findLib [file rootname [file tail $slvt_lef]]] eq "NULL"} {
  read_lef -library $slvt_lef
}
pfe_read_corners
set ::clock_tree_built 1
pfe_read_sdc $::env(PFE_SDC)
pfe_set_parasitics
set block [ord::get_db_block]
set stage_start [clock seconds]
set figures {}

proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  list [$wire length] [$wire count]
}

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set wires [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set wires [$net getName] [wire_print $net]
  }
}

# CHANGE FILE
# One connection a line: "connect INSTANCE/PIN NET". The pin leaves its net and joins NET, which is
# made when the block has no net of that name. A spare cell (spare_*) may change any pin. Any other
# cell may only move an input, which is how a load goes over to a spare's output.
set change_file $::env(PFE_METAL_CHANGE)
set handle [open $change_file]
set lines [split [read $handle] \n]
close $handle
set changes {}
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  # Names are written as odb prints them, escaped brackets included, so the line is not read as a
  # Tcl list.
  if {![regexp {^connect\s+(\S+)\s+(\S+)$} $line -> pin net_name]} {
    puts "check: FAIL $change_file: a line is not 'connect INSTANCE/PIN NET': $line"
    exit 1
  }
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    puts "check: FAIL $change_file: no instance for $pin"
    exit 1
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
    puts "check: FAIL $change_file: no signal pin $pin"
    exit 1
  }
  if {![string match spare_* [$inst getName]] && ![$iterm isInputSignal]} {
    puts "check: FAIL $change_file: $pin is an output of a cell that is not a spare"
    exit 1
  }
  lappend changes $iterm $net_name
}

# INCREMENTAL GLOBAL ROUTE
# The layer adjustments are the global-route stage's; they live in the session, not the database.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.25
global_route -start_incremental

# CONNECTIONS
# The spares and their tie nets are dont_touch, and odb refuses to connect a pin of such a cell or
# to such a net, so the mark is lifted around each connection and set again.
set touched [dict create]
set made 0
foreach {iterm net_name} $changes {
  set inst [$iterm getInst]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    incr made
  }
  set old [$iterm getNet]
  set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
  if {$old ne "NULL"} {
    lappend held $old [$old isDoNotTouch]
    dict set touched [$old getName] $old
  }
  foreach {object flag} $held {
    $object setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  foreach {object flag} $held {
    $object setDoNotTouch $flag
  }
  dict set touched [$net getName] $net
}
lappend figures metal_eco_connections [expr {[llength $changes] / 2}] metal_eco_nets_made $made

# A net left with no pin at all, a spare's tie net whose last input was taken, is removed.
set removed 0
dict for {name net} $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr removed
  }
}
lappend figures metal_eco_nets_removed $removed

# Only the nets that the change touches lose their wires. The timing ECO also strips every net on
# a pin with an M2 shape (design review K13), which reroutes about 23,000 nets; that is no
# metal-only change.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
lappend figures metal_eco_touched_nets [dict size $touched]
if {[catch {global_route -end_incremental -congestion_report_file $reports/metal_eco_congestion.rpt} message]} {
  puts "check: FAIL the metal-only change's global route left overflow: $message"
  exit 1
}

# DETAILED ROUTE
# A stop on a pin without access point (DRT-1231) fails the stage with the pins named. The
# timing ECO answers such a stop by rerouting every net, which a metal-only change cannot take.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $reports/metal_eco_drc.rpt -verbose 1} message]
set text [utl::teeStringEnd]
if {$failed} {
  set pins [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {set pin}]
  puts "check: FAIL the metal-only change's detailed route stopped: $message [join $pins {, }]"
  exit 1
}
set violations [pfe_router_violations $reports/metal_eco_drc.rpt]
lappend figures metal_eco_router_violations $violations

# FROZEN BASE
# No fill step: no cell is added, moved or removed, so the base's fill stands. The router may
# still rewire nets that the change does not name, and those are counted and listed.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [dict get $placed $name] ne \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved || [dict size $placed] != [llength [$block getInsts]]} {
  puts "check: FAIL $moved cells differ from the base, which has [dict size $placed] cells"
  exit 1
}
set handle [open $reports/metal_eco_rewired.txt w]
set rewired 0
dict for {name print} $wires {
  if {[dict exists $touched $name]} continue
  set net [$block findNet $name]
  if {$net ne "NULL" && [wire_print $net] ne $print} {
    puts $handle $name
    incr rewired
  }
}
close $handle
lappend figures metal_eco_untouched_nets_rewired $rewired
pfe_write_db 6_vt.odb

# TIMING
# The database is written first: extraction drops the router's patches from it in memory.
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/metal_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/metal_eco.spef
}
pfe_read_sdc $::env(PFE_SDC)
set figures [concat $figures [pfe_slack_figures metal_eco]]
report_checks -path_delay max -group_path_count 20 -format end > $reports/metal_eco_setup.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/metal_eco_hold.txt
set figures [concat $figures [pfe_cell_figures]]
lappend figures metal_eco_seconds [expr {[clock seconds] - $stage_start}]
pfe_figures metal_eco $figures
