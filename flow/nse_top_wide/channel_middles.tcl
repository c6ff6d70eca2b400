# CHANNEL MIDDLES
# The macro placer closes the channels of the west stack, which the core's
# edge ends on one side, with soft blockages between the two halos. They
# keep the global placement out of these channels, but the router's
# detailed placer keeps cells out of soft blockages too, and pushed the
# read-capture flops and spare clusters placed there up to 700 um along the
# channel. So after the global placement every soft blockage that holds no
# macro of its own is removed; the halos stay.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set inst [$blockage getInstance]
    if {$inst eq "NULL"} continue
    set box [$blockage getBBox]
    set macro [$inst getBBox]
    if {[$box xMin] <= [$macro xMin] && [$box yMin] <= [$macro yMin] && [$box xMax] >= [$macro xMax]
        && [$box yMax] >= [$macro yMax]} continue
    odb::dbBlockage_destroy $blockage
    incr removed
}
puts "Macros: $removed soft blockages removed from the middle of channels"
