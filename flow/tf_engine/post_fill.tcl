# After filler placement

# Check that every row is full
# The cells, taps and fillers that stand in a row must cover its whole width. The fillers' supplies
# are connected by the final report's global_connect, ahead of the final database.
set block [ord::get_db_block]
set covered {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    dict incr covered [[$inst getBBox] yMin] [$master getWidth]
}
set widths {}
foreach row [$block getRows] {
    dict incr widths [lindex [$row getOrigin] 1] [expr {[$row getSiteCount] * [[$row getSite] getWidth]}]
}
set gaps 0
dict for {y width} $widths {
    if {![dict exists $covered $y] || [dict get $covered $y] < $width} { incr gaps }
}
if {$gaps} {
    error "post_fill: $gaps of [dict size $widths] rows are not full"
}
puts "post_fill: all [dict size $widths] rows are full"
