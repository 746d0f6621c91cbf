Top: first placement
====================

The top (RTL as committed in 9c0d995, slice at ``K`` = 28 as its placed
abstract and slow view) was taken through synthesis, floorplan, scan swap,
power grid and placement, from a clean export of the repository. Timing is
at the slow corner under ideal clocks, with 5% derates and 230 ps of setup
uncertainty and placement parasitics. An earlier placement of a working copy
of the RTL from before that commit read -4.22 ns, on a path from
``u_way3.newer_row`` into the admission counters 46 cells deep. The RTL was
shortened since, and this record is of the committed one.

=================================== ======================================
Figure                              Value
=================================== ======================================
Cells after synthesis               28,522 and 13 macros (4 slices, 9 SRAMs)
Flops, clock gates                  5,808, 0
Cell area, starting and placed      579,224 um2, 659,333 um2
Utilisation, starting and placed    65.7%, 74.8% of 881,644 um2 open
Setup WNS, TNS                      -1.84 ns, -211.81 ns (312 endpoints)
Hold WNS (ideal clocks)             -0.48 ns
Global route (read-only)            38.9% used, 39,891 overflow
Run time                            synthesis 2.5 s, layout 8 s
=================================== ======================================

The floorplan check passes on keep-outs, pins, orientation, the four chains
(1,452 flops each) and layers, and fails on utilisation.

Failing paths
-------------

The worst path of each failing group, with its depth in cells:

=================================== ======= ===== ==================================================
Endpoint                            Slack   Depth Start
=================================== ======= ===== ==================================================
``u_req_rx3.entry[1][90]``          -1.84   18    ``u_slice3/req_valid``
``u_police.w_tokens[13]``           -1.81   36    ``u_police.w_tokens[7]``
``u_flow_update.d_flow_index[8]``   -1.30   25    ``u_way0.c_from_older``
``u_police.p2_product_high[20]``    -1.21   39    ``u_police.p1_far``
``u_stash.valid[2]``                -1.11   23    ``u_way0.c_from_older``
``u_bucket.u_mem/A_ADDR[3]``        -1.09   25    ``u_way0.c_from_older``
``u_way1.state_word_q[15]``         -0.67   2     ``u_way1_state.u_mem/A_DOUT[15]``
``u_arbiter.g_key[29]``             -0.40   25    ``u_req_rx3.read_side``
``u_way2.key_word_q[47]``           -0.22   2     ``u_way2_key.u_mem/A_DOUT[47]``
``u_top_cfg.admit_tokens[0][3]``    -0.17   20    ``u_top_cfg.admit_cycle[0][2]``
=================================== ======= ===== ==================================================

Diagnosis:

- RTL. The receive queue puts 18 cells between the slice's ``req_valid``
  pin and its entry registers, where the partition budget counts on a
  register at the pin. The police stage P3 (token add, cap, conform and
  debit, 36 cells) and the second half of the multiply (39 cells) are too
  deep for one cycle at the slow corner. Stage C, from way 0's forwarding
  flag to the flow index, the stash valid bits and the bucket address, is
  23 to 25 cells and also crosses from the northmost way channel to the
  centre band.
- Layout. The way read data go from the macro pin through a buffer into a
  capture register that the placer put away from the pin. The read leaves
  about 0.35 ns, so these registers must stand against the pins. Way 0 is
  the farthest from the centre band.
- Regions. The regions were sized from box areas, but only whole rows fit
  between the way macros' halos, and the slices' halos take the first 10 um
  of the spine from the queue boxes' rows. The open area came out at
  881,644 um2 against the 934,200 um2 that 62% needs, so the top starts at
  65.7%.

Congestion: 22% of the die asks for more than detailed routing can fill,
worst at (1627, 1714) um, where the spine meets the centre band under the
bucket macro and the buses of ways 0 and 1 and of slices 0 and 1 turn into
the band. Metal4 and TopMetal1, the upright layers over the macro column,
carry 48% and 69% of their tracks. The map is in the congestion picture of
the top.

Not done: repair of setup timing at placement, the clock tree, hold repair,
and the early sign-off run on this placement (it passed on the earlier
placement, with the shift-mode port entries of the configuration).
