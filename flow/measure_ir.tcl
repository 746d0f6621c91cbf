set_thread_count $::env(THREADS)

# DESIGN AND POWER
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set out $::env(OUT)
report_power > $out/power.rpt
set total_power [lindex [sta::design_power [sta::cmd_corner]] 3]

# A hardened block draws the total that its own stand-in run found, since its timing view has no power
set block [ord::get_db_block]
set blocks {}
foreach {master watts} $::env(BLOCK_POWER) {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set_pdnsim_inst_power -inst [$inst getName] -power $watts
      lappend blocks "[$inst getName] [format %.4g $watts] W"
    }
  }
  if {![llength $blocks]} {
    error "no instance of $master to give $watts W"
  }
}

# LAYER RESISTANCE
# The database holds what set_layer_rc wrote, not the kit's values (the platform's setRC.tcl gives
# Metal1 about ten times the LEF's resistance), so every layer takes the technology LEF's value again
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
# Every node on the net's top layer is a source, which at both levels are the straps that form the
# supply pins
foreach net {VDD VSS} {
  set voltage($net) [expr {[[$block findNet $net] getSigType] eq "POWER" ? $::env(SUPPLY_VOLTS) : 0.0}]
  set_pdnsim_net_voltage -net $net -voltage $voltage($net)
  analyze_power_grid -net $net -source_type FULL -voltage_file $out/$net.voltage.csv
}

set summary [open $out/summary.txt w]
puts $summary "database $::env(ODB)"
puts $summary "parasitics $parasitics"
puts $summary "activity the analyser's default, 0.1 at the inputs"
puts $summary "resistance [join $resistances {, }]"
puts $summary "power $total_power"
puts $summary "blocks [expr {[llength $blocks] ? [join $blocks {, }] : {none}}]"
foreach net {VDD VSS} {
  puts $summary "net $net $voltage($net)"
}
close $summary
