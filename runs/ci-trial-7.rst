CI from a fresh clone at the release
====================================

``.ci/run`` in a fresh clone of commit ``b75c037`` with an empty ``HOME``,
while the release's ``--release`` sign-off runs shared the machine:

::

    48 passed, 0 failed

in 17.6 minutes. The trial before it (commit ``53e9fdc``) failed one step,
the top's equivalence self-test, whose mutation script read only buffers
written with their input pin first. The flow's port buffers list the output
first (fixed in commit ``a5e5eac``). Later commits change documents, run
records, tool notes and a reason in the top's sign-off configuration, and
the lock and design checks pass on that configuration.
