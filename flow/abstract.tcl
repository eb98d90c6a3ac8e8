# Views of the level for the level above: LEF abstract, and the timing model
# of the session's corner (each corner in a session of its own, so that no
# view takes another corner's clock-to-output). The source is the placed
# database (ideal clocks, estimated wires) or the final one (built tree,
# extracted wires), as ABSTRACT_SOURCE says.
source flow/kit.tcl
set source $::env(ABSTRACT_SOURCE)
read_db $out/$source.odb

# The model is written without the driving cell, which the top supplies, and
# with the test controls free, so that it holds their arcs for every mode.
set ::sdc_no_driver 1
set ::sdc_test_free 1
if {$source eq "6_final"} {
  set ::clock_tree_built 1
}
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
if {$source eq "6_final"} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set suffix [string tolower $corner]
write_timing_model -library_name ${level}_$suffix $out/${level}_$suffix.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
