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

# SPARE FLOP CLOCK PINS
# Spare flops stay out of the tree, which would otherwise build and pad branches for them, and are
# hung on the nearest leaf after it.
set spare_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g\d+_flop\d+$} [$inst getName]]} {
    lappend spare_flops $inst
    [$inst findITerm CLK] disconnect
  }
}

# CLOCK GATE SPLIT
# A clock gate of many registers spread over a tag pipeline drives a deep tree of its own, and
# the builder pads every other branch to that depth. Each such gate is copied, one copy per group
# of nearby registers, and every copy is placed at its group's centre with the original's enable
# and test enable.
set split_limit 64
set gates_split 0
set gate_copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} continue
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $sinks] <= $split_limit} continue
  set groups [pfe_split_groups $sinks $split_limit]
  set index 0
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / double([llength $group]))}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_split$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr gate_copies
    }
    $copy setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
    $copy setPlacementStatus PLACED
    incr index
  }
  puts "clock gate [$gate getName]: [llength $sinks] registers in [llength $groups] groups"
  incr gates_split
}
puts "clock gates split: $gates_split into $gate_copies more copies"
set_dont_use [concat $dont_use $slvt_cells]
if {$gate_copies} {
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  pfe_free_cases $::env(PFE_SDC)
  repair_design -slew_margin 10 -cap_margin 10
  pfe_hold_cases $::env(PFE_SDC)
  detailed_placement
  estimate_parasitics -placement
}

# CLOCK TREES
# With two corners loaded the builder finds no master for its dummy loads (CTS-0118), so it
# balances without them. The tree is built in SLVT, which on run F5's placement took the mean
# clk insertion at SS from 384 to 332 ps for the same structure. Leaves of at most 14 registers
# within 30 um, and clock gates grouped by four within 30 um, replace the builder's defaults
# (clusters of eight and groups of four within 168 um).
repair_clock_inverters
set_dont_use $dont_use
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 14 -sink_clustering_max_diameter 30 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 30 \
  -repair_clock_nets -dont_use_dummy_load

set_dont_use [concat $dont_use $slvt_cells]
set ::clock_tree_built 1
pfe_read_sdc $::env(PFE_SDC)

# DELAY BUFFER TRIM
# The builder pads every branch up to the branches that it finds latest before legalization. On
# run F12's placement those were nine gates of the tag row behind clkbuf_3_6_0_clk, which came out
# 5 to 20 ps earlier once legalized, while the median register carried 72 ps of delay buffers.
# Registers with no delay buffer above them cannot come earlier, so a delay buffer goes when the
# registers below it are later than the mean of those registers by more than half its own delay,
# latest branch first. The tree is legalized first: trimmed on unlegalized buffers, the tag
# pipeline 1 branches of a trial moved from the mean to 40 ps after it once legalized.
#
# LEAVES ACROSS A MACRO
# The builder clusters registers by distance and does not see the macros. Registers that detailed
# placement pushed off a macro to both of its sides can share a leaf net, whose wire the router
# then takes round the macro: in trial H4 a tag pipeline 0 leaf net with registers 23 um apart on
# either side of an SRAM was 28.3 fF and its far registers 33 ps late at SS, and the routed skew
# came to 96.8 ps. Such a net keeps its buffer for the side with more registers, and the other
# side gets a copy of the buffer on the same input net.
proc macro_boxes {} {
  set block [ord::get_db_block]
  set halo [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $boxes
}
set macro_boxes [macro_boxes]

# The side of a macro box that a point is on: west or east within its rows, south or north within
# its columns, and none elsewhere.
proc macro_side {box x y} {
  lassign $box x0 y0 x1 y1
  if {$y >= $y0 && $y <= $y1} {
    if {$x < $x0} { return west }
    if {$x > $x1} { return east }
  }
  if {$x >= $x0 && $x <= $x1} {
    if {$y < $y0} { return south }
    if {$y > $y1} { return north }
  }
  return none
}

proc opposite_sides {box x0 y0 x1 y1} {
  set a [macro_side $box $x0 $y0]
  set b [macro_side $box $x1 $y1]
  expr {($a eq "west" && $b eq "east") || ($a eq "east" && $b eq "west") ||
        ($a eq "south" && $b eq "north") || ($a eq "north" && $b eq "south")}
}

proc across_macro {x0 y0 x1 y1} {
  foreach box $::macro_boxes {
    if {[opposite_sides $box $x0 $y0 $x1 $y1]} {
      return 1
    }
  }
  return 0
}

set leaf_splits 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]] || [$master isBlock]} {
      set sinks {}
      break
    }
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $sinks] < 2} continue
  foreach box $macro_boxes {
    set sides [dict create]
    foreach sink $sinks {
      lassign $sink iterm x y
      dict lappend sides [macro_side $box $x $y] $iterm
    }
    set pair {}
    foreach {a b} {west east south north} {
      if {[dict exists $sides $a] && [dict exists $sides $b]} {
        set pair [list $a $b]
      }
    }
    if {![llength $pair]} continue
    lassign $pair a b
    set moved [expr {[llength [dict get $sides $a]] < [llength [dict get $sides $b]] ? $a : $b}]
    incr leaf_splits
    set copy [odb::dbInst_create $block [$inst getMaster] "clkbuf_macro_split_$leaf_splits"]
    set copy_net [odb::dbNet_create $block "clknet_macro_split_$leaf_splits"]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach iterm [dict get $sides $moved] {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    break
  }
}
puts "clock leaves: $leaf_splits leaf nets split at a macro"
#
# LEAF BUFFERS AT THEIR REGISTERS
# The builder leaves a leaf buffer at its own branch point, and in run F6 nine leaf nets of tag
# pipeline 0 had their buffer 23 to 33 um from their registers and broke the clock slew limit
# (design review, K16). Each buffer that drives only registers or macros moves to their centre before
# legalization; on F6's placement, 3 of 1,320 leaf buffers then stood more than 10 um from it,
# against 155.
#
# CLOCK CELLS AT THEIR LOADS
# The builder keeps its branch buffers out of the tag row, at the macros' south edge, so a branch
# whose leaves lie up the channels drives 100 to 130 um of wire (on F12, clkbuf_3_6_0_clk and
# clkbuf_4_13_0_clk_regs, with 105 to 120 ps of slew at their leaves). A builder buffer that drives
# only buffers and stands more than 45 um from their centre moves to it; the H-tree's own offsets
# on this block are at most 39 um. A gate can also be legalized to the far side of a macro from
# the root buffer of its tree, as one copy of the tag pipeline 0 read gate was on F12 (43 um, 65 ps
# against 28 ps for the median gate), so a gate more than 10 um from the only buffer it drives
# moves beside it.
set leaf_targets [dict create]
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set xs 0
  set ys 0
  set count 0
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]] || [$master isBlock]} {
      set leaf 0
      break
    }
    set box [[$iterm getInst] getBBox]
    incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
    incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {!$leaf || !$count} continue
  set x [expr {$xs / $count - [[$inst getMaster] getWidth] / 2}]
  set y [expr {$ys / $count - [[$inst getMaster] getHeight] / 2}]
  $inst setLocation $x $y
  dict set leaf_targets $inst [list $x $y]
}
puts "clock leaves: [dict size $leaf_targets] leaf buffers moved to their registers' centre"
set_placement_padding -global -left 1 -right 1
detailed_placement
set far 0
dict for {inst target} $leaf_targets {
  lassign [$inst getLocation] x y
  if {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1]) > 10 * $dbu} {
    incr far
  }
}
puts "clock leaves: $far leaf buffers more than 10 um from their registers' centre after legalization"

# branch buffers at their loads
set branches_moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $loads]} continue
  set xs 0
  set ys 0
  foreach iterm $loads {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set loads {}
      break
    }
    lassign [[$iterm getInst] getLocation] x y
    incr xs $x
    incr ys $y
  }
  if {![llength $loads]} continue
  set x [expr {$xs / [llength $loads]}]
  set y [expr {$ys / [llength $loads]}]
  lassign [$inst getLocation] bx by
  if {abs($x - $bx) + abs($y - $by) <= 45 * $dbu} continue
  puts [format "clock branch %s: %.1f um from the centre of its %d loads, moved there" [$inst getName] \
    [expr {double(abs($x - $bx) + abs($y - $by)) / $dbu}] [llength $loads]]
  $inst setLocation $x $y
  incr branches_moved
}

# gates beside their root buffers
set gates_moved 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} continue
  set root [[lindex $loads 0] getInst]
  if {![string match BUF* [[$root getMaster] getName]]} continue
  lassign [$gate getLocation] gx gy
  lassign [$root getLocation] rx ry
  if {abs($gx - $rx) + abs($gy - $ry) <= 10 * $dbu} continue
  puts [format "clock gate %s: %.1f um from its root buffer %s, moved beside it" [$gate getName] \
    [expr {double(abs($gx - $rx) + abs($gy - $ry)) / $dbu}] [$root getName]]
  $gate setLocation [expr {$rx - [[$gate getMaster] getWidth]}] $ry
  incr gates_moved
}
if {$branches_moved || $gates_moved} {
  detailed_placement
}
puts "clock cells: $branches_moved branch buffers moved to their loads, $gates_moved gates beside their root buffers"

set half [expr {[get_property [get_clocks clk] period] / 2.0}]
set trimmed 0
while {1} {
  estimate_parasitics -placement
  set latency [dict create]
  foreach iterm [pfe_clock_sinks clk] {
    dict set latency $iterm [pfe_latency $iterm arrival_max_rise $half]
  }
  set below [dict create]
  set buffered [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^delaybuf_\d+_clk$} [$inst getName]]} continue
    set sinks [pfe_net_sinks [[$inst findITerm Y] getNet]]
    dict set below $inst $sinks
    foreach iterm $sinks {
      dict set buffered $iterm 1
    }
  }
  set free {}
  dict for {iterm value} $latency {
    if {![dict exists $buffered $iterm]} {
      lappend free $value
    }
  }
  if {![llength $free]} {
    set free [dict values $latency]
  }
  set target [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
  set worst NULL
  set worst_excess 0.0
  dict for {inst sinks} $below {
    set values [lmap iterm $sinks {dict get $latency $iterm}]
    if {![llength $values]} continue
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set delay [expr {[get_property [get_pins [$inst getName]/Y] arrival_max_rise] - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
    set excess [expr {$mean - $target - $delay / 2.0}]
    if {$excess > $worst_excess} {
      set worst $inst
      set worst_excess $excess
      set worst_line [format "%s: %d registers at %.1f ps, target %.1f ps, delay %.1f ps" [$inst getName] [llength $values] $mean $target $delay]
    }
  }
  if {$worst eq "NULL"} break
  puts "clock trim: $worst_line"
  set input [[$worst findITerm A] getNet]
  set output [[$worst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $worst
  odb::dbNet_destroy $output
  incr trimmed
}
puts "clock trim: $trimmed delay buffers removed"

# CLOCK GATE PADS
# The trim only takes delay out. A clock gate whose registers stay more than 12 ps ahead of the
# mean gets a BUFx4 in front of its clock pin, up to three. On run F5's placement the gates of tag
# pipeline 0 were the earliest of the clock, and the pads took the skew at SS from 77 to 60 ps.
set pad_master [$db findMaster BUFx4_ASAP7_75t_SL]
set padded 0
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  set latency [dict create]
  foreach iterm [pfe_clock_sinks clk] {
    dict set latency $iterm [pfe_latency $iterm arrival_max_rise $half]
  }
  set target [expr {[tcl::mathop::+ {*}[dict values $latency]] / [dict size $latency]}]
  set count 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set clock_pin [$gate findITerm CLK]
    if {[lindex [pfe_clock_source [$clock_pin getNet]] 0] ne "clk"} continue
    set values [lmap iterm [pfe_net_sinks [[$gate findITerm GCLK] getNet]] {dict get $latency $iterm}]
    if {![llength $values] || [tcl::mathop::+ {*}$values] / [llength $values] > $target - 12.0} continue
    set net [$clock_pin getNet]
    set pad [odb::dbInst_create $block $pad_master "[$gate getName]_pad$pass"]
    $pad setLocation {*}[$gate getLocation]
    $pad setPlacementStatus PLACED
    set padded_net [odb::dbNet_create $block "[$gate getName]_pad$pass"]
    $padded_net setSigType CLOCK
    $clock_pin disconnect
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $padded_net
    $clock_pin connect $padded_net
    incr count
  }
  puts [format "clock pads: %d gates padded in pass %d, mean %.1f ps" $count $pass $target]
  incr padded $count
  if {!$count} break
}
estimate_parasitics -placement

# SPARE FLOP LEAVES
# Each spare flop joins the nearest leaf net of clk behind a clock gate within 20 um, else the
# nearest leaf net of clk of either kind, so that it draws clock power only while that gate is open and takes the
# leaf's arrival. A leaf is a clock buffer whose net drives register clock pins and nothing else;
# hclk and tck leaves are left out.
proc register_clock_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [$master getName]]}
}
proc clock_root {net} {
  global block
  set source [lindex [pfe_clock_source $net] 0]
  set inst [$block findInst $source]
  if {$inst eq "NULL"} {
    return [list $source 0]
  }
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return [list $source 0]
  }
  list [lindex [pfe_clock_source [[$inst findITerm CLK] getNet]] 0] 1
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set registers 0
  set other 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[register_clock_pin $iterm]} {
      incr registers
    } else {
      incr other
    }
  }
  if {!$registers || $other} continue
  lassign [clock_root $net] root gated
  if {$root ne "clk"} continue
  lassign [$inst getLocation] x y
  lappend leaves [list $net $x $y $gated]
}
if {![llength $leaves]} {
  puts "check: FAIL no leaf net of clk found for the spare flops"
  exit 1
}
set reach [expr {20 * $dbu}]
set gated_joins 0
set longest 0
foreach flop $spare_flops {
  lassign [$flop getLocation] fx fy
  set best_gated {}
  set best_any {}
  foreach leaf $leaves {
    lassign $leaf net x y gated
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {[across_macro $x $y $fx $fy]} continue
    if {$gated && $distance <= $reach && (![llength $best_gated] || $distance < [lindex $best_gated 1])} {
      set best_gated [list $net $distance]
    }
    if {![llength $best_any] || $distance < [lindex $best_any 1]} {
      set best_any [list $net $distance]
    }
  }
  set best [expr {[llength $best_gated] ? $best_gated : $best_any}]
  if {![llength $best]} {
    puts "check: FAIL no leaf net of clk for [$flop getName]"
    exit 1
  }
  [$flop findITerm CLK] connect [lindex $best 0]
  if {[llength $best_gated]} {
    incr gated_joins
  }
  set longest [expr {max($longest, [lindex $best 1])}]
}
puts [format "spare flops: %d hung on leaves, %d behind a clock gate, at most %.1f um from the leaf buffer" \
  [llength $spare_flops] $gated_joins [expr {double($longest) / $dbu}]]
estimate_parasitics -placement

# SRAM CLOCK TREE
# The macros get three trees of their own: the tag row in the north, the training pair in the
# south-west corner and the dead-block macros in the south-east corner. In each, a BUFx12f at the
# group's centre drives one BUFx4 beside each macro's clock pin, so the long wires carry only small
# buffer inputs and each macro's 25 fF sits at the end of a short wire. Each BUFx12f is fed from the
# clk port's buffer or from a root buffer beside the clk root, through a chain of BUFx4 sized so
# that the group's pins are clocked PFE_SRAM_OFFSET_PS ahead of the clk flops within 40 um of them,
# on average at FF. The macro inputs then meet their 50 ps hold with few buffers, and the read data
# gains as much for setup. The tree builder cannot run twice in one session (CTS-0065), so these
# buffers are placed here.
set offset $::env(PFE_SRAM_OFFSET_PS)
set chain_master [$db findMaster BUFx4_ASAP7_75t_L]
set head_master [$db findMaster BUFx12f_ASAP7_75t_L]

proc min_arrival {iterm} {
  get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_min_rise
}

# The macro trees hang on a root buffer of their own beside the builder's root. On the builder's
# root they would slow every clock gate below it: in a trial the gated branches of tag pipeline 1
# ended 40 ps after the mean that the delay buffer trim had left them at.
set root NULL
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} {
    set root [$iterm getInst]
  }
}
if {$root eq "NULL"} {
  puts "check: FAIL no root buffer of the clk tree found"
  exit 1
}
set sram_root [odb::dbInst_create $block $head_master sram_clock_root]
$sram_root setLocation {*}[$root getLocation]
$sram_root setPlacementStatus PLACED
[$sram_root findITerm A] connect [[$root findITerm A] getNet]
set trunk [odb::dbNet_create $block sram_clock_trunk]
$trunk setSigType CLOCK
[$sram_root findITerm Y] connect $trunk

# PORT BUFFER
# The clk port is driven by the constraints' BUFx2, which would otherwise drive the 95 um wire to
# the tree's root buffers at the core's centre. A BUFx24 beside the port drives it instead.
set port_net [[$block findBTerm clk] getNet]
set port_box [[$block findBTerm clk] getBBox]
set port_buffer [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_L] clk_port_buffer]
$port_buffer setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[[$block getCoreArea] yMin] + 270}]
$port_buffer setPlacementStatus PLACED
set port_loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set root_net [odb::dbNet_create $block clk_root]
$root_net setSigType CLOCK
foreach iterm $port_loads {
  $iterm disconnect
  $iterm connect $root_net
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $root_net

# A second buffer at the port can feed the macro trees of the south groups, which lie near the
# port and far from the core's centre, without loading the tree's own wire.
lassign [$port_buffer getLocation] port_x port_y
set port_root [odb::dbInst_create $block $head_master sram_clock_port]
$port_root setLocation [expr {$port_x + 4 * $dbu}] $port_y
$port_root setPlacementStatus PLACED
set port_trunk [odb::dbNet_create $block sram_clock_port_trunk]
$port_trunk setSigType CLOCK
[$port_root findITerm A] connect $port_net
[$port_root findITerm Y] connect $port_trunk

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

# The chain of one group, rebuilt with the given source and number of stages beside its BUFx12f,
# so that the source keeps driving the long wire and every stage adds the same short hop.
proc set_stages {group source count} {
  global block chain_master sources
  set head [$block findInst sram_clock_${group}_head]
  lassign [$head getLocation] head_x head_y
  [$head findITerm A] disconnect
  for {set k 0} {[set inst [$block findInst sram_clock_${group}_stage_$k]] ne "NULL"} {incr k} {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set input [dict get $sources $source]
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

# Each source and chain length from none to eight stages is measured for every group at once, and
# each group keeps the choice that comes nearest the offset. A stage's delay depends on where the
# source's wire ends and how the head is driven, so it is measured rather than assumed: in run F2 a
# stepwise search from a fixed stage delay left the south-east group 4.7 ps ahead instead of 40.
set sources [dict create centre $trunk port $port_trunk]
set measured [dict create]
foreach source {centre port} {
  for {set count 0} {$count <= 8} {incr count} {
    dict for {group members} $groups {
      set_stages $group $source $count
    }
    estimate_parasitics -placement
    dict for {group members} $groups {
      dict set measured $group "$source $count" [mean_offset $group]
    }
  }
}
dict for {group members} $groups {
  set best ""
  dict for {choice value} [dict get $measured $group] {
    if {$best eq "" || abs($value - $offset) < abs([dict get $measured $group $best] - $offset)} {
      set best $choice
    }
  }
  set_stages $group {*}$best
  puts "sram clock $group: mean offset at FF by source and chain length [lmap {choice value} [dict get $measured $group] {format %s:%.1f [join $choice :] $value}]"
  dict set measured $group chosen $best
}
set used [lsort -unique [lmap group [dict keys $groups] {lindex [dict get $measured $group chosen] 0}]]
foreach {source buffer} [list centre $sram_root port $port_root] {
  if {$source ni $used} {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}
estimate_parasitics -placement
dict for {group members} $groups {
  lassign [dict get $measured $group chosen] source count
  puts [format "sram clock %s: from the %s with %d chain stages, mean offset %.1f ps at FF" \
    $group $source $count [mean_offset $group]]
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
# clock is left alone: its limit is far away. A register with no leaf that near gets a BUFx4 pad in
# front of its clock pin instead: one level above the leaves, the two such BIST registers of the
# tree stage on release 1.1's second RTL were the earliest of the clock, 289.0 and 294.2 ps at SS
# against 304.9 ps for the next, which set the skew at 62.0 ps.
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
set trunk_padded 0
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
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set pad [odb::dbInst_create $block $pad_master "[$inst getName]_clock_pad"]
    $pad setLocation {*}[$inst getLocation]
    $pad setPlacementStatus PLACED
    set padded_net [odb::dbNet_create $block "[$inst getName]_clock_pad"]
    $padded_net setSigType CLOCK
    $iterm disconnect
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $padded_net
    $iterm connect $padded_net
    puts [format "clock: %s stays on trunk net %s behind a pad, the nearest leaf driver is %.1f um away" \
      [$inst getName] [$net getName] [expr {double($best_distance) / $dbu}]]
    incr trunk_padded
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
  [list cts_gate_copies $gate_copies cts_delay_buffers_trimmed $trimmed cts_gate_pads $padded cts_trunk_sinks_moved $trunk_moved cts_trunk_sinks_padded $trunk_padded cts_seconds [expr {[clock seconds] - $stage_start}]]]
pfe_write_db 4_cts.odb
