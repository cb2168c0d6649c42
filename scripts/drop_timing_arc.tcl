# Copy of a timing model without one timing group
#   drop_timing_arc.tcl MODEL PIN TIMING_TYPE COPY

lassign $argv source pin_name timing_type copy
set handle [open $source r]
set lines [split [read $handle] \n]
close $handle
set result {}
set pin ""
set group {}
set depth 0
set dropped 0
foreach line $lines {
  if {[llength $group]} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      if {!$dropped && [regexp "timing_type : $timing_type;" [join $group \n]]} {
        set dropped 1
      } else {
        lappend result {*}$group
      }
      set group {}
    }
    continue
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {$pin eq $pin_name && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  lappend result $line
}
if {!$dropped} {
  puts "FAIL $source has no $timing_type group at $pin_name"
  exit 1
}
set handle [open $copy w]
puts -nonewline $handle [join $result \n]
close $handle
puts "dropped the $timing_type group of $pin_name"
