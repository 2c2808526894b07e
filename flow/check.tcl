# ----------------------------------------------------------------------
# check.tcl : constraints, macros and supplies of a placed stage
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

set mode $::env(MODE)
load_stage $::env(STAGE)
read_sdc $::env(SDC_FILE)

set block  [ord::get_db_block]
set faults 0

proc fault {text} {
    global faults mode
    puts "check: $mode: FAIL $text"
    incr faults
}

# Names that a check_setup warning lists, one a line below its count.
proc listed {command} {
    with_output_to_variable text { {*}$command }
    lmap line [split $text "\n"] {
        if {[string match "  *" $line]} { string trim $line } else { continue }
    }
}

# A pin or port is bounded when its only paths end under set_max_delay.
proc bounded {object} {
    with_output_to_variable text { report_checks -to $object -format end }
    string match "max_delay*" [string trim $text]
}

proc bounded_from {port} {
    with_output_to_variable text { report_checks -from [get_ports $port] -format end }
    string match "max_delay*" [string trim $text]
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The asynchronous resets have no port delay and end at their
# synchronizers under set_max_delay alone. Everything else must be timed.
set open_ends 0
foreach name [listed {check_setup -unconstrained_endpoints -verbose}] {
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports $name]
    }
    if {![bounded $object]} {
        fault "unconstrained endpoint $name"
        incr open_ends
    }
}
foreach name [listed {check_setup -no_input_delay -no_output_delay -verbose}] {
    if {![bounded_from $name]} {
        fault "port $name has no delay"
    }
}
puts "check: $mode: $open_ends unconstrained endpoints"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Each chain is followed from its input pin through SI and QN to its
# output pin, over the buffers and inverter pairs that repair adds.
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            set found [next_flop [[$inst findITerm Y] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

set first   [first_stages {core_rst_n axi_rst_n}]
puts "check: $mode: [llength $first] synchronizer first stages"
set longest 0
foreach port [get_ports scan_in*] {
    set name   [get_full_name $port]
    set length 0
    set last   ""
    set inst   [next_flop [[$block findBTerm $name] getNet]]
    while {$inst ne ""} {
        incr length
        set last $inst
        set inst [next_flop [[$inst findITerm QN] getNet]]
    }
    if {$last ne "" && $last in $first} {
        fault "chain at $name ends on synchronizer stage [$last getName]"
    }
    set longest [expr {max($longest, $length)}]
    if {$length == 0} {
        fault "chain at $name is not stitched"
    } elseif {$length > 1000} {
        fault "chain at $name has $length flops, over 1000"
    }
}
puts "check: $mode: longest scan chain $longest flops"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set die   [$block getDieArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fault "$name stands in [$inst getOrient]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fault "$name leaves the die"
    }
    foreach {other x0 y0 x1 y1} $boxes {
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            fault "$name overlaps $other"
        }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
puts "check: $mode: [expr {[llength $boxes] / 5}] macros"

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    fault "$open_supplies supply pins are not connected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net}]} {
        fault "$net grid is not connected"
    }
}
puts "check: $mode: $open_supplies open supply pins"

puts "check: $mode: $faults faults"
if {$faults} {
    exit 1
}
