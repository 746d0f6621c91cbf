Top: port buffers (failed)
==========================

``buffer_ports`` was run at both levels before ``repair_design`` (in a
build folder of its own, with a working copy of the RTL that was later
committed in another form). At the top this gave -3.00 ns setup and
-767.5 ns TNS. The worst paths ran between the header ports and the slices'
pins, such as ``u_slice0`` to ``hdr0_credit`` (-3.00 ns) and ``hdr0_len[6]``
into ``u_slice0`` (-2.06 ns). The slices stand 10 um from the west edge, no
row lies between, and the port buffers were legalised far away.

Decision: the top buffers no ports (``port_buffers`` is 0 in its settings),
since each header port leads straight to a slice pin, whose own buffer the
slice places 10 um inside. The slice keeps its port buffers.
