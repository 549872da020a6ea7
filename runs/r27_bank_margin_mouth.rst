..
   ----------------------------------------------------------------------
   r27_bank_margin_mouth.rst   Bank repair margin, spine channel mouth
   ----------------------------------------------------------------------

=====================================================================
r27: bank repair margin and the channel mouth of the spine
=====================================================================

This run rebuilds the bank from the committed flow, closes its setup miss
at its cause, and signs it off. It then places the slice against the
views of the bank's tree stage in four ways and judges each by a short
global route. No slice stage after placement was run.

Bank
====

The bank rebuilt by make at commit 50e6202 (run r26) missed setup at SS by
1.4 ps on the enables of the ECC data clock gates after ``rst_n``. The same
path reads +5.6 ps at the end of the global route stage, whose setup
repair works to a margin of 5 ps, so the 7 ps that the path loses between
the router's estimate and the routed bank's extraction was not covered.
The path runs from the port through a buffer, a 26-load buffer, an AND3,
an inverter and two buffers to 21 gate enables (101.6 ps of slew at
``u_icg_2/ENA``), every cell SLVT already, so the Vt-swap round of the ECO
stage could not mend it. The clock gate is clocked 76 ps before the mean
of the bank's registers, which leaves the port 317 ps inside the bank for
this path against the 441 ps of an ordinary register.

``flow/bank_grt.tcl`` now repairs setup at global route to a margin of
15 ps, twice the drop. The stage ends at +12.3 ps (it ended at +4.7 ps).
The routed bank then read -9.0 ps in the flow's extraction, on
``rsp_data[389]`` from ``rst_n`` through the read-data mux, the path that
run r23 met. The Vt-swap round left it at -9.0 ps, and the ECO route stage
mended it as in r23, with these edits:

::

   eco_repeater_0   net6137   2 loads, from place6137/Y to place6135/A
   eco_repeater_1   net5382   1 loads, from place5382/Y to rsp_data[389]/D
   eco_repeater_2   net5396   1 loads, from place5396/Y to rsp_data[408]/D
   eco_repeater_3   net5393   1 loads, from place5393/Y to rsp_data[405]/D
   eco_split_0      net8180   15 of 31 loads, BUFx10_ASAP7_75t_SL
   rsp_data[389] to SDFHx1_ASAP7_75t_SL

The whole sign-off with the changed stage, on the commit that adds this
record (``signoff run
signoff/llc_bank.toml --out build/signoff_bank_full --record -j 4``, 41
minutes) signs the bank off:

::

   SIGNOFF PASS llc_bank: 28 passed; not applicable: frozen, antenna,
           rebuilt, levels, faults, record
   figures: ... power_mw=135.8 period_ns=1.0714 setup_slack_ns=0.004004
           hold_slack_ns=0.000927 timed_endpoints=25969

.. table:: Bank sign-off before and after the stage change

   ============================== ================ ================
   Figure                         r26              r27
   ============================== ================ ================
   global route stage, setup      +4.7 ps          +12.3 ps
   setup at SS, sign-off          -1.4 ps          +4.0 ps
   setup at TT, sign-off          n/a              +81.6 ps
   hold at FF, sign-off           n/a              +0.9 ps
   power                          n/a              135.8 mW
   result                         FAIL (slack)     PASS
   ============================== ================ ================

The worst setup path is still the clock gate enable after ``rst_n``
(+4.0 ps). Hold at FF is +0.9 ps in both modes, from
``u_data.write_data_q[179]`` to the ``wd_in`` pin of a data SRAM, whose
hold time is 50 ps. The hold round of the ECO stage found that path and
had no slower flavor to give it. In r23 hold was +8.6 ps. Flat timing in
earlier runs read hold inside a partition a few ps worse than its own
sign-off, so this margin is the first thing flat timing must confirm.

.. figure:: img/bank_final_r27.png
   :width: 60%

   The bank of run r27 after its ECO route stage.

Slice placement at the channel mouth
====================================

The slice was placed from the committed flow against the views of the
bank's tree stage (``make bank-early-views``), since the routed bank was
not yet built, and each placement was routed globally with three
congestion passes by ``make groute-trial`` (``flow/trials/groute_trial.tcl``
with the flow's layer settings; ``flow/trials/congestion_map.py`` sums the
overflowing gcells of its report by 50 um square). Setup is at SS on
ideal clocks after detailed placement. The summary script stops on any line
of the report that it cannot read; on a report whose usage line was
altered it exited with an error, as it did on the router's first report,
whose field names differ from older versions' (it reads both now).

On the first placement (the flow as it was, density 0.45) the route left
3,220 overflowing gcells, and it shows where the top's cells crowd:

::

   3220 overflowing gcells, total overflow 3888, horizontal 3212, vertical 8
            x (um)          y (um)  gcells  overflow  no capacity
       550-600         350-400        1422      1680         1422
       600-650         350-400         618       718          618
       500-550         350-400         539       565          539
       550-600         300-350         304       516           19
   nets by bus (gcells named):
      1085  fill_data
      1044  rdat_data
       279  scan_chain\[49\]
       170  miss_addr

The top's cells fill about a tenth of the spine, and at a density of 0.45
the placer packs them into its middle half, right under the mouth of the
channel between banks 5 and 6. The spine's top rows there also hold the
``rdat_`` and ``fill_`` port cells under their pins. Their horizontal
capacity runs out, and the router then takes nets horizontally through the
edge of banks 5 and 6, where no horizontal layer has any capacity (2,600 of
the gcells lie at y = 350 to 400 um, inside the banks).

Three remedies were tried against that, each a change of the placement
stage alone (``flow/slice_gplace.tcl``, settings in ``flow/slice.mk``):

- A soft placement blockage 60 um wide and 20 um deep at the mouth of each
  channel between the upper banks (``SLICE_MOUTH_KEEPOUT``), taken away
  once global placement ends, so that later buffers may stand there.
- A placement density of 0.30 instead of 0.45, which spreads the same cells
  over more of the spine.
- The same blockage at the centre mouth alone, between banks 5 and 6.

.. table:: Placements against the bank's tree-stage views, three-pass route

   ============================ ========= ========== ========== ==========
   Figure                       flow      all three  density    centre
                                          mouths     0.30       mouth
   ============================ ========= ========== ========== ==========
   placed cells                 84,159    86,352     84,469     84,663
   placed setup, ideal clocks   -7.3 ps   -204.1 ps  +0.9 ps    -0.02 ps
   placed setup TNS             -7.7 ps   -84.1 ns   0          -0.02 ps
   overflowing gcells           3,220     6          6,904      27
   layer overflow (router)      5,045     2,348      11,240     3,198
   wire length                  4.47 m    4.70 m     4.53 m     4.17 m
   ============================ ========= ========== ========== ==========

The blockages clear the mouth: six gcells overflow, all in the spine's top
rows at x = 550 to 750 um, on ``miss_addr`` and ``fill_data`` nets. They
cost timing, though. Global placement then spread the top's cells over the
spine from x = 0 to 1,000 um, and 1,325 endpoints miss,
the worst from the east down-data register (-204.1 ps, 298 endpoints) and
the issue stage (``pass_tag`` -178.2 ps, ``context_stage`` to the miss
table's line -164.0 ps) to far banks. The lower density meets setup but
doubles the overflow: the write buffer then lines the spine's top rows from
x = 200 to 870 um, under the mesh pins, and the router meets the same wall
at the centre mouth and at the east one (x = 750 to 850 um).

The blockage at the centre mouth alone keeps both: 27 gcells overflow
(19 of them in the spine's top rows at the mouth, on ``miss_addr``, whose
pins stand right beside it), setup misses by 0.02 ps on one endpoint, and
the wire is 7% shorter than the flow's. This is now the flow's setting
(``SLICE_MOUTH_KEEPOUT := 30 20 1``). A routability-driven placement
(``SLICE_ROUTABILITY``) was started as a fourth trial and stopped
unfinished once the centre blockage had been judged.

.. figure:: img/slice_place_early_r27.png
   :width: 100%

   The slice placed with the blockage at the centre mouth, against the
   bank's tree-stage views (colours as below).

Against the routed bank
=======================

The slice was then placed from the committed flow (commit fde8f3f, the
blockage at the centre mouth) against the views of the bank signed off
above. It meets setup after placement (+0.09 ps, 84,223 cells), but the
same three-pass route leaves 736 overflowing gcells, still at the mouth
and east of it:

::

   736 overflowing gcells, total overflow 788, horizontal 730, vertical 6
            x (um)          y (um)  gcells  overflow  no capacity
       550-600         350-400         421       450          421
       600-650         350-400         157       157          157
       550-600         300-350          81        96           10
       600-650         300-350          25        32            0
   nets by bus (gcells named):
      479  fill_data
      120  miss_addr
       73  rdat_data
       35  fill_id

No placement without the blockage was made against these views, so the
blockage's gain there is not measured. The overflow now lies mostly east of
the blocked area (x = 539.7 to 599.7 um), under the ``fill_`` pins (from
590.5 um) and the fill buffer below them. The next step is to widen the
area eastward over the ``miss_`` and ``fill_`` port bands and judge it by the
same route; the full global route waits for a count near zero.

.. figure:: img/slice_place_r27.png
   :width: 100%

   The slice placed from commit fde8f3f against the routed bank's views:
   banks, the spine's cells by unit (write buffer blue, fill buffer cyan,
   miss table red, issue yellow, ingress queue orange, return green, down
   data violet, other cells grey).

Not done
========

The first placement of the slice against the routed bank's views, with
the blockage at all three mouths and a density of 0.30, and the first
routability trial, were lost: ``flow/slice_gplace.tcl`` was edited while
both ran, and the tool reads its script as it goes, so both ended with an
error after writing a database that no longer followed one version of the
script. Both were discarded. No clock tree stage, full global route or
detailed route of the slice was run, so the slice's sign-off items, flat
timing and the ``tool:`` rows (slice lvs and static drop), which need a
routed slice, stay as they were in run r18.
