# 100 MHz grade, after global placement: the read register bands of srg_100m_read_regions.tcl come out again, so
# that they bind global placement alone, then revision A's scan stitching, and a buffer at each scan input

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

# Scan inputs
# Stitching joins each scan_in port straight to its chain's first flop. In revision A every one of them happened
# to get a hold, slew or antenna buffer later; in the grade one did not, and sign-off wants a buffer at every port
# that switches. Each gets its own buffer at the port, which detailed placement then legalizes, on the supplies
# at once, so that the placed-design gate finds every supply pin connected.
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set core [$block getCoreArea]
for {set i 0} {$i < 8} {incr i} {
  set port [$block findBTerm "scan_in\[$i\]"]
  set port_net [$port getNet]
  set loads [$port_net getITerms]
  if {![llength $loads]} {
    utl::error FLW 865 "scan_in\[$i\] drives nothing after stitching."
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_${i}_buffer"]
  set buffered [odb::dbNet_create $block "scan_in_${i}_buffered"]
  foreach load $loads {
    $load disconnect
    $load connect $buffered
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $buffered
  set box [$port getBBox]
  set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
global_connect
utl::info FLW 866 "Each of the 8 scan inputs has a buffer at its port."
