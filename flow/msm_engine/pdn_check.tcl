# ---------------------------------------------------------------------
# pdn_check.tcl: connectivity of the engine power grid
# ---------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS
