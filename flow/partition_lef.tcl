# The partition's abstract obstructs Metal1 to TopMetal1 over the whole die.
# write_abstract_lef bloats only what is drawn, which reaches the die's side
# edges once the partition is routed and stops 1.92 um short before, so the
# top routed against an earlier abstract put wires on the routed partition's
# Metal2. No pin sits on a side edge.
proc write_partition_lef {path} {
  write_abstract_lef -bloat_occupied_layers $path
  set die [[ord::get_db_block] getDieArea]
  set width [format %.3f [ord::dbu_to_microns [$die xMax]]]
  set file [open $path]
  set text [read $file]
  close $file
  set obstruction [string range $text [string first "\n  OBS" $text] end]
  regsub -all {RECT\s+\S+\s+(\S+)\s+\S+\s+(\S+)\s*;} $obstruction "RECT 0 \\1 $width \\2 ;" widened
  set file [open $path w]
  puts -nonewline $file [string replace $text [string first "\n  OBS" $text] end $widened]
  close $file
}
