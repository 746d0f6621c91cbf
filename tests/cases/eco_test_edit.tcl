# A function-neutral edit for the ECO stage's own test: the spare buffer of one spare group is put in
# front of the data pin of the nearest register outside the spares, so that the ECO'd netlist must
# still equal the RTL. Written as eco_connect calls for the given layout, since its net names follow
# synthesis.
read_db $::env(ODB)
set block [ord::get_db_block]
set spare_name spare_$::env(REGION)_buf_0
set spare [$block findInst $spare_name]
if {$spare eq "NULL"} {
  error "no spare $spare_name in $::env(ODB)"
}
lassign [$spare getLocation] spare_x spare_y

# The register's data net must have a cell for its driver, and not a tie cell
proc data_net {inst} {
  set pin [$inst findITerm D]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return NULL
  }
  set net [$pin getNet]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        return NULL
      }
      return $net
    }
  }
  return NULL
}

set best NULL
set best_distance inf
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
    continue
  }
  if {[data_net $inst] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
  if {$distance < $best_distance} {
    set best $inst
    set best_distance $distance
  }
}
if {$best eq "NULL"} {
  error "no register with a driven data pin"
}

set file [open $::env(OUT) w]
puts $file "# Spare $spare_name in front of [$best getName]/D, [expr {$best_distance / double([$block getDefUnits])}] um apart"
puts $file [list eco_connect $spare_name A [[data_net $best] getName]]
puts $file [list eco_connect $spare_name X eco_test_d]
puts $file [list eco_connect [$best getName] D eco_test_d]
close $file
puts [exec cat $::env(OUT)]
