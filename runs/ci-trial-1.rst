CI: first whole run from an empty build folder
==============================================

``make ci`` was run in a fresh clone of c1b9ad3, with its own empty build
folder, on the shared 15-core machine. It took 10 min 53 s of wall time
(65 min of CPU) and ended ``19 passed, 2 failed``.

=================================== ======= =========
Step                                Result  Time, s
=================================== ======= =========
flow-fw_slice (synthesis to views)  pass    8
flow-fw_top (synthesis to place)    pass    23
early-fw_slice                      pass    18
early-fw_top                        pass    30
equiv and equiv-selftest, both      pass    65
checks and self-tests, 11 steps     pass    2
signoff-bench-fw_slice              pass    97
signoff-bench-fw_top                pass    97
signoff-mutants-fw_slice            FAIL    149
signoff-mutants-fw_top              FAIL    504
=================================== ======= =========

The mutants ran beside the flow from the start, one level after the other,
and the run ended when the top's were done. They fail on the benches: the
slice's catch 20 of 30 (66.7%) and the top's 22 of 30 (73.3%), where 85% is
needed.

Both early runs end ``SIGNOFF PARTIAL`` with sdc, constrained and exceptions
passed. The lock check is not applicable in a clone outside the project's
folder, since it compares with a folder beside it.

An earlier trial, on 09cda81, failed the top's bench to link: the Makefile
exports ``LIBS`` for the layout stages, and the bench's own make linked it as
an object. ``flow/ci.sh`` now clears the flow's exported settings first.
