Top: read registers under their pins, on the RTL of 6cdd2e0
===========================================================

The RTL moved on from 9c0d995 (queue capture register, stage C and bucket
changes, 6cdd2e0), and with the flow of run 6 the top placed at 0.00 ns
(VIOLATED by less than 5 ps) on ``u_way3_key.u_mem`` to
``u_way3.key_word_q[49]``. The register stood 542 um along its strip from
the pin, behind two buffers. Three changes followed:

- After global placement, each register that an SRAM's data output drives,
  and any buffer before it, moves under that pin (575 registers: 512 of the
  ways and 63 of ``u_police.read_q``).
- The header nets from the top's ports to the slices' pins are
  ``dont_touch``. A repair buffer on ``hdr0_credit`` had been legalised
  east of slice 0, and its wire ran across the slice at y = 2,718 um, where
  only TopMetal1 is free (194 congested gcells).
- Setup repair at the top aims at 0.1 ns.

=============================== =================== ===================
Figure                          before              run 7
=============================== =================== ===================
Setup WNS, TNS                  -0.00 ns, -0.00 ns  +0.24 ns, 0 ns
Hold WNS (ideal clocks)         -0.42 ns            -0.42 ns
Starting utilisation            62.1%               62.1%
Placed utilisation              68.2%               68.3% of 1,030,400 um2
Centre band height              692.6 um            692.6 um
Global route usage              42.0%               42.1%
Global route overflow           47,015              49,426
Die area above 100%             23.6%               23.4%
=============================== =================== ===================

The worst paths are now SRAM reads, all at +0.24 ns with the register under
the pin (``u_way2_state.u_mem`` to ``u_way2.state_word_q[43]``, 6.88 ns
arrival). The deepest logic paths, with the registers' places in um:

=============================================== ===== ======= =======================================
Path                                            Cells Slack   Registers at
=============================================== ===== ======= =======================================
``u_police.p1_near`` to                         36    +0.25   (2141, 1690) to (2395, 1542), band
``u_police.p2_product_high[21]``
``u_way2.state_word_q[12]`` to                  30    +0.38   (1747, 714) way 2 strip to
``u_flow_update.d_write[2]``                                  (1953, 1149) band
``u_police.read_q[1]`` to                       31    +0.39   (1618, 1690) to (2335, 1527), band
``u_police.p2_product_low[17]``
``u_police.w_tokens[0]`` to                     34    +0.48   (2206, 1550) to (2362, 1482), band
``u_police.p3_sum[29]``
``u_top_cfg.flow_time[1]`` to                   24    +0.50   (1808, 1610) band to (1971, 2627),
``u_flow_update.d_write_valid[0]``                            way 0 channel
``u_arbiter.g_key[97]`` to                      12    +0.59   (1607, 1278) band to (2028, 752),
``u_way3.c_from_newer``                                       way 2 channel, 1.83 ns of wire
=============================================== ===== ======= =======================================

Only the RTL can shorten the police multiply and token paths (31 to 36
cells, 4.6 to 5.4 ns of logic at the slow corner) and stage D's write
decision from the way's read data (30 cells). The last row is wire: the
search key crosses from the band to way 3's compare, which the placer put
in way 2's channel.

Congestion: the global route (read-only, in the router) uses 42% of the
tracks and leaves 49,426 of overflow. The worst gcells lie over the macros
next to the centre band (way 1's state macro, the bucket macro and way 2's
key macro), where only Metal5 and TopMetal1 are free, and at the west ends
of the way channels, where the wires turn into the spine. The tightest,
at (1627, 2074) um, asks for 623% of what detailed routing can fill, and
23.4% of the die lies above 100%. Metal4 carries 53.9% and TopMetal1 75.3%
of their tracks. The pictures of the placed top and of its congestion map
are from this run, made by ``make images`` after ``make congestion``.

Not checked here: hold (after the clock tree), and whether the top routes.
The overflow says that it will not without floorplan changes.
