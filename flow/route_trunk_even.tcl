# Routing: the trunk nets of even depth
set trunk_parity 0
source [file dirname [info script]]/route_trunk.tcl
