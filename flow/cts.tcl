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

# Each chain length from none to four stages is measured for every group at once, and each group
# keeps the length that comes nearest the offset. A stage's delay depends on where the trunk ends
# and how the head is driven, so it is measured rather than assumed: in run F2 a stepwise search
# from a fixed stage delay left the south-east group 4.7 ps ahead instead of 40.
set measured [dict create]
for {set count 0} {$count <= 4} {incr count} {
  dict for {group members} $groups {
    set_stages $group $count
  }
  estimate_parasitics -placement
  dict for {group members} $groups {
    dict set measured $group $count [mean_offset $group]
  }
}
set counts [dict create]
dict for {group members} $groups {
  set best 0
  dict for {count value} [dict get $measured $group] {
    if {abs($value - $offset) < abs([dict get $measured $group $best] - $offset)} {
      set best $count
    }
  }
  dict set counts $group $best
  set_stages $group $best
  puts "sram clock $group: mean offset at FF by chain length [lmap {count value} [dict get $measured $group] {format %d:%.1f $count $value}]"
}
estimate_parasitics -placement
dict for {group count} $counts {
  puts [format "sram clock %s: %d chain stages, mean offset %.1f ps at FF (%.1f without a chain)" \
    $group $count [mean_offset $group] [dict get $measured $group 0]]
}

# The tree builder and the macro trees leave their buffers where they fall, so they are legalized
# before any timing is judged. Repair against unlegalized clock buffers left 36 ps of hold misses
# once the final legalization moved them.
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# SINKS ON TRUNK NETS
# The tree builder hangs a few registers on a net that also drives clock buffers: in run F3, four
# such nets, one of them a trunk net of the c4 gate of tag pipeline 0 spanning 37 um, whose
# register read 66.6 ps of clock slew at sign-off (limit 60 ps at TT). Each such register moves to
# the leaf net of the same gate whose driver is nearest to it, if that is within 15 um, which also
# clocks it at the depth of its siblings. Leaf nets here drive registers alone: no buffer, clock gate or macro. The test
# clock is left alone: its limit is far away.
proc clock_buffer {inst} {
  expr {[string match BUF* [[$inst getMaster] getName]] || [string match INV* [[$inst getMaster] getName]]}
}
set leaves [dict create]
set trunk_sinks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [pfe_net_driver $net]
  if {$driver eq "NULL" || ![clock_buffer $driver]} continue
  set others 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [clock_buffer [$iterm getInst]] || [string match ICG* [$master getName]]} {
      incr others
    } else {
      lappend sinks $iterm
    }
  }
  set source [pfe_clock_source $net]
  if {[string match *tck* [lindex $source 0]] || ![llength $sinks]} continue
  if {$others == 0} {
    dict lappend leaves $source $net
  } else {
    lappend trunk_sinks {*}$sinks
  }
}
set trunk_moved 0
foreach iterm $trunk_sinks {
  set source [pfe_clock_source [$iterm getNet]]
  if {![dict exists $leaves $source]} {
    puts "clock: [[$iterm getInst] getName] stays on a trunk net, no leaf of the same source"
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set best NULL
  foreach leaf [dict get $leaves $source] {
    lassign [[pfe_net_driver $leaf] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best_distance > 15 * $dbu} {
    puts [format "clock: %s stays on trunk net %s, the nearest leaf driver is %.1f um away" \
      [[$iterm getInst] getName] [[$iterm getNet] getName] [expr {double($best_distance) / $dbu}]]
    continue
  }
  puts [format "clock: %s moves from trunk net %s to leaf net %s, driver %.1f um away" \
    [[$iterm getInst] getName] [[$iterm getNet] getName] [$best getName] [expr {double($best_distance) / $dbu}]]
  $iterm disconnect
  $iterm connect $best
  incr trunk_moved
}
estimate_parasitics -placement

# PORT REGISTERS
set moved [expr {[llength [pfe_port_registers 30.0]] / 2}]
estimate_parasitics -placement
lassign [pfe_port_skew] count port_mean worst
puts [format "port registers: %d, mean %.1f ps at SS, %d moved, worst %.1f ps from the mean" $count $port_mean $moved $worst]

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
pfe_figures cts [concat [pfe_slack_figures cts] [pfe_cell_figures] \
  [list cts_trunk_sinks_moved $trunk_moved cts_seconds [expr {[clock seconds] - $stage_start}]]]
pfe_write_db 4_cts.odb
