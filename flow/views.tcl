# Hand-off views of the final layout. VIEW=lef writes the abstract; VIEW=liberty writes the
# functional-mode timing model of the one corner loaded (CORNERS), since with several corners in
# one session the fast view would take the slow corner's clock-to-output.
source flow/setup.tcl
set out $::env(OUT_DIR)
set views $out/views
file mkdir $views
read_design $out/6_final.odb

switch $::env(VIEW) {
  lef {
    write_abstract_lef -bloat_occupied_layers $views/pge.lef
  }
  liberty {
    set corner $::env(CORNERS)
    set ::clock_tree_built 1
    set ::pge_timing_view 1
    read_sdc constraints/pge_func.sdc
    read_spef $out/6_final.spef
    set kit_corner [dict get {slow SS typical TT fast FF} $corner]
    write_timing_model -library_name pge_$kit_corner -cell_name pge $views/pge_$kit_corner.lib
  }
  default {
    error "views: VIEW is lef or liberty"
  }
}
