# WIRE AND VIA VALUES FOR ESTIMATES
# The platform's script gives every cut 2 ohm, against the technology LEF's 20 ohm on Via1 to Via4,
# and sign-off extracts with the LEF's. A net over the macro column, with a few hundred cuts, then read
# 1.3 kohm in the flow against 3.4 kohm at sign-off (run top-rc-1). Cuts therefore take the LEF's resistance, and
# wires the capacitance that sign-off gives each corner: the rules' nominal value times 1.12 at the
# slow corner and 0.88 at the fast one.
set wire_scale {slow 1.12 fast 0.88 typ 1.0}

set platform_rc [interp create]
$platform_rc eval {
  set calls {}
  proc set_layer_rc {args} { lappend ::calls [list set_layer_rc {*}$args] }
  proc set_wire_rc {args} { lappend ::calls [list set_wire_rc {*}$args] }
}
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
$platform_rc eval [read $file]
close $file
set platform_calls [$platform_rc eval {set calls}]
interp delete $platform_rc

# Corners as pairs of name and scale, where an empty name sets the values for every corner
proc set_corner_rc {corners} {
  foreach {corner scale} $corners {
    set only [expr {$corner eq "" ? {} : [list -corner $corner]}]
    foreach call $::platform_calls {
      if {[lsearch -exact $call -via] >= 0} {
        continue
      }
      set at [lsearch -exact $call -capacitance]
      lset call [expr {$at + 1}] [expr {[lindex $call [expr {$at + 1}]] * $scale}]
      {*}$call {*}$only
    }
  }

  # Extraction takes the cuts' values too, so they are set for all corners alike
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
      set_layer_rc -via [$layer getName] -resistance [expr {[$layer getResistance] / 1000.0}]
    }
  }
}
