Measurements: utilisation, slice channels and the IR drop split
================================================================

We ran the three measurements that the sign-off command does not make on
the levels as the flow left them on 24 December, the slice's layout of
03:28 and the top's of 03:36 (UTC), both routed and filled:

================================ ==================================
Database                         md5
================================ ==================================
``build/fw_slice/3_scan.odb``    ``e045a5d05094aa65ca8bb7e1c5a4c58a``
``build/fw_slice/5_place.odb``   ``48488af4780fe1a0104ba071636978c0``
``build/fw_slice/8_final.odb``   ``1b1fa9a88d617c89c5a3320db133afd2``
``build/fw_top/3_scan.odb``      ``d970c7918916b52491bc3e57557dae4f``
``build/fw_top/5_place.odb``     ``351ef7fe39dc4288b33330962da9637c``
``build/fw_top/8_final.odb``     ``6adc6cbff5a0e7d4af33985dcefaefc7``
================================ ==================================

The commands were ``make utilisation`` at each level, ``make channels
LEVEL=fw_top``, ``make ir-standin`` at the slice and then the top,
``make ir-split IR_FROM=router``, and ``make ir-split
SIGNOFF_OUT=build/measure/signoff`` on two sign-off runs of the power and ir
checks alone (``signoff run signoff/LEVEL.toml --only power,ir --out
build/measure/signoff/LEVEL``), which read the DEFs written with these
databases (sha256 ``b3974ef3`` for the slice and ``244e1994`` for the top).
Each make target took 0.6 to 1.4 s, and each sign-off run 4 to 5 minutes.

Utilisation
-----------

``flow/measure_layout.tcl`` dumps a database's outline, rows, macros,
blockages and cells, and ``flow/measure_layout.py`` takes the area open to
cells as the core less every macro with its 10 um halo (the slices count as
macros at the top) and less the hard blockages, a partial one by the share
above its density. Fill, decap and tap cells are left out of the cell area.
The open area is given twice, over the rows alone and over the whole core.

================= =========== =========== =========== ============= =============
Level             Starting    Placed      Final       Open, rows    Open, core
================= =========== =========== =========== ============= =============
``fw_slice``      61.60%      64.70%      69.23%      702,853 um2   706,243 um2
``fw_top``        60.44%      65.36%      69.42%      1,061,152 um2 1,132,657 um2
================= =========== =========== =========== ============= =============

::

  starting  build/fw_top/3_scan.odb      32746     641329          0        1061152  60.44%        1132657  56.62%
  placed    build/fw_top/5_place.odb     39395     693603          0        1061152  65.36%        1132657  61.24%
  final     build/fw_top/8_final.odb     42413     736695     321327        1061152  69.42%        1132657  65.04%
  PASS  starting utilisation 60.44% over the rows open to cells, target 62% +- 2 points

The starting utilisation is the scan stage's cells, every flop at its scan
size and before placement adds buffers, over the placed database's open
rows, and it is judged against the level's ``target_utilisation`` and
``utilisation_tolerance`` (62% with 2 points either way). The check fails
if the scan stage's floorplan differs from the placed one. Both levels pass,
at the starting figures that the flow notes give for the floorplan check
(61.6% and 60.4%), which we did not run here. The placed and final figures
are recorded and not judged. Placement, the clock tree, hold repair and the
routing stages take the slice from 61.6% to 69.2% and the top from 60.4% to
69.4%, and fill takes the rest of the rows.

Over the whole core the top starts at only 56.6%, because the slice channels
and the margins north and south of the slices (58,000 um2) and the part-rows
at the edges of the cell regions (13,500 um2) are open by that rule but hold
no rows. We judge the rows, since no cell can stand where the floorplan cut
none. The slice loses only 3,400 um2 of part-rows this way (61.3% over the
core).

Channels
--------

``make channels`` takes every pair of slices that face each other with no
macro between them, and requires the gap to be at most 30 um and free of
cells. Both databases give the same result:

============================== ========== ====== ===========
Channel                        Width      Cells  Rows in it
============================== ========== ====== ===========
``u_slice0`` to ``u_slice1``   30.00 um   0      0 um2
``u_slice1`` to ``u_slice2``   30.00 um   0      0 um2
``u_slice2`` to ``u_slice3``   30.00 um   0      0 um2
============================== ========== ====== ===========

The gaps to the die edge are margins in the plan (section Floorplan), not
channels, and are printed without a limit: 10 um west of every slice and
20 um north of ``u_slice0`` and south of ``u_slice3``. The east side faces
the spine and the macro column, which are not channels either.

IR drop
-------

``make ir-split`` takes each level's worst static drop on VDD and VSS from
its sign-off run, and the top's drop at each slice instance from that run's
voltage files. A slice's cells see the slice's own drop on top of the top's
drop where the top feeds it, so the assembled figure is the larger of that
sum, at the worst slice, and the top's own worst. Each level must stay within
its locked 1.5% (18 mV) and the assembled design within 3% (36 mV).

========= =========== ========= =============== ============ ==========
Rail      Slice       Top       Top at slice    Assembled    Limit
========= =========== ========= =============== ============ ==========
VDD       0.97 mV     1.90 mV   0.00 mV         1.90 mV      36.0 mV
VSS       0.82 mV     2.44 mV   0.00 mV         2.44 mV      36.0 mV
========= =========== ========= =============== ============ ==========

::

  PASS  VDD slice drop 0.97 mV at u_req_tx.req_key[0]$_DFFE_PP_ (1391.57, 279.228), at most 1.5% (18.0 mV)
  PASS  VDD top drop 1.90 mV at clkbuf_2_0__f_clk (1434, 1920.75), at most 1.5% (18.0 mV)
  PASS  VSS top drop 2.44 mV at u_way0/key_word_q[31]$_DFF_PN0_ (1978.02, 2679.72), at most 1.5% (18.0 mV)

The slice's workload power was 21.6 mW and the top's 94.2 mW. The top's
sign-off run found no run of the slice on the same GDS, since our slice run
checked only power and drop, and it notes that the slices' power is then
only what their Liberty view states, which is none. The slices therefore
draw no current in the top's analysis, and the top's figure at the slices
(1.2 V exactly) is not a measured drop. A whole sign-off run of the slice
before the top's is needed for that part.

The router's own analysis on the final databases (``make ir-standin``)
stands in where no sign-off run exists. It runs at the typical corner with
the analyser's default activity and the extracted parasitics, feeds each
net at every node of its top layer (the straps that form the supply pins),
and gives each slice at the top the 40.6 mW that the slice's own stand-in
found:

========= =========== ========= =============== ============
Rail      Slice       Top       Top at slice    Assembled
========= =========== ========= =============== ============
VDD       3.03 mV     7.89 mV   0.36 mV         7.89 mV
VSS       2.00 mV     8.56 mV   0.33 mV         8.56 mV
========= =========== ========= =============== ============

The stand-in's power is 1.9 times the workload's at the slice and 1.7
times at the top (162 mW without the slices), and its drops are two to four
times the sign-off figures. It erred on the safe side here, but it is no
substitute for the sign-off runs.

Layer resistance in the databases
---------------------------------

The resistances that the router works with are not the kit's. The flow's
databases carry Metal1 at 1.367 ohm a square (the technology LEF gives
0.135), Metal2 at 0.507 (0.103) and Via1 at 2.0 ohm a cut (20), and once
the platform's RC settings are sourced the router holds 1.4e-9 ohm a square
on Metal1 and 0.002 ohm a cut on Via1. The stand-in therefore sets every
layer to the technology LEF's value before the analysis. On the top's final
database, with all else the same:

============================ ============ ============
Resistances                  VDD          VSS
============================ ============ ============
As the router holds them     23.1 mV      21.2 mV
Technology LEF               7.89 mV      8.56 mV
============================ ============ ============

An earlier try on the top's tree database, with the router's values and
placement parasitics, gave 219 mV on VDD at the clock buffers on the west
end of the spine rows. We did not find out how the analyser treats those
values. The sign-off command sets the kit's resistances itself and is not
affected, but any analysis of our own on these databases must set them too.

Self-tests
----------

Each self-test passes only if its check fails on every case, for the reason
expected. All passed, in 1.5 to 3.6 s:

- ``utilisation-selftest`` at both levels: a hard blockage over the lowest
  sixth of the core (68.3% and 68.6%), every fourth cell removed (46.2% and
  45.2%), a placed floorplan that differs from the scan stage's, a dump cut
  short and a missing final database.
- ``channels-selftest``: ``u_slice1`` moved 5 um south (35.00 um fails,
  25.00 um passes) and a cell moved into the channel between ``u_slice2``
  and ``u_slice3``, and a missing final database.
- ``ir-split-selftest``: case folders in ``tests/cases/measure_ir`` with a
  passing pair, a top without voltage files (the top's worst is then added,
  and the output says so), a slice at 20.64 mV, an assembled 36.60 mV, an
  unreadable item, an ir check not run, a voltage that is not a number and
  a missing report.

Not checked
-----------

- No whole sign-off run of either level, so the top's drop where it feeds
  the slices is not measured with the slices' power.
- The analysis reports a slice instance at one point, the centre of its
  outline, and that point stands for the top's drop at every strap that
  feeds the slice.
- The self-test of the sign-off path runs on case files written in the
  format of the two runs above. A change of that format makes the check
  fail, not pass.
- The flow rewrote these databases in place while we measured. Each figure
  above belongs to the md5 given, and the make targets dump the databases
  afresh on every call.
