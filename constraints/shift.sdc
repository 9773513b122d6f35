source /opt/signoff/sdc.tcl
set_units -time ps -capacitance fF
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# CLOCKS
# The tester drives clk and hclk from one 100 MHz clock in shift, so the two are timed together
# and every chain link between them is checked for hold.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# test_mode is static and high in every test mode. It bypasses the reset synchronizers, holds
# MBIST off and holds the TAP in Test-Logic-Reset.
set_case_analysis 1 [get_ports test_mode]
# scan_en is high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view, so they take twice the margin of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_64x256}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# CLOCK CROSSINGS
# clk and hclk are one clock here. The crossings to and from tck go through synchronizers, so each
# is bounded by one functional clk period and has no hold check.
# clk to tck: MBIST status, captured while the synchronized busy flag is low
set_max_delay 1066.667 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# clk to tck: asynchronous, no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
# tck to clk: MBIST run level into its synchronizer
set_max_delay 1066.667 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# tck to clk: asynchronous, no hold relation
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# hclk to clk: the AHB request handshake. Its capture flops are scan flops, which take SI while
# scan_en is high, and the request synchronizer samples asynchronously in every mode. The chain
# links between the two clocks pass lockup latches and stay timed.
set_false_path -hold -from [get_clocks hclk] -to [get_pins {u_regs.request_*_reg/D u_regs.u_req_sync.stage1_reg/D}]

# RESETS
# The tester holds rst_n and hresetn inactive through shift and capture. test_mode passes them
# straight to the flops, so their paths are timed in func only.
set_case_analysis 1 [get_ports rst_n]
# hresetn: held inactive by the tester, as rst_n
set_case_analysis 1 [get_ports hresetn]
# trst_n resets the TAP asynchronously.
set_max_delay 1066.667 -ignore_clock_latency -from [get_ports trst_n]
# trst_n: asynchronous input, no hold relation
set_false_path -hold -from [get_ports trst_n]

# CLK INTERFACES
set clk_ports [at_mean_arrival clk]

set fabric_in [get_ports {fab_req_valid fab_req_addr[*] fab_req_id[*] fab_req_write}]
set_input_delay {*}$clk_ports -max 480 $fabric_in
set_input_delay {*}$clk_ports -min 0 $fabric_in
set_output_delay {*}$clk_ports -max 480 [get_ports fab_req_ready]
set_output_delay {*}$clk_ports -min 0 [get_ports fab_req_ready]

set bank_out [get_ports {db_cmd_valid db_cmd_op[*] db_cmd_set[*] db_cmd_way[*] db_cmd_id[*] db_cmd_mq[*]}]
set_input_delay {*}$clk_ports -max 375 [get_ports db_cmd_ready]
set_input_delay {*}$clk_ports -min 0 [get_ports db_cmd_ready]
set_output_delay {*}$clk_ports -max 375 $bank_out
set_output_delay {*}$clk_ports -min 0 $bank_out

set memory_in [get_ports {mc_req_ready mc_fill_valid mc_fill_tag[*] mc_fill_error mc_fill_idle}]
set memory_out [get_ports {mc_req_valid mc_req_addr[*] mc_req_write mc_req_prefetch mc_req_tag[*] mc_fill_ready}]
set_input_delay {*}$clk_ports -max 535 $memory_in
set_input_delay {*}$clk_ports -min 0 $memory_in
set_output_delay {*}$clk_ports -max 535 $memory_out
set_output_delay {*}$clk_ports -min 0 $memory_out

set gpu_in [get_ports {gpu_rd_in[*] gpu_sb_in[*]}]
set gpu_out [get_ports {gpu_rd_out[*] gpu_sb_out[*]}]
set_input_delay {*}$clk_ports -max 585 $gpu_in
set_input_delay {*}$clk_ports -min 0 $gpu_in
set_output_delay {*}$clk_ports -max 585 $gpu_out
set_output_delay {*}$clk_ports -min 0 $gpu_out

# HCLK INTERFACE
set hclk_ports [at_mean_arrival hclk]

set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$hclk_ports -max 1250 $ahb_in
set_input_delay {*}$hclk_ports -min 0 $ahb_in
set_output_delay {*}$hclk_ports -max 1250 $ahb_out
set_output_delay {*}$hclk_ports -min 0 $ahb_out

# TCK INTERFACE
set tck_ports [at_mean_arrival tck]

set_input_delay {*}$tck_ports -max 20000 [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tck_ports -min 0 [get_ports {tap_tms tap_tdi}]

# tap_tdo changes on the falling edge of tck, so its budget counts from that edge too.
set_output_delay {*}$tck_ports -clock_fall -max 20000 [get_ports tap_tdo]
set_output_delay {*}$tck_ports -clock_fall -min 0 [get_ports tap_tdo]

# SCAN
# The tester's scan ports take half the shift period.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$clk_ports -max 5000 $scan_inputs
set_input_delay {*}$clk_ports -min 0 $scan_inputs
set_output_delay {*}$clk_ports -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_ports -min 0 [get_ports {scan_out[*]}]
