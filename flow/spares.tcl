source $::env(PFE_FLOW)/settings.tcl

pfe_read_db 3_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# GROUPS
# A full group sits on each point of a triangular lattice and a logic group, without flops, clock
# gate or tie-high, halfway between two lattice points of a row where the logic is dense.
set pitch_um 30.0
set shift_um 12.0
set edge_um 14.0
set reach_um 20.0
set cover_um 17.5
set dense_fraction 0.35
set full_group {
  flop SDFHx1 2 nand NAND2x1 2 nor NOR2x1 2 xor XOR2x2 1 xnor XNOR2x2 1 inv INVx1 2
  ao AO21x1 1 oa OA21x2 1 mux AO22x1 1 delay BUFx2 2 buf BUFx4f 1 icg ICGx1 1 tiehi TIEHIx1 1
}
set logic_group {
  nand NAND2x1 2 nor NOR2x1 2 xor XOR2x2 1 xnor XNOR2x2 1 inv INVx1 2
  ao AO21x1 1 oa OA21x2 1 mux AO22x1 1 delay BUFx2 2 buf BUFx4f 1
}
set inputs_per_tie 16

# KEEP-OUTS
# Macros with their halo, and the blockages of the floorplan.
set halo [expr {round(2.0 * $dbu)}]
set keepouts {}
set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {![string match TAPCELL* [$master getName]]} {
    lappend logic_cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [expr {[$master getWidth] * [$master getHeight]}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
}
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
set core [$block getCoreArea]

# DENSITY
# Cell area from global placement in square bins, summed over a window around each point.
set bin [expr {round(4.0 * $dbu)}]
set bin_area [dict create]
foreach cell $logic_cells {
  lassign $cell x y area
  dict incr bin_area "[expr {$x / $bin}],[expr {$y / $bin}]" $area
}

proc window_fraction {x y radius} {
  global bin bin_area
  set span [expr {int(ceil(double($radius) / $bin))}]
  set total 0.0
  for {set i -$span} {$i <= $span} {incr i} {
    for {set j -$span} {$j <= $span} {incr j} {
      set key "[expr {$x / $bin + $i}],[expr {$y / $bin + $j}]"
      if {[dict exists $bin_area $key]} {
        set total [expr {$total + [dict get $bin_area $key]}]
      }
    }
  }
  expr {$total / pow((2 * $span + 1) * $bin, 2)}
}

# The nearest logic cell decides whether a point serves any register or gate at all.
proc cells_within {x y radius} {
  global bin bin_area
  set span [expr {int(ceil(double($radius) / $bin))}]
  for {set i -$span} {$i <= $span} {incr i} {
    for {set j -$span} {$j <= $span} {incr j} {
      if {[dict exists $bin_area "[expr {$x / $bin + $i}],[expr {$y / $bin + $j}]"]} {
        return 1
      }
    }
  }
  return 0
}

# SITES
# A group takes three rows from the row nearest its point, and may move up to half a pitch to
# clear a keep-out. It is then placed on the site grid at the left edge of its box.
proc group_width {group} {
  global db
  set width 0
  foreach {kind cell count} $group {
    incr width [expr {$count * [[$db findMaster ${cell}_ASAP7_75t_L] getWidth]}]
  }
  expr {$width / 3 + [[$db findMaster SDFHx1_ASAP7_75t_L] getWidth]}
}

proc box_clear {lx ly ux uy} {
  global keepouts core
  if {$lx < [$core xMin] || $ly < [$core yMin] || $ux > [$core xMax] || $uy > [$core yMax]} {
    return 0
  }
  foreach box $keepouts {
    lassign $box klx kly kux kuy
    if {$lx < $kux && $ux > $klx && $ly < $kuy && $uy > $kly} {
      return 0
    }
  }
  return 1
}

proc find_site {x y width radius_um} {
  global rows row_height dbu core
  set best {}
  set best_distance [expr {$radius_um * $dbu}]
  set step [expr {round(($radius_um > 14.0 ? 1.0 : 0.5) * $dbu)}]
  set reach [expr {int($best_distance / $step)}]
  for {set i -$reach} {$i <= $reach} {incr i} {
    for {set j -$reach} {$j <= $reach} {incr j} {
      set px [expr {$x + $i * $step - $width / 2}]
      set py [expr {$y + $j * $step}]
      set distance [expr {hypot($i * $step, $j * $step)}]
      if {$distance >= $best_distance} continue
      set ry [expr {$py - ($py - [$core yMin]) % $row_height}]
      if {![dict exists $rows $ry]} continue
      foreach row [dict get $rows $ry] {
        lassign $row rx0 rx1 site
        if {$px < $rx0 || $px + $width > $rx1} continue
        set sx [expr {$rx0 + (($px - $rx0) / $site) * $site}]
        if {[box_clear $sx $ry [expr {$sx + $width}] [expr {$ry + 3 * $row_height}]]} {
          set best [list $sx $ry]
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# LATTICE
set pitch [expr {round($pitch_um * $dbu)}]
set row_pitch [expr {round($pitch_um * sqrt(3.0) / 2.0 * $dbu)}]
set reach [expr {round($reach_um * $dbu)}]
set points {}
set line 0
for {set y [expr {[$core yMin] + $row_pitch / 2}]} {$y < [$core yMax]} {incr y $row_pitch} {
  set shift [expr {($line % 2) * $pitch / 2}]
  for {set x [expr {[$core xMin] + $pitch / 4 + $shift}]} {$x < [$core xMax]} {incr x $pitch} {
    lappend points [list full $x $y]
    set mid [expr {$x + $pitch / 2}]
    if {$mid < [$core xMax] && [window_fraction $mid $y [expr {$pitch / 2}]] >= $dense_fraction} {
      lappend points [list logic $mid $y]
    }
  }
  incr line
}

# PLACE
# Every input of a group goes to one of its tie-low cells, the clock gate's clock too. Spare flops
# take their clock from clk, so that the tree reaches them, and the stitch connects their scan
# pins.
proc input_count {group} {
  global db
  set count 0
  foreach {kind cell copies} $group {
    foreach mterm [[$db findMaster ${cell}_ASAP7_75t_L] getMTerms] {
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
      if {$kind ne "flop" || [$mterm getName] ni {CLK SI SE}} {
        incr count $copies
      }
    }
  }
  return $count
}

proc place_group {type x y radius_um} {
  global block db dbu row_height full_group logic_group inputs_per_tie groups area handle
  set group [expr {$type eq "full" ? $full_group : $logic_group}]
  lappend group tielo TIELOx1 [expr {([input_count $group] + $inputs_per_tie - 1) / $inputs_per_tie}]
  set width [group_width $group]
  set site [find_site $x $y $width $radius_um]
  if {![llength $site]} {
    return {}
  }
  lassign $site left bottom
  set prefix [format "spare_g%03d" $groups]
  incr groups

  set cursor $left
  set level 0
  set insts {}
  set ties {}
  foreach {kind cell count} $group {
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master ${prefix}_$kind$k]
      if {$cursor + [$master getWidth] > $left + $width} {
        set cursor $left
        incr level
      }
      $inst setLocation $cursor [expr {$bottom + $level * $row_height}]
      $inst setPlacementStatus PLACED
      incr cursor [$master getWidth]
      incr area [expr {[$master getWidth] * [$master getHeight]}]
      puts $handle [format "%s %s %.3f %.3f" [$inst getName] $cell [expr {double([lindex [$inst getLocation] 0]) / $dbu}] \
        [expr {double([lindex [$inst getLocation] 1]) / $dbu}]]
      if {$kind eq "tielo"} {
        set net [odb::dbNet_create $block ${prefix}_tie$k]
        [$inst findITerm L] connect $net
        lappend ties $net
      }
      lappend insts [list $kind $inst]
    }
  }

  set tied 0
  foreach entry $insts {
    lassign $entry kind inst
    if {$kind eq "tielo"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$kind eq "flop" && $pin eq "CLK"} {
        $iterm connect [[$block findBTerm clk] getNet]
        continue
      }
      if {$kind eq "flop" && $pin in {SI SE}} continue
      $iterm connect [lindex $ties [expr {$tied / $inputs_per_tie}]]
      incr tied
    }
  }

  # Gates and ties keep their size and connections through every repair. Flops stay free, since
  # the tree builder stops on a register it may not touch.
  foreach entry $insts {
    lassign $entry kind inst
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  foreach net $ties {
    $net setDoNotTouch 1
  }
  list [expr {$left + $width / 2}] [expr {$bottom + 3 * $row_height / 2}]
}

set groups 0
set area 0
set handle [open $reports/spares_placed.txt w]
puts $handle "instance master x_um y_um"
set skipped_empty 0
set skipped_blocked 0
set full_centres {}
foreach point $points {
  lassign $point type x y
  if {![cells_within $x $y $reach]} {
    incr skipped_empty
    continue
  }
  set centre [place_group $type $x $y $shift_um]
  if {![llength $centre]} {
    incr skipped_blocked
  } elseif {$type eq "full"} {
    lappend full_centres $centre
  }
}

# EDGES
# A cell that the lattice leaves further than the cover distance from a full group, most often
# beside a macro whose lattice point had no free site, gets a full group of its own nearby.
proc nearest {x y centres} {
  set distance 1e12
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {min($distance, hypot($x - $cx, $y - $cy))}]
  }
  return $distance
}

# Global placement leaves some buffers over a macro or beyond the core, and legalization moves
# them to the nearest free row. They count from the edge of that keep-out, and those still in
# another keep-out there are left to the readiness check of the final layout.
proc legal_point {x y} {
  global keepouts core dbu
  set clear $dbu
  set x [expr {min(max($x, [$core xMin] + $clear), [$core xMax] - $clear)}]
  set y [expr {min(max($y, [$core yMin] + $clear), [$core yMax] - $clear)}]
  foreach pass {1 2} {
    foreach box $keepouts {
      lassign $box lx ly ux uy
      if {$x <= $lx || $x >= $ux || $y <= $ly || $y >= $uy} continue
      set moves [list [list [expr {$x - $lx}] [expr {$lx - $clear}] $y] [list [expr {$ux - $x}] [expr {$ux + $clear}] $y] \
        [list [expr {$y - $ly}] $x [expr {$ly - $clear}]] [list [expr {$uy - $y}] $x [expr {$uy + $clear}]]]
      set moves [lmap move [lsort -real -index 0 $moves] {
        lassign $move distance mx my
        if {$mx < [$core xMin] || $mx > [$core xMax] || $my < [$core yMin] || $my > [$core yMax]} continue
        set move
      }]
      lassign [lindex $moves 0] distance x y
    }
  }
  list $x $y
}

set cover [expr {round($cover_um * $dbu)}]
set margin [expr {round(0.5 * $dbu)}]
set stranded 0
set uncovered [lmap cell $logic_cells {
  lassign [legal_point {*}[lrange $cell 0 1]] x y
  if {![box_clear [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]]} {
    incr stranded
    continue
  }
  if {[nearest $x $y $full_centres] <= $cover} continue
  list $x $y
}]
set lattice_groups $groups
set unserved 0
while {[llength $uncovered]} {
  lassign [lindex $uncovered 0] x y
  set centre [place_group full $x $y $edge_um]
  if {![llength $centre]} {
    puts [format "spares: no free site within %.0f um of a cell at %.2f %.2f" $edge_um [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr unserved
    set uncovered [lrange $uncovered 1 end]
    continue
  }
  lappend full_centres $centre
  set uncovered [lmap cell [lrange $uncovered 1 end] {
    lassign $cell cx cy
    if {[nearest $cx $cy [list $centre]] <= $cover} continue
    set cell
  }]
}
close $handle

# COVERAGE
set worst 0.0
set beyond 0
set cell_area 0
foreach cell $logic_cells {
  lassign $cell x y cell_size
  incr cell_area $cell_size
  lassign [legal_point $x $y] x y
  set distance [nearest $x $y $full_centres]
  set worst [expr {max($worst, $distance)}]
  if {$distance > $cover} {
    incr beyond
  }
}
puts [format "spares: %d groups, %d from the lattice (%d points without logic in reach, %d without a free site), %d at edges" \
  $groups $lattice_groups $skipped_empty $skipped_blocked [expr {$groups - $lattice_groups}]]
puts [format "spares: %d full groups, nearest at most %.1f um from a placed cell, %d cells beyond %.1f um, %d without a free site in reach" \
  [llength $full_centres] [expr {$worst / $dbu}] $beyond $cover_um $unserved]
puts "spares: $stranded cells are left in a keep-out by global placement and count on the final layout only"
puts [format "spares: %.1f um2, %.2f%% of the %.0f um2 of placed cells" [expr {double($area) / $dbu / $dbu}] \
  [expr {100.0 * $area / $cell_area}] [expr {double($cell_area) / $dbu / $dbu}]]
if {$unserved} {
  puts "check: FAIL $unserved placed cells have no full spare group within $cover_um um"
  exit 1
}
puts "check: pass every placed cell outside the keep-outs has a full spare group within $cover_um um"

pfe_write_db 3_spares.odb
