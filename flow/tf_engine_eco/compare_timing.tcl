# Endpoint slacks before and after the late change

# Compare one corner and mode
# An endpoint counts as changed when its slack moved by more than a tenth of a picosecond; a changed
# endpoint must keep a positive slack, and no endpoint may end below the frozen engine's worst.
set failed 0
foreach {frozen eco} $argv {
    set before [dict create]
    set worst [dict create max Inf min Inf]
    set file [open $frozen]
    while {[gets $file line] >= 0} {
        lassign $line delay pin slack
        dict set before $delay,$pin $slack
        if {$slack < [dict get $worst $delay]} { dict set worst $delay $slack }
    }
    close $file
    set changed [dict create max 0 min 0]
    set lowest [dict create max Inf min Inf]
    set file [open $eco]
    while {[gets $file line] >= 0} {
        lassign $line delay pin slack
        if {$slack < [dict get $worst $delay]} {
            puts "compare_timing: FAIL $eco: $delay $pin at $slack ps, below the frozen worst [dict get $worst $delay] ps"
            set failed 1
        }
        if {[dict exists $before $delay,$pin] && abs($slack - [dict get $before $delay,$pin]) <= 0.1} continue
        dict incr changed $delay
        if {$slack < [dict get $lowest $delay]} { dict set lowest $delay $slack }
        if {$slack < 0} {
            puts "compare_timing: FAIL $eco: changed $delay endpoint $pin at $slack ps"
            set failed 1
        }
    }
    close $file
    set name [string map {endpoints_eco_ {} .txt {}} [file tail $eco]]
    puts [format "compare_timing: %-10s setup: %d endpoints changed, lowest %s ps; hold: %d endpoints changed, lowest %s ps" \
        $name [dict get $changed max] [dict get $lowest max] [dict get $changed min] [dict get $lowest min]]
}
exit $failed
