Credit gates and the slices' output budget
==========================================

With the credit gates kept beside their ports' buffers (commit
``7791dd3``), layouts C and D of run ``top-hold-2`` met setup, hold and the
crosstalk bound, but ``make flat-timing`` failed the slices' output budget
on ``u_slice3``'s credit (the top's need from the slice's pin, 3.4 ns at
most):

=================== ============ ============ ============ ============
Layout              ``u_slice0`` ``u_slice1`` ``u_slice2`` ``u_slice3``
=================== ============ ============ ============ ============
aed53cb2 (no gate)  --           --           --           3.229 worst
C                   3.246        3.300        3.236        3.429
D                   3.244        3.300        3.236        3.427
=================== ============ ============ ============ ============

Flat timing of layout D at the slow corner, ``func``::

  u_slice0/u_hdr_rx.hdr_credit$_DFF_PP0_/CLK          2.325
  u_slice0/output5148/X (sg13g2_buf_1)         0.280  3.613
  u_credit_gate0/X (sg13g2_and2_1)             0.165  3.778
  port_buffer35131/X (sg13g2_buf_4)            0.166  3.944
  u_slice3/u_hdr_rx.hdr_credit$_DFF_PP0_/CLK          2.505
  u_slice3/output5148/X (sg13g2_buf_1)         0.279  3.791
  u_credit_gate3/X (sg13g2_and2_1)             0.164  3.955
  port_buffer35140/X (sg13g2_buf_4)            0.169  4.125

The gate costs 0.165 ns, and the top's tree clocks ``u_slice3`` 0.18 ns
after ``u_slice0``, so slice 3's credit needs 3.427 ns. Larger cells gain
nothing, since the slice's own ``buf_1`` drives the gate: in the same
session ``and2_2`` with ``buf_4`` read 0.023 ns worse, ``and2_1`` with
``buf_8`` 0.004 ns better and ``and2_2`` with ``buf_16`` 0.029 ns worse.
Every switching port must have a buffer of its own at sign-off, so the
gate cannot drive the port.

A register in the gate's place (``credit_q``, cleared at once by the
synchronised reset) takes the gate out of the path, and passed the bench
(15 of 15 at the top, credits within their six cycles). It does not fit
the port rows: the column west of the slices is about 10 um wide and the
scan flop 16.8 um, so detailed placement failed on all four (DPL-0036).
Placed in the channels between the slices, it would put up to 700 um of
wire on the credit path, more than the gate costs.

The gate version stays; the final figure is in the run record of the
release layout.
