source $::env(PFE_FLOW)/settings.tcl
set_thread_count $::env(PFE_BACKEND_THREADS)
set handoff $build/handoff
file mkdir $handoff
set view $::env(PFE_VIEW)

# The signed-off database is the Vt recovery's, which follows the last ECO round.
read_db $build/6_vt.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

proc read_text {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {file text} {
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
}

# LAYOUT
if {$view eq "layout"} {
  write_def $build/6_final.def

  # The platform's KLayout technology with every LEF the database was built from. The paths are
  # absolute because KLayout resolves relative ones from the DEF's folder.
  set lefs [list $tech_lef {*}$cell_lefs $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
              $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef {*}$macro_lefs]
  set technology [read_text $platform/KLayout/asap7.lyt]
  set technology [regsub {<lef-files>.*</lef-files>} $technology [join [lmap lef $lefs {string cat <lef-files> [file normalize $lef] </lef-files>}] ""]]
  write_text $build/klayout.lyt $technology\n

  # The fakeram macros have no layout in the kit, so their cells stay empty in the GDS.
  set cell_gds [lmap flavor {L SL R} {string cat $platform/gds/asap7sc7p5t_28_ ${flavor} _220121a.gds}]
  set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
  if {[catch {exec klayout -zz -rd design_name=$top -rd in_def=$build/6_final.def -rd in_files=[join $cell_gds " "] \
                -rd seal_file= -rd out_file=$build/6_final.gds -rd tech_file=$build/klayout.lyt -rd layer_map= \
                -r $::env(FLOW_HOME)/util/def2stream.py >& $build/logs/6_gds.log} message]} {
    puts "check: FAIL the GDS was not written: $message"
    exit 1
  }
  file copy -force $build/6_final.gds $handoff/$top.gds

  # NETLISTS
  # Integration and the own simulations read the netlist without taps, fill and decap. LVS reads
  # the one with every cell.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $handoff/$top.v
  write_verilog $handoff/${top}_physical.v

  # ABSTRACT
  # The grid made pins of the M9 straps only. The M8 straps join the supply pins in this session,
  # which writes no database, so that the SoC grid can land on either layer. M1 to M7 are
  # obstructed over the whole block, and M8 and M9 carry nothing but the straps.
  set supply_shapes {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ni {POWER GROUND}} continue
    set pin [lindex [$bterm getBPins] 0]
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8" || [$box getWireShapeType] ne "STRIPE"} continue
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    foreach box [$pin getBoxes] {
      dict incr supply_shapes "[$bterm getName] [[$box getTechLayer] getName]"
    }
  }
  write_abstract_lef -bloat_occupied_layers $handoff/$top.lef

  set obstruction "  OBS\n"
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    append obstruction "    LAYER $layer ;\n     RECT  [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] ;\n"
  }
  append obstruction "  END\n"
  set abstract [read_text $handoff/$top.lef]
  if {![regsub {\n  OBS\n.*?\n  END\n} $abstract "\n$obstruction" abstract]} {
    puts "check: FAIL the abstract has no obstruction section to replace"
    exit 1
  }
  write_text $handoff/$top.lef $abstract

  foreach key {{VDD M8} {VDD M9} {VSS M8} {VSS M9}} use {POWER POWER GROUND GROUND} {
    lassign $key name layer
    if {![dict exists $supply_shapes $key]} {
      puts "check: FAIL pin $name of the abstract has no $layer straps"
      exit 1
    }
    if {![regexp "PIN $name\n    DIRECTION INOUT ;\n    USE $use ;" $abstract]} {
      puts "check: FAIL pin $name of the abstract is not USE $use"
      exit 1
    }
  }
  set obstructed [lsort [lmap {line layer} [regexp -all -inline -line {^    LAYER (\S+) ;$} [lindex [regexp -inline {\n  OBS\n.*?\n  END\n} $abstract] 0]] {set layer}]]
  if {$obstructed ne [lsort {M1 M2 M3 M4 M5 M6 M7}]} {
    puts "check: FAIL the abstract obstructs $obstructed, not M1 to M7"
    exit 1
  }
  puts "check: pass abstract with VDD and VSS on [expr {[dict get $supply_shapes {VDD M8}] + [dict get $supply_shapes {VSS M8}]}] M8 and [expr {[dict get $supply_shapes {VDD M9}] + [dict get $supply_shapes {VSS M9}]}] M9 straps, M1 to M7 obstructed"

  # PIN ORDER
  # Each edge from its low end, as the neighbors see it: west and east from south to north, south
  # and north from west to east.
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$die xMin]} {
      set side west
      set position $y
    } elseif {[$box xMax] >= [$die xMax]} {
      set side east
      set position $y
    } elseif {[$box yMin] <= [$die yMin]} {
      set side south
      set position $x
    } else {
      set side north
      set position $x
    }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    lappend pins [list $side $position [$bterm getName] $layer $x $y]
  }
  set lines [list "side index pin layer x_um y_um"]
  set edges {}
  foreach side {west east south north} {
    set index 0
    foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $side]] {
      lassign $pin side position name layer x y
      lappend lines "$side $index $name $layer [um $x] [um $y]"
      dict lappend edges $side [list $name $x]
      incr index
    }
  }
  write_text $handoff/${top}_pins.txt [join $lines \n]\n

  # The GPU buses must reach the north edge in the order the neighbors use on the south edge,
  # read-return bits 0 to 255 then sideband bits 0 to 31 from west to east, each output straight
  # above its input.
  foreach side {south north} direction {in out} {
    set expected {}
    foreach bus {rd sb} width {256 32} {
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend expected "gpu_${bus}_$direction\[$bit\]"
      }
    }
    set found {}
    foreach pin [dict get $edges $side] {
      lassign $pin name x
      if {[string match gpu_* $name]} {
        lappend found $name
        set feed_x([string map {_in\[ \[ _out\[ \[} $name],$side) $x
      }
    }
    if {$found ne $expected} {
      puts "check: FAIL the GPU pins on the $side edge are not in the neighbors' order"
      exit 1
    }
  }
  foreach name [lmap pin [dict get $edges south] {lindex $pin 0}] {
    if {![string match gpu_* $name]} continue
    set bit [string map {_in\[ \[} $name]
    if {$feed_x($bit,south) != $feed_x($bit,north)} {
      puts "check: FAIL $name and its output are [um [expr {abs($feed_x($bit,south) - $feed_x($bit,north))}]] um apart in x"
      exit 1
    }
  }
  puts "check: pass pin order of [llength $pins] pins, 288 GPU bits in the neighbors' order on both edges"

  # SCAN CHAINS
  # Each chain is traced in the final netlist from its scan_in port, across the buffers and delay
  # cells that repair put on the links, to its scan_out port. Every SDFH flop passes its bit on
  # inverted through QN.
  proc next_in_chain {net} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
      set pending [lassign $pending item]
      lassign $item net inverted
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found [list port $bterm $inverted]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
          lappend found [list flop $inst [expr {!$inverted}]]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
          lappend found [list lockup $inst $inverted]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]]
        }
      }
    }
    return $found
  }

  # The port that clocks a register, back through buffers, inverters and clock gates.
  proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
      if {[llength [$net getBTerms]]} {
        return [[lindex [$net getBTerms] 0] getName]
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} break
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set net [[$driver findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV)} $master]} {
        set net [[$driver findITerm A] getNet]
      } else {
        break
      }
    }
    return unknown
  }

  set stitched {}
  foreach line [split [read_text $reports/scan_chains.txt] \n] {
    if {[regexp {^(\d+) (\d+) (\d+) } $line -> chain length crossings]} {
      dict set stitched $chain [list $length $crossings]
    }
  }
  set summary [list "chain scan_in scan_out length lockup_latches inverted"]
  set order [list "chain position kind instance clock"]
  set traced 0
  foreach chain [lsort -integer [dict keys $stitched]] {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set inverted 0
    set length 0
    set latches 0
    set position 0
    while {1} {
      set next [next_in_chain $net]
      if {[llength $next] != 1} {
        puts "check: FAIL chain $chain forks or breaks after $length flops: [llength $next] next elements"
        exit 1
      }
      lassign [lindex $next 0] kind object flip
      set inverted [expr {$inverted ^ $flip}]
      if {$kind eq "port"} {
        set scan_out [$object getName]
        break
      }
      set name [string map {\\ {}} [$object getName]]
      set clock [clock_port $object]
      if {$clock eq "unknown"} {
        puts "check: FAIL the clock of $name in chain $chain leads to no port"
        exit 1
      }
      lappend order "$chain $position $kind $name $clock"
      incr position
      if {$kind eq "flop"} {
        incr length
        set net [[$object findITerm QN] getNet]
      } else {
        incr latches
        set net [[$object findITerm Q] getNet]
      }
      if {$position > 100000} {
        puts "check: FAIL chain $chain does not end"
        exit 1
      }
    }
    if {$scan_out ne "scan_out\[$chain\]"} {
      puts "check: FAIL chain $chain ends on $scan_out"
      exit 1
    }
    if {[list $length $latches] ne [dict get $stitched $chain]} {
      lassign [dict get $stitched $chain] stitched_length stitched_latches
      puts "check: FAIL chain $chain has $length flops and $latches lockup latches, the stitch report $stitched_length and $stitched_latches"
      exit 1
    }
    lappend summary "$chain scan_in\[$chain\] $scan_out $length $latches [expr {$inverted ? "yes" : "no"}]"
    incr traced $length
  }
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  if {$traced != $scan_flops} {
    puts "check: FAIL the chains hold $traced of $scan_flops scan flops"
    exit 1
  }
  write_text $handoff/${top}_scan_chains.txt "[join $summary \n]\n\n[join $order \n]\n"
  puts "check: pass [dict size $stitched] chains traced from scan_in to scan_out, $traced flops"

  # PICTURES
  save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build/final.png

  # The clock tree's cells and edges, drawn by scripts/clock_picture.py: each buffer and clock
  # gate of clk with a line from its driver, the registers as dots and the spare groups as boxes.
  set shapes [list "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend shapes "macro [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
  }
  set pending [list [[$block findBTerm clk] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      set box [[$block findBTerm clk] getBBox]
    } else {
      set box [$driver getBBox]
    }
    set from "[um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set box [$inst getBBox]
      set at "[um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend shapes "buffer $at $from"
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend shapes "gate $at $from"
          lappend pending [[$inst findITerm GCLK] getNet]
        }
      } elseif {![[$inst getMaster] isBlock]} {
        lappend shapes "register $at $at"
      }
    }
  }
  # Each spare group as the box around its cells.
  set spare_boxes [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $spare_boxes $group]} {
      lassign [dict get $spare_boxes $group] lx ly ux uy
      set corners [list [expr {min($lx, [$box xMin])}] [expr {min($ly, [$box yMin])}] \
        [expr {max($ux, [$box xMax])}] [expr {max($uy, [$box yMax])}]]
    }
    dict set spare_boxes $group $corners
  }
  dict for {group corners} $spare_boxes {
    lappend shapes "spare [join [lmap value $corners {um $value}]]"
  }
  write_text $build/reports/clock_tree_shapes.txt "[join $shapes \n]\n"
  puts "check: pass layout views written"
}

# TIMING VIEWS
# One corner a session: with several loaded, every view would get the slow corner's clock to
# output. The Liberty view is written from the constraints without their driving cell, which
# would otherwise be counted into every arc.
if {$view eq "corner"} {
  set corner $::env(PFE_VIEW_CORNER)
  set stem [dict get {slow SS typical TT fast FF} $corner]
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT SLVT RVT} {
    foreach group [list AO_${vt}_${stem}_nldm_211120.lib.gz INVBUF_${vt}_${stem}_nldm_220122.lib.gz \
                     OA_${vt}_${stem}_nldm_211120.lib.gz SIMPLE_${vt}_${stem}_nldm_211120.lib.gz \
                     SEQ_${vt}_${stem}_nldm_220123.lib] {
      read_liberty $lib_dir/asap7sc7p5t_$group
    }
  }
  foreach macro $::env(PFE_MACROS) {
    read_liberty $lib_dir/$macro.lib
  }

  # EXTRACTION
  # The kit has one set of extraction rules, so the three SPEF files are alike.
  define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $handoff/${top}_$corner.spef
  read_spef $handoff/${top}_$corner.spef

  # The port budgets count from the mean clock arrival, which the constraints compute as they are
  # read, so they are read once the parasitics are in.
  set constraints [regsub -all -line {^set_driving_cell .*$} [read_text $::env(PFE_SDC)] ""]
  write_text $build/views_$corner.sdc $constraints
  set ::clock_tree_built 1
  pfe_read_sdc $build/views_$corner.sdc

  # SRAM ARCS
  # The kit has a typical view only for the fakeram macros. At SS and FF it stands in for the
  # corner, so an arc of the model that passes through a macro is an estimate there.
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [string map {\\ {}} [$inst getName]]
    }
  }
  set macro_pins [get_pins -of_objects [get_cells $macros]]
  set macro_inputs [get_pins -quiet -of_objects [get_cells $macros] -filter "direction == input && is_clock == 0"]
  set macro_outputs [get_pins -quiet -of_objects [get_cells $macros] -filter "direction == output"]
  set arcs {}
  foreach path [find_timing_paths -from [all_inputs] -to $macro_inputs -unconstrained -path_delay min_max -group_path_count 10000 -endpoint_path_count 1] {
    dict set arcs [get_full_name [get_property $path startpoint]] 1
  }
  foreach path [find_timing_paths -through $macro_outputs -to [all_outputs] -unconstrained -path_delay min_max -group_path_count 10000 -endpoint_path_count 1] {
    dict set arcs [get_full_name [get_property $path endpoint]] 1
  }
  set through [lsort [dict keys $arcs]]

  write_timing_model -library_name ${top}_$corner $handoff/${top}_$corner.lib
  if {![llength $through]} {
    set note "No port arc passes through an SRAM macro."
  } elseif {$corner eq "typical"} {
    set note "The arcs of ports [join $through {, }] pass through an SRAM macro, whose typical view belongs to this corner."
  } else {
    set note "Estimate: the arcs of ports [join $through {, }] pass through an SRAM macro, whose typical-only view stands in at this corner."
  }
  set model [read_text $handoff/${top}_$corner.lib]
  if {![regsub {\n  comment +: "";} $model "\n  comment : \"$note\";" model]} {
    puts "check: FAIL the $corner Liberty view has no comment attribute to fill"
    exit 1
  }
  write_text $handoff/${top}_$corner.lib $model
  puts "note: $corner Liberty view: $note"
  puts "check: pass $corner views written"
}

# CONSTRAINTS
# Each mode's constraints as the tool reads them once the tree is built, so that the hand-off file
# sources no script. The reference pins of the port delays are chosen with the slow corner's
# parasitics read.
if {$view eq "mode"} {
  pfe_read_libraries
  set spef $handoff/${top}_slow.spef
  if {![file exists $spef]} {
    puts "check: FAIL $spef is missing; the corner views come first"
    exit 1
  }
  read_spef $spef
  set ::clock_tree_built 1
  pfe_read_sdc $::env(PFE_MODE_SDC)
  set written $handoff/[file tail $::env(PFE_MODE_SDC)]
  write_sdc -no_timestamp $written

  # write_sdc leaves out the units, which the kit's Liberty sets to ps and fF. The line makes a
  # reader with other units warn instead of scaling every figure by 1000.
  set constraints [read_text $written]
  if {![regsub -line {^current_design .*$} $constraints "&\nset_units -time ps -capacitance fF" constraints]} {
    puts "check: FAIL $written names no current design"
    exit 1
  }
  write_text $written $constraints
  puts "check: pass [file tail $written] written"
}
