set_thread_count $::env(THREADS)

# LAYOUT
source flow/read_lefs.tcl
read_def $::env(DEF)

# CLOCK NETWORK
# Every net that reaches a clock pin through buffers, inverters and clock gates, from the clock port
set kept_nets [dict create]
set kept_cells [dict create]
set frontier [list [[[ord::get_db_block] findBTerm clk] getNet]]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[dict exists $kept_nets [$net getName]]} {
    continue
  }
  dict set kept_nets [$net getName] 1
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {![$term isInputSignal] || ![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} {
      continue
    }
    dict set kept_cells [$inst getName] 1
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend frontier [$out getNet]
      }
    }
  }
}
puts "clock network: [dict size $kept_nets] nets, [dict size $kept_cells] buffers, inverters and gates"

# With RULED_ONLY the leaf nets go too, so that the picture shows the nets on the clock routing rule
if {[info exists ::env(RULED_ONLY)]} {
  foreach name [dict keys $kept_nets] {
    if {[[[ord::get_db_block] findNet $name] getNonDefaultRule] eq "NULL"} {
      dict unset kept_nets $name
    }
  }
  puts "nets on a routing rule: [dict size $kept_nets]"
}

# PICTURE
# Without a display nothing can be highlighted, so this session drops every other wire and every
# standard cell but the tree's, and draws the macros, the tree's wires, its buffers, the clock gates
# and the SRAM taps
foreach net [[ord::get_db_block] getNets] {
  if {![dict exists $kept_nets [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $kept_cells [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
save_image -resolution $::env(RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE)
