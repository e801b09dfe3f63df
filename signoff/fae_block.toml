# =============================================================================
# fae_block.toml: sign-off settings shared by every layout of the fae block
# =============================================================================

# -----------------------------------------------------------------------------
# Macros and their own models
# -----------------------------------------------------------------------------
# The kit's model ORs every write into the old word, so each macro is
# simulated by the project's model, which can also carry loaded faults.
[[macro]]
name  = "fakeram7_2048x39"
model = ["model/sram/fae_sram_fault_pkg.sv", "model/sram/fae_sram_model.sv", "model/sram/fakeram7_2048x39.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["model/sram/fae_sram_fault_pkg.sv", "model/sram/fae_sram_model.sv", "model/sram/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["model/sram/fae_sram_fault_pkg.sv", "model/sram/fae_sram_model.sv", "model/sram/fakeram7_256x32.sv"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
# Each speed grade's configuration names its folder of mode files as
# sdc_dir in [vars]; a mode file sets the grade's core_clk period and reads
# the shared constraints/fae.sdc.
[[mode]]
name = "func"
sdc  = ["$sdc_dir/fae_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$sdc_dir/fae_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["$sdc_dir/fae_capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["$sdc_dir/fae_mbist.sdc"]

# -----------------------------------------------------------------------------
# Port budgets beyond the locked ones (the specification's own values)
# -----------------------------------------------------------------------------
# rec_ready drives the record output register's load enable through one gate
[[timing.port]]
name     = ["rec_ready"]
input_ns = [0.0, 0.300]

# Scan ports are timed like the west and east data in the functional modes
[[timing.port]]
name      = ["scan_in"]
modes     = ["func", "capture", "mbist"]
input_ns  = [0.0, 0.240]

[[timing.port]]
name      = ["scan_out"]
modes     = ["func", "capture", "mbist"]
output_ns = [0.0, 0.330]

# Scan shift at 100 MHz: scan, test and reset pins from the tester
[[timing.port]]
name      = ["scan_in", "scan_en", "test_mode", "core_rst_n", "apb_rst_n", "tap_rst_n"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]

[[timing.port]]
name      = ["scan_out"]
modes     = ["shift"]
output_ns = [0.0, 3.0]

# Functional ports keep their budgets in shift, against the 10 ns clock
[[timing.port]]
name      = ["site_*", "exp_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.240]

[[timing.port]]
name      = ["fail_*", "verdict_*", "rec_valid", "rec_data"]
modes     = ["shift"]
output_ns = [0.0, 0.330]

[[timing.port]]
name      = ["apb_p*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# TDO launches on the falling edge, 5 ns before the next rising edge at 10 ns
[[timing.port]]
name      = ["tap_tms", "tap_tdi"]
modes     = ["shift"]
input_ns  = [0.0, 8.0]

[[timing.port]]
name      = ["tap_tdo"]
modes     = ["shift"]
output_ns = [0.0, 2.0]

# Drivers and loads: a neighbouring block's buffer and input with a short wire
[[timing.port]]
name   = ["core_clk", "apb_clk", "tck"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# -----------------------------------------------------------------------------
# Scan added by the layout flow
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock"

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "the bridge starts a transfer at its setup phase on apb_psel, so a transfer whose setup fell in the bridge reset still completes, and the access strobe adds nothing"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# The heavier of two loads is signed off: the full-rate workload with half
# the bits failing, or parallel MBIST. Each layout's configuration names
# its own in [vars], and -D workload=... measures the other.
[power]
workload = "$workload"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.u_sync.stage_q", "u_apb_bridge.u_core_reset_sync.u_sync.stage_q", "u_tap.u_core_reset_sync.stage_q"]
modes  = ["func", "mbist"]
reason = "asynchronous reset port, released through a two-stage synchronizer in each domain it reaches. The core_clk and apb_clk synchronizers also take its assertion through their stages, and the tck one clears both of its stages at once"

[[crossing]]
scheme = "reset"
from   = ["u_mbist.busy_q"]
to     = ["u_tap.u_busy_hold_sync.stage_q"]
modes  = ["func", "mbist"]
reason = "MBIST busy clears both stages of the TAP's busy synchronizer at once, so that a capture with tck stopped since the start still sees the run; its release passes the two stages. Test mode holds the stages cleared"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n"]
to     = ["u_apb_reset.u_sync.stage_q", "u_apb_bridge.u_apb_reset_sync.u_sync.stage_q"]
modes  = ["func", "mbist"]
reason = "asynchronous reset port, asserted and released through a two-stage synchronizer in each domain it reaches"

[[crossing]]
scheme = "reset"
from   = ["tap_rst_n"]
to     = ["u_tap.u_tap_reset_sync.u_sync.stage_q"]
modes  = ["func", "mbist"]
reason = "the core's view of TRST goes through a two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["tap_rst_n"]
to     = ["u_tap.instruction_q", "u_tap.start_toggle_q", "u_tap.state_q", "u_tap.tdo_q"]
reason = "TRST clears the TAP asynchronously without tck; at its release the TAP rests in Test-Logic-Reset, where no register but the state changes and any next state is a legal 1149.1 one"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "apb_rst_n"]
modes  = ["capture"]
reason = "in test mode the tester drives the resets through the bypass as static inputs of the capture cycle"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.request_q", "u_apb_bridge.acknowledge_q", "u_mbist.busy_q", "u_tap.ran_q", "u_tap.start_toggle_q"]
reason = "request and acknowledge levels, MBIST busy, the TAP's copy of a started run and the TAP start toggle cross through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.held_write_q", "u_apb_bridge.held_addr_q", "u_apb_bridge.held_wdata_q", "u_apb_bridge.held_strb_q"]
reason = "the request fields hold from the request until its acknowledge and are taken in core_clk once the synchronized request shows"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.response_rdata_q", "u_apb_bridge.response_error_q"]
reason = "the response holds from the acknowledge until the request falls and is taken in apb_clk once the synchronized acknowledge shows"

[[crossing]]
scheme = "qualified"
from   = ["u_mbist.failed_q", "u_mbist.g_macro[*].result_fail_q", "u_mbist.g_macro[*].result_address_q", "u_mbist.g_macro[*].result_bit_q"]
to     = ["u_tap.data_shift_q"]
reason = "Capture-DR takes the results only while the two-stage copies say that a run has started and busy is 0. The results change only while busy is 1 (the clear comes 256 core cycles after the start) and two core cycles after core_rst_n falls. The TAP's view of busy rises at once with the core's busy and falls only after the two-stage copy, and core_rst_n hides the status at once, each through one flop at the capture, which the next tck edge applies to done and the results. A capture therefore takes the results while they hold, or hides them"
