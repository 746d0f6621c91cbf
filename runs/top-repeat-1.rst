Top: the same inputs give the same layout
=========================================

Over runs ``top-signoff-1`` to ``top-signoff-3`` the top's setup went from
-0.21 to -0.91 ns on one RTL. The slice's timing views entered the top's
synthesis, so each new slice layout gave the top a new netlist, and the
layout followed. Synthesis now reads no view of a hardened block (the
slice is a black box with its abstract), and thread counts stay pinned
(8 for the flow, 4 for flat timing and the checks).

Checks, each from the same committed scripts:

- The top was synthesized three times, beside two different slice layouts
  (the slice before and after its budgets changed in run
  ``flat-timing-4``), and every netlist has sha256 ``76db4cb5...``.
- The top was laid out twice from that netlist, at 8 threads, once in
  ``build/`` and once in a second folder while another run loaded the
  machine. The placed DEF (``ecdc1e07...``) and the final DEF
  (``4bda9455...``) were the same both times.

A new slice layout still changes the top's layout through the slice's
abstract and views, since repair and the tree read them. That is why the
top closes with margin: +0.200 ns of setup at sign-off's slow corner and
+0.061 ns of hold at the fast one (run ``top-slack-2``).
