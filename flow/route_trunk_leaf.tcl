# Routing: the trunk nets that reach a leaf buffer
set trunk_group 2
source [file dirname [info script]]/route_trunk.tcl
