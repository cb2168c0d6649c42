# Copy of a netlist of srg without the scan_out port, which the RTL ties low and the stitched chains drive
#   tclsh drop_scan_out.tcl NETLIST COPY

lassign $argv source destination
set handle [open $source r]
set text [read $handle]
close $handle

# Port list
if {![regexp -indices {module\s+srg\s*\(([^;]*)\);} $text -> list]} {
    puts stderr "drop_scan_out: no module srg in $source"
    exit 1
}
set ports [lmap port [split [string range $text {*}$list] ","] {string trim $port}]
set kept [lsearch -all -inline -exact -not $ports scan_out]
if {[llength $kept] != [llength $ports] - 1} {
    puts stderr "drop_scan_out: srg has no port scan_out in $source"
    exit 1
}
set text [string replace $text {*}$list [join $kept ",\n    "]]

# Declaration
if {[regsub -line {^(\s*)output(\s+\[7:0\]\s+scan_out\s*;)} $text {\1wire\2} text] != 1} {
    puts stderr "drop_scan_out: no declaration of output scan_out in $source"
    exit 1
}

set handle [open $destination w]
puts -nonewline $handle $text
close $handle
