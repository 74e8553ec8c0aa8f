# Pin-to-net connectivity of a final database, for power_breakdown.py
# usage: env ODB=final.odb OUT=connectivity.tsv openroad -no_init -exit scripts/power_connectivity.tcl

set database $::env(ODB)
set out $::env(OUT)
file delete $out
if {![file readable $database]} { error "power_connectivity: $database is missing" }
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { error "power_connectivity: $database holds no block" }

# Names are written as the database holds them, escapes and all, and the
# reader strips the backslashes the way sign-off's power table does.
set file [open $out.part w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
  puts $file "port\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]"
}
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $file "inst\t[$inst getName]\t[$master getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    puts $file "pin\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t[$net getName]"
  }
  incr count
}
puts $file "end\t$count"
close $file
file rename -force $out.part $out
puts "power_connectivity: $count instances written to $out"
