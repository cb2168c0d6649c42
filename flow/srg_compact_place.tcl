# Compact derivative, before global placement: the spare cell groups, placed and fixed
#
# The APB block has no region of its own. Held in the west channel, its 1,036 nets to the core and the pin buffers
# needed more tracks across the level-6 column than the router has there (929), and global routing failed. Left
# free, the placer still puts most of it in the channel, opposite its pins.

source [file join [file dirname [info script]] srg_compact_spares.tcl]

place_spare_groups
