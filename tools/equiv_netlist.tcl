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
# The spares have no partner in the RTL. Their gates drive nothing, and each spare flop's chain is
# joined round it, since it feeds only the next flop's scan input.
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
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
    incr spares
  }
}
puts "spare cells removed: $spares"
write_verilog $::env(CANDIDATE)
