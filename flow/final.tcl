set previous 7_eco
source flow/corners.tcl
source flow/corner_repair.tcl
source flow/spare_pins.tcl

# SPARE OUTPUTS
# The obstructions that kept other nets off the spares' outputs since global routing go
release_spare_outputs

# FILL
# Fill cells alone, since the decap cells break Metal1 spacing beside some cells
filler_placement $fill_cells
global_connect
check_placement
detailed_route -check_only -output_drc $build/reports/8_final_drc.rpt

# PARASITICS
read_corner_parasitics $build/8_final

# TIMING
report_corner_timing 8_final {fast hold slow hold_slow}

# DELAY CELLS AT THE MACRO PINS
# Each kept hold cell, the pin that it serves, its delay at the slow corner and that pin's setup slack
set report [open $build/reports/8_final_macro_hold.rpt w]
set cells [get_cells -quiet macro_hold*]
puts $report [format "%d delay cells at macro inputs" [llength $cells]]
foreach cell $cells {
  set load [lindex [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $cell]/X]] \
    -filter "direction == input"] 0]
  set delay [expr {[get_property [get_pins [get_full_name $cell]/X] arrival_max_rise] - \
    [get_property [get_pins [get_full_name $cell]/A] arrival_max_rise]}]
  puts $report [format "%-44s %-22s delay %.3f ns  setup slack %.3f ns" [get_full_name $load] \
    [get_property [get_lib_cells -of_objects $cell] name] $delay [get_property $load slack_max]]
}
close $report

# SPARE CELLS
# Each region's spares, by group, for metal-only ECO scripts
set report [open $build/reports/8_final_spares.rpt w]
foreach region $spare_regions {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_${region}_* [$inst getName]]} {
      lappend cells $inst
    }
  }
  set groups [lsort -unique [lmap inst $cells {regsub {^(spare_.*_[0-9]+)_.*$} [$inst getName] {\1}}]]
  puts $report [format "%s: %d groups, %d cells" $region [llength $groups] [llength $cells]]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells] {
    lassign [$inst getLocation] x y
    puts $report [format "  %-32s %-18s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
close $report

write_db $build/8_final.odb
write_def $build/8_final.def
write_verilog -remove_cells $fill_cells $build/8_final.v
