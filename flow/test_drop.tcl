set_thread_count $::env(THREADS)

# DESIGN
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)
set out $::env(OUT)

# POWER
# The case's own activity on every pin, and the mode's clock on the ungated clock pins, which keep
# it whatever the file says
read_saif -scope $::env(SCOPE) $::env(SAIF)
report_activity_annotation > $out/annotation.rpt
set pins 0
set annotated 0
set file [open $out/annotation.rpt]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    incr pins $count
    if {$source eq "saif"} {
      set annotated $count
    }
  }
}
close $file
report_power > $out/power.rpt
set total_power [lindex [sta::design_power [sta::cmd_corner]] 3]

# A hardened block draws the power that its own run found for its copy, since its timing view has none
set block [ord::get_db_block]
set blocks {}
foreach {name watts} $::env(BLOCK_POWER) {
  if {[$block findInst $name] eq "NULL"} {
    error "no instance $name to give $watts W"
  }
  set_pdnsim_inst_power -inst $name -power $watts
  lappend blocks "$name [format %.4g $watts] W"
}

# LAYER RESISTANCE
# The technology LEF's values, since the database holds what set_layer_rc wrote
set tech [ord::get_db_tech]
set resistances {}
set layer ""
set lef [open $::env(TECH_LEF)]
foreach line [split [read $lef] \n] {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    continue
  }
  if {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s+RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
    lappend resistances "$layer $ohms"
  }
}
close $lef

# DROP
# Every node on a rail's top layer is a source. That layer must hold the rail's pins and nothing else,
# so that the rail is fed over its pins on their highest layer, as at sign-off.
set sources {}
foreach net {VDD VSS} {
  set rail [$block findNet $net]
  set top 0
  set shapes {}
  foreach swire [$rail getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $top} {
        set top $level
        set shapes {}
      }
      if {$level == $top} {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set pin_shapes {}
  foreach bterm [$rail getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pin_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![llength $pin_shapes] || [lsort $shapes] ne [lsort $pin_shapes]} {
    error "$net: [llength $shapes] shapes on its top layer against [llength $pin_shapes] pin shapes"
  }
  lappend sources "$net [llength $pin_shapes] pin shapes on [lindex $pin_shapes 0 0]"

  set voltage($net) [expr {[$rail getSigType] eq "POWER" ? $::env(SUPPLY_VOLTS) : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $voltage($net)
  analyze_power_grid -net $net -source_type FULL -voltage_file $out/$net.voltage.csv
}

set summary [open $out/summary.txt w]
puts $summary "database $::env(ODB)"
puts $summary "parasitics extracted ($::env(SPEF))"
puts $summary "activity $::env(SAIF), mode $::env(MODE)"
puts $summary "annotated $annotated"
puts $summary "pins $pins"
puts $summary "resistance [join $resistances {, }]"
puts $summary "sources [join $sources {, }]"
puts $summary "power $total_power"
puts $summary "blocks [expr {[llength $blocks] ? [join $blocks {, }] : {none}}]"
foreach net {VDD VSS} {
  puts $summary "net $net $voltage($net)"
}
close $summary
