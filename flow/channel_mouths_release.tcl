set block [ord::get_db_block]

# the partial blockages of the channel mouths served global placement alone
set released 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
    incr released
  }
}
puts "channel mouths: $released partial blockages released"

source $::env(FLOW_DIR)/reset_trees.tcl
