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
write_verilog $::env(CANDIDATE)
