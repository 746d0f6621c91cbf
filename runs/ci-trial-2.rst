CI: whole run on the placed design with the clock tree stage added
==================================================================

``make ci`` was run through ``.ci/run`` in a fresh clone of 9339102, with an
empty build folder and an empty ``HOME``. It ended ``21 passed, 0 failed``
in about 12 minutes of wall time, most of it the top's mutants (412 s),
which run beside the flow.

=================================== ======= =========
Step                                Result  Time, s
=================================== ======= =========
flow-fw_slice, flow-fw_top          pass    9, 19
early-fw_slice, early-fw_top        pass    19, 34
checks and self-tests, 11 steps     pass    3
equiv and equiv-selftest, both      pass    81
signoff-bench-fw_slice              pass    98
signoff-bench-fw_top                pass    114
signoff-mutants-fw_slice            pass    161
signoff-mutants-fw_top              pass    412
=================================== ======= =========

Compared with the first trial, the mutant steps now pass (slice 26 of 30
and 17 of 20, top 27 of 30 and 19 of 20). The clock tree stage is not part
of ``make ci`` and was not run here.
