// ---------------------------------------------------------------------
// slice_lint.vlt: lint waiver for the clock gate cell model
// ---------------------------------------------------------------------

`verilator_config

// The cell model is a latch by design
lint_off -rule LATCH -file "*sim/ICGx1_ASAP7_75t_R.v"
