source $::env(PFE_FLOW)/settings.tcl

# One mode's constraints on a placed database, in a session of their own.
set mode [file rootname [file tail $::env(PFE_MODE_SDC)]]
pfe_read_db $::env(PFE_MODE_DB)
pfe_read_sdc $::env(PFE_MODE_SDC)

# OpenSTA passes no clock edge through a gate whose test enable is held high, so in shift the
# registers behind the clock gates would look unclocked, although sign-off times them. The
# endpoint check therefore runs with scan_en free, and the mode's value returns for the slack.
set scan_enable [sta::pin_sim_logic_value [sta::get_port_pin [get_ports scan_en]]]
if {$scan_enable eq "1"} {
  unset_case_analysis [get_ports scan_en]
}
pfe_check_endpoints
if {$scan_enable eq "1"} {
  set_case_analysis 1 [get_ports scan_en]
}
pfe_set_parasitics
estimate_parasitics -placement

set handle [open $reports/mode_$mode.txt w]
puts $handle [format "mode %s setup_wns %.1f ps tns %.1f ps hold_wns %.1f ps" $mode \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $handle
puts "check: pass mode $mode constrained"
