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
-163.0 ps. Every estimate before extraction now scales each layer's
capacitance by 1.25 (commit b1bac48).

Builds
======

PENDING
