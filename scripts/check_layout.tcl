# Macro and supply check

# Run in the place-and-route tool: ICAL_LAYOUT names the database to check.
set layout $::env(ICAL_LAYOUT)
read_db $layout
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set units [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# Find the macros
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
puts "layout: [llength $macros] macros in $layout"
if {[llength $macros] != 4} {
    fail "expected 4 SRAM macros, found [llength $macros]"
}

# Check each macro's place
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    foreach coordinate [list [$box xMin] [$box yMin]] {
        if {$coordinate % $grid != 0} {
            fail "$name is off the manufacturing grid at $coordinate"
        }
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
            [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
}

# Check every supply pin's net
set unconnected 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            incr unconnected
            if {$unconnected <= 10} {
                fail "[$inst getName]/[[$term getMTerm] getName] has no supply net"
            }
        } elseif {($type eq "POWER" && [$net getName] ne "VDD") || ($type eq "GROUND" && [$net getName] ne "VSS")} {
            fail "[$inst getName]/[[$term getMTerm] getName] is on [$net getName]"
        }
    }
}
puts "layout: $unconnected supply pins without a net"

# Check that each supply net is one grid
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "$net grid: $message"
    }
}

if {$failures} {
    puts "layout: $failures failures"
    exit 1
}
puts "layout: macros legal, every supply pin on its grid"
exit 0
