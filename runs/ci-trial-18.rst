CI on the release record
========================

``.ci/run`` in a fresh clone of commit ``adc1743`` (design of ``a7f3d79``
with the scan enable check added to CI) with an empty ``HOME``::

    buffer-count-fw_top                  OPEN      (listed in signoff/pending)
    equiv-paired-selftest-fw_top         OPEN      (listed in signoff/pending)
    tb-patches                           OPEN      (listed in signoff/pending)
    76 passed, 0 failed, 3 open and listed

in 20.3 minutes, the machine otherwise running a stress ECO for 1.3 of
them. The two new steps, ``scan-enable-timing`` and its self-test, passed
with the figures of run ``scan-enable-1``.
