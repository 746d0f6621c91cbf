set previous 3_scan
source flow/load.tcl

proc block_masters {pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $pattern [$master getName]]} {
      lappend names [$master getName]
    }
  }
  return [lsort -unique $names]
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "fw_slice"} {
  # SLICE GRID
  # Rails on Metal1 join upright TopMetal1 straps, which are also the slice's supply pins
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
  add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}
}

if {$level eq "fw_top"} {
  # TOP GRID
  # TopMetal2 runs flat over the whole die and is the block's supply pin. It runs the same way as the
  # Metal1 rails, so upright TopMetal1 straps over the top's own rows join the two.
  define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
  add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
    -spacing $strap_spacing
  add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}
  add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

  # SLICE GRID
  # A slice's supply pins are its TopMetal1 straps, which the TopMetal2 straps cross
  define_pdn_grid -name slices -macro -cells [block_masters fw_*] -voltage_domains CORE
  add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}
}

# SRAM GRID
# The SRAMs' supply pins stand upright on Metal4, so flat Metal5 straps cross them
define_pdn_grid -name sram -macro -cells [block_masters RM_*] -halo $macro_halo -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# CHECKS
source flow/check_grid.tcl

write_db $build/4_pdn.odb
