# Keep the delay cells free for repair at global route
# The stage bars the flow's list of cells again after this hook. With HOLD_DELAY_CELLS set, the list is
# written out by cell name without them, so that hold repair at global route may use them as it does
# after the tree (post_cts.tcl).
if {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS) ne ""} {
  set names {}
  foreach cell [get_lib_cells $::env(DONT_USE_CELLS)] {
    set name [get_property $cell name]
    if {$name ni $::env(HOLD_DELAY_CELLS)} {
      lappend names $name
    }
  }
  set names [lsort -unique $names]
  if {[llength $names] == 0} {
    error "pre_global_route: no cell matches the flow's list of barred cells"
  }
  set ::env(DONT_USE_CELLS) $names
  puts "pre_global_route: [llength $names] cells barred by name, repair may use $::env(HOLD_DELAY_CELLS)"
}

# Repair hold at global route only at the ends that miss the margin
# GRT_HOLD_REPAIR_TCL holds the layout tool's own setting for it; the flow cannot run without it.
if {![info exists ::env(GRT_HOLD_REPAIR_TCL)] || ![file exists $::env(GRT_HOLD_REPAIR_TCL)]} {
  error "pre_global_route: GRT_HOLD_REPAIR_TCL does not name a file"
}
source $::env(GRT_HOLD_REPAIR_TCL)
