# Five flop levels derivative, before the tree: the spare flip-flops off the clock net, then revision A's hook.
# Groups in the channels above the north row and beside the west edge lie far from any other sink, and as sinks of
# the tree builder they held every other sink about 0.6 ns later, past the 3.5 ns insertion limit.

source [file join [file dirname [info script]] srg_compact_spares.tcl]
detach_spare_flops
source [file join [file dirname [info script]] clock_trunk.tcl]
