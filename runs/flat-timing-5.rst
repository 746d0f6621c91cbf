Flat timing on sign-off's parasitics
====================================

``make flat-timing FLAT_SIGNOFF=build/signoff`` reads the SPEF files that
runs ``slice-signoff-4`` and ``top-signoff-4`` extracted, the slice's with
each instance's path, on the same layouts as run ``flat-timing-4``:

=================== ============ =========== ============ ===========
Session             setup, flow  setup,      hold, flow   hold,
                    parasitics   sign-off's  parasitics   sign-off's
=================== ============ =========== ============ ===========
slow, func          +0.143 ns    +0.226 ns   +0.171 ns    +0.159 ns
slow, shift         +1.105 ns    +1.161 ns   +0.171 ns    +0.159 ns
fast, func          +2.809 ns    +2.842 ns   +0.067 ns    +0.065 ns
fast, shift         +4.593 ns    +4.609 ns   +0.067 ns    +0.066 ns
=================== ============ =========== ============ ===========

::

    PASS  no unlisted negative slack, every slice port within its budget

Every slice port group is within its budget in all four positions, in both
modes and at both corners. The worst header input arrives at 3.655 ns
against 3.8 ns. One driver without parasitics is counted in each session
(a driver with no load). ``make signoff`` runs this after the two sign-off
runs.
