# ---------------------------------------------------------------------
# grt_post.tcl: port buffers after the last repair
# ---------------------------------------------------------------------

# The global-route repair is the last to change cells, so a port that
# lost its buffer there stops the flow here rather than at sign-off.
source [file join [file dirname [info script]] .. port_buffers.tcl]
set missing [unbuffered_ports {clk} {^(BUF|HB|INV)}]
if {[llength $missing] > 0} {
  set names [lmap pair $missing {[lindex $pair 0] getName}]
  error "grt_post: [llength $missing] ports without a buffer after global routing: [join $names {, }]"
}
