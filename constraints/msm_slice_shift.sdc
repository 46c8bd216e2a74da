# ---------------------------------------------------------------------
# msm_slice_shift.sdc: slice constraints, scan shift sign-off mode
# ---------------------------------------------------------------------

set sdc_mode shift
source [file join [file dirname [info script]] msm_slice.sdc]
