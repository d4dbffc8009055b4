# Endpoint slacks before and after the late change

proc read_slacks {file_name} {
    set slacks [dict create]
    set file [open $file_name]
    while {[gets $file line] >= 0} {
        lassign $line delay pin slack
        dict set slacks $delay,$pin $slack
    }
    close $file
    if {![dict size $slacks]} {
        error "compare_timing: $file_name holds no endpoint"
    }
    return $slacks
}

# Compare each corner and mode
# Every endpoint of the changed engine must keep a positive slack. Endpoints that moved by more than
# a picosecond are counted, with the largest loss; smaller moves come from the extraction alone.
set failed 0
foreach {frozen eco} $argv {
    set before [read_slacks $frozen]
    set after [read_slacks $eco]
    set name [string map {endpoints_eco_ {} .txt {}} [file tail $eco]]
    foreach delay {max min} {
        set moved 0
        set loss {0 -}
        set worst {Inf -}
        dict for {key slack} $after {
            lassign [split $key ,] kind pin
            if {$kind ne $delay} continue
            if {$slack < [lindex $worst 0]} { set worst [list $slack $pin] }
            if {$slack < 0} {
                puts "compare_timing: FAIL $name $delay $pin at $slack ps"
                set failed 1
            }
            if {![dict exists $before $key]} continue
            set change [expr {$slack - [dict get $before $key]}]
            if {abs($change) > 1} { incr moved }
            if {$change < [lindex $loss 0]} { set loss [list $change $pin] }
        }
        puts [format "compare_timing: %-10s %-5s worst %.1f ps at %s; %d endpoints moved by over 1 ps, largest loss %.1f ps at %s" \
            $name [dict get {max setup min hold} $delay] {*}$worst $moved {*}$loss]
    }
}
exit $failed
