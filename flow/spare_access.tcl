# SPARE ACCESS
# Counts the spares' pins that a metal-only ECO can reach while every other net's wires are held: a
# pin is reachable when no wire or via of another net lies over its shapes on its own layer or the one
# above (the router found no way into six spare outputs so covered in release 1.2, run eco-flow-1).
# Every spare output that no other pin shares a net with must be reachable. Inputs and the chained flops'
# outputs are counted and listed, since their own wire, which the ECO removes, already reaches them. SPARE_ACCESS_BREAK=1 first draws a new net's Metal2 wire over
# the first spare output, which must fail.
set level $::env(LEVEL)
read_db $::env(ODB)
source flow/spare_pins.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

if {[info exists ::env(SPARE_ACCESS_BREAK)] && $::env(SPARE_ACCESS_BREAK)} {
  set pin [lindex [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} \
    [spare_free_outputs]] 0]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set net [odb::dbNet_create $block spare_access_cover]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$tech findLayer Metal2] ROUTED
  $encoder addPoint $x [expr {[$box yMin] - 2000}]
  $encoder addPoint $x [expr {[$box yMax] + 2000}]
  $encoder end
  puts "drew spare_access_cover over [[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# Every wire and via shape on Metal1 or Metal2, by net, in boxes of 20 um for the search
set bin 20000
set shapes {}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set levels [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
    } else {
      set levels [list [[$shape getTechLayer] getRoutingLevel]]
    }
    set low [tcl::mathfunc::min {*}$levels]
    if {$low < 1 || $low > 2} {
      continue
    }
    set item [list [$net getName] $low [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    for {set i [expr {[$shape xMin] / $bin}]} {$i <= [$shape xMax] / $bin} {incr i} {
      for {set j [expr {[$shape yMin] / $bin}]} {$j <= [$shape yMax] / $bin} {incr j} {
        dict lappend shapes "$i $j" $item
      }
    }
  }
}

# The pin's layer is Metal1 for every kit cell; a shape on Metal1 or Metal2 that overlaps one of the
# pin's own shapes and belongs to another net covers it
proc cover {pin shapes bin} {
  set own [expr {[$pin getNet] eq "NULL" ? "" : [[$pin getNet] getName]}]
  foreach box [spare_pin_boxes $pin] {
    lassign $box bx0 by0 bx1 by1
    for {set i [expr {$bx0 / $bin}]} {$i <= $bx1 / $bin} {incr i} {
      for {set j [expr {$by0 / $bin}]} {$j <= $by1 / $bin} {incr j} {
        if {![dict exists $shapes "$i $j"]} {
          continue
        }
        foreach item [dict get $shapes "$i $j"] {
          lassign $item name layer x0 y0 x1 y1
          if {$name ne $own && $x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
            return [list $name [[$::tech findRoutingLayer $layer] getName]]
          }
        }
      }
    }
  }
  return {}
}

set failures 0
set outputs 0
set outputs_free 0
set joined 0
set joined_free 0
set spares 0
set free_outputs {}
foreach pin [spare_free_outputs] {
  dict set free_outputs $pin 1
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match spare_* [$inst getName]] || [string match *_tie* [$inst getName]]} {
    continue
  }
  incr spares
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ne "SIGNAL" || !([$pin isOutputSignal] || [$pin isInputSignal])} {
      continue
    }
    set name "[$inst getName]/[[$pin getMTerm] getName]"
    set covered [cover $pin $shapes $bin]
    if {[dict exists $free_outputs $pin]} {
      incr outputs
      if {[llength $covered]} {
        puts "FAIL  output $name lies under [lindex $covered 0] on [lindex $covered 1]"
        incr failures
      } else {
        incr outputs_free
      }
    } else {
      incr joined
      if {[llength $covered]} {
        puts "NOTE  $name lies under [lindex $covered 0] on [lindex $covered 1]"
      } else {
        incr joined_free
      }
    }
  }
}
if {!$spares || !$outputs} {
  puts "FAIL  no spare cells in the layout"
  exit 1
}
puts "$level: $spares spare cells; free outputs reachable $outputs_free of $outputs; pins on a net (inputs, chained\
  flop outputs) free of other nets' wires $joined_free of $joined"
if {$failures} {
  puts "FAIL  $failures spare outputs lie under another net's wire"
  exit 1
}
puts "PASS  every spare output is reachable"
