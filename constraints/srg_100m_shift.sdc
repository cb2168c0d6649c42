# 100 MHz grade, scan shift mode: revision A's shift constraints, unchanged at 40 ns, with revision B's hold
# uncertainty and transition limit

source constraints/srg_shift.sdc
source eco/srg_revb.sdc
