# ==========================================================================
# rru_link.toml -- sign-off configuration of the link partition
# ==========================================================================

include = "signoff/rru_link.limits.toml"
design  = "designs/rru_link.json"
patience = 4

[files]
synth = "build/flow_rru_link/results/asap7/rru_link/base/1_2_yosys.v"
odb   = "build/flow_rru_link/results/asap7/rru_link/base/6_final.odb"
gds   = "build/flow_rru_link/results/asap7/rru_link/base/6_final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rru_link/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rru_link/shift.sdc"]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

# --------------------------------------------------------------------------
# Port budgets of the partition
# --------------------------------------------------------------------------
[[timing.port]]
name       = ["*"]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

[[timing.port]]
name       = ["rx_data*", "rx_valid"]
modes      = ["func"]
input_ns   = [0.0, 0.45]
against    = "pin"

[[timing.port]]
name       = ["tx_data*", "tx_valid"]
modes      = ["func"]
output_ns  = [0.0, 0.45]
against    = "pin"

[[timing.port]]
name       = ["req_*", "rsp_*", "link_*"]
modes      = ["func"]
input_ns   = [0.0, 0.6]
output_ns  = [0.0, 0.6]

[[timing.port]]
name       = ["ring_in*", "ring_out*"]
modes      = ["func"]
input_ns   = [0.0, 4.0]
output_ns  = [0.0, 4.0]

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name       = ["rx_data*", "rx_valid", "tx_data*", "tx_valid", "req_*", "rsp_*", "link_*", "ring_in*", "ring_out*", "scan_in*", "scan_out*"]
modes      = ["shift"]
input_ns   = [0.0, 3.0]
output_ns  = [0.0, 3.0]
