# Latest database of the level: routed, else placed with its scan chains, else placed
# DATABASE names one instead, so that every session of a check reads the
# same database while the flow writes newer ones.
set level $::env(LEVEL)
set database build/$level/6_final.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
} elseif {![file exists $database]} {
  set database build/$level/4_place.odb
  set stitched build/$level/4_1_scan.odb
  if {[file exists $stitched] && (![file exists $database] || [file mtime $stitched] >= [file mtime $database])} {
    set database $stitched
  }
}
if {![file exists $database]} {
  puts "no database of $level"
  exit 1
}
read_db $database

# A bad case in Tcl edits the database in this session only.
if {[info exists ::env(CHECK_CASE)] && [file extension $::env(CHECK_CASE)] eq ".tcl"} {
  source $::env(CHECK_CASE)
}
