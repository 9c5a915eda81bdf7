# Placement groups released after global placement

# The regions only steer global placement. Buffers that it adds take the group of their
# driver and stay fenced in its region even where a later change of logic leaves them in
# the middle of another net, and the clock tree and hold repair must be free to place
# cells in the strips. So every group and region goes once the cells have their places.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
