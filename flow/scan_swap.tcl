# Scan flops in place of plain ones
#
# Every flop becomes its scan twin (dfxtp to sdfxtp, edfxtp to sedfxtp and so on)
# with the same drive where the kit has it. The masters differ in pin count, so
# each flop is rebuilt under its own name. SCE goes to scan_en now; SCD stays open
# until the chains are stitched by location after global placement.

set block [ord::get_db_block]
set db [ord::get_db]

proc scan_twin {master_name} {
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)_([0-9]+)$} $master_name -> prefix kind drive]} {
    return NULL
  }
  foreach size [list $drive 1 2 4] {
    set twin [[ord::get_db] findMaster "${prefix}s${kind}_$size"]
    if {$twin ne "NULL"} {
      return $twin
    }
  }
  utl::error FLW 811 "No scan flop in the kit for $master_name."
}

proc rebuild_as {inst master} {
  set block [$inst getBlock]
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    [$twin findITerm $pin] connect $net
  }
  return $twin
}

# Scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 812 "Port scan_en is missing."
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Swap
set swapped 0
set flops [list]
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin ne "NULL"} {
    lappend flops $inst $twin
  }
}
foreach {inst twin} $flops {
  set flop [rebuild_as $inst $twin]
  [$flop findITerm SCE] connect $enable_net
  incr swapped
}
utl::info FLW 813 "Swapped $swapped flops for their scan twins."

# Exceptions that named the old flops' pins left with them: read the constraints again
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
