set previous 3_scan
source flow/load.tcl

proc block_masters {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend names [[$inst getMaster] getName]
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

  # SRAM GRID
  # The SRAMs' supply pins stand upright on Metal4, so flat Metal5 straps cross them
  define_pdn_grid -name sram -macro -cells [block_masters] -halo $macro_halo -voltage_domains CORE
  add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
}

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/4_pdn.odb
