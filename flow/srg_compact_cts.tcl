# Compact derivative, after the tree: each spare flip-flop on its nearest clk leaf buffer, a weak leaf that reaches
# one beyond 100 um takes the fourth drive, as in the five flop levels derivative, then revision A's hook

source [file join [file dirname [info script]] srg_compact_spares.tcl]
connect_spare_clocks 100
source [file join [file dirname [info script]] cts.tcl]
