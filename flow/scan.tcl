source $::env(PFE_FLOW)/settings.tcl

pfe_read_db 3_spares.odb
pfe_read_sdc $::env(PFE_SDC)
pfe_set_parasitics
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(PFE_CHAINS)
set scan_master SDFHx1_ASAP7_75t_L
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_buffer {inst} {
  string match BUFx*_ASAP7_75t_* [[$inst getMaster] getName]
}

# The port that clocks a register: back through buffers, inverters and clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc new_net {name} {
  odb::dbNet_create $::block $name
}

proc new_inst {master name x y} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The net that reaches an input port's loads, behind a buffer at the port.
proc input_net {port} {
  set bterm [$::block findBTerm $port]
  set net [$bterm getNet]
  set loads [loads_of $net]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set box [$bterm getBBox]
  set buffer [new_inst $::buffer_master scan_port_$port [$box xMin] [$box yMin]]
  set inner [new_net ${port}_buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  return $inner
}

# Drive an output port from a net, through the buffer that drives the port.
proc drive_port {port net} {
  set bterm [$::block findBTerm $port]
  set port_net [$bterm getNet]
  set driver [driver_of $port_net]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $net
    return
  }
  if {$driver ne "NULL"} {
    $driver disconnect
  }
  set box [$bterm getBBox]
  set buffer [new_inst $::buffer_master scan_port_$port [$box xMin] [$box yMin]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
}

# SCAN FLOPS
# Synthesis made every chained flop an SDFHx1 and kept the TAP, the reset synchronizers and the
# first synchronizer stages on other cells, so the chains take exactly the SDFHx1 cells.
set flops {}
set domains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_master} continue
  set domain [clock_port [$inst findITerm CLK]]
  if {$domain ni {clk hclk}} {
    puts "check: FAIL scan flop [$inst getName] is clocked from '$domain', not clk or hclk"
    exit 1
  }
  lassign [center $inst] x y
  lappend flops [list $inst $x $y $domain]
  dict incr domains $domain
}
set total [llength $flops]
puts "scan: $total flops, by clock: $domains"

# CHAINS BY LOCATION
# The flops are cut into horizontal bands of equal count, one chain each, from south to north as
# the scan pins on the west edge. A chain runs east along the lower half of its band and back west
# along the upper half, so both its ends lie near the west edge. The hclk flops of a band sit in
# the middle of its chain, between the two halves of its clk flops. Both ends are then on clk, as
# scan_in and scan_out are timed against it, and a chain crosses clocks at most twice.
set flops [lsort -integer -index 2 $flops]
set chains {}
set start 0
for {set c 0} {$c < $chain_count} {incr c} {
  set size [expr {$total / $chain_count + ($c < $total % $chain_count ? 1 : 0)}]
  set band [lrange $flops $start [expr {$start + $size - 1}]]
  incr start $size
  set half [expr {$size / 2}]
  set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set inward [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  set main {}
  set fabric {}
  foreach flop [concat $outward $inward] {
    if {[lindex $flop 3] eq "clk"} {
      lappend main $flop
    } else {
      lappend fabric $flop
    }
  }
  if {![llength $main]} {
    puts "check: FAIL chain $c holds no clk flop, so it would end on hclk"
    exit 1
  }
  set middle [expr {[llength $main] / 2}]
  lappend chains [concat [lrange $main 0 [expr {$middle - 1}]] $fabric [lrange $main $middle end]]
}

# STITCH
set scan_enable [input_net scan_en]
set latches 0
set handle [open $reports/scan_chains.txt w]
puts $handle "chain length crossings first last"
for {set c 0} {$c < $chain_count} {incr c} {
  set chain [lindex $chains $c]
  set net [input_net "scan_in\[$c\]"]
  set previous {}
  set crossings 0
  set position 0
  foreach flop $chain {
    lassign $flop inst x y domain
    if {[llength $previous] && [lindex $previous 3] ne $domain} {
      # Lockup latch on the launching clock, open while that clock is low, so the capturing
      # flop of the other clock sees the bit half a cycle later.
      set launch [lindex $previous 0]
      lassign [center $launch] lx ly
      set latch [new_inst $latch_master scan_lockup_${c}_$crossings $lx $ly]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set net [new_net scan_lockup_${c}_${crossings}_q]
      [$latch findITerm Q] connect $net
      incr crossings
      incr latches
    }
    foreach pin {SI SE} {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
    [$inst findITerm SI] connect $net
    [$inst findITerm SE] connect $scan_enable
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [new_net scan_chain_${c}_${position}_qn]
      $output connect $net
    }
    set previous $flop
    incr position
  }
  drive_port "scan_out\[$c\]" $net
  puts $handle [format "%d %d %d %s %s" $c [llength $chain] $crossings \
    [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
}

# SCAN-ENABLE GROUPS
# The flops' scan-enable pins are cut by location into groups of at most se_group_size, each
# driven by a BUFx4f at its centre, and repair below buffers scan_en into those drivers. Left to
# repair alone, the net became BUFx24 leaves of 60 to 90 flops whose routed wires broke the slew
# limit at their far pins (design review K9).
set se_group_size 24
set se_master [$db findMaster BUFx4f_ASAP7_75t_L]
set se_loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $scan_master} {
    lassign [center [$iterm getInst]] x y
    lappend se_loads [list $iterm $x $y]
  }
}
set se_nets [dict create [$scan_enable getName] 1]
set se_groups 0
foreach group [pfe_split_groups $se_loads $se_group_size] {
  set xs [lmap entry $group {lindex $entry 1}]
  set ys [lmap entry $group {lindex $entry 2}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $group]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $group]}]
  set driver [new_inst $se_master scan_en_group_$se_groups $x $y]
  set net [new_net scan_en_group_${se_groups}_net]
  [$driver findITerm A] connect $scan_enable
  [$driver findITerm Y] connect $net
  foreach entry $group {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $net
  }
  dict set se_nets [$net getName] 1
  incr se_groups
}
puts [format "scan: %d scan-enable pins in %d groups of at most %d" [llength $se_loads] $se_groups $se_group_size]

# Buffers and tie cells left without loads by the stitch are removed, spare cells aside.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match TIE* $master]} continue
    if {[$inst isDoNotTouch]} continue
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net eq "NULL" || (![llength [loads_of $net]] && ![llength [$net getBTerms]])} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL" && ![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
}

# CHAIN CHECKS
set lengths {}
foreach chain $chains {
  lappend lengths [llength $chain]
}
set mean [expr {double($total) / $chain_count}]
set spread 0.0
foreach length $lengths {
  set spread [expr {max($spread, abs($length - $mean) / $mean)}]
}
puts $handle [format "flops %d chains %d mean %.2f spread %.4f latches %d" $total $chain_count $mean $spread $latches]
close $handle
if {$spread > 0.02} {
  puts "check: FAIL chain lengths $lengths stray more than 2% from the mean $mean"
  exit 1
}
set unchained 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_master} continue
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || ![dict exists $se_nets [$net getName]]} {
    incr unchained
  }
}
if {$unchained} {
  puts "check: FAIL $unchained scan flops are left out of the chains"
  exit 1
}
puts [format "check: pass %d chains of %s flops, %.2f%% from the mean at most, %d lockup latches" \
  $chain_count [lsort -unique -integer $lengths] [expr {100.0 * $spread}] $latches]

# REPAIR
# scan_en now reaches every flop and gets its buffer tree here.
pfe_free_cases $::env(PFE_SDC)
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
pfe_hold_cases $::env(PFE_SDC)
pfe_write_db 3_scan.odb
write_def $build/3_scan.def
