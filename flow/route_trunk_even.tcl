# Routing: the trunk nets of even depth above the leaf level
set trunk_group 0
source [file dirname [info script]]/route_trunk.tcl
