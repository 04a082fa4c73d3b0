# Routing: the trunk nets of odd depth
set trunk_parity 1
source [file dirname [info script]]/route_trunk.tcl
