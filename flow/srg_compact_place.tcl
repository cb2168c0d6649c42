# Compact derivative, before global placement: the spare cell groups, placed and fixed
#
# The APB block has no region of its own. Held in the west channel, its 1,036 nets to the core and the pin buffers
# needed more tracks across the level-6 column than the router has there (929), and global routing failed. Left
# free, the placer still puts most of it in the channel, opposite its pins.

source [file join [file dirname [info script]] srg_compact_spares.tcl]

# The kinds are the twelve gates and buffers that the derivative's first netlist used most, named here so that a
# later netlist, whose counts differ, keeps the groups that its metal revisions are drawn on
place_spare_groups 8 6 {a21oi_1 a221oi_1 a22o_1 a22oi_1 buf_2 inv_1 inv_2 nand2_1 nor2_1 o21ai_0 o22ai_1 xor2_1}
