..
   ----------------------------------------------------------------------
   r30_slice_routed.rst        Slice with registered picks, routed
   ----------------------------------------------------------------------

=====================================================================
r30: the slice with the registered picks, routed and signed off
=====================================================================

This run takes the tree of run r29's second build (``build/slice_pick2``,
placement mend and registered picks) through global and detailed route,
the Vt-swap round, a new buffering round on the routed database, the final
stage and the whole sign-off, against the bank of run r28. The global
route, the detailed route and the Vt-swap round ran from commit 487d929,
and the later stages from tag ``r30-build``, which is that commit with the
two flow commits of the buffering round below (7a7c3a8 and c3a1ae1)
applied. Every stage ran with six threads, the detailed route with
fourteen. The RTL of 487d929 is the RTL of r29: a synthesis of it gives a
netlist equal byte for byte to the one that the folder was placed from.
The RTL at the head differs in its checks only (DR-105), and a synthesis
of it gives 65,766 cells instead of 66,312, so ``make`` at the head
rebuilds the slice from synthesis; the sign-off's ``rtl`` check below
proves this run's netlist against the head's RTL.

Global route with the channels closed
=====================================

In r29 the mesh wires whose pins stand within 26 um of a channel between
the upper banks left M7, jogged into the channel and ran down it on M3,
where the resistance gave up to 680 ps of slew at the port buffers. The
stage now takes all of M3 and M5 from those channels (commit 7949d79),
where the layer setup had left a fifth. The route took 47 minutes and
ended with no overflow and 4.98 m of wire; the slew round then added 483
buffers on 275 nets. On the router's parasitics:

::

   worst slack max -48.3
   tns max -5219.4
   worst slack min -8.5
   tns min -161.3
   309 failing setup endpoints in 32 classes
   endpoints worst (ps)  class
         134      -48.3  u_ingress_queue.arrive_miss_hold to u_miss_table.id
           8      -40.7  u_issue.context_stage to u_issue.replay_pick
           2      -35.8  u_ingress_queue.arrive_miss_hold to u_issue.pass_valid
           1      -31.2  u_issue.context_stage to u_issue.install_pick
          22      -30.2  u_issue.context_stage to u_miss_table.wait_on

The mesh slew did not go away: 107 pins still broke the 320 ps limit, 78
of them at mesh input buffers. The wires had moved out of the channels
into the banks' own edges. Each bank's abstract leaves a strip of 1.08 um
along both sides free of its M3 to M6 blockage, and 192 mesh nets ran down
those strips on M3 and M5 instead of M7.

A trial of the same stage with the strips closed as well (2 um from each
bank side, commit 74674c3, run at one thread in a scratch folder from the
same tree) routed every mesh net straight down M7 and ended with no
overflow:

.. table:: Global route of the tree of r29's second build

   ============================== ================= =================
   Figure                         channels closed   channels and strips
   ============================== ================= =================
   overflowing gcells             0                 0
   setup at SS                    -48.3 ps          -54.9 ps
   failing setup endpoints        309               399
   setup TNS                      -5.2 ns           -8.6 ns
   hold at FF                     -8.5 ps           -7.2 ps
   slew misses                    107               15
   mesh nets on M3 or M5          192               0
   ============================== ================= =================

The trial came too late for this build, whose detailed route had already
been running for an hour. The flow now closes the strips, so the next build
of the slice takes it; this run's layout stands on the route with the
channels alone closed.

Detailed route
==============

The detailed route ran ten passes at fourteen threads in 2 hours 49
minutes (88,582 violations after the first pass, 25,539 after the second,
2,067 after the fourth, 51 after the last) and left 12 markers in three
places in the spine east of the centre (4 shorts, 6 end-of-line keep-outs
and 2 cut spacings, at x = 680 to 793 um, y = 270 to 290 um), one of them
on the trunk net ``clock_trunk_7_out``. The route holds 2.04 million vias.

Vt-swap round
=============

Extracted, the routed slice reads far worse than the router's estimate:

.. table:: Timing of the routed slice (setup at SS, hold at FF)

   ============================== ============ ============ ============
   Figure                         global route routed       after swaps
   ============================== ============ ============ ============
   setup                          -48.3 ps     -225.5 ps    -163.0 ps
   setup TNS                      -5.2 ns      -164.3 ns    -11.1 ns
   hold                           -8.5 ps      -17.7 ps     -7.5 ps
   hold TNS                       -0.16 ns     -0.53 ns     -0.05 ns
   ============================== ============ ============ ============

The round moved 8,886 cells on setup paths to SLVT and 293 cells on hold
paths to a slower flavor (SLVT 11,196 of 95,610 cells, 11.7%). The worst
path is the same-line check again: ``u_ingress_queue.in_line[25]`` is
launched at 519 ps into the tree near the ``req_`` pins, and seven
BUFx16f repeaters carry it 556 ps to the compare at the miss table,
where the three-level OR of the sixteen line matches ends at
``arrive_miss_hold[14]`` (-225.5 ps before the swaps).

Buffering round on the routed database
======================================

A new stage (``flow/slice_eco_route.tcl``) was to put a delay cell in
front of each endpoint under the hold margin and split the nets near the
slew limit, then route the touched nets again. On the swapped database it
found 52 hold endpoints (all scan inputs, worst
``u_write_buffer.g_slot[0].data[357]/SI`` at -7.5 ps) and 63 nets to
split. Its first try stopped at the first split, because an inverter's
net took the inverter as its buffer (commit 7a7c3a8 takes a buffer
instead). The second inserted every cell, but the router's first pass
stopped on DRT-1231 (``u_write_buffer.g_slot[3].data[418]/SE`` without an
access point); the stage routed that net again, and the next pass walked
the whole die, a tenth of it in 8 minutes. It was stopped, and the flow
now passes the swap round's database on unless ``SLICE_ECO_ROUTE`` is 1
(commit c3a1ae1). The final stage of this run reads the swap round's
database.

Final stage
===========

The final stage fills the free sites (443,754 filler and decap cells),
extracts the routed slice and times each corner on its own copy of the
parasitics:

::

   worst slack max -163.0
   tns max -11136.5
   worst slack min -7.5
   tns min -46.3

The hold misses are scan inputs between registers of the write buffer on
different branches of the top's tree (``u_write_buffer.g_slot[7].data[355]``
to ``g_slot[0].data[357]/SI``, -7.5 ps at FF). The stream merge, the
hand-off views (one session for each corner and each mode) and the
pictures followed.

.. figure:: img/slice_final_r30.png
   :width: 100%

   The routed slice of r30 without its wires: banks, the spine's cells by
   unit (write buffer blue, fill buffer cyan, miss table red, issue yellow,
   ingress queue orange, return green, down data violet, other cells grey)
   and the clock trunk's buffers in white.

Whole sign-off
==============

The whole sign-off of this layout (``signoff run signoff/llc_slice.toml
-D slice_dir=build/slice_pick2 --out build/signoff_slice_full --record
-j 10``, from the head) had run 100 minutes when this record was
written, and its routing, clocks, sdc, constrained, exceptions, levels,
goals, faults and record checks had not reported. Lock, size,
structure, bench, equiv, coverage, placement, gatesim, rtl, mutants,
grid, crossings, macros, power, parasitics, corners and drc (1,346
windows, 90 minutes) pass. The rtl check proves the final netlist
against the head's RTL.

.. table:: Failing items of the whole sign-off of r30

   ======================= =====================================================================
   Item                    Result
   ======================= =====================================================================
   lvs shorts              4 shorts, the detailed route's four Short markers
   lvs wells               9,960 n-wells without a tap inside the upper banks (``tool:`` row)
   slack, func SS setup    -163.0 ps, 281 of 43,013 endpoints, 11.14 ns in all
   slack, func FF hold     -7.5 ps, 16 endpoints, scan inputs in the write buffer
   slack, shift SS setup   -2,647 ps, 3,291 of 62,801 endpoints, from ``scan_en``
   slack, shift TT setup   -387.8 ps, 318 endpoints, from ``scan_en``
   slack, shift FF hold    -7.5 ps, 19 endpoints, the same scan inputs
   electrical, slew        1,284 pins at SS, 379 at TT, 309 at FF, worst ``input804/A`` 1.113 ns
   electrical, ports       52 ports (``ahb_haddr[0]`` and others) meet logic with no buffer
   ir, VDD and VSS         61.8% and 62.1%, 432 mV at ``u_return.u_rdat_data_gate.u_icg_5``
   ======================= =====================================================================

Setup at SS matches the flow's final stage. Hold at TT passes (+7.7 ps).
The slew misses are the mesh wires that the global route put on the
banks' edge strips, the item that the flow's route now closes.

Two failures are new against r18. In mode shift the worst scan-enable pin
is reached through a chain of 146 buffers (``load_slew83144`` onward, most
of them BUFx16f), each driving some twenty scan-enable pins and the next
buffer, so ``u_miss_table.wait_on[182]/SE`` sees ``scan_en`` 9.4 ns after
the port, against a 10 ns shift period; slew repair built the chain, and
the enable needs a buffer tree. Both come from the placement stage: its
``remove_buffers`` at the start of the fan-out moves is given no list, so
it takes out every buffer that is not held, the floorplan's port buffers
on the west ports and ``scan_en`` included (``ahb_haddr[0]`` drives its
OR5 directly from global placement on, and ``scan_en`` went from one port
buffer to fifteen loads), although its comment says that port buffers
stay. Only the mesh ports' buffers, held with their nets, survive. The
stage has carried that call since run r26, after the whole sign-off of
r18, and the mend (a list of the synthesis buffers alone) belongs to the
next build.

The static drop is new as well: the worst point is a top clock gate at
(438.3, 341.6) um in the spine's top rows under bank 6, not a bank pin as
in the command's fault listed since r15, and it reads 432 mV. Its cause
is traced at the end of this record.

The n-wells of the lvs check lie inside the upper banks, as in r18. The
own check (``scripts/check_wells.py`` on this run's GDS) finds every one
of the 16,922 merged n-wells with a drawn n-tap.

Items that had not reported
===========================

The whole sign-off stopped with its session before the routing, clocks,
sdc, constrained, exceptions, levels, goals and faults checks reported.
They ran again alone on the same layout (``signoff run
signoff/llc_slice.toml -D slice_dir=build/slice_pick2 --out
build/signoff_slice_r30_rest --only
routing,clocks,sdc,constrained,exceptions,levels,goals,faults -j 4``,
2 hours 9 minutes):

.. table:: The remaining items of r30's sign-off

   ============ ======= ============================================================
   Check        Result  Detail
   ============ ======= ============================================================
   sdc          pass    21 of 21 items
   constrained  pass    19 of 19 items
   exceptions   pass    3 of 3 items
   routing      fail    the detailed route's 12 markers: 4 shorts, 6 end-of-line
                        keep-outs on M4 and M6, 2 cut spacings on V3 and V4
   clocks       open    clock slew 90.1 ps at TT against 60 ps on 109 register
                        clock pins (``u_ingress_queue.in_write``), in both modes;
                        port register skew and insertion pass
   levels       open    the bank's sign-off report (run r28) passes, but files
                        that it read have changed since (``rtl/llc_issue.sv``,
                        ``rtl/llc_miss_table.sv``, ``rtl/llc_shadow_sync.sv``,
                        ``rtl/llc_slice.sv``)
   goals        error   a run of these checks alone measures no bench figures,
                        so the goals cannot be judged outside a whole sign-off
   faults       n/a     no planted fault is listed
   ============ ======= ============================================================

The lvs check alone was run once more on this GDS (``--only lvs``,
12 minutes) and gave the same 9,960 n-wells and four shorts.

The static drop was traced after this record's first version: the own
check (``make check-ir``, STA's default activity) reads 49.4% on VDD and
54.5% on VSS at top cells in the same rows, and the cause is the core
grid's M5 straps, which stop 6.4 um short of the upper banks; run r31
gives the analysis and the mend.
