# APB block in the south-west corner, below level 6
#
# The APB registers and their reset synchronizer are kept in the corner between
# the west edge, where their pins are, and the channel under the lower level-6
# macro. Other cells may share the region.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [expr {int(60 * $dbu)}]

set lowest NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [regexp {u_level6[./].*u_mem_} [$inst getName]]} {
    if {$lowest eq "NULL" || [[$inst getBBox] yMin] < [[$lowest getBBox] yMin]} {
      set lowest $inst
    }
  }
}
if {$lowest eq "NULL"} {
  utl::error FLW 841 "No level 6 macro to place the APB block under."
}

set core [$block getCoreArea]
set region [odb::dbRegion_create $block apb_corner]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] \
  [[$lowest getBBox] xMax] [expr {[[$lowest getBBox] yMin] - $channel}]
set group [odb::dbGroup_create $region apb_corner]

set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_(apb_regs|rst_sync_apb)[./]} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
utl::info FLW 842 "APB corner region holds $members cells."
