..
   ----------------------------------------------------------------------
   README.rst                  Run table
   ----------------------------------------------------------------------

=========
Run table
=========

Every run that decided something has a record beside this table. Timing is
at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps setup
uncertainty. Until clock tree synthesis the clocks are ideal and the
parasitics are placement estimates.

.. table:: Runs

   ===== ========= ================ ========= ======= ======== ========== ====== ==================== =====================================
   Run   Level     Stage reached    WNS (ps)  TNS     Hold     Overflow   DRC    Area                 Record
   ===== ========= ================ ========= ======= ======== ========== ====== ==================== =====================================
   r01   llc_bank  synthesis        n/a       n/a     n/a      n/a        n/a    23,451 cells         r01_bank_trial_synthesis.rst
   r02   llc_bank  placement        +17.4     0       -8.8     10 gcells  n/a    273.24 x 233 um      r02_bank_placement.rst
   r03   llc_slice RTL sign-off     n/a       n/a     n/a      n/a        n/a    n/a                  r03_function_signoff.rst
   r04   llc_slice placement        +50.1     0       n/a      1,053,680  n/a    1,142.96 x 568 um    r04_slice_placement.rst
   r05   llc_bank  GDS, sign-off    -37.4     -49.6   -17.6    0          0      273.24 x 233 um      r05_bank_route.rst
   r06   llc_slice global route     -251.1    n/a     -75.4    4,101      n/a    1,142.96 x 588 um    r06_slice_spine.rst
   r07   llc_bank  GDS, sign-off    -7.1      -32.9   -2.4     0          0      273.24 x 233 um      r07_bank_rebuild.rst
   r08   llc_slice global route     -1,079.3  n/a     -532.6   0          n/a    1,142.96 x 588 um    r08_slice_route.rst
   r09   llc_slice detailed route   -1,027.6  n/a     -244.0   0          n/a    1,142.96 x 588 um    r09_slice_detailed_route.rst
   r10   llc_bank  GDS, sign-off    -14.8     -147.4  +1.7     0          0      273.24 x 233 um      r10_bank_eco.rst
   r11   llc_slice GDS              -752.3    n/a     -98.4    0          5,741  1,142.96 x 588 um    r11_slice_gds.rst
   r12   llc_bank  GDS, sign-off    +0.8      0       +0.3     0          0      273.24 x 233 um      r12_bank_reroute.rst
   r13   llc_slice global route     -468.7    n/a     -30.9    0          n/a    1,142.96 x 588 um    r13_slice_sections.rst
   r14   llc_bank  GDS, sign-off    +0.8      0       +0.3     0          0      273.24 x 233 um      r14_bank_slew.rst
   r15   llc_slice GDS, sign-off    -383.8    -105300 -42.4    0          117    1,142.96 x 588 um    r15_slice_routed.rst
   r16   llc_slice GDS              -282.1    -34500  -28.5    0          0      1,142.96 x 588 um    r16_slice_trunk.rst
   r17   llc_bank  GDS, sign-off    +0.8      0       +0.3     0          0      273.24 x 233 um      r17_bank_rebuild.rst
   r18   llc_slice GDS, sign-off    -282.1    -34560  -29.7    0          0      1,142.96 x 588 um    r18_rebuild_signoff.rst
   r19   llc_slice RTL sign-off     n/a       n/a     n/a      n/a        n/a    n/a                  r19_request_rate.rst
   r20   llc_bank  GDS, sign-off    -17.3     -21.2   +8.6     0          0      272.376 x 230.58 um  r20_bank_outline.rst
   r21   llc_slice clock tree       -86.8     -3212   +9.2     n/a        n/a    1,139.50 x 583.16 um r21_slice_rebuild.rst
   r22   trial     detailed route   n/a       n/a     n/a      0          22     400 x 400 um         r22_trunk_trial.rst
   r23   llc_bank  GDS, sign-off    +10.4     0       +8.6     0          0      272.376 x 230.58 um  r23_bank_eco_route.rst
   r24   llc_slice global route     -151.3    -29217  -6.2     0          n/a    1,139.50 x 583.16 um r24_slice_groute.rst
   r25   llc_slice clock tree       -148.6    -40600  +9.9     n/a        n/a    1,139.50 x 583.16 um r25_slice_fanout.rst
   r26   llc_slice clock tree       -12.0     -12     +9.9     n/a        n/a    1,139.50 x 583.16 um r26_slice_central_data.rst
   r27   llc_bank  GDS, sign-off    +4.0      0       +0.9     0          0      272.376 x 230.58 um  r27_bank_margin_mouth.rst
   r27   llc_slice placement        +0.09     0       n/a      736 gcells n/a    1,139.50 x 583.16 um r27_bank_margin_mouth.rst
   r28   llc_bank  GDS, sign-off    +5.5      0       +5.8     0          0      272.376 x 230.58 um  r28_rtl_mends.rst
   r28   llc_slice placement        -479.8    -312391 n/a      0 gcells   n/a    1,139.50 x 583.16 um r28_rtl_mends.rst
   r29   llc_slice global route     -38.5     -1001   -15.3    0          n/a    1,139.50 x 583.16 um r29_registered_picks.rst
   r29   llc_slice clock tree       -123.1    -3401   +9.7     n/a        n/a    1,139.50 x 583.16 um r29_registered_picks.rst
   r30   llc_slice global route     -48.3     -5219   -8.5     0          n/a    1,139.50 x 583.16 um r30_slice_routed.rst
   r30   llc_slice GDS              -163.0    -11137  -7.5     0          12     1,139.50 x 583.16 um r30_slice_routed.rst
   r31   llc_slice global route     -152.9    -21000  -25.8    0          n/a    1,139.50 x 583.16 um r31_slice_rebuild.rst
   r32   llc_bank  GDS, sign-off    +5.5      0       +5.8     0          0      272.376 x 230.58 um  r32_slice_tree_mends.rst
   r32   llc_slice global route     -109.9    -17958  +2.7     0          n/a    1,139.50 x 583.16 um r32_slice_tree_mends.rst
   ===== ========= ================ ========= ======= ======== ========== ====== ==================== =====================================

Hold before the clock tree is not judged. The bank's overflow comes from a
global route of a legalized copy made for the congestion report; the slice's
is the total overflow of a global route of the placed slice.

From r05 on, timing is sign-off's, with extracted parasitics and propagated
clocks, and hold is the worst at FF. r05's DRC count is that of its second
whole sign-off; the first, before the ECO stage kept the router's patches,
had 19,668 deck markers. The
slice of r06 is timed after its clock tree against a bank view that has no
internal clock delay, so its slacks are off by the bank's tree (about 235 ps)
and were not repaired.
The slice of r08 is timed at global route with the router's own parasitics
against the routed bank of r05, without repair after the tree. The slice of
r09 is timed the same way against the bank of r07; its detailed route was
stopped by a machine stop, so it has no DRC figure. The slice of r11 is
timed the same way against early bank views; its DRC figure is the
detailed router's count. Its whole sign-off, run later against the routed
bank of r12, ended FAIL (17 checks passed), and flat timing across both
levels read setup -703.4 ps and hold -179.2 ps at SS. The slice of r13 is
timed at global route like r09; its detailed route crashed in its last
pass, so it has no routed database. The slice of r15 is timed by its whole sign-off against the
routed bank of r14 (setup at SS, hold at FF); its DRC figure is
the detailed router's count, all 117 on the clock trunk's wide wires. The
slice of r16 is timed in the flow after its Vt-swap round, extracted, at
SS (setup) and FF (hold); its DRC figure is the detailed router's count,
and its whole sign-off was lost with the machine that ran it. The
slice of r18, a rebuild that repeats r16, is timed by its whole sign-off
against the bank of the same rebuild (which repeats r14); its DRC figure is
the router's count, and the sign-off's routing and drc rule items all pass.
The bank of r20 is timed by its whole sign-off. The slice of r21 is timed
at the end of its tree stage on placement estimates (setup at SS, hold at
FF), in its second build against the bank of r23. Its first build, against
r20, read -604.9 ps after the stage's design repair and was stopped in its
timing repair. The trial of r22 is a 400 by 400 um die with five clock
repeaters; its DRC figure is the kit deck's count. The bank of r23 is r20
after the ECO route stage, timed by its whole sign-off, which passes. The
slice of r24 is timed at global route on the router's parasitics (setup at
SS, hold at FF, TNS in ps); its row gives the second build's tree routed
with the worst 5% of nets resistance-aware, the best of its five routes. The slice of r25 is
timed at the end of its tree stage on placement estimates (setup at SS, hold
at FF, TNS in ps), in its sixth build with SLVT top trees; its global route
was lost with the machine that ran it. The slice of r26 is timed the same way as that of
r25, in its eighth build, against the views of a bank rebuilt at eight
threads. The bank of r27 is timed by its whole sign-off, which passes. The slice
of r27 is timed after detailed placement on ideal clocks against the
bank of r27, with the blockage at the centre mouth; its overflow is the
count of overflowing gcells of a route with three congestion passes. The bank
of r28 is rebuilt with the mended RTL and timed by its whole sign-off,
which passes. The slice of r28 is timed like that of r27, with the mended
top RTL against the bank of r28 (TNS in ps). The slice of r29 has two rows: the
global route of ``build/slice_pick`` (registered picks, the flow before the
placement mend of r29), timed on the router's parasitics after its repair
rounds like r24, and the tree stage of ``build/slice_pick2`` (both), timed
like r25, whose global route had not ended at the record. The slice of r30
is that tree, timed on the router's parasitics after the repair rounds at
global route, and at its final stage on extracted parasitics (setup at SS,
hold at FF, each corner on its own copy), with the detailed router's
marker count. The slice of r31 is rebuilt from synthesis with the grid,
port buffer and scan enable mends; its row is ``build/slice_r31b``
(estimates as before), timed on the router's parasitics after the slew
round at global route. The bank of r32 is rebuilt from the committed files and
timed by its whole sign-off, which passes with r28's figures. The slice of
r32 is ``build/slice_r32b`` (the scan enable mend of the tree stage, the
hold round at global route), timed like r31.
