# ---------------------------------------------------------------------
# msm_engine_func.sdc: engine constraints, functional sign-off mode
# ---------------------------------------------------------------------

set sdc_mode func
source [file join [file dirname [info script]] msm_engine.sdc]
