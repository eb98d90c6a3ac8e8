# Views of the placed bank for the top: LEF abstract, and the timing model of
# the session's corner (each corner in a session of its own, so that no view
# takes another corner's clock-to-output)
source flow/kit.tcl
read_db $out/4_place.odb

# The model is written without the driving cell, which the top supplies, and
# with the test controls free, so that it holds their arcs for every mode.
set ::sdc_no_driver 1
set ::sdc_test_free 1
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set suffix [string tolower $corner]
write_timing_model -library_name ${level}_$suffix $out/${level}_$suffix.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
