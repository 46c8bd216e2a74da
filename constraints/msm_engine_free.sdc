# ---------------------------------------------------------------------
# msm_engine_free.sdc: engine constraints with scan_en free
# ---------------------------------------------------------------------

# Flat timing only. Neither sign-off mode times hold on a shift path
# between flops behind different clock gates: in func the scan paths
# are off, and in shift the gates pass no edge. With scan_en free, as
# in the flow, both are timed.
set sdc_mode flow
source [file join [file dirname [info script]] msm_engine.sdc]
