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

# The slice's views are written from its placed database, one corner a
# session, until it is routed.
[[macro]]
name = "msm_slice"
lef  = "build/msm_engine/abstract/msm_slice.lef"
lib  = { slow = "build/msm_engine/abstract/msm_slice_slow.lib", typical = "build/msm_engine/abstract/msm_slice_typical.lib", fast = "build/msm_engine/abstract/msm_slice_fast.lib" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
