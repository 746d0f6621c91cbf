# SCAN CHAINS
# Scan flops are dealt into chains by place. The core is cut into as many vertical bands as chains,
# each with an equal share of the flops, and each band is walked in rows of scan_row_height, turning
# at each row end. A chain never ends on a reset synchroniser's flop, whose first stage may go
# metastable in capture.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set per_chain [expr {int(ceil(double([llength $flops]) / $scan_chains))}]
set row_height [ord::microns_to_dbu $scan_row_height]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set keyed {}
  foreach flop $band {
    lassign $flop x y inst
    set row [expr {$y / $row_height}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  if {[string match *reset_sync* [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }

  # Scan input port, each flop's output into the next one's scan input, scan output port
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The RTL ties the scan output low, and its tie cell goes once nothing else reads it
  set out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out getNet]
  $out disconnect
  if {$tied ne "NULL"} {
    set drivers {}
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength [$tied getITerms]] == [llength $drivers] && [llength [$tied getBTerms]] == 0} {
      foreach inst $drivers {
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $tied
    }
  }
  $out connect $previous
  puts "scan chain $chain: [llength $order] flops"
}
