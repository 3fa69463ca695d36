# Hand-off views of the routed block, one corner a session

source $::env(SCRIPTS_DIR)/load.tcl
set out $::env(MVR_VIEW_DIR)
set corner $::env(MVR_VIEW_CORNER)

# The view SDC has no driving cells, which would otherwise be counted into
# every arc of the timing model.
set ::clock_tree_built 1
load_design 6_final.odb mvr_views.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# Timing view of this corner
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name mvr_$corner $out/mvr_$corner.lib

# Corner-free views, written once
if {$corner eq "WC"} {
  write_abstract_lef -bloat_occupied_layers $out/mvr.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/mvr.v
  file copy -force $::env(RESULTS_DIR)/6_final.spef $out/mvr.spef
}
