..
   ----------------------------------------------------------------------
   r31_slice_rebuild.rst       Slice rebuilt with the grid, buffer and estimate mends
   ----------------------------------------------------------------------

=====================================================================
r31: the slice rebuilt with the grid, port buffer and estimate mends
=====================================================================

This run builds the slice again from the RTL at the head, against the
bank of run r28, with the mends of the causes that the whole sign-off of
r30 traced. Every stage ran with six threads. The netlist is the head's
synthesis (65,766 cells), equal byte for byte to the one that ``make``
writes from the committed files.

Causes found in r30
===================

Static drop at the spine's top rows
-----------------------------------

The worst point of r30's static drop (432 mV, 61.8%, at a clock gate of
the read data register, (438.3, 341.6) um) lies in the spine's top rows
under bank 6. The own check (``make check-ir`` with STA's default
activity) reads the same rows on r30's routed database: 49.4% on VDD and
54.5% on VSS at top cells, against 0.7% to 0.8% at the bank pins. The
core grid's M5 straps stopped at y = 339.95 um in the spine, 6.4 um short
of the upper banks (y = 346.41 um), while the rows go on to 345.33 um, so
the top nine rows took their supply along the M1 and M2 rails from the
channels.

pdngen widens a macro grid's obstructions by its halo in the macro's own
frame, and its grid area by the halo in the die's frame. The upper banks
are mirrored about x and were given a top halo of 5.94 um (the north
margin, kept for the mesh pins), which pdngen also applied below them. A
trial of the grid stage with each halo gave:

.. table:: Top of the spine's M5 straps by the upper banks' halo (left, bottom, right, top, um)

   ============================ =================== ============================
   Halo of the upper banks      M5 top (VDD, um)    edge pins beside a strap
   ============================ =================== ============================
   0, 0, 0, 5.94 (r30)          339.95              0
   0, 5.94, 0, 0                339.95              0
   0, 2.0, 0, 0                 344.27              0
   0, 0, 0, 2.0                 344.27              82
   0, 1.08, 0, 0                344.81              82
   0, 0.5, 0, 0                 345.35              82
   0, 0, 0, 0                   345.35              82
   ============================ =================== ============================

With no halo, the core grid leaves 49 M7 stubs in the north margin over
the upper banks, beside 82 mesh pins. The grid stage (commit 32fec31)
gives the upper banks no halo and removes those stubs and their 99 vias;
the straps then reach the top row and the pin check passes.

Port buffers and the scan enable
--------------------------------

The placement stage's ``remove_buffers`` took the floorplan's port
buffers out wherever the port's net was not held (r30: 52 ports meeting
logic unbuffered, and ``scan_en`` driving its column buffers directly,
which repair strung into a chain of 146 buffers). The stage now removes
only the buffers that timing-driven placement kept, by list (none on a
port's net), and the scan enable's column buffers get a tree by place
(commit 8df0a37).

Chains on nets of 30 to 60 loads
--------------------------------

The sign-off's worst setup families on r30 were nets of 30 to 60 loads
along the spine that repair had buffered in series: the miss ID select
reached ``u_miss_table.id[137]`` through nine BUFx6f, each feeding three
to six loads (-49.2 ps), and the fill pick reached
``u_issue.evict_pick[9]`` through three (-101.5 ps). The fan-out trees,
so far built from 100 loads up, now start at 32 loads
(``SLICE_FANOUT_TREE``, commit 8df0a37).

A move of the request line register ``u_ingress_queue.in_line`` toward
its compares at the miss table (the worst path of r30, -163.0 ps) was
tried and withdrawn: in_line is one of the port registers, which the
placement stage holds FIRM beside their pins, and the stage stopped on
moving it (ODB-0359, build ``slice_r31c``).

Estimates against extraction
----------------------------

On r30's routed database, 3,846 sampled signal nets extracted more wire
capacitance than the placement estimate gave them on the same placement:

.. table:: Extracted against estimated wire capacitance, r30

   ================== ======= ====================
   Half-perimeter     nets    extracted/estimated
   ================== ======= ====================
   under 5 um         1,316   1.142
   5 to 20 um         667     1.153
   20 to 50 um        691     1.207
   50 to 100 um       552     1.312
   100 to 200 um      384     1.337
   200 to 400 um      102     1.177
   over 400 um        134     1.116
   ================== ======= ====================

On the worst path of r30 the estimate read -73.5 ps and the extraction
-163.0 ps. A flow that scaled each layer's capacitance by 1.25 in every
estimate before extraction (commit b1bac48) was built as ``slice_r31e``
and ``slice_r31f`` below, and withdrawn (commit ebf63c1).

Builds
======

Each build started from the same synthesis, in a folder of its own, with
the flow of the commit named. Detailed placement and the later stages ran
only where the placement was worth carrying on.

.. table:: Builds of r31

   ============== ========= ============================================= ==========================================
   Folder         Commit    Flow                                          End
   ============== ========= ============================================= ==========================================
   ``slice_r31``  8df0a37   trees from 32 loads                           stopped in global placement for the next
   ``slice_r31b`` 8df0a37   trees from 100 loads (make variable)          global route
   ``slice_r31c`` 2a6db26   trees from 32 loads, in_line moved            stopped on ODB-0359 (in_line is FIRM)
   ``slice_r31e`` 7a8870f   trees from 32 loads, estimates scaled         stopped in the tree stage
   ``slice_r31f`` 7a8870f   trees from 100 loads, estimates scaled        global route
   ============== ========= ============================================= ==========================================

``slice_r31b`` has the flow and settings of the head: commit 8ae4d58
makes trees from 100 loads the default, and commit ebf63c1 withdraws the
scaled estimates.

Placement
=========

The flows differ in their estimates, so each detailed placement was also
timed on the scaled estimates of commit b1bac48 (ideal clocks, slow
corner):

.. table:: Detailed placement on the scaled estimates

   ============== ============ ============ =====================
   Folder         setup (ps)   TNS (ns)     failing endpoints
   ============== ============ ============ =====================
   ``slice_r31b`` -340.5       -117.7       1,869
   ``slice_r31e`` -486.3       -152.9       1,889
   ``slice_r31f`` -533.7       -100.5       1,581
   ============== ============ ============ =====================

Trees from 32 loads (313 nets, 3,379 buffers against 55 nets and 2,151)
placed worse than trees from 100 with the same estimates, in TNS by 52 ns,
so the default stays at 100. The worst family in every build is the
same-line check from ``u_ingress_queue.in_line`` to ``arrive_miss_hold``,
whose figure moves by 190 ps from build to build with the compare's
place. ``in_line`` is a port register beside the ``req_`` pins at x = 202
to 216 um, the west end of the mesh channels, and the miss table that
holds the other side of its compares stands beside the ``miss_`` and
``fill_`` pins, 550 um east: the 1,088 pins of ``wdat_`` and ``rdat_``
lie between, in the mesh stop's order that the specification fixes. On
r31b's placement (unscaled estimates) the path crosses five BUFx16f
repeaters (580 ps) before four levels of AND of the 38-bit compare.

Scan enable: the column split gave 84 to 89 column buffers, and the tree
over them one level of eight buffers. Port buffers: at the floorplan
only ``clk``, ``hclk`` and ``test_mode`` (under case analysis) meet logic
without one, as in r18.

The own static drop check (``make check-ir`` on ``slice_r31b``'s detailed
placement, STA's default activity, no clock tree yet) reads 1.69% on VDD
and 1.57% on VSS at top cells and 0.81% and 0.68% at the bank pins, where
r30's routed layout read 49.4% and 54.5% at top cells: the spine's top rows
are fed from their own straps again. On ``slice_r31b``'s global route, with
the clock tree (75.5 mW in the top at that activity, 13.8 mW of it clock),
the same check reads 2.72% and 2.22% at top cells, worst at repeaters
inside the spine (``wire63800`` at (622.0, 309.7) um), as r18 read 2.73%
and 3.29% at that activity before the workload's activity took it to
0.86% and 0.87%.

Clock tree
==========

.. table:: Tree stage (placement estimates, each build's own)

   ============== ============ ============ ========== =========== =================
   Folder         setup (ps)   TNS (ns)     hold (ps)  failing     cells after
   ============== ============ ============ ========== =========== =================
   ``slice_r31b`` -226.1       -23.6        +9.1       782         109,296
   ``slice_r31f`` -493.2       -147.1       +9.3       2,079       109,459
   ============== ============ ============ ========== =========== =================

The tree of r30's layout (built in r29) read -123.1 ps and -3.4 ns with
129 failing endpoints on the unscaled estimates, so ``slice_r31b`` placed 103 ps worse on the
same estimates. Its new families run from ``u_issue.evict_pick`` to the
miss ID registers (-105.7 ps) and from ``arrive_miss_hold`` to
``u_miss_table.line`` (146 endpoints, -90.7 ps).

Global route
============

``slice_r31b`` routed with no overflow and 5.26 m of wire (r30: 4.98 m) in
the head's layer setup, with the banks' edge strips closed. The slew round
found 410 nets and added 617 buffers. On the router's parasitics:

::

   worst slack max -152.9
   tns max -20999.8
   worst slack min -25.8
   tns min -2141.4
   796 failing setup endpoints in 72 classes
   endpoints worst (ps)  class
          31     -152.9  u_miss_table.older to u_miss_table.miss_addr
           2     -126.2  u_issue.pass_way to u_bank_N/pass_way
           7     -117.1  u_issue.evict_pick to u_issue.context_stage
          16     -116.8  u_ingress_queue.arrive_queue_hold to u_miss_table.line
           3     -114.1  u_issue.evict_pick to u_issue.pass_sig

291 pins stay over the 320 ps slew limit (r30: 107), 184 of them scan
enable pins of the write buffer's and fill buffer's clock gates and of
the west down-data register, up to 780 ps: each column buffer of the scan
enable drives its column's enable pins alone, and the slew round leaves
them. The mesh nets no longer run down the banks' edge strips.

On the scaled estimates the same database reads -207.2 ps and -90.2 ns,
and r30's global route -119.6 ps and -32.6 ns. r30's routed and
extracted layout read -225.5 ps before its Vt swaps, so even the scaled
estimate of the router's parasitics was 106 ps short of the extraction on
r30.

.. figure:: img/slice_groute_r31b.png
   :width: 100%

   ``slice_r31b`` after global route, without its wires: banks, the
   spine's cells by unit (write buffer blue, fill buffer cyan, miss table
   red, issue yellow, ingress queue orange, return green, down data
   violet, other cells grey) and the clock trunk's buffers in white.

``slice_r31f``, with the scaled estimates, also routed with no overflow
(5.24 m of wire), and its slew round found 627 nets and added 908
buffers. On its own scaled parasitics it reads -532.4 ps setup, -254.6 ns
TNS on 2,732 endpoints and -51.0 ps hold, with 561 slew misses, against
-207.2 ps and -90.2 ns for ``slice_r31b`` on the same estimates. Repair
against the heavier loads added some 4,000 cells at placement (88,586
placed cells against 84,592) and left the worse layout, so the scale is
withdrawn; the gap between the estimates and the extraction stays open.

Bank sign-off
=============

The slice's levels check found the bank's passing report of r28 stale,
since files that it read had changed. The bank's whole sign-off ran again
on its r28 layout at commit 110e1cb (``signoff run signoff/llc_bank.toml
--out build/signoff_bank_full --record -j 4``, 45 minutes): SIGNOFF PASS,
28 checks, its 17 recorded figures unchanged.

Scan enable pins
================

On ``slice_r31b``'s global route the enable pin of
``u_down_data_west.wr_data[128]`` hangs on a net of 28 enable pins over
58 um, driven by a BUFx24 that the slew round put at its east end (733
ps at SS), and the enable pin of the write buffer's clock gate
``g_slot[0].u_slot_gate.u_icg_72`` on a net of 33 pins over 53 by 38 um,
driven by a BUFx24 at its east edge (666 ps). Why such a driver gives that
slew, and why the round leaves it, was not traced.

Netlist against flow
====================

To tell the head's netlist from the flow's mends, the head's flow placed
r30's netlist (``build/slice_r31n``, commit ebf63c1, with
``build/slice_pick2/1_synth.v``, which a synthesis of r30's RTL writes):

.. table:: Detailed placement, unscaled estimates, ideal clocks

   ============================= ============ ============ =====================
   Build                         setup (ps)   TNS (ns)     failing endpoints
   ============================= ============ ============ =====================
   r30 (r30's flow and netlist)  -140.0       -13.8        451
   ``slice_r31n`` (head's flow)  -140.2       -12.8        419
   ``slice_r31b`` (head's both)  -191.6       -8.4         357
   ============================= ============ ============ =====================

Global placement of r31n starts its setup repair from the same state as
r30's to the tenth of a picosecond (-959.110 ps, -115,777.3 ps of TNS),
since the mends act after it. The head's flow thus places r30's netlist
as r30's flow did; the head's netlist places differently (its worst path,
the same-line compare, 51 ps worse, with less TNS), and r31b then loses
103 ps at the tree stage against r30's tree. Whether the netlist or the
flow costs that at the tree stage was not measured, since r31n stopped at
detailed placement.

Outcome
=======

Neither build is routed in detail. The grid mend holds at placement, and
the port buffers and the scan enable's chain are gone, but the top places
and routes globally worse than r30 on the same estimates, and the scan
enable's column nets break the slew limit. The slice stays open on r30's
routed layout.
