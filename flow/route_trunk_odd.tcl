# Routing: the trunk nets of odd depth above the leaf level
set trunk_group 1
source [file dirname [info script]]/route_trunk.tcl
