# Constraint, macro and supply checks on a layout stage

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set failures 0
proc verdict {name ok text} {
    global failures
    puts [format "ci_checks: %-12s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $text]
    if {!$ok} { incr failures }
}

# Constraints of the mode
# Every endpoint is timed and every input and output has a delay; names that match nothing show
# as warnings of the read, which the caller holds against the log.
set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
read_sdc $::env(ENGINE_SDC)
set report $::env(REPORTS_DIR)/check_setup_$::env(CHECK_STAGE)_$::env(CHECK_MODE).txt
check_setup -verbose > $report
set file [open $report]
set findings {}
foreach line [split [read $file] "\n"] {
    # Library notes on unused arc groups come out with the first timing update; they are no finding.
    if {[string trim $line] ne "" && ![string match {*STA-1122*} $line]} { lappend findings $line }
}
close $file
set findings [join $findings "\n"]
verdict constraints [expr {$findings eq ""}] "mode $::env(CHECK_MODE): [expr {$findings eq "" ? "every endpoint constrained" : [lindex [split $findings "\n"] 0]}]"

# Macros
# Each lies inside the core, on the manufacturing grid, fixed, with its pins on their tracks and
# apart from the others.
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set problems {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "[$inst getName] outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend problems "[$inst getName] off the grid" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "[$inst getName] not fixed" }
    set off_track 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set layer [$shape getTechLayer]
        set tracks [$block findTrackGrid $layer]
        if {$tracks eq "NULL"} continue
        set pin_box [$iterm getBBox]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            lassign [$tracks getGridPatternY 0] origin count pitch
            set middle [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        } else {
            lassign [$tracks getGridPatternX 0] origin count pitch
            set middle [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        }
        if {($middle - $origin) % $pitch} { incr off_track }
    }
    if {$off_track} { lappend problems "[$inst getName] has $off_track pins off their tracks" }
    foreach other $macros {
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend problems "[$inst getName] overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
verdict macros [expr {[llength $macros] > 0 && ![llength $problems]}] "[llength $macros] macros [join $problems {; }]"

# Placement
set placed [expr {![catch {check_placement -verbose} message]}]
verdict placement $placed [expr {$placed ? "legal" : $message}]

# Supplies
# Every supply pin is on its net, and each net's shapes reach the block's pins.
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
            incr open
        }
    }
}
set connected 1
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        set connected 0
    }
}
verdict supplies [expr {$open == 0 && $connected}] "$open supply pins off their nets, VDD and VSS [expr {$connected ? "connected" : "broken"}]"

if {$failures} {
    error "ci_checks: $failures checks failed on $::env(CHECK_STAGE)"
}
