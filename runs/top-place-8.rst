Top: bucket reads and the reset tree
====================================

Run top-route-2 left six reads from ``u_bucket`` into ``u_police.read_q``
0.19 ns short. A rerun on the same inputs but a different repair order read
-1.22 ns, on recovery paths into the request queues:

::

  u_reset_sync.stage2 -> u_req_rx0.entry[0][109]/RESET_B (recovery)
    30 buffers, most of them sg13g2_buf_1 "rebuffer" cells, 8.22 ns arrival

Two causes:

- The read registers were moved under their pin's x only. The way
  registers sit in fenced strips, so their rows were right, but the bucket's
  registers kept the row that global placement gave them. Bits 49 and 50
  stood at y = 2,623 and 2,653 um, about 930 um north of the pin row at
  y = 1,705 um, behind a repair buffer (0.16 pF on the SRAM output).
- Setup repair rebuffered the asynchronous reset net path by path after
  electrical repair had built its tree.

Fixes: each read register now goes just outside its macro's edge on the pin
side, in both axes, and is legalised into the nearest free row. The SRAM
read nets and the reset tree (from the scan bypass mux down, 1,455 nets) are
``dont_touch`` through setup repair. The SRAM views' capacitance limit on
the data outputs, which no load meets, is left to sign-off as a macro pin
limit.

========================= =============== ===============
Figure                    top-route-2     this run
========================= =============== ===============
Setup WNS, TNS            -0.19, -1.09 ns +0.25, 0 ns
Hold WNS (ideal clocks)   -0.41 ns        -0.42 ns
Global route overflow     25,739          26,888
Worst gcell               438% at         434% at
                          (1901, 1714)    (1901, 1714)
========================= =============== ===============

The worst paths are now the SRAM reads at +0.25 ns. The slice is unchanged
at +1.21 ns. Overflow stays the top's open item: the hotspot lies in the
band just south of the bucket macro, where Metal2 and Metal4 carry the
band's own wiring and the buses to the north ways. Not run: clock tree,
hold repair, detailed routing.
