Whole sign-off runs of the release 1.5 layouts
==============================================

This run took the sign-off command on the slice and then on the top, each
with ``--record``, on the main build of the reset mend's layouts (slice DEF
``f00a4ab6``, top DEF ``0696acdc``, runs ``top-reset-1`` and
``top-reset-3``). A first slice run without ``--record`` passed every
check but ``record``, whose figures had moved with the layout (setup
+0.5954 ns against +1.201 ns recorded, power 12.373 mW against 12.916 mW).

::

  SIGNOFF PASS fw_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS fw_top: 30 passed; not applicable: frozen, rebuilt, faults, record

================================ =============== ===============
Figure                           fw_slice        fw_top
================================ =============== ===============
Setup, slow                      +0.595 ns       +0.417 ns
Hold, fast                       +0.051 ns       +0.039 ns
Power, typical                   12.37 mW        120.59 mW
Static drop                      0.82 mV         1.49 mV
Wire length                      1.303 m         3.984 m
================================ =============== ===============

``runs/signoff.csv`` took these figures. The runs shared the machine with
the project's own checks and a CI trial, so the top's DRC took 3,173 s.
The slice's layout files were written again, byte for byte the same, while
its run read them, by a make that found a script's date newer; a fresh
clone's build made the same slice DEF and views.
