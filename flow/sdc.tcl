# ----------------------------------------------------------------------
# sdc.tcl : mode constraints of the routed block, values resolved
# ----------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl

set ::clock_tree_built 1
load_stage $::env(STAGE)
set views    $::env(VIEWS_DIR)
set mode     $::env(MODE)
set original $::env(SDC_FILE)
set written  $::env(SDC_OUT)

# ----------------------------------------------------------------------
# Original constraints
# ----------------------------------------------------------------------

# Both corners are loaded, so that each port delay takes as its reference
# the register nearest the mean clock arrival at SS and at FF together.
read_sdc $original
read_spef $views/$design.spef

set file [open $views/sdc_$mode.slack w]
foreach corner {ss ff} {
    set setup [sta::worst_slack -max -scene $corner]
    set hold  [sta::worst_slack -min -scene $corner]
    puts $file [format "%s %.3f %.3f" $corner $setup $hold]
    puts [format "views: %s %s original: setup %+.3f, hold %+.3f" $mode $corner $setup $hold]
}
close $file

# ----------------------------------------------------------------------
# Reasons of the exceptions
# ----------------------------------------------------------------------

# The comment block of a paragraph is the reason of every exception in
# it. A constraint file that another sources is read in turn.
set exceptions {create_generated_clock set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path}

proc read_reasons {path} {
    global exceptions
    set reasons {}
    set block   {}
    set in_code 0
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        set text [string trim $line]
        if {$text eq ""} {
            if {$in_code} {
                set block {}
            }
            set in_code 0
        } elseif {[string match "#*" $text]} {
            if {$in_code || [string match "# ---*" $text]} {
                set block {}
                set in_code 0
            }
            if {![string match "# ---*" $text]} {
                lappend block $text
            }
        } else {
            set in_code 1
            set command [lindex [split $text] 0]
            if {$command in $exceptions && [llength $block]} {
                dict lappend reasons $command [join $block "\n"]
            }
            if {$command eq "source" && [regexp {(\S+\.sdc)\]*$} $text -> name]} {
                set reasons [dict merge [read_reasons [file join [file dirname $path] [file tail $name]]] $reasons]
            }
        }
    }
    close $handle
    return $reasons
}
set reasons [read_reasons $original]

# ----------------------------------------------------------------------
# Resolved constraints
# ----------------------------------------------------------------------

write_sdc -no_timestamp -digits 6 $written.raw

set handle [open $written.raw]
set lines  [split [string trimright [read $handle]] "\n"]
close $handle
file delete $written.raw

set file [open $written w]
puts $file "# [string repeat - 70]"
puts $file "# ${design}_$mode.sdc : $mode mode of the routed $::env(STEPPING), ps and fF"
puts $file "# [string repeat - 70]"
puts $file ""
puts $file "# Written by flow/sdc.tcl from [file tail $original] on the routed database;"
puts $file "# do not edit. Port delays count from the named reference register,"
puts $file "# the one nearest the mean clock arrival at SS and FF."
puts $file ""

# The writer names the SS library in every set_driving_cell, which a
# session of the fast corner alone does not hold, so the library is left
# to the reader. It also repeats each library cell derate once a corner.
set seen     {}
set started  0
set commands 0
foreach line $lines {
    if {!$started} {
        set started [string match "current_design *" $line]
        if {!$started} continue
    }
    if {[dict exists $seen $line]} continue
    if {[string match "set_timing_derate *" $line]} {
        dict set seen $line 1
    }
    if {[string match "set_driving_cell *" $line]} {
        regsub { -library \S+} $line {} line
    }
    set command [lindex [split $line] 0]
    if {[dict exists $reasons $command]} {
        set reason [lsort -unique [dict get $reasons $command]]
        if {[llength $reason] > 1} {
            error "views: $command has [llength $reason] reasons in [file tail $original], which cannot be told apart"
        }
        puts $file [lindex $reason 0]
        incr commands
    } elseif {$command in $exceptions} {
        error "views: $command has no reason in [file tail $original]"
    }
    puts $file $line
    if {[string match "current_design *" $line]} {
        puts $file "set_units -time ps -capacitance fF"
    }
}
close $file
puts "views: wrote ${design}_$mode.sdc, $commands exceptions with their reasons"
