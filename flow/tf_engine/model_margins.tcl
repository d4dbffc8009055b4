# Margins in the engine's timing model
# Reads a Liberty model written by the timing-model writer and writes it again with its constraint and
# early output tables shifted:
# - every hold check at an input longer by margin,
# - every early clock-to-output arc (marked by an sdf_cond) shorter by margin,
# - every setup check at an input longer by setup_margin,
# - scan_en's setup checks longer by setup_margin and insertion, the engine's largest clock insertion.
# The top's shift constraints bound scan_en's paths across the clocks with -ignore_clock_latency,
# which takes no credit for the engine's tree, while a setup check at the pin has it folded in.
# Returns the number of tables edited by kind (hold, early, setup, scan_en). A model in which a kind
# that must be edited has no table, or an insertion that is not positive, is an error and leaves the
# file as it was.
# Needs only Tcl, so that tests/cases/model_margins_fault.tcl can run it on small models.

namespace eval model_margins {}

proc model_margins::edit {model margin setup_margin insertion} {
    if {!($insertion > 0)} {
        error "no clock insertion found at the engine's registers ($insertion)"
    }
    set note "hold checks and early clock-to-output arcs include a margin of $margin ps"
    if {$setup_margin != 0} {
        append note ", setup checks one of $setup_margin ps"
    }
    append note [format ", scan_en's setup checks %.1f ps more" $insertion]
    set file [open $model]
    set lines [split [read $file] "\n"]
    close $file
    set type ""
    set early 0
    set shift 0
    set pin_name ""
    set tables [dict create hold 0 early 0 setup 0 scan_en 0]
    set edited {}
    foreach line $lines {
        if {[regexp {^(\s*comment : )"";$} $line -> head]} {
            set line "$head\"$note\";"
        }
        regexp {^\s*pin\("([^"]+)"\)} $line -> pin_name
        if {[regexp {^\s*timing\(\) \{} $line]} {
            set type ""
            set early 0
        }
        regexp {timing_type : (\w+);} $line -> type
        if {[regexp {^\s*sdf_cond :} $line]} {
            set early 1
        }
        if {[regexp {^\s*(\w+)\(\w+\) \{} $line -> table]} {
            if {$type eq "hold_rising" && $table in {rise_constraint fall_constraint}} {
                set shift $margin
                dict incr tables hold
            } elseif {$type eq "setup_rising" && $pin_name eq "scan_en" &&
                      $table in {rise_constraint fall_constraint}} {
                set shift [expr {$setup_margin + $insertion}]
                dict incr tables scan_en
            } elseif {$type eq "setup_rising" && $setup_margin != 0 && $table in {rise_constraint fall_constraint}} {
                set shift $setup_margin
                dict incr tables setup
            } elseif {$type eq "rising_edge" && $early && $table in {cell_rise cell_fall}} {
                set shift [expr {-$margin}]
                dict incr tables early
            } else {
                set shift 0
            }
        } elseif {[regexp {^\s*\}} $line]} {
            set shift 0
        } elseif {$shift != 0 && [regexp {^([^"]*")([^"]*)(".*)$} $line -> head values tail]} {
            set values [join [lmap value [split $values ,] {format %.2f [expr {$value + $shift}]}] ,]
            set line $head$values$tail
        }
        lappend edited $line
    }
    if {[dict get $tables hold] == 0 || [dict get $tables early] == 0 || [dict get $tables scan_en] == 0 ||
        ($setup_margin != 0 && [dict get $tables setup] == 0)} {
        error "$model has [dict get $tables hold] hold tables, [dict get $tables early] early output tables,\
            [dict get $tables setup] setup tables and [dict get $tables scan_en] scan_en setup tables"
    }
    set file [open $model w]
    puts -nonewline $file [join $edited "\n"]
    close $file
    return $tables
}
