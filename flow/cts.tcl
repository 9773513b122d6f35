source $::env(PFE_FLOW)/corners.tcl

pfe_read_db_corners placed.odb
pfe_read_sdc $::env(PFE_SDC)
pfe_set_parasitics
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set stage_start [clock seconds]

# SRAM CLOCK PINS
# The tree builder would put the 14 macros on its macro tree, clocked far ahead of the flops around
# them. Their clock pins are taken off before the register tree is built and get a tree of their
# own afterwards.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    [$inst findITerm clk] disconnect
  }
}

# CLOCK TREES
# With two corners loaded the builder finds no master for its dummy loads (CTS-0118), so it
# balances without them.
set_dont_use [concat $dont_use $slvt_cells]
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

set ::clock_tree_built 1
pfe_read_sdc $::env(PFE_SDC)
estimate_parasitics -placement

# SRAM CLOCK TREE
# The macros get three trees of their own: the tag row in the north, the training pair in the
# south-west corner and the dead-block macros in the south-east corner. In each, a BUFx12f at the group's centre drives one BUFx4 beside each
# macro's clock pin, so the long wires carry only small buffer inputs and each macro's 25 fF sits
# at the end of a short wire. Each BUFx12f is fed from the output of the clk root buffer through a
# chain of BUFx4 sized so that the group's pins are clocked PFE_SRAM_OFFSET_PS ahead of the clk
# flops within 40 um of them, on average at FF. The macro inputs then meet their 50 ps hold with
# few buffers, and the read data gains as much for setup. The tree builder cannot run twice in
# one session (CTS-0065), so these buffers are placed here.
set offset $::env(PFE_SRAM_OFFSET_PS)
set chain_master [$db findMaster BUFx4_ASAP7_75t_L]
set head_master [$db findMaster BUFx12f_ASAP7_75t_L]

proc min_arrival {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_min_rise
}

set trunk NULL
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
    set root [$iterm getInst]
    set trunk [[$root findITerm Y] getNet]
  }
}
if {$trunk eq "NULL"} {
  puts "check: FAIL no root buffer of the clk tree found"
  exit 1
}

set clock_sinks [pfe_clock_sinks clk]
set groups [dict create north {} south_west {} south_east {}]
set core_middle [[$block getCoreArea] yCenter]
set core_centre [[$block getCoreArea] xCenter]
set index 0
foreach inst $macros {
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro_box [$inst getBBox]
  set side [expr {2 * $px > [$macro_box xMin] + [$macro_box xMax] ? 1 : -1}]
  set buffer [odb::dbInst_create $block $chain_master sram_clock_pin_$index]
  $buffer setLocation [expr {$px + $side * int(2.5 * $dbu)}] [$box yMin]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_pin_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  incr index

  set nearby {}
  foreach iterm $clock_sinks {
    set ibox [[$iterm getInst] getBBox]
    if {abs(([$ibox xMin] + [$ibox xMax]) / 2 - $px) + abs(([$ibox yMin] + [$ibox yMax]) / 2 - $py) <= 40 * $dbu} {
      lappend nearby $iterm
    }
  }
  if {![llength $nearby]} {
    puts "check: FAIL no clk flop lies within 40 um of [$inst getName]"
    exit 1
  }
  if {[$macro_box yMin] > $core_middle} {
    set group north
  } elseif {[$macro_box xMax] < $core_centre} {
    set group south_west
  } else {
    set group south_east
  }
  dict lappend groups $group [list $buffer $pin $nearby]
}

dict for {group members} $groups {
  set net [odb::dbNet_create $block sram_clock_$group]
  $net setSigType CLOCK
  set x 0
  set y 0
  foreach member $members {
    set buffer [lindex $member 0]
    [$buffer findITerm A] connect $net
    lassign [$buffer getLocation] bx by
    incr x $bx
    incr y $by
  }
  set head [odb::dbInst_create $block $head_master sram_clock_${group}_head]
  $head setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
  $head setPlacementStatus PLACED
  [$head findITerm A] connect $trunk
  [$head findITerm Y] connect $net
}

proc mean_offset {group} {
  set total 0.0
  set members [dict get $::groups $group]
  foreach member $members {
    lassign $member buffer pin nearby
    set flops [lmap iterm $nearby {min_arrival $iterm}]
    set total [expr {$total + [tcl::mathop::+ {*}$flops] / [llength $flops] - [min_arrival $pin]}]
  }
  return [expr {$total / [llength $members]}]
}

# The chain of one group, rebuilt with the given number of stages beside its BUFx12f, so that the
# root buffer keeps driving the long wire and every stage adds the same short hop.
proc set_stages {group count} {
  global block chain_master trunk
  set head [$block findInst sram_clock_${group}_head]
  lassign [$head getLocation] head_x head_y
  [$head findITerm A] disconnect
  for {set k 0} {[set inst [$block findInst sram_clock_${group}_stage_$k]] ne "NULL"} {incr k} {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set input $trunk
  for {set k 0} {$k < $count} {incr k} {
    set inst [odb::dbInst_create $block $chain_master sram_clock_${group}_stage_$k]
    $inst setLocation $head_x [expr {$head_y + ($k + 1) * 270}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block sram_clock_${group}_stage_$k]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    set input $output
  }
  [$head findITerm A] connect $input
}

# A stage is first taken as 24 ps at FF, as measured on the first full pass. Then each group's chain moves one stage at a time toward
# the target while that brings it nearer.
estimate_parasitics -placement
set counts {}
set misses {}
dict for {group members} $groups {
  set start($group) [mean_offset $group]
  dict set counts $group [expr {max(0, int(round(($start($group) - $offset) / 24.0)))}]
  dict set misses $group [expr {abs($start($group) - $offset)}]
  set_stages $group [dict get $counts $group]
}
set moving [dict keys $groups]
set steps [dict create]
for {set round 0} {$round < 6 && [llength $moving]} {incr round} {
  estimate_parasitics -placement
  set next {}
  foreach group $moving {
    set measured [mean_offset $group]
    set miss [expr {abs($measured - $offset)}]
    set count [dict get $counts $group]
    if {[dict exists $steps $group] && $miss >= [dict get $misses $group]} {
      dict set counts $group [expr {$count - [dict get $steps $group]}]
      set_stages $group [dict get $counts $group]
      continue
    }
    dict set misses $group $miss
    set step [expr {$measured > $offset ? 1 : -1}]
    if {$miss < 5 || $count + $step < 0 || ([dict exists $steps $group] && $step != [dict get $steps $group])} continue
    dict set steps $group $step
    dict set counts $group [expr {$count + $step}]
    set_stages $group [dict get $counts $group]
    lappend next $group
  }
  set moving $next
}
estimate_parasitics -placement
dict for {group count} $counts {
  puts [format "sram clock %s: %d chain stages, mean offset %.1f ps at FF (%.1f without a chain)" \
    $group $count [mean_offset $group] $start($group)]
}

# The tree builder and the macro trees leave their buffers where they fall, so they are legalized
# before any timing is judged. Repair against unlegalized clock buffers left 36 ps of hold misses
# once the final legalization moved them.
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# PORT REGISTERS
# Port budgets count from the mean clk arrival at the port registers, so one clocked far from that
# mean loses the difference. A port register more than 30 ps from the mean at SS moves to the leaf
# net within 25 um whose registers are clocked nearest the mean, among the nets behind the same
# clock gate.
proc clock_source {net} {
  set inverted 0
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [list [$net getName] $inverted]
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set net [[$driver findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      return [list [$driver getName] $inverted]
    }
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set clock_sinks [pfe_clock_sinks clk]
set sink_of [dict create]
set leaves [dict create]
foreach iterm $clock_sinks {
  dict set sink_of [[$iterm getInst] getName] $iterm
  dict lappend leaves [[$iterm getNet] getName] [pfe_latency $iterm arrival_max_rise 1e9]
}
set clk_inputs [get_ports -quiet {fab_* db_* mc_* gpu_*} -filter "direction == input"]
set clk_outputs [get_ports -quiet {fab_* db_* mc_* gpu_*} -filter "direction == output"]
set port_registers {}
foreach cell [concat [get_fanout -from $clk_inputs -endpoints_only -only_cells -flat] [get_fanin -to $clk_outputs -startpoints_only -only_cells -flat]] {
  set name [[sta::sta_to_db_inst $cell] getName]
  if {[dict exists $sink_of $name] && $name ni $port_registers} {
    lappend port_registers $name
  }
}
set arrivals [lmap name $port_registers {pfe_latency [dict get $sink_of $name] arrival_max_rise 1e9}]
set port_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set moved 0
foreach name $port_registers arrival $arrivals {
  if {abs($arrival - $port_mean) <= 30.0} continue
  set iterm [dict get $sink_of $name]
  set net [$iterm getNet]
  set source [clock_source $net]
  lassign [[$iterm getInst] getLocation] x y
  set best NULL
  set best_miss [expr {abs($arrival - $port_mean)}]
  dict for {leaf values} $leaves {
    set candidate [$block findNet $leaf]
    set driver [net_driver $candidate]
    if {$driver eq "NULL" || $candidate eq $net} continue
    lassign [$driver getLocation] dx dy
    if {abs($dx - $x) + abs($dy - $y) > 25 * $dbu} continue
    set miss [expr {abs([tcl::mathop::+ {*}$values] / [llength $values] - $port_mean)}]
    if {$miss + 10.0 < $best_miss && [clock_source $candidate] eq $source} {
      set best $candidate
      set best_miss $miss
    }
  }
  if {$best ne "NULL"} {
    $iterm disconnect
    $iterm connect $best
    incr moved
  }
}
estimate_parasitics -placement
set worst 0.0
foreach name $port_registers {
  set worst [expr {max($worst, abs([pfe_latency [dict get $sink_of $name] arrival_max_rise 1e9] - $port_mean))}]
}
puts [format "port registers: %d, mean %.1f ps at SS, %d moved, worst %.1f ps from the mean" \
  [llength $port_registers] $port_mean $moved $worst]

# CLOCK REPORT BEFORE REPAIR
pfe_clock_report cts_clocks
report_checks -path_delay min -group_path_count 20 -format end > $reports/cts_hold_before_repair.txt

# REPAIR
# Setup is repaired in func mode as constrained, with SLVT allowed. Hold is repaired with every
# case analysis removed, so that the shift links and the BIST paths to the macros get their
# buffers too, and in LVT only.
set_dont_use $dont_use
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 70
set_dont_use [concat $dont_use $slvt_cells]
pfe_free_cases $::env(PFE_SDC)
repair_timing -hold -hold_margin 8 -max_utilization 70
pfe_read_sdc $::env(PFE_SDC)

# LEGALIZE
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  puts "check: FAIL placement is not legal: $message"
  exit 1
}
puts "check: pass placement is legal"

estimate_parasitics -placement
pfe_clock_report cts_clocks_repaired
report_checks -path_delay min -group_path_count 20 -format end > $reports/cts_hold.txt
report_checks -path_delay max -group_path_count 20 -format end > $reports/cts_setup.txt
report_checks -path_delay min -fields {slew cap} -digits 1 >> $reports/cts_hold.txt
pfe_figures cts [concat [pfe_slack_figures cts] [pfe_cell_figures] [list cts_seconds [expr {[clock seconds] - $stage_start}]]]
pfe_write_db 4_cts.odb
