CI trial 20
===========

``make ci`` from a fresh clone of ``ecde082`` with an empty HOME and only
PATH, PDK_ROOT and PYTHON_EXE set, on a machine shared with a layout run
of the top: 102 passed, 0 failed, 2 open and listed (the buffer count and
``reset-phase``), in 3,042 s. The top's flow took 1,204 s of it under that
load, with the crosstalk rounds of the ECO stage.

Release 1.4's checks in it:

======================================== ====== =========================================
Step                                     Time   Result
======================================== ====== =========================================
macro-idle, slice / top                  1 / 4  pass: 3 and 21 SRAMs, no enabled edge
capture-sim, slice / top                 18/114 pass: 50 patterns each
test-drop                                72     pass
clock-rule, slice / top                  0 / 2  pass
crosstalk-timing                         44     pass
coupling-report, slice / top             2 / 6  pass
reset-phase                              341    open, listed (run ``reset-phase-1``)
equiv-paired-selftest-fw_top             33     pass: every broken copy caught
======================================== ====== =========================================

The top's paired equivalence self-test passes on the new netlist: the
first-NAND2 copy (``_14386_``, in the bucket address path) ends with a
counterexample in the paired job (exit 1, "the designs differ at
``u_bucket.u_mem.A_ADDR[7]`` in frame 14"), and in both copy jobs. Its row
left ``signoff/pending``. Commits after ``ecde082`` change the placement's
kept tree nets and the crosstalk passes, so the layouts differ from this
trial's.
