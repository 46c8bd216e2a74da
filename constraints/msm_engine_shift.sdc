# ---------------------------------------------------------------------
# msm_engine_shift.sdc: engine constraints, scan shift sign-off mode
# ---------------------------------------------------------------------

set sdc_mode shift
source [file join [file dirname [info script]] msm_engine.sdc]
