# SETTINGS
set level $::env(LEVEL)
set edits $::env(ECO_EDITS)
set out $::env(ECO_OUT)

# LIBRARIES AND DESIGN
foreach lib $::env(LIBS) {
  read_liberty $lib
}
source flow/read_lefs.tcl
read_verilog $::env(NETLIST)
link_design $level
set block [ord::get_db_block]

# EDIT COMMAND
# Each call is logged with the pin's old net, and both nets are kept for the checks below
set eco_log {}
set eco_nets {}
proc eco_connect {instance pin net} {
  set block [ord::get_db_block]
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "eco_connect: no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_connect: $instance ([[$inst getMaster] getName]) has no pin $pin"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    error "eco_connect: $instance/$pin is a supply pin"
  }
  set target [$block findNet $net]
  set created 0
  if {$target eq "NULL"} {
    set target [odb::dbNet_create $block $net]
    set created 1
  }
  set old [$iterm getNet]
  set old_name -
  if {$old ne "NULL"} {
    set old_name [$old getName]
    dict set ::eco_nets $old_name 1
    $iterm disconnect
  }
  $iterm connect $target
  dict set ::eco_nets $net 1
  lappend ::eco_log [list $instance [[$inst getMaster] getName] $pin $old_name $net $created]
}

# EDITS
source $edits
puts "eco_connect calls: [llength $eco_log]"
if {[llength $eco_log] == 0} {
  puts "Note: $edits makes no edit"
}

# MOVED INPUT
# For the equivalence self-test, the first used spare gate gets one input moved. An input on a tie of
# the spare's group goes to the other tie, and a gate with no tied input gets its first input tied low.
proc drives_loads {iterm} {
  if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
    return 0
  }
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isInputSignal]} {
      return 1
    }
  }
  return [llength [[$iterm getNet] getBTerms]]
}

if {[info exists ::env(MOVE_SPARE_INPUT)] && $::env(MOVE_SPARE_INPUT)} {
  set used {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_tie* $name] || [$inst findITerm CLK] ne "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[drives_loads $iterm]} {
        lappend used $name
      }
    }
  }
  if {![llength $used]} {
    error "no used spare gate to move an input of"
  }
  set spare [lindex [lsort $used] 0]
  set group [regsub {^(spare_[^_]+_[0-9]+)_.*$} $spare {\1}]
  set inputs {}
  foreach iterm [[$block findInst $spare] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getMTerm] getName]
    }
  }
  set pin [lindex $inputs 0]
  set tie ${group}_tielo_net
  foreach input $inputs {
    set net [[[$block findInst $spare] findITerm $input] getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getName] eq "${group}_tielo_net"} {
      set pin $input
      set tie ${group}_tiehi_net
      break
    }
    if {[$net getName] eq "${group}_tiehi_net"} {
      set pin $input
      set tie ${group}_tielo_net
      break
    }
  }
  eco_connect $spare $pin $tie
  lassign [lindex $eco_log end] instance master pin old new
  puts "moved for the self-test: $instance/$pin from $old to $new"
}

# CHECKS
# Every net that an edit touched keeps at most one driver, and one exactly if anything reads it
proc net_drivers {net} {
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal] || [$iterm getIoType] eq "INOUT"} {
      lappend drivers $name
    } else {
      lappend loads $name
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [$bterm getName]
    } else {
      lappend drivers [$bterm getName]
    }
  }
  return [list $drivers $loads]
}

set faults 0
set dangling {}
foreach name [lsort [dict keys $eco_nets]] {
  lassign [net_drivers [$block findNet $name]] drivers loads
  if {[llength $drivers] > 1} {
    puts "ERROR: net $name has [llength $drivers] drivers: $drivers"
    incr faults
  } elseif {[llength $drivers] == 0 && [llength $loads] > 0} {
    puts "ERROR: net $name has no driver and [llength $loads] loads"
    incr faults
  } elseif {[llength $loads] == 0} {
    lappend dangling $name
  }
}

# REPORT
# The edits, the nets whose pins changed, and the spares that the edits touched, by region. Names are
# given as the netlist writes them, without the escapes of the database.
proc plain {name} {
  return [string map {\\ {}} $name]
}

set report [open $out.rpt w]
puts $report "edits: $edits"
puts $report "eco_connect calls: [llength $eco_log]"
foreach entry $eco_log {
  lassign $entry instance master pin old new created
  puts $report [format "  %-40s %-18s %-6s %s -> %s%s" [plain $instance] $master $pin [plain $old] [plain $new] \
    [expr {$created ? " (new net)" : ""}]]
}
puts $report "nets whose pins changed: [dict size $eco_nets]"
foreach name [lsort [dict keys $eco_nets]] {
  lassign [net_drivers [$block findNet $name]] drivers loads
  puts $report [format "  %-40s drivers %d, loads %d" [plain $name] [llength $drivers] [llength $loads]]
}
puts $report "nets without loads after the edits: [llength $dangling]"
foreach name $dangling {
  puts $report "  [plain $name]"
}
set spares {}
foreach entry $eco_log {
  lassign $entry instance master pin old new
  if {[string match spare_* $instance]} {
    lappend spares $instance
  }
  foreach net [list $old $new] {
    if {[regexp {^(spare_.*_tie(lo|hi))_net$} $net -> tie]} {
      lappend spares $tie
    }
  }
}
set spares [lsort -unique $spares]
puts $report "spare cells touched: [llength $spares]"
foreach name $spares {
  regexp {^spare_([^_]+)_} $name -> region
  puts $report [format "  %-40s %-18s %s" [plain $name] [[[$block findInst $name] getMaster] getName] $region]
}
close $report
puts [exec cat $out.rpt]

if {$faults} {
  error "$faults nets with a driver fault after the edits"
}

# NETLIST
# The database holds the edited netlist unplaced, for the equivalence job, which reads databases
write_verilog $out.v
write_db $out.odb
