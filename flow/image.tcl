# Picture of the placed level
set level $::env(LEVEL)
set out build/$level
set_thread_count $::env(THREADS)
read_db $out/4_place.odb

save_image -resolution 0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/*} false} \
  $out/4_place.png
