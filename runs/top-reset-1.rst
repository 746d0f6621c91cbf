Top layout with the reset mend: crosstalk passes stuck
======================================================

This run laid both levels out again from ``a90e11c``, the RTL with the
mend of design review row 77, at 8 threads. The slice took its own flow
(setup +0.61 ns and hold +0.06 ns in the final stage, against +1.20 ns
before: the slice's ``rst_n`` input, with its 4.6 ns budget, now gates the
boundary clock enables). The top's stages up to routing closed as before:

============ ================= ================= ===========
Stage        Release 1.4       This run          Cells
============ ================= ================= ===========
route        +0.200 / +0.056   +0.222 / +0.051   33,680
============ ================= ================= ===========

The ECO stage's crosstalk passes did not converge. With each net's
coupling counted twice, setup stood at -1.65 ns after routing, and the
rounds of the first two passes left it between -1.08 and -1.65 ns, where
release 1.4's reached +0.004 ns in its first pass. Most steps of the
repair were taken back ("further steps gained less than they cost"). The
run was stopped in the second pass.

Cause
-----

On the passes' extraction the worst 40 endpoints all started at
``u_way1/c_key[3]``, the way-1 hit compare, and ran to the policer and the
bucket macro's address::

  u_way1/rebuffer45694/X (buf_4)    y 2120 um
  remap47178/Y (nand2_2)   0.208 pF  1.330 ns   y 1629 um
  remap47179/X (and3_2)    0.295 pF  1.374 ns   y 2067 um
  rebuffer45424/Y (inv_4)                       y 1410 um
  slack -1.401 ns

The tree stage's repair had rebuilt the hit merge (``remap*``) and put its
first gate 490 um south of its inputs, so the path ran south, north and
south again. Both gates are already at their largest size, and the
doubled coupling of about 0.5 pF of extra wire cost 1.4 ns. Moving
``remap47178`` to the median of its nets' pins makes its nets 1,360 um
shorter. The next path, ``u_req_rx1/read_side`` to ``u_arbiter.g_key[20]``,
spends 1.59 ns in one ``nand4_1`` that drives 0.10 pF.

Next
----

The route stage was kept, and the ECO stage was taken again with logic
cells on the late paths moved towards their pins (run ``top-reset-2``).
