# UNANNOTATED DRIVERS
# Only a driver without loads may lack parasitics, since it has no wire to extract. A spare gate's
# output has no net at all.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
foreach name [lrange [split $annotation \n] 1 end] {
  set name [string trim $name]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    error "$name drives [llength $loads] loads but has no parasitics"
  }
}
