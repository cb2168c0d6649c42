# Placed-design gate: constraints of one mode, macro legality and supply connections
# Environment: PLACED (.odb), LIBS (Liberty files), SDC (one mode's constraints). The caller also fails the run on
# any timer warning that this prints, since an unmatched name and an unconstrained endpoint are only warnings.

read_db $::env(PLACED)
foreach lib $::env(LIBS) {
    read_liberty $lib
}

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# Constraints of the mode
read_sdc $::env(SDC)
check_setup -verbose

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
# Eight macro pairs' halves as built, ten with five flop levels
set macro_count [expr {[info exists ::env(CHECK_LEVEL5_COLUMN)] && $::env(CHECK_LEVEL5_COLUMN) eq "1" ? 10 : 8}]
if {[llength $macros] != $macro_count} {
    fail "expected $macro_count SRAM macros, found [llength $macros]"
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    set origin [$inst getOrigin]
    if {[lindex $origin 0] % $grid || [lindex $origin 1] % $grid} {
        fail "$name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set one [[lindex $macros $i] getBBox]
        set two [[lindex $macros $j] getBBox]
        if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
            fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}

# Supplies of every instance
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open
            if {$open <= 10} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
        }
    }
}
if {$open > 10} {
    fail "[expr {$open - 10}] more supply pins are unconnected"
}
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
        if {[catch {check_power_grid -net [$net getName]} message]} {
            fail "grid of [$net getName]: $message"
        }
    }
}

# Placement legality
if {[catch {check_placement -verbose} message]} {
    fail "placement: $message"
}

puts "check_placed: $failures failures"
if {$failures} {
    exit 1
}
