# Taps and end caps that tapcell put under a hard placement blockage (the readout macro's
# keep-out) are removed, since the blockage leaves those rows empty anyway.

set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set area [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_WELLTAP" && [[$inst getMaster] getType] ne "ENDCAP"} continue
        set box [$inst getBBox]
        if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
}
utl::info FLW 30 "removed $removed taps under the readout keep-out"
