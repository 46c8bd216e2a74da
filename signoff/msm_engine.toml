# ---------------------------------------------------------------------
# msm_engine.toml: sign-off configuration of the engine top
# ---------------------------------------------------------------------

include = "signoff/msm_engine.limits.toml"
design  = "designs/msm_engine.json"

[[mode]]
name = "func"
sdc  = ["constraints/msm_engine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/msm_engine_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# The slice's views are written from its routed database and extracted
# parasitics, one corner a session (make engine-abstract).
[[macro]]
name = "msm_slice"
lef  = "build/msm_engine/abstract/msm_slice.lef"
gds  = "build/msm_slice/final/6_final.gds"
lib  = { slow = "build/msm_engine/abstract/msm_slice_slow.lib", typical = "build/msm_engine/abstract/msm_slice_typical.lib", fast = "build/msm_engine/abstract/msm_slice_fast.lib" }

# =====================================================================
# Structure
# =====================================================================
[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
          "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]",
          "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]",
          "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "registers are word-addressed and at most 21 bits wide, so the byte offset, the upper data bits and the fourth byte strobe select nothing (interface specification, section 3)"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# =====================================================================
# Power
# =====================================================================
# The top's power and drop count each slice at its own sign-off power
# at the workload, which its Liberty view does not carry: 55.0 mW since
# the SRAM clocks are gated (run 015), 97.8 mW before (run 011). Without
# it the top's drop left the slices' current out and read 0.663%; with
# 97.8 mW, 1.331% (run 012).
[power]
macro_mw.msm_slice = 55.0

# Power at the workload, TT, slices included. The energy is recorded
# with no bound.
[[goal]]
figure = "power_mw"
max    = 560

[[goal]]
figure = "workload_energy_nj"

# =====================================================================
# Layout
# =====================================================================
# The placed and routed top as the flow leaves it (make engine-final),
# with the slices' GDS merged in.
[files]
synth = "build/msm_engine/synth/msm_engine.v"
def   = "build/msm_engine/final/6_final.def"
gds   = "build/msm_engine/final/6_final.gds"
