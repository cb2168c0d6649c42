# Compact derivative: revision A's flow constraints with revision B's hold uncertainty and transition limit

source constraints/srg_flow.sdc
source eco/srg_revb.sdc
