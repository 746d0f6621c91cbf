Antenna check: the slice abstract's gate layers
=================================================

Run ``signoff-15-1`` failed the top's antenna check on one net of the
release 1.4 layout (top DEF ``e5a712bd``), where the flow's own check in
the ECO stage read none:

======================================== ======================= =====================
Check on the top's final layout          Source of the slice pin Violations
======================================== ======================= =====================
Sign-off's antenna check                 slice abstract          1 net (``net38003``)
Layout tool, ``check_antennas``          slice abstract          0
Layout tool, ``check_antennas``          copy, gate layer taken  1 net (``net38003``)
                                         off
======================================== ======================= =====================

Each was run on the same DEF. The last two were run in the layout tool,
with the tech, cell and SRAM LEFs as the flow reads them.

Cause
-----

The abstract that the slice's layout writes gives each input pin's gate
area with a layer::

  PIN cfg_wr_data[42]
    ANTENNAPARTIALMETALAREA 2.879900 LAYER Metal3 ;
    ANTENNAPARTIALMETALAREA 2.916900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 10.426000 LAYER Metal5 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal5 ;

The pin is on Metal3. Inside the slice, its wire climbs to Metal5 and
comes down to the input buffer, so the gate joins the pin only once
Metal5 stands. Of the slice's 167 input pins with a gate area, 122 give
Metal3, 11 Metal4 and 34 Metal5. The layout tool counts the gate from the
given layer up, so the top's Metal3 and Metal4 wires on ``net38003`` see
no gate at ``u_slice1``'s pin. Sign-off's check counts it from the pin's
own layer, and reads at that pin:

======== ============== ================= ========
Layer    Partial ratio  Cumulative ratio  Limit
======== ============== ================= ========
Metal3   39.28          39.28             200
Metal4   843.71         882.99            200
Metal5   21.24          904.23            94,752
======== ============== ================= ========

On the same net, ``u_slice0``'s pin has a diode at Metal4, and its limit
there is 40,308. The diode beside ``u_slice1``'s pin,
``block_diode_135``, joins the net only through Metal5.

With the layer taken off each gate area, the layout tool's check flags
the same one net at the same pin, with somewhat higher ratios than
sign-off's. The two engines were not compared further.

================================ ======================== ========================
``u_slice1/cfg_wr_data[42]``     Sign-off (partial, cum.) Layout tool, copy
================================ ======================== ========================
Metal3                           39.28, 39.28             66.98, 66.98
Metal4                           843.71, 882.99           870.42, 937.39
Metal5                           21.24, 904.23            116.72, 1054.11
================================ ======================== ========================

Fix
---

The check must count each slice input's gate from the pin's layer, as
sign-off does. Two ways were laid out:

- The top's flow read, from the floorplan on, a copy of the abstract in
  which each ``ANTENNAGATEAREA`` has no layer (run ``top-antenna-2``). The
  route stage came out as in the release run. The router's own antenna
  cures in the ECO stage's detailed routes then differed, and the
  crosstalk passes took five rounds of victims instead of two.
- The ECO stage adds a gate area without a layer to each such pin of the
  slice's master, in the database, once the crosstalk passes have ended
  (``antenna_block_masters``). Its antenna rounds and every check after
  them then read the slice's pins as sign-off does. The passes keep the
  abstract's own reading (run ``top-antenna-3``).

Sign-off and the hand-off read the abstract as the slice's layout wrote it.
Counting the gate from the pin's layer is the more cautious reading, so
the rounds may add diodes that the slice's own wiring does not need.
