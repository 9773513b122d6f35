set_thread_count $::env(PFE_THREADS)

set platform $::env(PLATFORM_DIR)
set build $::env(PFE_BUILD)
set top $::env(PFE_TOP)
set reports $build/reports

# LIBRARIES
# One slow corner (SS, 0.63 V, 100 C) serves the stages up to placement.
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set slow_libs {}
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
  lappend slow_libs $lib_dir/asap7sc7p5t_$group
}
set macro_lefs {}
foreach macro $::env(PFE_MACROS) {
  lappend macro_lefs $platform/lef/$macro.lef
  lappend slow_libs $lib_dir/$macro.lib
}

# SLVT is left to timing repair after the clock tree, so it is not loaded here. DFFHQx4 has no
# scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# LAYERS
set signal_layers M2-M7
set clock_layers M4-M7

suppress_message PPL 70

proc pfe_read_libraries {} {
  source $::platform/liberty_suppressions.tcl
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc pfe_read_db {name} {
  read_db $::build/$name
  pfe_read_libraries
}

proc pfe_write_db {name} {
  write_db $::build/$name
}

# A name in the constraints that matches nothing is an error here, not a warning.
proc pfe_read_sdc {file} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::pfe_sdc_$command
    proc $command {args} [string map [list @ $command] {
      set found [::pfe_sdc_@ {*}$args]
      if {![llength $found]} {
        error "constraint matches nothing: @ $args"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename ::pfe_sdc_$command $command
  }
  if {$failed} {
    puts "check: FAIL $file: $message"
    exit 1
  }
  puts "check: pass $file matches the design"
}

# Repair leaves nets that case analysis holds constant alone, which in func mode would leave the
# test controls and the MBIST broadcast without buffers. Repair therefore runs between
# pfe_free_cases and pfe_hold_cases, which lift and restore every case analysis of the constraints.
proc pfe_case_lines {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  regexp -all -inline -line {^set_case_analysis\s+(\S+)\s+\[(.*)\]\s*$} $text
}

proc pfe_free_cases {file} {
  foreach {line value objects} [pfe_case_lines $file] {
    unset_case_analysis [eval $objects]
  }
}

proc pfe_hold_cases {file} {
  foreach {line value objects} [pfe_case_lines $file] {
    set_case_analysis $value [eval $objects]
  }
}

proc pfe_set_parasitics {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Every timing endpoint must be constrained; check_setup lists those that are not.
proc pfe_check_endpoints {} {
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints -verbose
  set report [sta::redirect_string_end]
  set failing [regexp -all -inline -line {^\s+\S+$} $report]
  if {[llength $failing]} {
    puts "unconstrained endpoints:\n[join $failing "\n"]"
    puts "check: FAIL [llength $failing] unconstrained endpoints"
    exit 1
  }
  puts "check: pass no unconstrained endpoint"
}

# Loads as {item x y}, cut in halves across the longer side of their box until each part holds
# at most limit.
proc pfe_split_groups {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap entry $sinks {lindex $entry 1}]
  set ys [lmap entry $sinks {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [pfe_split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [pfe_split_groups [lrange $sorted $half end] $limit]
}
