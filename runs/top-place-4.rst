Top: read registers fenced in the way channels (failed)
=======================================================

Each way's read registers (``u_wayN.key_word_q``, ``u_wayN.state_word_q``)
were put in a fence that covered its whole channel, with setup repair as in
run 2 (RTL of 9c0d995). Setup came out at -2.87 ns and TNS at -656.5 ns.

A fence is exclusive, so the 207,600 um2 of channels went to 512 flops, and
every other cell had to fit in the centre band: the placer saw 567,300 um2
free for 519,200 um2 of cells (91.5%). Legalisation then moved cells up to
1,133 um (35 um on average), and the worst paths became the reset's recovery
paths, a chain of 28 buffers from ``u_reset_sync.stage2`` to
``u_way3.state_word_q[0]/RESET_B``, the last ones ``sg13g2_buf_1`` at
1.3 ns of slew.

Decision: fence only strips of three rows against the macros' pins, and
leave the rest of each channel open.
