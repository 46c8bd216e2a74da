# ---------------------------------------------------------------------
# msm_slice.toml: sign-off configuration of the slice partition
# ---------------------------------------------------------------------

include = "signoff/msm_slice.limits.toml"
design  = "designs/msm_slice.json"

[[mode]]
name = "func"
sdc  = ["constraints/msm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/msm_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# =====================================================================
# Port budgets
# =====================================================================
# The slice's share of each boundary path, derived in the slice
# constraints from the top's registers about 300 um away. The crossbar
# ports give the top the larger share, since its spine register spans
# the slices in one cycle each way.

[[timing.port]]
name      = "xbar_*"
modes     = ["func"]
input_ns  = [0.04, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.30]
output_ns = [0.0, 0.30]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "xbar_*"
modes     = ["shift"]
input_ns  = [0.04, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# =====================================================================
# Power
# =====================================================================
# Power at the workload, TT, with the limits' 2.5 mW for each SRAM
# included. The energy is recorded with no bound.
[[goal]]
figure = "power_mw"
max    = 67

[[goal]]
figure = "workload_energy_nj"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# =====================================================================
# Layout
# =====================================================================
# The placed and routed slice as the flow leaves it (make slice-final).
[files]
synth = "build/msm_slice/synth/msm_slice.v"
def   = "build/msm_slice/final/6_final.def"
gds   = "build/msm_slice/final/6_final.gds"
