Bench and mutants on the placed RTL
===================================

``signoff run signoff/fw_top.toml --only design,bench`` and the same for
``fw_slice`` on commit bd86531. All eleven runs pass at both levels. The
runs take 5.4 s together at the top and 4.4 s at the slice, and the check's
114 s is mostly the simulator build.

============== ======== ========= =========
Run            Cycles   Verdicts  Time, s
============== ======== ========= =========
workload       66,714   32,567    2.34
latency        13,367   523       0.33
reset, seed 3  8,117    859       0.17
init           878      124       0.02
config, seed 5 25,978   4,261     0.74
tcp            8,598    625       0.16
bucket, seed 2 7,734    2,441     0.17
flood, seed 4  8,570    709       0.16
reply          4,604    1,097     0.13
aging, seed 6  19,000   2,259     0.98
stash, seed 7  6,058    195       0.20
============== ======== ========= =========

The workload run gives ``cycles_per_lookup`` 2.000 and the latency run
``verdict_latency_cycles`` 23.

The first failures of this bench were its own: a sort of the tick-phase list
that left negative phases in the wrong place (workload), entries lost when
a queue inside an array was changed in place (stash), and outputs sampled on
the same edge on which the bench dropped ``rst_n`` (reset). One RTL fault
was found: every ``hdrG_credit`` pulsed at the first rising edge after
``rst_n`` fell, because the slice's credit flop takes the synchronised reset
synchronously. The credits now leave through a top register on the
asynchronous clear (03a5a10). The bench fails the commit before that fix
and passes from it on.

Mutants
-------

============ ============== ==============
Level        All (bar 85%)  Control (70%)
============ ============== ==============
``fw_top``   27 of 30, 90%  19 of 20, 95%
``fw_slice`` 26 of 30, 87%  17 of 20, 85%
============ ============== ==============

The first draw's survivors got new tests: a boundary ladder on every slice
(config run), idle flows in rows of every bit pattern that must open new
flows after 1,029 ticks (aging run), and forwarding two operations back into
each way in turn (stash run). The survivors left, for which no test at the
block's ports was found:

- Top 8, ``admit_tokens`` without reset: the count is clamped to the burst
  every cycle, and reset clears the burst.
- Top 5, ``slot_bucket`` without reset: read only while its slot is valid,
  and loaded with every fill.
- Top 28, parser protocol bit 7: changes only the key of pass-through
  requests, which the top does not use.
- Top 101, ``p1_config`` on the other phase: it still holds the same
  operation's row while that stage uses it.
- Slice 4, 11, 95, 102 and 109, the request queue's store path: a probe
  build showed the store is never used, since the top frees each slice's
  queue within four slots and a slice sends at most one request every 8
  cycles. This is not proved, so the interface's clause on headers waiting
  for a request credit has no test.
- Slice 27 (``req_swapped`` loaded every cycle) and slice 5 (clock gate's
  clock inverted): neither changes what the top samples in a simulation
  without delays.

This bench does not run the stash full or admission refused under the
workload, nor the bucket-time wrap, which runs only with ``+wrap=``.
