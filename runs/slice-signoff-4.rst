Slice: sign-off on the flow with the kit's cut resistance and the new budgets
=============================================================================

``signoff run signoff/fw_slice.toml`` on the slice laid out by the flow of
commit ``6e47fab`` (the LEF's cut resistance, per-corner capacitance, sized
delay cells at the SRAM inputs, the ECO stage, and the header budgets of
run ``flat-timing-4``), in 13.4 minutes:

::

    SIGNOFF PASS fw_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... synth_cells=18253 ... cell_area_um2=4.8923e+05 ... power_mw=21.65
             period_ns=7.69 setup_slack_ns=1.2777 hold_slack_ns=0.06527

=================================== ================ ================
Figure                              slice-signoff-3  this run
=================================== ================ ================
Setup, slow (max RC)                +1.147 ns        +1.278 ns
Hold, fast (min RC)                 +0.075 ns        +0.065 ns
IR drop                             1.13 mV          1.02 mV
Mutants, control mutants            86.7%, 85.0%     86.7%, 85.0%
Clock skew, slew                                     0.146 ns, 46 ps
=================================== ================ ================

The flow's final stage read +1.27 ns and +0.07 ns on the same layout. The
ECO stage found both margins met and changed nothing. This run was not
written with ``--record``. Its figures lie within 2% of the recorded ones,
which the record check confirmed.
