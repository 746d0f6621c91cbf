Bucket time wrap
================

A bucket's time is 14 bits of 128-cycle ticks, so it wraps every 2,097,152
cycles. Only the sweep's refresh keeps an idle bucket's refill across the
wrap (the design review, the case of an idle bucket's refill). The aging run of the testbench checks that with
``+wrap=2097152``, but sign-off's bench runs have to stay under 40 seconds
together and leave it out, so it had never run. ``make signoff`` now runs
it as the step ``aging-wrap`` (``make LEVEL=fw_top aging-wrap``).

The run writes bucket 50 with no tokens, burst 8 and a rate of 1/16 byte a
tick, leaves the block idle for 2,097,152 cycles and then sends a 64-byte
header on it, which needs 1,024 tokens. A bucket refreshed by the sweep is
full by then and the header conforms. Without the refresh the elapsed time
is one or two ticks and the header exceeds. The bench now prints a result
line for the wrap, and the target fails without it, so a run that skips the
wrap cannot pass.

Results
-------

RTL of e4feb6b, aging run with seed 6.

========================== ========= ============ ===============================
Run                        Result    Wall time    Lines from the log
========================== ========= ============ ===============================
``aging-wrap``             pass      19.5 s       ``bucket time wrap: 2097152 idle
                                                  cycles, the header on the idle
                                                  bucket conformed``
``aging-wrap-selftest``    pass      17.6 s       ``BENCH FAIL cycle 2111348: an
                                                  idle bucket lost its refill over
                                                  the bucket time wrap``
sign-off's simulator       pass      31.3 s       same result line as the first
========================== ========= ============ ===============================

Both simulator runs checked 2,262 verdicts in 2,116,220 cycles. The
self-test sets every sweep step's bucket mode to none in a copy of
``fw_flow_update.sv``. That copy passed everything before the wrap, so the
wrap is the only run that tells a refreshing sweep from one that does
nothing. The wall times are those of the whole make target, compile
included, at 4 threads.

Not checked
-----------

- The wrap ran on the RTL only, not on a netlist.
- The sweep here runs in an idle block. Under full load it stops, and the
  wrap can then undo the refill, as the interface note says. No run loads
  the block for 2 million cycles.
- The step was run by hand with ``make LEVEL=fw_top aging-wrap``, not as
  part of a whole ``make signoff``.
