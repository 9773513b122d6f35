source $::env(PFE_FLOW)/settings.tcl

pfe_read_db 2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The tag row is the densest load, so the M8 straps above it are wider and closer. Its lower edge
# is found from the macros themselves. The upper straps count down from the core's top edge, so that
# the last pair ends 0.5 um below it: in run F3 they counted up from the tag row and left the top
# 10 um without M8, and the worst drop of both nets lay in the top row there, in the channels
# between the tag macros.
set core [$block getCoreArea]
set tag_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [[$inst getBBox] yMin] > [$core yCenter]} {
    set tag_bottom [expr {min($tag_bottom, [[$inst getBBox] yMin])}]
  }
}
set tag_offset [expr {double($tag_bottom - [$core yMin]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# CORE GRID
# Rails on M1 and M2, sparse M5 and M6 straps, M7 between them and the M8 and M9 mesh on which the
# bumps land. M9 carries the block pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0 \
  -number_of_straps [expr {int(($tag_offset - 2.0) / 10.0)}]
set upper_straps [expr {int(($core_height - $tag_offset + 2.5 - 6.5) / 8.0) + 1}]
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 \
  -offset [expr {$core_height - 6.5 - 8.0 * ($upper_straps - 1)}] -number_of_straps $upper_straps

# The bumps stand on a 50 um grid centred on the die, with every pad wholly on it. The M9 straps
# keep a 10 um pitch, so that each bump has one strap of its own net 2.5 um and one 7.5 um from its
# centre, for VDD and VSS alike. The offset places the first strap's centre, and that strap is VSS.
set bump_pitch 50.0
set bump_pad 16.0
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set bump_columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set first_bump [expr {$die_width / 2.0 - $bump_pitch * ($bump_columns - 1) / 2.0}]
set core_lx [expr {double([$core xMin]) / $dbu}]
set m9_offset [expr {fmod($first_bump - 2.5 - $core_lx + 100.0, 10.0)}]
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 and V8 arrays at the tool's pitch break the deck's cut spacing, so both get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MACRO GRID
# The M5 straps of the core grid cross every macro and take its M4 supply pins.
define_pdn_grid -name macros -macro -cells $::env(PFE_MACROS) -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# SUPPLY CHECK
# The kit gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/grid_$net.rpt} message]} {
    puts "check: FAIL supply $net: $message"
    exit 1
  }
  puts "check: pass supply $net reaches every instance"
}

pfe_write_db 2_pdn.odb
