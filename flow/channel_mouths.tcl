source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]

# Each lane's data leaves the south band northward through the channels between the macros, and
# with the channels' south ends packed the global route found gcells over capacity there (run 059),
# so global placement fills them to a partial density only. The blockages are taken out again
# after global placement, since legalization would count the tap cells under them as misplaced.
foreach mouth $floorplan_mouths {
  lassign $mouth left bottom right top
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]]
  $blockage setMaxDensity $floorplan_mouth_density
}
puts "channel mouths: [llength $floorplan_mouths] held at $floorplan_mouth_density% in global placement"
