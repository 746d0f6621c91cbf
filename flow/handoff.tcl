set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set handoff $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)
set_thread_count $::env(THREADS)

# TIMING MODEL AND ABSTRACT
# One corner a session, from the constraints without port drivers. With several corners loaded the
# fast model takes the slow clock-to-output, and a driving cell counts into every arc.
if {$step eq "model"} {
  set corner $::env(CORNER)
  set previous 8_final
  set ::clock_tree_built 1
  source flow/load.tcl
  set_propagated_clock [all_clocks]
  read_spef $handoff/${level}_$corner.spef
  source flow/check_annotation.tcl

  write_timing_model -library_name ${level}_$corner -cell_name $level $handoff/${level}_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$level.lef.part

    # The abstract blocks TopMetal2 over the whole block as well, where the gateway must reach the
    # supply straps, so that layer's blockage is taken out again. Signals end on TopMetal1.
    set file [open $handoff/$level.lef.part]
    set abstract [read $file]
    close $file
    set blockage {\n    LAYER TopMetal2 ;\n     RECT  0 0 [0-9.]+ [0-9.]+ ;}
    if {[regsub -all $blockage $abstract {} abstract] != 1} {
      error "no single TopMetal2 blockage over the block in the abstract"
    }
    set file [open $handoff/$level.lef w]
    puts -nonewline $file $abstract
    close $file
    file delete $handoff/$level.lef.part
  }
}

# PORT BUDGETS
# Written before the clock tree is known, so that each delay counts from clk alone and names no pin
# inside the block
if {$step eq "constraints"} {
  set previous 8_final
  source flow/load.tcl
  write_sdc -digits 4 $handoff/${level}_$::env(MODE).sdc
}
