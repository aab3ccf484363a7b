# Turn one register file by 90 degrees, which the floorplan check must refuse
read_db $::env(BUILD_DIR)/4_1_global_place.odb

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    break
  }
}

file mkdir $::env(BUILD_DIR)/cases
write_db $::env(BUILD_DIR)/cases/turned_macro.odb
