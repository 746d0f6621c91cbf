Top: hold margin on global routes at zero
=========================================

Run ``top-buffers-2`` lowered the hold margin of the route stage's repair
on global routes from 0.1 to 0.05 ns, and it still added 227 hold buffers
while its worst end met hold by 0.053 ns on that estimate. We set that
margin to 0, which should leave ends that meet hold alone.

It did not. The repair still padded ends that met hold, with 197 buffers,
and the count fell only from 6,160 to 6,127 (hold 349 to 312). Setup was
+0.210 ns and hold +0.080 ns in ``check-slack``, flat timing passed with
+0.077 ns of hold, and the router left no violation. The repair pads the
ends that meet hold narrowly unless it is told to mend missed ends only,
which run ``top-buffers-5`` does. This change was not kept on its own.
