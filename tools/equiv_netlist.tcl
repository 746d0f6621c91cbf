read_db $::env(ODB)
write_verilog $::env(NETLIST)

# SCAN OUTPUTS
# The stitched chains drive scan_out, which the RTL ties low, so the copy that is checked has no scan
# outputs and the reference leaves them out too
set block [ord::get_db_block]
set removed 0
foreach term [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$term getName]]} {
    $term disconnect
    odb::dbBTerm_destroy $term
    incr removed
  }
}
if {$removed == 0} {
  error "no scan_out port in $::env(ODB)"
}
puts "scan outputs removed: $removed"

# SPARE CELLS
# An unused spare has no partner in the RTL, but a spare that an ECO wires in is part of the logic.
# So only spare gates whose outputs drive nothing are removed, and spare flops that feed only scan
# inputs, each with its chain joined round it. Then the spare ties go whose every load was removed.

# Input pins on the nets of a cell's outputs, or -1 if an output drives a port
proc output_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[llength [[$iterm getNet] getBTerms]]} {
      return -1
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
  }
  return $loads
}

# Whether the loads reach scan inputs alone, also through the scan path's hold buffers, which have one
# input and one output
proc scan_only {loads depth} {
  if {$loads eq "-1" || $depth > 8} {
    return 0
  }
  foreach load $loads {
    if {[[$load getMTerm] getName] eq "SCD"} {
      continue
    }
    set inst [$load getInst]
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
      incr inputs [$iterm isInputSignal]
      incr outputs [$iterm isOutputSignal]
    }
    if {$inputs != 1 || $outputs != 1 || ![scan_only [output_loads $inst] [expr {$depth + 1}]]} {
      return 0
    }
  }
  return 1
}

set removed {}
set kept {}
set ties {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {[string match {*_tie[lh][oi]} $name]} {
    lappend ties $inst
    continue
  }
  set loads [output_loads $inst]
  if {[$inst findITerm SCD] ne "NULL"} {
    set unused [scan_only $loads 0]
  } else {
    set unused [expr {$loads eq ""}]
  }
  if {$unused} {
    dict set removed $name $inst
  } else {
    lappend kept $name
  }
}
foreach inst $ties {
  set loads [output_loads $inst]
  set unused [expr {$loads ne "-1"}]
  if {$unused} {
    foreach load $loads {
      if {![dict exists $removed [[$load getInst] getName]]} {
        set unused 0
      }
    }
  }
  if {$unused} {
    dict set removed [$inst getName] $inst
  } else {
    lappend kept [$inst getName]
  }
}

foreach inst [dict values $removed] {
  $inst setDoNotTouch 0
  set scan_in [$inst findITerm SCD]
  if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL" && [[$inst findITerm Q] getNet] ne "NULL"} {
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect [$scan_in getNet]
      }
    }
  }
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL"} {
      [$pin getNet] setDoNotTouch 0
      $pin disconnect
    }
  }
  odb::dbInst_destroy $inst
}
puts "spare cells removed: [dict size $removed]"
puts "spare cells kept, since they drive logic or feed a kept spare: [llength $kept]"
foreach name [lsort $kept] {
  puts "  $name"
}
write_verilog $::env(CANDIDATE)
