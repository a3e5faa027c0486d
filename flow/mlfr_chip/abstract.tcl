source flow/common/kit.tcl
set build $::env(CHIP_BUILD)

read_lef $kit_tech_lef
read_lef $kit_cell_lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
  read_lef [kit_macro_view $macro lef]
}
read_db $build/abstract/mlfr_core.odb

write_abstract_lef -bloat_occupied_layers $build/abstract/mlfr_core.lef

set die [[ord::get_db_block] getDieArea]
utl::info FLW 50 "mlfr_core abstract [ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns [$die dy]] um"
