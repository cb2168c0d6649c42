# Compact derivative, after the tree: each spare flip-flop on its nearest clk leaf buffer, then revision A's hook

source [file join [file dirname [info script]] srg_compact_spares.tcl]
connect_spare_clocks
source [file join [file dirname [info script]] cts.tcl]
