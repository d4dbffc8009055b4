#!/usr/bin/env tclsh
# RTL copy with one reset removed, for the reset check

# Usage: reset_x_fault.tcl COPY_DIR RTL_FILE ...
# The copy drops the reset of the track output's main entry flag, which drives trk_valid.
if {[llength $argv] < 2} {
    puts stderr "usage: reset_x_fault.tcl COPY_DIR RTL_FILE ..."
    exit 2
}
set copy_dir [lindex $argv 0]
file mkdir $copy_dir
set removed 0
foreach path [lrange $argv 1 end] {
    set file [open $path]
    set text [read $file]
    close $file
    if {[file rootname [file tail $path]] eq "tf_track_output"} {
        set removed [regsub {\n[ \t]*main_valid\s*<=\s*1'b0;[^\n]*} $text {} text]
    }
    set file [open $copy_dir/[file tail $path] w]
    puts -nonewline $file $text
    close $file
}
if {$removed != 1} {
    puts "reset_x_fault: the reset of main_valid in tf_track_output was not found"
    exit 1
}
puts "reset_x_fault: [expr {[llength $argv] - 1}] files copied to $copy_dir, the reset of tf_track_output's main_valid removed"
