# Before the final database is written: supplies of the fill cells, resistance of the top layers

source $::env(MTP_FLOW)/setup.tcl
source $::env(MTP_FLOW)/domains.tcl

foreach {layer resistance} [mtp::setting MTP_TOP_LAYER_RC] {
  set_layer_rc -layer $layer -resistance $resistance
}
mtp::connect_supplies
if {[mtp::check_supplies] > 0} {
  utl::error FLW 954 "Supply pins open or on the wrong rail in the final database."
}
