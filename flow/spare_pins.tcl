# SPARE OUTPUTS KEPT FREE
# A metal-only ECO holds every other net's wires and routes only the edited ones, so a spare whose
# output pin lies under another net's wire on Metal2 cannot be reached: six of the slice's 21 MUX2
# spares in release 1.2 (run eco-flow-1). From the first global route to the end of the ECO stage, a
# Metal2 obstruction over each spare output keeps the other nets off it, and the spares are held in
# place (FIRM) so that no legalisation moves them from under their obstructions; the final stage
# removes the obstructions and frees the spares again, so the final layout holds no obstruction.

# The spares' outputs that no other pin shares a net with, as instance terminals
proc spare_free_outputs {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {![$pin isOutputSignal]} {
        continue
      }
      set net [$pin getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# The boxes kept free over one output: the pin's own Metal1 shapes, in the block's coordinates. The
# pin's bounding box would also cover the cell's inputs, whose tie wires then short to the obstruction.
proc spare_pin_boxes {pin} {
  set transform [[$pin getInst] getTransform]
  set boxes {}
  foreach shape [[$pin getMTerm] getMPins] {
    foreach geometry [$shape getGeometry] {
      set box [odb::Rect]
      $box init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
      $transform apply $box
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc spare_cells {} {
  lmap inst [[ord::get_db_block] getInsts] {expr {[string match spare_* [$inst getName]] ? $inst : [continue]}}
}

proc keep_spare_outputs_free {} {
  set block [ord::get_db_block]
  foreach inst [spare_cells] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
  }
  set layer [[[ord::get_db] getTech] findLayer Metal2]
  set count 0
  foreach pin [spare_free_outputs] {
    foreach box [spare_pin_boxes $pin] {
      lassign $box x0 y0 x1 y1
      odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
    }
    incr count
  }
  puts "spare outputs kept free on Metal2: $count"
}

# Removes exactly the obstructions that keep_spare_outputs_free made, and stops if any is missing
proc release_spare_outputs {} {
  set block [ord::get_db_block]
  set wanted {}
  foreach pin [spare_free_outputs] {
    foreach box [spare_pin_boxes $pin] {
      dict set wanted $box 1
    }
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$box getTechLayer] getName] eq "Metal2" && [dict exists $wanted $key]} {
      odb::dbObstruction_destroy $obstruction
      dict unset wanted $key
      incr removed
    }
  }
  if {[dict size $wanted]} {
    error "[dict size $wanted] shapes of spare outputs had no obstruction to remove"
  }
  foreach inst [spare_cells] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
  puts "spare output obstructions removed: $removed"
}
