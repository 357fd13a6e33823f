source [file dirname [info script]]/settings.tcl

# one corner and one mode a session: with several corners loaded, a fast view takes the slow
# corner's clock-to-output and hides hold misses at the top
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set_thread_count $::env(FLOW_THREADS)
read_liberty $cell_lib($corner)
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_$sram_corner($corner).lib
}
read_db $::env(VIEW_DB)

# the constraints place port delays at the mean clock arrival, so the wires are read before them
# and again after their loads
set ::clock_tree_built 1
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
