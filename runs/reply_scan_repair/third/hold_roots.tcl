# The root of each hold cell of a layout database
# Each cell named hold* is traced upstream through buffers, inverters and other hold cells to its
# root: a port, a hardened block's pin or a logic cell's output. The counts go by root, and by root
# and the pins that the hold cell itself drives. Run in the layout tool with DB naming the stage
# database (such as build/top_flow/results/asap7/tf_top/base/5_1_grt.odb); it prints to stdout.
read_db $::env(DB)
set block [ord::get_db_block]
proc driver_of {net} {
  foreach bt [$net getBTerms] { if {[$bt getIoType] eq "INPUT"} { return [list port [$bt getName]] } }
  foreach it [$net getITerms] { if {[$it isOutputSignal]} { return [list iterm $it] } }
  return [list none ""]
}
proc is_buf {inst} { regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName] }
proc root_of {inst} {
  set steps 0
  while 1 {
    set in ""
    foreach it [$inst getITerms] { if {[$it isInputSignal]} { set in $it; break } }
    if {$in eq "" || [$in getNet] eq "NULL"} { return "unconnected" }
    lassign [driver_of [$in getNet]] kind obj
    if {$kind eq "port"} { return "port:[regsub {\[\d+\]} $obj {[*]}]" }
    if {$kind eq "none"} { return "nodriver" }
    set inst [$obj getInst]
    if {[is_buf $inst] && [incr steps] < 200} continue
    set master [$inst getMaster]
    if {[$master isBlock]} { return "block:[regsub {\[\d+\]} [[$obj getMTerm] getName] {[*]}]" }
    return "cell:[regsub {_ASAP7.*} [$master getName] {}]/[[$obj getMTerm] getName]"
  }
}
array set count {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set root [root_of $inst]
  # sink kinds
  set kinds {}
  foreach it [$inst getITerms] {
    if {![$it isOutputSignal]} continue
    foreach s [[$it getNet] getITerms] {
      if {[$s isInputSignal]} {
        set sm [[$s getInst] getMaster]
        if {[string match hold* [[$s getInst] getName]]} { lappend kinds hold } elseif {[$sm isBlock]} { lappend kinds "eng:[[$s getMTerm] getName]" } else { lappend kinds [[$s getMTerm] getName] }
      }
    }
    foreach b [[$it getNet] getBTerms] { lappend kinds port }
  }
  set kinds [lsort -unique $kinds]
  if {[llength $kinds] > 3} { set kinds "[lrange $kinds 0 2]..." }
  incr count($root)
  incr skind([list $root $kinds])
}
foreach r [lsort [array names count]] { puts [format "%5d %s" $count($r) $r] }
puts "--- by root and sink pins"
foreach k [lsort [array names skind]] { puts [format "%5d %s" $skind($k) $k] }
