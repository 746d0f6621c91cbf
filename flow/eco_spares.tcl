set level $::env(LEVEL)
source flow/$level.tcl
read_db $::env(ODB)

set block [ord::get_db_block]
set failures 0

proc report {ok text} {
  global failures
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# SPARES THAT THE EDITS NAME
set named {}
set edits [open $::env(ECO_EDITS)]
while {[gets $edits line] >= 0} {
  if {[string match "eco_connect *" $line] && [string match spare_* [lindex $line 1]]} {
    lappend named [lindex $line 1]
  }
}
close $edits
set named [lsort -unique $named]

# USED AND LEFT, BY REGION
# A spare gate is used once its output drives a net or an input leaves its tie. Ties are not counted,
# as in the floorplan check, and each region keeps at least 1% of its own cells as spares.
set used {}
set left [dict create]
set taken [dict create]
set region_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set group [$inst getGroup]
  set region [expr {$group eq "NULL" ? "" : [$group getName]}]
  set name [$inst getName]
  if {![string match spare_* $name]} {
    dict incr region_cells $region
    continue
  }
  if {[string match sg13g2_tie* [$master getName]]} {
    continue
  }
  # A spare flop sits on its chain with D tied low, so only its D input tells
  set in_use 0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    set tied [expr {$net ne "NULL" && [string match spare_*_tie*_net [$net getName]]}]
    if {[$master getName] eq $spare_flop} {
      if {[[$pin getMTerm] getName] eq "D" && !$tied} {
        set in_use 1
      }
    } elseif {([$pin isInputSignal] && !$tied) || ([$pin isOutputSignal] && $net ne "NULL")} {
      set in_use 1
    }
  }
  regexp {^spare_([a-z]+[0-9]*)_} $name -> spare_region
  if {$in_use} {
    lappend used $name
    dict incr taken $spare_region
  } else {
    dict incr left $spare_region
  }
}

puts [format "%-8s %6s %6s %8s" region used left "at least"]
foreach wanted $spare_regions {
  set region [expr {[$block findGroup $wanted] eq "NULL" ? "" : $wanted}]
  set cells [expr {[dict exists $region_cells $region] ? [dict get $region_cells $region] : 0}]
  set count [expr {[dict exists $left $wanted] ? [dict get $left $wanted] : 0}]
  set share [expr {max(1, int(ceil(0.01 * $cells)))}]
  puts [format "%-8s %6d %6d %8d" $wanted [expr {[dict exists $taken $wanted] ? [dict get $taken $wanted] : 0}] $count $share]
  report [expr {$count >= $share}] "$wanted keeps $count unused spare cells, at least $share (1% of its $cells cells)"
}

set used [lsort $used]
set unnamed [lmap name $used {expr {$name in $named ? [continue] : $name}}]
set idle [lmap name $named {expr {$name in $used ? [continue] : $name}}]
report [expr {[llength $unnamed] == 0}] "every used spare is named by the edits ([llength $unnamed] not[expr {[llength $unnamed] ? ", such as [lindex $unnamed 0]" : ""}])"
report [expr {[llength $idle] == 0 && [llength $named] > 0}] "every spare that the edits name is used ([llength $named] named, [llength $idle] unused[expr {[llength $idle] ? ", such as [lindex $idle 0]" : ""}])"

if {$failures} {
  error "$failures spare checks failed"
}
