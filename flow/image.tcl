# Picture of the level at a stage, 4_place unless STAGE names another
set level $::env(LEVEL)
set out build/$level
set_thread_count $::env(THREADS)
set stage 4_place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
read_db $out/$stage.odb

save_image -resolution 0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/*} false} \
  $out/$stage.png
