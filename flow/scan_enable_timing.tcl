# SCAN ENABLE AS DATA
# Both modes hold scan_en by case analysis, so no mode times it as data: in shift it is 1 and in func
# 0. At each change between shift and capture it travels, as data, to every scan flop's SCE pin, to
# every clock gate's test enable and to every SRAM's memory enable. This session reads the shift mode flat (test_mode high, the shift
# period), lifts the case analysis on scan_en alone, and times every path from the port at this
# corner, setup and hold, against the port's input delays in the SDC. SCAN_EN_DELAY, when set, moves
# the port's latest arrival there, for the self-test.
source flow/flat_load.tcl
if {$mode ne "shift"} {
  error "the scan enable is timed in the shift mode, not $mode"
}
unset_case_analysis [get_ports scan_en]
if {[info exists ::env(SCAN_EN_DELAY)]} {
  set_input_delay {*}[at_mean_arrival clk] -max $::env(SCAN_EN_DELAY) [get_ports scan_en]
}

# Setup is judged at the slow corner and hold at the fast one; each session reports both
set judged [expr {$corner eq "slow" ? "max" : "min"}]
set failures 0
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  set where ""
  set gates 0
  set macros 0
  set others 0
  foreach path $paths {
    set pin [get_property $path endpoint]
    set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    if {[string match sg13g2_*gcp* $master]} {
      incr gates
    } elseif {[string match RM_IHPSG13_* $master] && [get_property $pin lib_pin_name] eq "A_MEN"} {
      incr macros
    } else {
      incr others
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where [get_full_name $pin]
    }
  }
  report_checks -from [get_ports scan_en] -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 > $::env(SCAN_EN_REPORT)_$check.rpt
  if {$worst eq ""} {
    puts "FAIL  scan_en $check at $corner: no path from the port"
    incr failures
    continue
  }
  set text [format "scan_en %s at %s: worst %.3f ns at %s, %d ends (%d clock gates, %d SRAM enables, %d others)" \
    $check $corner $worst $where [llength $paths] $gates $macros $others]
  if {$macros != $::env(SCAN_EN_MACROS)} {
    puts "FAIL  $text; $::env(SCAN_EN_MACROS) SRAM enables expected"
    incr failures
  } elseif {$side ne $judged} {
    puts "NOTE  $text"
  } elseif {$worst < 0} {
    puts "FAIL  $text"
    incr failures
  } else {
    puts "PASS  $text"
  }
}
exit [expr {$failures > 0}]
