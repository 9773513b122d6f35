yosys -import

set top $::env(PFE_TOP)
set build $::env(PFE_BUILD)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set reports $build/reports
file mkdir $reports

# LIBRARIES
# Synthesis maps to LVT at the slow corner, and timing repair adds SLVT where it must.
set std_libs {}
foreach group {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120} {
  lappend std_libs $lib_dir/asap7sc7p5t_$group.lib.gz
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs {}
foreach macro $::env(PFE_MACROS) {
  lappend macro_libs $lib_dir/$macro.lib
}

# The stock list, plus DFFHQx4, which has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

foreach lib [concat $std_libs [list $seq_lib] $macro_libs] {
  read_liberty -lib $lib
}

# A flop without reset that only ever loads a constant still powers up at random, and the RTL check
# compares it from any start state. opt_dff and wreduce tie such a flop to its constant unless they
# run with -keepdc. The rest of opt keeps its don't-care rules, which remove far more logic.
proc opt_keep {args} {
  set dff_args [lsearch -all -inline -regexp $args {^-no(dffe|sdff)$}]
  yosys opt -noff {*}$args
  yosys opt_dff -keepdc {*}$dff_args
  yosys opt -noff {*}$args
}

# READ
read_slang {*}$::env(PFE_RTL) --top $top --keep-hierarchy
hierarchy -check -top $top
yosys proc
opt_keep -nodffe -nosdff

# NON-SCAN FLOPS
# The TAP (with the synchronizers inside it), the reset synchronizers and the first stage of every
# other synchronizer keep plain flops. They are bound to cells here, while the module boundaries
# still tell which flops they are. The wrappers are mapped to single-bit gates first, so that the
# first stage is the flop whose D comes straight from the wrapper's input.
set tap_modules {}
foreach module [split [string trim [tee -q -s result.string select -list-mod {jtag_tap$*}]] "\n"] {
  lappend tap_modules $module "*\$[lindex [split $module \$] 1].*"
}
if {![llength $tap_modules]} {
  error "no jtag_tap instance found"
}
set wrappers [concat $tap_modules {reset_sync$* sync_2ff$*}]
techmap {*}$wrappers
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_N_} 01 \
  -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01 -cell {$_DFF_NN0_} 01 -cell {$_DFF_NN1_} 01 {*}$wrappers
yosys rename -wire -suffix _reg {*}[lmap module $wrappers {string cat $module {/t:$_*DFF*}}]
select -set noscan {*}[lmap module $tap_modules {string cat $module {/t:$_*DFF*}}] {reset_sync$*/t:$_*DFF*} \
  {sync_2ff$*/i:*} {%co:+[D]} {sync_2ff$*/t:$_*DFF*} %i
tee -o $reports/synth_noscan.txt select -list @noscan
techmap -map $::env(PFE_FLOW)/noscan_cells.v @noscan

# BIST BUS STAGES
# Every wrapper registers the same broadcast bus. Kept apart, so that flattening does not merge the
# 14 copies back into one far-away flop.
setattr -set keep 1 {sram_*/t:$dff}

# GENERIC
# The steps of synth -noabc -nofsm, with opt_keep in place of opt, so that every flop keeps the
# name, width and encoding of its RTL register for the RTL check. Arrays are mapped one word per
# index before the memory passes can merge the two skid words or copy address flops into read
# ports, and no FSM pass recodes c5_outcome, which has no reset, to one-hot.
# No adder map and no ABC pass before the Liberty one: the kit's full-adder cells are slower here
# than what ABC builds from gates.
flatten
memory_collect
memory_map
check
opt_expr
opt_clean
opt_keep -nodffe -nosdff
opt_keep
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt_keep
opt_clean
opt_keep -fast -full
opt_keep -full
techmap
opt_keep -fast
hierarchy -check
check
yosys rename -wire -suffix _reg t:\$_*DFF*
opt_keep -purge

# SCAN FLOPS
# Every flop left must be a rising-edge one, with or without an asynchronous reset, or this stops.
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01
techmap -map $::env(PFE_FLOW)/scan_cells.v
opt -purge

# GATES
set constraints $build/synth.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 4.0"
close $handle
set abc_libs {}
foreach lib $std_libs {
  lappend abc_libs -liberty $lib
}
abc {*}$abc_libs {*}$dont_use_args -constr $constraints -D $::env(PFE_CLOCK_PS)
opt_clean -purge

# CONSTANTS AND NAMES
# One tie cell serves every scan pin that the flop map ties, so the flops bring no tie cells of
# their own. The stitch after placement takes those pins off it again.
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
splitnets
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert

# OUTPUT
set stat_libs {}
foreach lib [concat $std_libs [list $seq_lib] $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -o $reports/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
