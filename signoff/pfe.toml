include = ["signoff/pfe.limits.toml", "signoff/pfe.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/pfe/1_synth.v"
odb = "build/pfe/6_vt.odb"
gds = "build/pfe/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0, "SDFHx*_ASAP7_75t_*/SI" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched after global placement; with scan_en at 0 no scan flop selects its scan input, so holding it changes no next state, and the spare flops, whose outputs only the chains read, drop out of the comparison"

# PORTS THE LOCKED LIMITS LEAVE OPEN
# Scan ports outside shift mode take half of the main-clock period, as the
# specification gives scan half its period in shift.
[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.5333]
output_ns = [0.0, 0.5333]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# Clocks, resets and the static test pins are driven like every other port.
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "hclk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "tck"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "hresetn"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "trst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_L"

# RESETS
# Each domain's reset asserts at once and is released by its own reset_sync. In shift and capture
# the tester holds rst_n and hresetn high and test_mode holds the TAP in reset, so no reset crosses.
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn", "trst_n"]
modes = ["func", "bist"]
reason = "each raw reset reaches only the flops of its reset_sync instances (u_clk_reset and u_port_reset for rst_n), which release it on their own clock"

# AHB REGISTER HANDSHAKE
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_reg"]
to = ["u_regs.u_req_sync.stage1_reg"]
reason = "register request from hclk, a level held until the synchronized acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_index*", "u_regs.hold_write_reg", "u_regs.hold_wdata*"]
reason = "held register index, write flag and data, loaded on every hclk edge at which the request may rise, the last time on the edge that raises it, and still until the next request, taken on clk through a clock gate that the synchronized request opens"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_reg", "u_regs.clk_up_reg"]
to = ["u_regs.u_ack_sync.stage1_reg", "u_regs.u_clk_up_sync.stage1_reg"]
reason = "acknowledge and clk-up levels from clk to the AHB state machine"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_hold*"]
reason = "register read data, loaded on the clk edge that raises the acknowledge and still until the next request, taken into hrdata only on the synchronized acknowledge"

# MBIST CONTROL AND STATUS
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_run_reg"]
to = ["u_mbist.u_run_sync.stage1_reg"]
reason = "MBIST run level from the TAP, changed only at Update-DR"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.busy_reg"]
to = ["u_tap.u_busy_sync.stage1_reg"]
reason = "MBIST busy level back to the TAP"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.busy_reg", "u_mbist.done_reg", "u_mbist.fail*", "u_mbist.first_address*"]
reason = "MBIST status, which changes only while busy is high or on the edge where it falls, and which Capture-DR takes only while the synchronized busy is low"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]",
         "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]",
         "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]",
         "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the interconnect decodes the address above bit 11 into hsel, so the register map repeats every 4 KiB"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are transfers and IDLE and BUSY are not, so htrans[1] alone decides"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "the slave answers each beat of a burst as a single transfer, and every access alike whatever its protection"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]",
         "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]",
         "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]",
         "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]",
         "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register field lies above bit 4"

[[allow]]
what = "unread_input"
names = ["fab_req_addr[0]", "fab_req_addr[1]", "fab_req_addr[2]", "fab_req_addr[3]", "fab_req_addr[4]", "fab_req_addr[5]"]
reason = "byte offset within a 64-byte line, since tags, regions and memory requests all work on whole lines"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches that the scan stitch places where a chain passes between clk and hclk, on the launching clock"

# MBIST FAIL PATH
# The same testbench, built with the fault runs, which hold one read-data bit of a macro stuck or
# make two of its addresses share a word while MBIST runs. These runs reach into the macro models,
# so they stay out of the main bench and out of the gate-level simulations.
[[extra_bench]]
top = "pfe_tb"
files = ["tb/pfe_tb_ahb.sv", "tb/pfe_tb_tap.sv", "tb/pfe_tb.sv"]
defines = ["MBIST_FAULTS"]
timescale = "1ns/1ps"
plusargs = ["+test=mbist_fail +macro=0", "+test=mbist_fail +macro=1", "+test=mbist_fail +macro=2",
            "+test=mbist_fail +macro=3", "+test=mbist_fail +macro=4", "+test=mbist_fail +macro=5",
            "+test=mbist_fail +macro=6", "+test=mbist_fail +macro=7", "+test=mbist_fail +macro=8",
            "+test=mbist_fail +macro=9", "+test=mbist_fail +macro=10", "+test=mbist_fail +macro=11",
            "+test=mbist_fail +macro=12", "+test=mbist_fail +macro=13",
            "+test=mbist_address +macro=5", "+test=mbist_address +macro=10", "+test=mbist_address +macro=13"]

# POWER
# Full load is the workload's streaming window, with prefetch active and the feedthrough toggling.
# No macro_mw is added, because the kit's Liberty already charges every fakeram 2.52 mW at
# 937.5 MHz, above the specification's 2.5 mW and 1.2 mW, and no macro clock is gated. The bump
# feed points are written into signoff/pfe.bumps.toml by scripts/bump_sources.py.
[power]
workload = "test=workload"
mode = "func"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# Release 1.1 takes a fifth of the standard cells' 25.2 mW of release 1.0 out, at TT in the
# same workload window.
[[goal]]
figure = "power_mw"
max = 58.0
