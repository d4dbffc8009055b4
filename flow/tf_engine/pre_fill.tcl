# Before filler placement

# Remove the channels' density caps
# The filler placer leaves a capped area empty, which would leave the channel rows unfilled.
set block [ord::get_db_block]
set count 0
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
    incr count
}
puts "pre_fill: $count placement blockages removed"
