read_db $::env(ODB)
set block [ord::get_db_block]

# SOURCES AND LOADS
# Outputs and inputs of the plain NAND2 gates, drawn at random across the block
set gates {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_nand2_1"} {
    lappend gates $inst
  }
}
expr {srand($::env(SEED))}
proc any_gate {} {
  lindex $::gates [expr {int(rand() * [llength $::gates])}]
}

# EDITS
# Every input of each chosen spare moves onto a far net, and its output drives the B input of a far
# gate, each gate once
set file [open $::env(OUT) w]
set loaded [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || ![regexp $::env(KINDS) $name]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set pin_name [[$pin getMTerm] getName]
    if {[$pin isInputSignal]} {
      puts $file "eco_connect $name $pin_name [[[[any_gate] findITerm Y] getNet] getName]"
    } elseif {[$pin isOutputSignal]} {
      set load [any_gate]
      if {[dict exists $loaded [$load getName]]} {
        continue
      }
      dict set loaded [$load getName] 1
      puts $file "eco_connect $name $pin_name stress_$name"
      puts $file "eco_connect [$load getName] B stress_$name"
    }
  }
}
close $file
