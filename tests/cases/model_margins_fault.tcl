# Model margin test: the edit of flow/tf_engine/model_margins.tcl on a small model
# The good model must come out with each kind of table shifted by its margin, and the edit must fail,
# leaving the file as it was, on a model whose scan_en has no setup check, on one with no hold check,
# and on an insertion that is not positive.
# Usage: tclsh tests/cases/model_margins_fault.tcl WORK_DIR

set here [file dirname [file normalize [info script]]]
source [file join $here .. .. flow tf_engine model_margins.tcl]
set work [lindex $argv 0]
file mkdir $work
set small [file join $here model_margins_small.lib]
set failures 0
proc fail {text} {
    global failures
    puts "model-margins-fault: FAIL, $text"
    incr failures
}
proc read_file {name} {
    set file [open $name]
    set text [read $file]
    close $file
    return $text
}
proc write_file {name text} {
    set file [open $name w]
    puts -nonewline $file $text
    close $file
}

# The good model: margin 17, setup margin 5, insertion 150.4
set good [file join $work good.lib]
file copy -force $small $good
if {[catch {model_margins::edit $good 17 5 150.4} tables]} {
    fail "the good model was refused: $tables"
} else {
    set expected {hold 4 early 2 setup 2 scan_en 2}
    foreach {kind count} $expected {
        if {[dict get $tables $kind] != $count} {
            fail "the good model gave [dict get $tables $kind] $kind tables, not $count"
        }
    }
    set text [read_file $good]
    # scan_en setup +155.4, its hold +17; cmb_data setup +5, hold +17; early arcs -17, late arcs as they were
    foreach value {315.40,325.40 305.40,320.40 326.40,336.40 117.00,107.00 127.00,112.00 45.00,46.00
                   47.00,48.00 27.00,28.00 29.00,30.00 283.00,293.00 303.00,313.00 284.00,294.00
                   350.00,360.00 351.00,361.00 20.00,30.00} {
        if {[string first "\"$value\"" $text] < 0} {
            fail "the good model lacks the edited values $value"
        }
    }
    if {[string first {scan_en's setup checks 150.4 ps more} $text] < 0} {
        fail "the good model's comment does not name scan_en's margin"
    }
}

# Faulty inputs: each must be refused with its own message and leave the file untouched
set cases [list \
    no_scan_en_setup {regsub {(pin\("scan_en"\).*?)setup_rising} $text {\1removal_rising} text} 150.4 \
        {0 scan_en setup tables} \
    no_hold {regsub -all {hold_rising} $text {removal_rising} text} 150.4 {has 0 hold tables} \
    no_insertion {} 0 {no clock insertion}]
foreach {name edit insertion expected} $cases {
    set model [file join $work $name.lib]
    set text [read_file $small]
    eval $edit
    if {$text eq [read_file $small] && $edit ne ""} {
        fail "the $name fault changed nothing in the small model"
        continue
    }
    write_file $model $text
    if {![catch {model_margins::edit $model 17 5 $insertion} message]} {
        fail "the $name fault was accepted"
    } elseif {[string first $expected $message] < 0} {
        fail "the $name fault was refused for another reason: $message"
    } elseif {[read_file $model] ne $text} {
        fail "the $name fault changed the file"
    } else {
        puts "model-margins-fault: $name refused: $message"
    }
}
if {$failures} {
    exit 1
}
puts "model-margins-fault: PASS, the good model was edited as it must be and the three faults were refused"
