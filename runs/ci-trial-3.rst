CI: whole run on the routed flow
================================

``make ci`` through ``.ci/run`` in fresh clones with an empty build folder
and an empty ``HOME``.

============ ========== ======================== ===========
Trial        Commit     Result                   Wall time
============ ========== ======================== ===========
third        66470e2    43 passed, 0 failed      17 min 18 s
fourth       69c05f3    41 passed, 2 failed      about 17 min
fifth        8aaf6d9    43 passed, 0 failed      9 min 54 s
============ ========== ======================== ===========

The flow now runs to the filled, extracted layout at both levels (45 s for
the slice and 299 s for the top in the third trial, on a loaded machine),
with the router, slack, simulation, flat timing, clock, utilisation,
channel and equivalence checks on the final layouts, each with its
self-test, and coverage from the RTL freeze on.

In the fourth trial two self-tests failed on the new top layout:
``scan-sim-selftest-fw_top``, whose broken copy tied low the scan enable of
a flop that is a pipeline copy of its chain neighbour, so the shift did not
change, and ``flat-timing-selftest``, which judged its tightened clock under
the pending setup row. The self-tests were mended (the enable case picks a
flop whose data differs from its neighbour's output, and the tightened
clock is judged with no pending rows), and the fifth trial passed. The
mutants took 438 s at the top, beside the flow.
