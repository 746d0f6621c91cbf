Top: the flow's wires against sign-off's
========================================

Sign-off read -0.905 ns of setup at the slow corner on the layout of run
``top-route-6`` (run ``top-signoff-3``), where the flow's final report read
-0.06 ns. We compared the two sets of parasitics net by net on that layout.
Total capacitance agreed within 3% (the flow's extraction reads 2.6% more),
but resistance did not:

============== ==================== =================== ==================
Net            Sign-off's SPEF      Flow's SPEF         Flow, LEF cut ohms
============== ==================== =================== ==================
``net4201``    3,379 ohm, 498 fF    1,306 ohm, 499 fF   3,322 ohm
``net4198``    2,321 ohm, 431 fF    917 ohm, 450 fF     2,307 ohm
``_17611_``    3,497 ohm, 544 fF    1,374 ohm, 544 fF   3,480 ohm
============== ==================== =================== ==================

The platform's RC script gives every cut 2 ohm, while the technology LEF,
which sign-off's extraction uses, gives Via1 to Via4 20 ohm. A net over the
macro column climbs to Metal4 and Metal5 through a few hundred cuts, so the
flow saw 40% of its resistance, and repair left long nets on weak drivers.
With the LEF's cut resistance the flow's extraction came within 2% of
sign-off's on these nets. Sign-off also scales capacitance by 1.12 at the
slow corner and 0.88 at the fast one.

Fix (commit ``566195d``): estimates take the LEF's cut resistance and each
corner's scaled capacitance, and the final stage writes a nominal SPEF and
slow and fast copies scaled by their capacitance unit, and reports on them.

The whole flow then ran again with these values, on the RTL then in the
working tree (the ways' own timeout copies before their commit), and
``signoff run --only slack,electrical`` read the result (run
``top-slack-1``):

=================================== ============== ==============
Figure                              flow's final   sign-off
=================================== ============== ==============
Setup, func, slow (max RC)          +0.06 ns       +0.168 ns
Hold, func, fast (min RC)           +0.07 ns       +0.068 ns
=================================== ============== ==============

Electrical still failed on the 321 unbuffered ports and on 313 fF at
``u_slice0/hdr_credit`` (limit 300 fF). Run ``top-place-9`` takes both up.
