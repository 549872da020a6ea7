..
   ----------------------------------------------------------------------
   r29_registered_picks.rst    Registered oldest-first picks, slice to global route
   ----------------------------------------------------------------------

=====================================================================
r29: registered oldest-first picks, the slice to global route
=====================================================================

The oldest-first picks of run r28 put the age compare and the read-out of
the chosen entry in one cycle, and the slice placed at -479.8 ps. This run
registers each pick a cycle ahead, mends the placement stage's move of the
half down-data registers, and builds the slice from synthesis to global
route in two folders: ``build/slice_pick`` with the new RTL and the flow
before the placement mend (RTL of commit 286512f, flow of c646c58), and
``build/slice_pick2`` with both (commit cdc01cd), against the bank views of
run r28. Both ran with six threads. No detailed route, ECO or whole sign-off
of the slice was run.

Registered picks
================

Each kind's oldest ready entry (FILL, EVICT, INSTALL, replay) is now found
in the cycle before it may issue and held in a register
(``u_issue.fill_pick`` and its three twins). The miss table gives each
entry's readiness for the next cycle from its next state
(``fill_ready_next`` and its twins), and the bank that the cycle's FILL or
INSTALL blocks is taken out, as the register ``bank_blocked`` did before.
An allocation does not enter the choice: the entry that it takes is free or
freed by the cycle's response, and is ready for no pass in the next cycle.
The priority between kinds and the AND-OR read-out of the entry's fields
then start from the pick registers (specification, section 3.2).

The issue is the same in every cycle:

- All twelve bench runs print the same lines as on the tree of run r28
  (every line but Verilator's own timing lines compared).
- Four new RTL assertions (``a_fill_pick``, ``a_evict_pick``,
  ``a_install_pick``, ``a_replay_pick``) compare each registered pick in
  every cycle with the oldest ready, unblocked entry of the current state;
  they hold in every run.
- With the next-cycle FILL readiness made to read the current
  ``evict_issued`` instead of its next value, in a scratch copy,
  ``a_fill_pick`` fails in the credits run (at 18,965 ns) and in the stress
  run (5,252 ns); the workload run passes, since its victims are seldom
  dirty.

The slice's function checks on commit 286512f (``signoff run
signoff/llc_slice.toml --only lock,design,bench,coverage,mutants --out
build/ci/pick_fn -j 3``, 20 minutes) pass: lines 836 of 836 and branches
267 of 267 covered, mutants 30 of 30 and 20 of 20 in control logic caught.
The top synthesizes to 66,312 cells and 271,686.7 um2 of cell area (r28:
65,934 and 271,657.1).

After both builds had started, the project's X-propagation check
(``make xprop``, Icarus) stopped at compilation on the pick function, which
indexed the packed age matrix with loop variables. Commit bbc7a7d passes
the matrix as a flat vector. Yosys proves the issue module of bbc7a7d
equivalent to that of 286512f (``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct``: 2,410 equivalence cells proven, none unproven), every
bench run prints the same lines again, and the function checks pass on
bbc7a7d as well (``--out build/ci/pick_fn2``: coverage 100%, mutants 30 of
30 and 20 of 20); the builds of this record ran the RTL of 286512f.

Half registers behind an inverter
=================================

The placement stage moves the registers of ``u_down_data_east`` and
``u_down_data_west`` to the centre of their bank pins
(``SLICE_BALANCE_MODULES``). The scan flops have only QN, and synthesis puts
an inverter after each of these registers, so the move found one load, the
inverter, and left the register where the placer had put it. In
``build/slice_pick`` the east register stood at x = 424 um (median),
west of every east bank (x = 575.7 to 1,132.4 um), and in r28 it missed
setup by 346.1 ps on 843 bank pins. The move now finds the loads behind such
an inverter and moves the inverter with the register (1,728 registers, all
with an inverter). In ``build/slice_pick2`` the east register stands at
x = 872 to 939 um and the west one at 201 to 267 um.

Placement and tree
==================

Setup is at SS, on ideal clocks after placement and on placement estimates
with the built tree after the tree stage; hold at FF.

.. table:: Slice placements and tree stages against the views of bank r28

   ============================== ============ ================ ================
   Figure                         r28          slice_pick       slice_pick2
   ============================== ============ ================ ================
   RTL, flow                      r28, r28     286512f, c646c58 cdc01cd
   placed cells                   83,483       86,414           84,634
   placed setup                   -479.8 ps    -114.9 ps        -140.0 ps
   placed TNS                     -312.4 ns    -6.6 ns          -13.8 ns
   failing endpoints, placed      2,412        333              451
   tree stage setup               n/a          -134.9 ps        -123.1 ps
   failing endpoints, tree        n/a          280              129
   tree stage TNS                 n/a          -5.7 ns          -3.4 ns
   tree stage hold                n/a          +9.5 ps          +9.7 ps
   ============================== ============ ================ ================

The registered picks take the miss table's paths to the issue stage out of
the worst: after placement in ``build/slice_pick`` the worst classes are

::

   333 failing setup endpoints in 46 classes
   endpoints worst (ps)  class
          16     -114.9  u_ingress_queue.in_line to u_ingress_queue.arrive_miss_hold
          12      -61.4  u_issue.context_stage to u_issue.fill_pick
          47      -56.8  u_down_data_east.wr_data to u_bank_N/wr_data
          16      -53.5  u_ingress_queue.in_line to u_ingress_queue.arrive_bare_hold
          13      -43.2  u_issue.pass_tag to u_bank_N/pass_tag

The worst path is the same-line check of a new request against the sixteen
miss table lines: ``in_line[19]`` stands near the ``req_`` pins, and a
211 ps wire stage takes it to the compare beside the miss table, which the
global placer spreads over x = 510 to 969 um (10th to 90th percentile).
This path was the worst at global route in run r24 too (-151.3 ps). The
paths into the pick registers start at the response context
(``context_stage[9]``), through the response decode and the entry's next
state. Global placement is the same in both folders, since the balance move
follows it; the two detailed placements then differ by their repair, and
``build/slice_pick2`` reads worse on the issue paths (``context_stage`` to
``line_peers`` -96.6 ps against -20.9 ps) while its half registers no
longer appear among the failing classes.

After the tree stage of ``build/slice_pick2`` (cells 96,162 before the
stage, 106,655 after, with the hold buffers; top target 591.8 ps, gated
sinks up to 630.3 ps):

::

   129 failing setup endpoints in 25 classes
   endpoints worst (ps)  class
          16     -123.1  u_ingress_queue.in_line to u_ingress_queue.arrive_miss_hold
          16      -88.9  u_ingress_queue.in_line to u_ingress_queue.arrive_bare_hold
           1      -66.5  u_issue.context_stage to u_credits.req_credit
          16      -30.3  u_issue.context_stage to u_miss_table.line_peers
           6      -30.0  u_issue.context_stage to u_issue.evict_pick

No path from a half down-data register to the banks fails there. The tree
stage of ``build/slice_pick`` took 50 minutes, that of
``build/slice_pick2`` 98 minutes, most of it in setup repair.

Global route
============

The global route stage of ``build/slice_pick2`` was started after its tree
stage and had not ended when this record was written; it has no result
here.

``build/slice_pick`` was routed by the flow's global route stage (30
congestion passes, the worst 5% of nets resistance-aware, then the slew,
setup and hold rounds on the router's parasitics). The route took 54
minutes and ends with no overflow and 4.78 m of wire; a three-pass trial
route of its placement (``make groute-trial``) had left 4 overflowing
gcells at x = 550 to 600 um, y = 300 to 350 um. After the repair rounds:

::

   worst slack max -38.5
   tns max -1001.3
   worst slack min -15.3
   tns min -177.3
   106 failing setup endpoints in 29 classes
   endpoints worst (ps)  class
          18      -38.5  u_down_data_east.wr_data to u_bank_N/wr_data
           2      -22.0  u_miss_table.state to u_issue.replay_pick
           8      -20.2  u_issue.context_stage to u_miss_table.wait_on
          15      -19.7  u_miss_table.older to u_miss_table.miss_addr

Its worst class is the half register's wire to the east banks that the
balance move mends. The hold misses are scan paths between top registers
on different tree branches (``u_miss_table.line[394]`` to
``u_down_data_east.wr_data[186]``), as in r18. 122 pins break the 320 ps
slew limit at the mesh input buffers (``input389/A`` 680.1 ps), the open
electrical item of r18.

.. figure:: img/slice_place_r29.png
   :width: 100%

   The slice of ``build/slice_pick2`` after placement: banks, the spine's
   cells by unit (write buffer blue, fill buffer cyan, miss table red,
   issue yellow, ingress queue orange, return green, down data violet,
   other cells grey). The half down-data registers stand in two rows among
   their banks' pins.

.. figure:: img/slice_cts_r29.png
   :width: 100%

   The slice of ``build/slice_pick2`` after its tree stage, colours as
   above, with the clock trunk's buffers in white.

Not done
========

No detailed route, ECO, whole sign-off or flat timing of the slice was run,
so its sign-off items and the ``tool:`` rows (slice lvs wells and static
drop) stay as in run r18. The same-line check from ``in_line`` is the next
timing step; the mesh input slew is unchanged.
