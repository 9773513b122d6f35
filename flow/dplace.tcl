source $::env(PFE_FLOW)/settings.tcl

pfe_read_db 3_scan.odb
pfe_read_sdc $::env(PFE_SDC)
pfe_set_parasitics

# TIE CELLS
# After the stitch a tie-high cell still holds the set pins of the TAP and reset synchronizer flops
# across the die, so every tied pin gets a tie cell of its own beside it.
foreach {cell port} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$port
}

# LEGALIZE
# A free site on each side of every cell keeps M2 open for pin access. The first detailed route
# without it left two thirds of its violations on M2.
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  puts "check: FAIL placement is not legal: $message"
  exit 1
}
puts "check: pass placement is legal"

estimate_parasitics -placement
report_worst_slack -max
report_tns
pfe_write_db placed.odb
write_def $build/placed.def
