Power and static drop in shift, capture and reset
=================================================

``make test-drop`` on release 1.3's layouts and on a release 1.4 build of
commit ``a5dd8ef`` (top DEF ``4cff1839``, before the clock layer limit).
Activity from zero-delay simulation of the final netlists with random
flop states and random macro contents: 800 shifts at 20 ns after a full
load, 16 capture patterns each after its own load (the window is the two
7.69 ns periods of launch and capture), and reset from a random state for
8 cycles and the 515 cycles of initialisation after it. Power at the
typical corner, static drop per rail, each slice copy at its own power at
the top, assembled as the IR split does.

================= ====================== ======================= ========================
Case              Assembled power        VDD drop, slice / top   VSS drop, slice / top
                  1.3 / 1.4 (mW)         / assembled, 1.4 (mV)   / assembled, 1.4 (mV)
================= ====================== ======================= ========================
Shift             181.81 / 148.76        0.83 / 1.59 / 1.59      0.81 / 1.50 / 1.50
Capture           234.94 / 222.61        1.24 / 2.33 / 2.33      0.95 / 2.26 / 2.26
Reset             131.56 / 131.85        0.76 / 1.62 / 1.62      0.68 / 1.75 / 1.75
================= ====================== ======================= ========================

The bars are 18 mV per level and 36 mV assembled; the worst is capture's
2.33 mV on VDD (release 1.3: 2.34 mV). The workload's power at sign-off is
119.98 mW on release 1.3 (slice 12.35 mW). On release 1.4 the shift case
reads 0 macro accesses (release 1.3: 12,828), which the lower shift power
shows. 32 capture patterns in place of 16 read 223.69 mW and 2.43 mV. The
whole check took 68 to 75 s.

The self-test failed every bad input: the capture activity a hundredfold
(top VDD 223.4 mV), a third of the top's cells left out of the activity
(66.8% of pins annotated against 95%), and missing, empty and misaligned
activity files.

Not analysed: droop during a burst of capture pulses (static drop follows
average current), glitch power, tester patterns other than random fill,
the reset from traffic, electromigration. The macros' power takes their
``when`` conditions from independent pin duty cycles.
