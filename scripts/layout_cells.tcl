# Instance boxes of a database, one line each, for the layout pictures
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(CSV) w]
set die [$block getDieArea]
puts $out "die,[$die xMin],[$die yMin],[$die xMax],[$die yMax],,"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  puts $out "$kind,[$box xMin],[$box yMin],[$box xMax],[$box yMax],[$inst getName],[$master getName]"
}
close $out
