# Compact derivative, before the tree: the spare flip-flops opened to the trunk and the tree builder, then revision
# A's hook. They are dont_touch from placement on, and a dont_touch cell refuses the trunk's reconnection.

source [file join [file dirname [info script]] srg_compact_spares.tcl]
release_spare_flops
source [file join [file dirname [info script]] clock_trunk.tcl]
