..
   ----------------------------------------------------------------------
   r32_slice_tree_mends.rst    Both levels rebuilt; tree stage mends
   ----------------------------------------------------------------------

=====================================================================
r32: both levels rebuilt, with the tree stage's leaf and enable mends
=====================================================================

This run builds both levels again from the committed files on a machine
whose build folder was empty: the bank by ``make bank-handoff`` and the
slice from synthesis against that bank. The bank and the slice up to its
tree stage repeat runs r28 and r31 to the figure. The slice's tree stage
then gets two mends of causes that this run traced, and the global
route a hold round; three slice builds were compared at global route.
Every stage ran with the flow's fixed thread counts.

Bank
====

``make bank-handoff`` at commit 9a828e5 rebuilt the bank in 93 minutes
at six threads. Synthesis gave 23,535 cells (23,510 without its 25
macros), global route +7.4 ps, and the final database +5.5 ps setup at SS
and +5.8 ps hold at FF: the figures of run r28. Its whole sign-off
(``signoff run signoff/llc_bank.toml --out build/signoff_bank_full
--record -j 4``, 38 minutes) passes:

::

   SIGNOFF PASS llc_bank: 28 passed; not applicable: frozen, antenna,
           rebuilt, levels, faults, record
   figures: ... synth_cells=23510 ... power_mw=135.86 period_ns=1.0714
           setup_slack_ns=0.005486 hold_slack_ns=0.005766 timed_endpoints=25969

The 17 recorded figures equal those of r28, and ``runs/signoff.csv`` is
unchanged.

Slice to the tree stage
=======================

``build/slice_r32`` (commit 9a828e5) repeats ``build/slice_r31b``: the
synthesis has 65,766 cells, detailed placement reads -191.6 ps, -8.4 ns
of TNS and 357 failing endpoints, and the tree stage -226.1 ps, -23.6 ns,
782 endpoints and +9.1 ps of hold, to the tenth of a picosecond.

Clock slew at the mesh port registers
-------------------------------------

Sign-off holds register clock pins to 60 ps of slew at TT, which run
r30's layout broke on 109 pins (90.1 ps at ``u_ingress_queue.in_write``).
Timed at TT on placement estimates with propagated clocks
(``flow/trials/clock_slew.tcl``), the tree stage of ``slice_r32`` has 131
register clock pins over 55 ps, worst ``u_ingress_queue.in_write`` at
102.6 ps, all on the leaf nets of the mesh port registers' tree. The
builder had left each leaf buffer where its branch ends, not among its
registers (``flow/trials/leaf_distance.tcl``):

.. table:: Leaf buffers of the mesh port registers' tree (um; nets clknet_4_N__leaf_clock_top_ports_regs)

   ====== ====== ================= =========================== =================
   N      sinks  buffer, r32       sinks (x, y)                buffer, r32c
   ====== ====== ================= =========================== =================
   0      13     292.5, 341.0      205.8-220.9, 339.4-340.7    215.4, 340.2
   7      14     293.3, 342.4      201.2-217.9, 342.9-344.8    209.5, 344.3
   8      14     647.0, 341.3      578.6-590.1, 339.7-341.0    584.2, 340.5
   10     18     809.6, 326.7      741.4-749.8, 338.6-341.8    744.9, 340.5
   15     7      822.6, 345.1      749.1-919.4, 342.1-343.7    split, 3 left
   ====== ====== ================= =========================== =================

The tree stage now moves each builder buffer that drives only sinks to
the middle of them, and splits sinks spread beyond 40 um (width plus
height) onto copies of the buffer driven from the same branch (commit
cb70da6): 85 buffers moved and 131 copies in ``build/slice_r32c``. The
same measure then finds no register clock pin over 55 ps; the worst
register reads 41.4 ps, and the worst clock pin of all is ``u_bank_4/clk``
at 46.6 ps.

Scan enable of the leaf clock gates
-----------------------------------

Placement splits the scan enable by 24 um column, and the tree stage then
splits each clock gate into leaf gates of at most 18 registers, placed at
their registers. Each leaf gate kept its original gate's column net
wherever it stood, so a column buffer's net reached leaf gates along the
spine, and the global route's slew round left their enable pins at up to
780 ps (run r31: 184 pins). The tree stage now moves each leaf gate's
enable pin to the net of the enable's buffer tree that drives scan flops
from the buffer nearest to it (commit cb70da6): 2,095 of the 2,114 leaf
gates moved, among 369 such nets.

Builds compared
===============

The three builds share ``slice_r32``'s placement. All three ran the
global route of the working tree before its commit, with the hold round
after the slew round (``SLICE_GROUTE_HOLD``, below).

.. table:: Slice builds of r32

   ================ ================================== ==========================================
   Folder           Tree stage                         End of this session
   ================ ================================== ==========================================
   ``slice_r32``    as r31 (commit 9a828e5)            global route
   ``slice_r32b``   scan enable of the leaf gates      global route
   ``slice_r32c``   both mends (commit cb70da6)        global route
   ================ ================================== ==========================================

.. table:: Tree stage (placement estimates)

   ================ ============ ============ ========== ========= ============ =====================
   Folder           setup (ps)   TNS (ns)     hold (ps)  failing   cells after  port registers (SS)
   ================ ============ ============ ========== ========= ============ =====================
   ``slice_r32``    -226.1       -23.6        +9.1       782       109,296      24.1 ps from mean
   ``slice_r32b``   -226.1       -23.6        +8.9       782       109,202      same tree
   ``slice_r32c``   -229.8       -19.8        +8.9       691       109,646      19.2 ps from mean
   ================ ============ ============ ========== ========= ============ =====================

Global route
------------

The global route now runs hold repair after the slew round in the same
incremental route (``SLICE_GROUTE_HOLD`` = 1; before, the hold round ran
only without the slew round). On the router's parasitics:

.. table:: Global route (router's parasitics, setup at SS, hold at FF)

   ================ ============ ============ ========== ========== ============ ==============
   Folder           setup (ps)   TNS (ns)     hold (ps)  slew       of them SE   wire (m)
   ================ ============ ============ ========== ========== ============ ==============
   ``slice_r31b``   -152.9       -21.0        -25.8      291        184          5.26
   ``slice_r32``    -133.2       -19.3        -25.8      296        202          5.26
   ``slice_r32b``   -109.9       -18.0        +2.7       95         22           5.24
   ``slice_r32c``   -346.0       -53.8        +5.0       307        177          5.25
   ================ ============ ============ ========== ========== ============ ==============

Both routes end without overflow. The slew round of ``slice_r32b`` found
322 nets and added 513 buffers (``slice_r32``: 410 and 617), and its hold
round 72 buffers on 72 endpoints, reported at +5.0 ps before the
incremental route; that of ``slice_r32`` added 171 buffers and reported
+5.1 ps, but its global route reads -25.8 ps again: the worst hold paths
run between write buffer slots whose clock branch holds a repeater that
the slew round put on a tree net (``wire85956``, BUFx24, at the fork of
``clock_top_0``), which the hold round's estimate did not see settled.
Why the slew round buffers tree nets was not traced.

``slice_r32c``, whose tree stage had read better than the others, routes
globally far worse: its slew round found 341 nets (553 buffers) and its
hold round 80 buffers on 75 endpoints, and its worst classes run from
``u_issue.context_stage`` to the registered picks (-346.0 ps, 15
endpoints, through a 175 ps wire and a NAND2x2 at 236 ps) and to
``u_miss_table.victim_tag`` (181 endpoints, -180.2 ps), while the scan
enable pins of ``u_down_data_east.wr_data`` stand at 745 ps behind a
repeater (``wire76086``) whose own input is that slow. Why the same
placement with the leaf mend routes so differently was not traced.

Register clock pins over 55 ps of slew at TT on the router's parasitics
(``flow/trials/clock_slew.tcl``): ``slice_r32b`` 50, worst
``u_ingress_queue.in_write`` at 61.9 ps, over the 60 ps limit;
``slice_r32c`` none.

``slice_r32b``'s worst classes:

::

   endpoints worst (ps)  class
          16     -109.9  u_ingress_queue.in_line to u_ingress_queue.arrive_miss_hold
          16     -107.8  u_issue.fill_pick to u_issue.evict_pick
          24      -98.2  u_miss_table.older to u_miss_table.miss_addr
          18      -88.5  u_issue.context_stage to u_miss_table.line
          54      -87.5  u_ingress_queue.arrive_queue_hold to u_miss_table.line

.. figure:: img/slice_groute_r32b.png
   :width: 100%

   ``slice_r32b`` after global route, without its wires: banks, the
   spine's cells by unit (write buffer blue, fill buffer cyan, miss table
   red, issue yellow, ingress queue orange, return green, down data
   violet, other cells grey) and the clock trunk's buffers in white.

Marker mend rounds
==================

The detailed route stage now runs in two sessions: the route, and up to
two mend rounds that take the wires off every signal net named in a
marker and route those nets again with the rest kept (commit a54c602).
Tried on the routed bank of this run, given the eight markers of its
route's fifth pass as the first route's report, a round routed the five
signal nets that they name again and left 0 markers in 28 minutes at
four threads; the two passes that walk the whole die took 26 of them. A
round on the slice, about ten times the bank's area, may take hours,
which the stage's time then shows.

Outcome
=======

The slice is not routed in detail in this run, and neither global route
is fit for it: ``slice_r32b`` keeps the mesh port registers' clock slew
over the limit, and ``slice_r32c``, which mends it, misses setup by
346.0 ps on the router's parasitics. The mends of the tree stage take the
clock slew at the mesh port registers under the limit on the router's
parasitics and, in ``slice_r32b``, the scan enable's slew misses from 184
to 22; the setup loss of ``slice_r32c`` at global route is the next cause
to trace.
