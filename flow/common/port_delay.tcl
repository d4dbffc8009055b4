# Delay cells at input ports

# Make the buffers behind the given input ports delay cells
# A port whose minimum input delay counts from a register near the mean arrival has to give the
# registers behind it their hold time, and the derates of two deep tree paths come on top. One delay
# cell at the pin serves every register that the bit reaches, where hold repair put a chain of
# buffers in front of each of them; the port paths keep hundreds of ps of setup slack.
proc port_delay_buffers {ports cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { error "port_delay: no cell $cell" }
  set changed 0
  foreach port [get_ports $ports] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    set buffers {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && ([string match BUF* $name] || [string match HB* $name])} { lappend buffers $inst }
    }
    if {[llength $buffers] != 1 || [llength [$net getITerms]] != 1} {
      error "port_delay: [get_full_name $port] reaches [llength [$net getITerms]] pins, not one port buffer"
    }
    set buffer [lindex $buffers 0]
    $buffer swapMaster $master
    $buffer setDoNotTouch 1
    incr changed
  }
  puts "port_delay: $changed port buffers made $cell"
}
