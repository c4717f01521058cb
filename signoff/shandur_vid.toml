include = "signoff/shandur_vid.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/shandur_vid/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/shandur_vid/repaired/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/shandur_vid/repaired/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/shandur_vid.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/shandur_vid.shift.sdc"]

# test_mode is held at 1 through a test and has no budget; scan_en has one against each clock.
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# In functional mode the chains keep the share of the period that shift mode gives them.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# The neighbouring blocks keep their functional budgets while the chains shift.
[[timing.port]]
name = "det_*"
modes = ["shift"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# MACROS
# The kit's Liberty gives A_DOUT a max_capacitance of 0.064 pF, where the platform's copy
# has a value that reads as zero.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers after synthesis and the chains are stitched after placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_bridge.request", "u_control.u_regs.acknowledge", "u_control.u_regs.sync_warmup[1]"]
reason = "APB request into clk, its acknowledge and the core's ready state into pclk, each through vid_sync"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_bridge.request_write", "u_control.u_bridge.request_address", "u_control.u_bridge.request_write_data"]
reason = "held by the bridge from the start of a request until it falls; the core reads them after the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_regs.response_read_data", "u_control.u_regs.response_error"]
reason = "held by the core while the acknowledge is high; the bridge samples them after the acknowledge synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through vid_reset_sync in their own domain"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "no register has a field above bit 23, and bits that no field holds read 0"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32 bits wide and decoded by word, so the byte offset within a word is not used"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a field above bit 23, and writes to bits that no field holds are ignored"
