#!/usr/bin/env tclsh
# Faulty netlist copies for the scan flush

# Usage: scan_flush_fault.tcl KIND NETLIST COPY
# KIND is cut (the middle scan flop's scan input left open), enable (its scan enable tied low) or
# gate (the first clock gate's test enable tied low).
if {[llength $argv] != 3 || [lindex $argv 0] ni {cut enable gate}} {
    puts stderr "usage: scan_flush_fault.tcl cut|enable|gate NETLIST COPY"
    exit 2
}
lassign $argv kind netlist copy
set file [open $netlist]
set text [read $file]
close $file

# Find the instance to break
set pattern [expr {$kind eq "gate" ? {\n\s*ICGx\w+\s+(\\\S+|\S+)\s*\([^;]*;} : {\n\s*SDFHx\w+\s+(\\\S+|\S+)\s*\([^;]*;}}]
set found [regexp -all -inline -indices $pattern $text]
if {![llength $found]} {
    puts "scan_flush_fault: no instance to break in $netlist"
    exit 1
}
set choice [expr {$kind eq "gate" ? 0 : [llength $found] / 4}]
lassign [lindex $found [expr {2 * $choice}]] first last
lassign [lindex $found [expr {2 * $choice + 1}]] name_first name_last
set statement [string range $text $first $last]

# Break it
switch $kind {
    cut { set changed [regsub {\.SI\([^()]*\)} $statement {.SI()} statement] }
    enable -
    gate { set changed [regsub {\.SE\([^()]*\)} $statement {.SE(1'b0)} statement] }
}
if {!$changed} {
    puts "scan_flush_fault: [string range $text $name_first $name_last] has no pin to break"
    exit 1
}
file mkdir [file dirname $copy]
set file [open $copy w]
puts -nonewline $file [string replace $text $first $last $statement]
close $file
puts "scan_flush_fault: $kind at [string range $text $name_first $name_last], written to $copy"
