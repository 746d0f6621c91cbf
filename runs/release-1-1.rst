Release 1.1 sign-off runs
=========================

The release 1.1 layouts are those that commit ``dd27d2b``'s flow builds.
The later commits change comments, documents and records. The slice rebuilt
from the floorplan with them gives the same DEF, netlist, reports and views
byte for byte, and so does the top on commit ``64e56c7``'s settings.

Runs
----

- ``make signoff`` from a clean checkout of ``64e56c7`` (the release 1.1
  design with the SRAM clock reach still at 250 um) built both levels and
  ran the slice's sign-off. It passed every check but ``record``, whose
  power and wire length had moved with the spares (21.937 against 21.355
  mW, 1.374 against 1.421 m). The run was stopped during the top's DRC when
  the reach changed (run ``top-route-9``).
- In a checkout of ``dd27d2b`` and then ``1dbdb68``, with the slice's
  layout from that clean build (same DEF) and the top rebuilt with the new
  reach, ``signoff run --record`` wrote both levels' figures to
  ``runs/signoff.csv``. The first top run found no judged slice GDS, since
  the slice's GDS had been streamed again after its own run, and so checked
  the slice flat. It failed ``levels``, DRC on 9,216 off-grid Metal1 pin
  shapes of the slices' SRAMs, which a slice's own run leaves inside the
  kit's black boxes, and LVS. It also recorded 95.40 mW of top power with
  the slices' Liberty power alone.
- In the checkout of ``1dbdb68``, ``signoff run signoff/fw_slice.toml`` and
  then ``signoff run signoff/fw_top.toml --record``, in their default
  folders:

::

    SIGNOFF PASS fw_slice: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS fw_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The checkout has no locked limits beside it, so ``lock`` did not apply
there. The record check compared the slice with the figures of the
``--record`` runs, and the top's own run wrote them (183.15 mW with the
slices judged).

Figures
-------

=================================== ============== ============== =============
Figure                              Release 1.0    fw_slice 1.1   fw_top 1.1
=================================== ============== ============== =============
Setup, func, slow                   +1.278/+0.178  +1.143 ns      +0.191 ns
Hold, func, fast                    +0.065/+0.071  +0.062 ns      +0.061 ns
Recovery, slow                      --/+1.701      --             +3.039 ns
Power, ``+test=workload``           21.65/181.88   21.94 mW       183.15 mW
Static drop, worst rail             1.02/1.73 mV   1.21 mV        1.57 mV
Cell area                           489,230/       492,481 um2    772,352 um2
                                    741,850
Synthesized cells                   18,253/33,435  18,459         33,319
DRC, router violations              0              0              0
=================================== ============== ============== =============

Flat timing on sign-off's parasitics: setup +0.190 ns, hold +0.061 ns, no
failing endpoint, every slice port within its budget, the credit output
3.085 to 3.198 ns against 3.4 ns in the four positions. Clock check:
insertion at most 2.321 ns and skew 0.484 ns at the slow corner, 0.959 and
0.199 ns at the fast one. Model check and pin plan check pass. CI from a
fresh clone of ``1dbdb68``: 50 passed, 0 failed, 2 open and listed, in 18.3
minutes.

Not run
-------

No clean-checkout ``make signoff`` of one commit has passed at both levels,
and ``signoff run --release`` was not run for release 1.1, so release 1.1
is not declared. Of the own checks that ``make signoff`` adds to CI's, the
hand-off views, the model check, the IR split (assembled drop 1.69 mV on ``VDD``,
1.57 mV on ``VSS``) and flat timing on sign-off's parasitics were run on
these layouts and passed. The aging wrap run was not run for release 1.1.
CI's build of ``1dbdb68`` gives the same layouts, and its scan shift and
four-state reset simulations passed there.

Later runs
----------

A clean-checkout ``make signoff`` of ``96ffb18``, which builds the same
layouts, and ``signoff run --release`` at both levels on that build followed
in run ``release-1-1-clean``, which also ran the aging wrap on the release
1.1 RTL. Release 1.1 is declared on run ``release-1-1-final``, the same
run on ``53cae6e``, where the top's paired equivalence job passes too.
