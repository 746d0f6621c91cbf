Top with the antenna copy of the abstract alone
===============================================

This run made the top from synthesis on, in a scratch worktree of commit
``9fbc00c``, at 8 threads, taking the first change of run
``top-antenna-1`` alone. The flow read the slice abstract's copy with the
gate layers taken off from the floorplan on, and the slice clock leaves
were left as built.

- The route stage came out as in the release run. Its DEF after repair on
  the global routes had the same hash (``6dc5161c``), and its repair on
  extracted wires read -0.917 to +0.200 ns with 592 cells, as before. Its
  antenna rounds read 226 nets after the first detailed route, and none
  after one round, as in the release run. The copy's extra gates changed
  nothing there.
- The ECO stage's first victims' detailed route differed. Its DEF after
  the victims of pass 1 still had the same hash as the release run's
  (``0ee5e163``). After the first repair round's route it did not
  (``e5b1073d`` against ``0af81d76``). The router cures antennas within
  its own detailed routes, and it now saw the slice pins' gates on every
  layer.

=========== ======== ================================ ========
Pass        Victims  Bound setup before, last round   Cells
=========== ======== ================================ ========
1           864      -1.729, +0.033 ns                +93
2           16       +0.024, -0.095 ns                +8
3           66       -0.354, -0.152 ns                +11
4           39       -0.158, -0.193 ns                +5
5           33       -0.169, +0.051 ns                +11
=========== ======== ================================ ========

The release run's passes, on the same route stage, were 864 victims to
+0.004 ns and 70 victims to +0.061 ns, with 112 cells. This run ended at
+0.051 ns with 131 cells, the last of its five passes. A sixth would not
have run. Its final layout read setup +0.18 ns, hold +0.05 ns and no
antenna violation in the flow's check (the copy's reading). The layout
took 22 minutes.

The layout met the flow's margins, but only at the passes' limit, and the
bound's outcome moved with a change that touched none of the paths.
Run ``top-antenna-3`` keeps the passes on the abstract's own reading and
counts the slice gates on every layer only in the antenna rounds after
them.
