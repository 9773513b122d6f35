# VT RECOVERY
# After the ECO rounds and the slew ECO, LVT cells with setup slack to spare take their RVT
# twins. A twin has the same outline and pins, so no cell moves and no wire changes; only the
# masters and the GDS's implant layers do. In the workload window an RVT cell switches with less internal energy than
# its LVT twin (the scan flop's clock pin about 4% less at the slew of the leaves) and leaks less,
# and it is slower. The clock network keeps its cells: its buffers, trim buffers and clock gates
# set the insertion delay and the skew. A register's clock pin loads its leaf net 3% less in RVT
# (0.448 against 0.462 fF for SDFHx1 at SS), a fraction of a picosecond on a leaf net.
#
# Steps, each a session of its own: extract, the parasitics of 6_slew.odb (extraction drops the
# router's patches from the database in memory); swap, on that extraction, the recovery and the
# spare cells' supply connection, written as 6_vt.odb, which the GDS, the hand-off views and
# sign-off read.
#
# The swap is judged with every case analysis of the constraints lifted, as the ECO's hold repair
# is, so that the paths of func, capture and bist are all timed at once, and the scan paths too.
# A cell is a candidate if every one of its pins has a setup slack above the threshold at SS. All
# candidates are swapped at once; then, round by round, a swapped cell goes back to LVT if one of
# its pins is under the setup margin, if it is a register and one of its data inputs is under the
# hold margin at SS or FF, or if a pin that it drives is over the slew share, until a round sends
# none back. Every endpoint under a margin afterwards must have been under it before the swap and
# be no worse, and no pin may be over a slew or capacitance limit that was not. PFE_VT_ROUNDS sets
# the number of rounds (0 keeps every candidate in RVT, which the checks must then reject).
source $::env(PFE_FLOW)/corners.tcl
source $::env(PFE_FLOW)/rvt.tcl

set step $::env(PFE_VT_STEP)
set input 6_slew.odb
set output 6_vt.odb
set spef $build/6_slew.spef
# Setup slack a candidate must have on every pin, and the margins that the result keeps.
set threshold_ps 45.0
set setup_margin_ps 30.0
set hold_margin_ps 4.0
# A swapped driver's pins stay under this share of their slew limit, as the ECO's slew repair
# leaves them (20% margin in its second round).
set slew_share 0.8
set rounds_max [expr {[info exists ::env(PFE_VT_ROUNDS)] ? $::env(PFE_VT_ROUNDS) : 40}]

pfe_read_db_corners $input
pfe_read_rvt_lef
set block [ord::get_db_block]
set stage_start [clock seconds]
set figures {}

if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  exit 0
}

set ::clock_tree_built 1
pfe_read_sdc $::env(PFE_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
# The port budgets count from the mean clock arrival, so the constraints are read again once the
# parasitics are in.
pfe_read_sdc $::env(PFE_SDC)
pfe_free_cases $::env(PFE_SDC)

proc worst {corner min_max} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]
}

proc timing_figures {prefix} {
  list ${prefix}_setup_wns_ps [format %.1f [worst slow max]] \
    ${prefix}_hold_wns_slow_ps [format %.1f [worst slow min]] \
    ${prefix}_hold_wns_fast_ps [format %.1f [worst fast min]] \
    ${prefix}_slew_violations [sta::max_slew_violation_count] \
    ${prefix}_capacitance_violations [sta::max_capacitance_violation_count]
}
# Endpoints under a margin, with their slack: setup at SS, hold at SS and at FF.
proc under {min_max corner margin} {
  set found [dict create]
  foreach path [find_timing_paths -path_delay $min_max -corner $corner -slack_max $margin \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    dict set found [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $found
}
set checks [list max slow $setup_margin_ps setup min slow $hold_margin_ps hold_slow min fast $hold_margin_ps hold_fast]
set figures [concat $figures [timing_figures vt_before]]
set slews_before [sta::max_slew_violation_count]
set caps_before [sta::max_capacitance_violation_count]
set under_before [dict create]
foreach {min_max corner margin check} $checks {
  dict set under_before $check [under $min_max $corner $margin]
  lappend figures vt_before_${check}_under_margin [dict size [dict get $under_before $check]]
}

# CANDIDATES
set candidates {}
set skipped_clock 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base] || [$master getType] ne "CORE"
      || [$inst isDoNotTouch]} continue
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
  if {$twin eq "NULL"} continue
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {$clock || [string match ICG* $base]} {
    incr skipped_clock
    continue
  }
  # The kit's FF view of RVT gives the exclusive-or cells and the half adder other timing groups
  # than its SS view (STA-1111 with both read), so a session of both corners cannot time them.
  if {[regexp {^(XOR|XNOR|HA)} $base]} continue
  # Spare cells keep the flavor that the spare list gives a later metal-only change.
  set name [$inst getName]
  if {[string match spare_* $name]} continue
  set pins [get_pins -quiet -of_objects [get_cells $name]]
  set least 1e9
  set timed 0
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    set timed 1
    set least [expr {min($least, $slack)}]
  }
  if {$timed && $least > $threshold_ps} {
    lappend candidates [list $inst $master $twin]
  }
}
lappend figures vt_candidates [llength $candidates] vt_clock_cells_kept $skipped_clock

set swapped [dict create]
foreach candidate $candidates {
  lassign $candidate inst master twin
  $inst swapMaster $twin
  dict set swapped [$inst getName] [list $inst $master]
}

proc restore {name} {
  global swapped
  if {![dict exists $swapped $name]} {
    return 0
  }
  lassign [dict get $swapped $name] inst master
  $inst swapMaster $master
  dict unset swapped $name
  return 1
}

# REVERSION
# The slack of a pin is that of the worst path through it, so a swapped cell goes back when any of
# its pins is under the setup margin. A swap can cut hold slack only at a register's own inputs,
# where RVT may ask for more hold time; cells on the data path are slower in RVT, which adds hold
# slack, so they stay.
set restored [dict create setup 0 hold 0 slew 0]
# The pins are read first and the cells swapped back after, since every swap in between would
# time the design again at the next read.
for {set round 1} {$round <= $rounds_max} {incr round} {
  set back [dict create]
  dict for {name entry} $swapped {
    set register [regexp {^(SDF|DFF|DHL|DLL)} [[lindex $entry 1] getName]]
    foreach pin [get_pins -quiet -of_objects [get_cells $name]] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $setup_margin_ps} {
        dict set back $name setup
        break
      }
      if {$register && [get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ne "CLK"} {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack ne "INF" && $slack < $hold_margin_ps} {
          dict set back $name hold
          break
        }
      }
    }
  }
  # The kit's Liberty limits every pin to 320 ps. A swapped driver's transitions only get faster
  # when a cell ahead of it goes back to LVT, so its loads are read in the first round alone.
  if {$round == 1} {
    dict for {name entry} $swapped {
      foreach driver [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"] {
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"] {
          set slew [get_property $load slew_max]
          if {$slew ne "" && $slew > $slew_share * 320.0 && ![dict exists $back $name]} {
            dict set back $name slew
          }
        }
      }
    }
  }
  dict for {name reason} $back {
    restore $name
    dict incr restored $reason
  }
  set count [dict size $back]
  puts "vt: round $round, $count cells back to LVT, [dict size $swapped] RVT"
  if {!$count} break
}
dict for {reason number} $restored {
  lappend figures vt_restored_$reason $number
}
lappend figures vt_rvt_cells [dict size $swapped] vt_rounds $round
set figures [concat $figures [timing_figures vt_after]]

# The recovery gives nothing back: an endpoint under a margin after it was under that margin
# before and is no worse, and no pin is over a limit that it was not over before. No worse means
# within the tolerance below: the swapped registers' clock pins load their leaf nets less, which
# moves those leaves' clock arrivals by a fraction of a picosecond (on F12's first round, hold at
# scan inputs that were already under the margin lost 0.1 to 0.4 ps so, trial Q5).
set tolerance_ps 0.5
set failed 0
foreach {min_max corner margin check} $checks {
  set before [dict get $under_before $check]
  set after [under $min_max $corner $margin]
  lappend figures vt_after_${check}_under_margin [dict size $after]
  dict for {endpoint slack} $after {
    if {![dict exists $before $endpoint] || $slack < [dict get $before $endpoint] - $tolerance_ps} {
      if {$failed < 40} {
        puts "vt: $check at $endpoint: [format %.1f $slack] ps after the swap, [expr {[dict exists $before $endpoint] ? [format %.1f [dict get $before $endpoint]] : "over the margin"}] before"
      }
      incr failed
    }
  }
}
if {$failed} {
  puts "check: FAIL the Vt recovery left $failed endpoints under their margin that were not, or worse"
  exit 1
}
if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count] > $caps_before} {
  report_check_types -max_slew -max_capacitance -violators
  puts "check: FAIL [sta::max_slew_violation_count] pins over the slew limit, [sta::max_capacitance_violation_count] over a capacitance limit after the Vt recovery"
  exit 1
}
if {$round > $rounds_max} {
  puts "check: FAIL the Vt recovery still sent cells back in its last round ($rounds_max)"
  exit 1
}
puts "check: pass the Vt recovery keeps setup, hold, slew and capacitance"

# SPARE SUPPLY
# global_connect skips dont_touch cells (ODB-0383), so every spare cell's supply pins had no net,
# although its rails abut the rows' (sign-off's grid and drop checks count them). They are
# released for the connection.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose} {
  puts "check: FAIL $loose supply pins are on no net"
  exit 1
}
lappend figures vt_dont_touch_cells_connected [llength $held]

pfe_write_db $output
lappend figures vt_seconds [expr {[clock seconds] - $stage_start}]
pfe_figures vt $figures
