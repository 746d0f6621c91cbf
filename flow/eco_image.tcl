set_thread_count $::env(THREADS)

# LAYOUT
source flow/read_lefs.tcl
read_def $::env(DEF)
set block [ord::get_db_block]

# EDITED NETS AND THEIR CELLS
set file [open $::env(NETS)]
set edited [dict create]
foreach name [split [string trim [read $file]] \n] {
  dict set edited $name 1
}
close $file
# A tie net reaches every spare of its group, so only its tie cell and the other cells on it are kept,
# and a used spare is kept through its other nets
set kept [dict create]
foreach name [dict keys $edited] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in $::env(DEF)"
  }
  set tie 0
  foreach pin [$net getITerms] {
    if {[string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} {
      set tie 1
    }
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {!$tie || ![string match spare_* [$inst getName]] || [string match sg13g2_tie* [[$inst getMaster] getName]]} {
      dict set kept [$inst getName] 1
    }
  }
}

# PICTURE
# Without a display nothing can be highlighted, so this session drops every other signal wire and every
# standard cell off the edited nets, and draws what is left: the macros, the edited nets and their
# cells, used spares and tie cells among them.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $edited [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $kept [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}

# Each edited net is framed on TopMetal2, ten pixels out from its pins and three wide, since at the
# picture's scale its cells are a few pixels wide. The frames belong to a net of their own, which is
# never written.
set frame [odb::dbNet_create $block eco_frames]
$frame setSpecial
set frame_wire [odb::dbSWire_create $frame ROUTED]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set margin [ord::microns_to_dbu [expr {10 * $::env(RESOLUTION)}]]
set width [ord::microns_to_dbu [expr {3 * $::env(RESOLUTION)}]]
foreach name [dict keys $edited] {
  set xs {}
  set ys {}
  foreach pin [[$block findNet $name] getITerms] {
    set box [$pin getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {![llength $xs]} {
    continue
  }
  set x0 [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
  set y0 [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
  set x1 [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
  set y1 [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
  foreach {a b c d} [list $x0 $y0 $x1 [expr {$y0 + $width}] $x0 [expr {$y1 - $width}] $x1 $y1 \
      $x0 $y0 [expr {$x0 + $width}] $y1 [expr {$x1 - $width}] $y0 $x1 $y1] {
    odb::dbSBox_create $frame_wire $layer $a $b $c $d STRIPE
  }
}
save_image -resolution $::env(RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE)
