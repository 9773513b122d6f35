source $::env(PFE_FLOW)/settings.tcl

pfe_read_db 2_pdn.odb
pfe_read_sdc $::env(PFE_SDC)
pfe_check_endpoints
pfe_set_parasitics
set_dont_use $dont_use
set block [ord::get_db_block]

# The scan pins of every flop still hang on one tie cell until the chains are stitched. Repair
# must not buffer that net, since the stitch takes its loads away.
set tie_nets {}
foreach inst [$block getInsts] {
  if {[string match TIE*x1_ASAP7_75t_L [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend tie_nets [$iterm getNet]
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

# GLOBAL PLACEMENT
# The timing-driven mode costs two virtual repairs of the whole design; the CI run leaves it out.
set placement_args {-density 0.60 -pad_left 1 -pad_right 1}
if {$::env(PFE_TIMING_DRIVEN)} {
  lappend placement_args -timing_driven
}
global_placement {*}$placement_args

# REPAIR
pfe_free_cases $::env(PFE_SDC)
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin 10 -cap_margin 10
pfe_hold_cases $::env(PFE_SDC)
foreach net $tie_nets {
  $net setDoNotTouch 0
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
pfe_write_db 3_place.odb
