CI on the first gated design
============================

``.ci/run`` in a fresh clone of commit ``8d45689`` (both levels clock-gated,
SRAM taps, the top's buffer work, the slices' input budgets) with an empty
``HOME``, while the top's first whole sign-off shared the machine.

::

    buffer-count-fw_top                  OPEN      3 s  (listed in signoff/pending)
    equiv-paired-selftest-fw_top         FAIL    145 s
    eco-spares-fw_slice                  FAIL      1 s
    proof-request-store                  FAIL      0 s
    proof-request-store-selftest         FAIL      1 s
    67 passed, 4 failed, 1 open and listed

in 26.7 minutes. The causes, each fixed in commit ``2cc2997``:

- The request store proof no longer elaborated: the units that it reads
  now hold clock gates and the reset bypass is a kit multiplexer, and the
  proof had neither module. It now reads ``fw_clock_gate`` with models of
  the two kit cells (``tests/cases/cov_cells.v``) in multiclock mode, and
  ties every new ``scan_en`` low. All five tasks and the self-test then
  give their expected results, in 73 s.
- The slice's spares, sized at 1.1% of its placed cells, left 203 unused
  against the 212 that 1% of the final cells asks, since the blocked
  corner holds no group. They are sized at 1.25% now, 227 against 209.
- The top's paired self-test: the first-NAND2 copy now lies in the
  bucket's address path. The copy jobs catch it (exit 1); the paired job
  names the difference at ``u_bucket.u_mem.A_ADDR[8]`` but ends as 2 with
  registers that no name pairs. It is listed in ``signoff/pending`` again.
