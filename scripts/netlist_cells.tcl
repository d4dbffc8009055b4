# Cell list of a netlist or DEF

# Return a dict of instance name to master for a gate-level Verilog netlist or a DEF file.
proc netlist_cells {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set cells {}
    set start [string first "\nCOMPONENTS " $text]
    if {$start >= 0} {
        set body [string range $text $start [string first "\nEND COMPONENTS" $text $start]]
        foreach line [split $body "\n"] {
            if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
                dict set cells $name $master
            }
        }
    } else {
        foreach {whole master name} [regexp -all -line -inline {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(} $text] {
            if {$master in {module input output inout wire assign reg}} continue
            dict set cells $name $master
        }
    }
    return $cells
}

# Tell a kit cell's function, flavour and kind
proc cell_flavour {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $master -> flavour]} { return $flavour }
    return ""
}
proc cell_function {master} {
    regsub {_ASAP7_75t_(SL|L|R|SRAM)$} $master {} base
    regsub {x[0-9p]+(f|DC)?$} $base {} function
    return $function
}
proc physical_only {master} {
    expr {[regexp {^(TAPCELL|FILLER|DECAP)} $master]}
}
