# ---------------------------------------------------------------------
# msm_slice_func.sdc: slice constraints, functional sign-off mode
# ---------------------------------------------------------------------

set sdc_mode func
source [file join [file dirname [info script]] msm_slice.sdc]
