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

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
