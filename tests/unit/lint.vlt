// ---------------------------------------------------------------------
// lint.vlt: lint waivers of the RTL
// ---------------------------------------------------------------------

`verilator_config

// The cell model is a latch by design
lint_off -rule LATCH -file "*sim/ICGx1_ASAP7_75t_R.v"

// The turn latency check arms itself from its declared initial value
lint_off -rule PROCASSINIT -file "*rtl/msm_pass_ctrl.sv"
