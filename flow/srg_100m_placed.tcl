# 100 MHz grade, after global placement: the read register bands of srg_100m_read_regions.tcl come out again, so
# that they bind global placement alone, then revision A's scan stitching, which puts a buffer at each scan input

set block [ord::get_db_block]
set removed 0
foreach group [$block getGroups] {
  if {[string match read_* [$group getName]]} {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
      odb::dbRegion_destroy $region
    }
    incr removed
  }
}
if {$removed ni {3 4}} {
  utl::error FLW 863 "Expected three or four read register bands after global placement, found $removed."
}
utl::info FLW 864 "The read register bands are out; the APB corner stays."

source [file join [file dirname [info script]] scan_stitch.tcl]

