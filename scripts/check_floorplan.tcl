# Floorplan and scan checks on a placed layout

set level $::env(CHECK_LEVEL)
set root $::env(CHECK_ROOT)
set platform $::env(FLOW_HOME)/platforms/asap7
source $root/scripts/netlist_cells.tcl
set failures 0

proc verdict {name ok text} {
    global failures
    puts [format "check_floorplan: %-12s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $text]
    if {!$ok} { incr failures }
}

# Read the flow's settings
# A setting inside ifeq counts only where the environment gives the variable that value, as in the
# flow; the memory derivative's build sets TF_MEMORY.
set settings {}
set taken {}
set file [open $root/flow/$level/config.mk]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*ifeq\s+\(\$\((\w+)\),(.*)\)\s*$} $line -> variable expected]} {
        set value [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
        lappend taken [expr {$value eq $expected}]
    } elseif {[regexp {^\s*(ifneq|ifdef|ifndef|ifeq|else\s+\S)} $line]} {
        error "flow/$level/config.mk: cannot read the condition '[string trim $line]'"
    } elseif {[regexp {^\s*else\s*$} $line]} {
        lset taken end [expr {![lindex $taken end]}]
    } elseif {[regexp {^\s*endif\s*$} $line]} {
        set taken [lrange $taken 0 end-1]
    } elseif {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] && 0 ni $taken} {
        dict set settings $name $value
    }
}
close $file
proc setting {name} {
    global settings level
    if {![dict exists $settings $name]} { error "flow/$level/config.mk sets no $name" }
    return [dict get $settings $name]
}
set sram_master fakeram_256x128
set limits $root/signoff/$level.limits.toml
if {[info exists ::env(TF_MEMORY)]} {
    set sram_master fakeram7_256x256
    set limits $root/signoff/${level}_$::env(TF_MEMORY).limits.toml
}
set file [open $limits]
regexp {top_layer\s*=\s*"(\w+)"} [read $file] -> top_layer
close $file

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { global dbu; expr {$value / double($dbu)} }
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
set outline_ok [expr {[format %.3f [um [$die xMax]]] == [lindex [setting DIE_AREA] 2] &&
                      [format %.3f [um [$die yMax]]] == [lindex [setting DIE_AREA] 3]}]
verdict outline $outline_ok [format "die %.3f x %.3f um, flow sets %s" [um [$die dx]] [um [$die dy]] [setting DIE_AREA]]

# Routing layers
set max_layer [setting MAX_ROUTING_LAYER]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set layers_ok [expr {[[$tech findLayer $max_layer] getRoutingLevel] <= $top_level &&
                     [[$tech findLayer [setting MIN_ROUTING_LAYER]] getRoutingLevel] >= 1}]
set high 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} { incr high }
    }
}
verdict layers [expr {$layers_ok && $high == 0}] "flow routes [setting MIN_ROUTING_LAYER] to $max_layer, the specification's top layer is $top_layer, $high signal shapes above it"

# Utilization
# Standard cells (taps and end caps too) and macros over the core; with the synthesized netlist,
# also the starting figure on which the outline was sized.
proc master_area {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {$placed_utilization <= 75.0}] [format "placed %.1f%% (cells %.0f, macros %.0f, core %.0f um2), at most 75%%" $placed_utilization $cell_area $macro_area $core_area]
if {$::env(CHECK_NETLIST) ne ""} {
    set synthesized 0.0
    dict for {name master_name} [netlist_cells $::env(CHECK_NETLIST)] {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            verdict utilization 0 "$master_name of $name has no LEF"
            continue
        }
        set synthesized [expr {$synthesized + [master_area $master]}]
    }
    set start [expr {100.0 * $synthesized / $core_area}]
    set side [expr {sqrt($synthesized / 0.54)}]
    verdict start [expr {abs($start - 54.0) <= 2.0}] [format "synthesized cells and macros %.0f um2 are %.1f%% of the core, target 54 +- 2%% (a %.2f um square core at 54%%)" $synthesized $start $side]
}

# Level checks
source $root/scripts/check_floorplan_$level.tcl

if {$failures} {
    puts "check_floorplan: FAIL, $failures checks failed for $level"
    exit 1
}
puts "check_floorplan: PASS, $level"
