..
   ----------------------------------------------------------------------
   r28_rtl_mends.rst           Four RTL faults mended, bank rebuilt
   ----------------------------------------------------------------------

=====================================================================
r28: four RTL faults mended, the bank rebuilt and signed off
=====================================================================

Four faults of the RTL, each breaking a rule of the interface or the
specification with legal input, were mended at their cause. Two are in the
bank and two in the top. The bank was rebuilt from the committed flow and
signed off whole. The slice was placed with the mended top RTL against the
views of that bank and judged by a short global route. No slice stage after
placement was run.

RTL faults
==========

.. list-table:: Faults, their mends and their tests
   :header-rows: 1
   :widths: 30 50 20

   * - Fault
     - Mend
     - Test (run)
   * - A hit is answered pending beside a full pending table
     - The pending table's full flag leaves the line match and holds back a
       miss alone
     - collisions
   * - The oldest EVICT and ``miss_`` transfer starve behind younger entries
     - Every pick of a kind (FILL, EVICT, INSTALL, replay, ``miss_`` send)
       goes oldest first by the miss table's age matrix
     - credits
   * - The counter shadows are loaded during initialization and at power-up
     - Capture and acknowledge wait for mesh ready, the acknowledge
       synchronizer is reset by ``hresetn``, and the shadows load only
       while MESH_RESET reads 0
     - reset_mesh, reset_ahb
   * - Three errors in a word are reported as corrected
     - Odd parity with a syndrome above 71 is uncorrectable
     - ecc

Each test was run on the RTL before its mend and fails there:

::

   collisions: BENCH FAIL read hits beside a full pending table in bank 0:
       66 read hits in 1000 cycles, expected one a cycle
   collisions (write beside a fill, 1 cycle before it): read of line
       00007eb1f0 answered out of order: 1 earlier requests to the line are
       unanswered (the read hit returned the data from before the write)
   ecc: read of line 0000070965 answered with status 1, expected 2
   credits: a write waited 3149 cycles for its EVICT on one wb_ credit,
       limit 1000
   credits (read part alone): a read waited 2378 cycles for its miss_
       transfer on one miss_ credit, limit 1000
   reset_mesh: CE_COUNT reads 00000000 during the mesh reset (STATUS 1),
       expected 00000019 from before it
   reset_ahb (all-ones start): CE_COUNT reads ffffffff after hresetn with
       the mesh domain in reset, expected 0
   reset_mesh power-up (all-ones start): CE_COUNT reads ffffffff after
       hresetn with the mesh domain in reset, expected 0

The bench starts every variable at zero, so the two power-up cases show the
old fault only from a non-zero start. They were seen to fail by running the
built bench with Verilator's ``+verilator+rand+reset+1`` (all ones) and
``+verilator+rand+reset+2`` (random: 12 of 20 starts for reset_ahb, 31 of
60 for the power-up case of reset_mesh), and the sign-off's gate-level runs
start from such states. On the mended RTL all three reset runs pass from
all ones and from 30 random starts.

The credits limit of 1,000 cycles counts the transfers that can stand ahead
of one request (7 in the ingress queue, 16 in the miss table, 8 younger
misses passing it) at the loop time of one credit. On the old RTL the worst
write wait grew with the length of the run (3,670 to 3,970 cycles in 5,000,
18,690 in 60,000). On the mended RTL the worst waits over eight seeds of
100,000 cycles were 560 to 639 cycles for writes and 345 to 483 for reads.
The bench measures a write from its acceptance to its WRITE_ACK and a read
from its acceptance to its ``miss_`` transfer, since the miss answer is not
seen at the ports. The FILL and INSTALL order among themselves has no test
of its own, since the run keeps ``rdat_`` credits plentiful.

Two weaknesses stay. The gate of the snapshot capture and acknowledge by
``mesh_ready`` is not observable at the ports once the shadows load only
while MESH_RESET reads 0: with that gate removed every run still passes,
and only a value from before the reset can show for a few cycles after
STATUS reads 0, which the interface allows. And the stale-read case of the
full pending table shows only with the fill one cycle after the write in
this bench's counting, so the case sweeps the fill from three cycles before
the write to one after it.

Bank
====

The bank was rebuilt by ``make bank-handoff`` at commit 67aa943 (92
minutes at six threads). Global route ended at +7.4 ps, the routed bank
read -30.0 ps in the flow's extraction, and the Vt-swap round left +2.8 ps.
The ECO route stage then made these edits:

::

   eco_repeater_0   _04459_          1 loads at (176.4, 170.2) um, from _35921_/Y to rsp_data[257]$_SDFF_PN0_/D
   eco_split_0      net8210         15 of 30 loads at (135.7, 180.5) um, BUFx10_ASAP7_75t_SL

Its whole sign-off (``signoff run signoff/llc_bank.toml --out
build/signoff_bank_full --record -j 4``, 37 minutes) signs the bank off:

::

   SIGNOFF PASS llc_bank: 28 passed; not applicable: frozen, antenna,
           rebuilt, levels, faults, record
   figures: ... synth_cells=23510 power_mw=135.86 period_ns=1.0714
           setup_slack_ns=0.005486 hold_slack_ns=0.005766 timed_endpoints=25969

.. table:: Bank sign-off before and after the mends

   ============================== ================ ================
   Figure                         r27              r28
   ============================== ================ ================
   cells at synthesis             23,885           23,510
   cells routed                   30,878           30,910
   setup at SS                    +4.0 ps          +5.5 ps
   setup at TT                    +81.6 ps         +97.7 ps
   hold at FF                     +0.9 ps          +5.8 ps
   power                          135.8 mW         135.9 mW
   result                         PASS             PASS
   ============================== ================ ================

The worst setup path at SS now runs from a read port of the way-state
register file to the victim tag of a pending table entry. Hold at FF is
worst on a scan path between two line registers of the data unit
(``u_data.line[376]`` to ``u_data.line[357]/SI``). The bench, coverage and
mutant checks of this sign-off ran before the tests of the mends were added.
With the tests of all four mends, the bank's bench, coverage and mutant
checks pass again (``signoff run signoff/llc_bank.toml --only
lock,design,bench,coverage,mutants``): lines and branches 100%, mutants 30
of 30 and 20 of 20 in control logic.

.. figure:: img/bank_final_r28.png
   :width: 60%

   The bank of run r28 after its ECO route stage.

Slice placement
===============

The slice was placed from the committed flow (blockage at the centre mouth,
``SLICE_MOUTH_KEEPOUT := 30 20 1``) with the mended top RTL against the views
of the bank above, and routed globally with three congestion passes by
``make groute-trial``. The top synthesizes to 65,934 cells, 1,383 fewer than
before the oldest-first picks, which replace the lowest-index select trees.
The route leaves no overflow, but setup after placement falls far:

::

   0 overflowing gcells, total overflow 0
   worst slack max -479.79
   2412 failing setup endpoints in 82 classes
   endpoints worst (ps)  class
           3     -479.8  u_miss_table.victim_dirty to u_issue.context_stage
           2     -424.7  u_miss_table.fill_arrived to u_issue.context_stage
          16     -369.0  u_miss_table.state to u_issue.bank_blocked
         843     -346.1  u_down_data_east.wr_data to u_bank_N/wr_data
          44     -318.6  u_issue.pass_tag to u_bank_N/pass_tag
         328     -286.1  u_issue.context_stage to u_down_data_centre.wr_data

.. table:: Slice placements against the signed-off bank's views

   ============================ ================= ================= =================
   Figure                       r27, RTL before   r28, centre       r28 trial, centre
                                the mends         mouth (flow)      mouth, 90 um
                                                                    each side
   ============================ ================= ================= =================
   top cells at synthesis       n/a               65,934            67,317
   placed cells                 84,223            83,483            84,438
   placed setup, ideal clocks   +0.09 ps          -479.8 ps         -414.8 ps
   failing endpoints            0                 2,412             3,131
   overflowing gcells           736               0                 0
   wire length (router)         4.42 m            4.78 m            4.78 m
   ============================ ================= ================= =================

The trial column is a placement of the top RTL before both of its mends
(the bank's mends only, commit bf98cd1), with the blockage 90 um either side of the centre
mouth (``SLICE_MOUTH_KEEPOUT="90 20 1"``). It removed the overflow of r27
but lost setup as the blockage at all three mouths did in r27, so it was
not adopted.

The worst paths now run from the miss table's entry state to the issue
stage. Each age pick ANDs an entry's ready bit against the ready bits of
every older entry and reads the chosen entry's fields out through an
AND-OR over sixteen entries, where the lowest-index pick had a select tree
(the change that replaced a one-hot read-out in the same place had read
-88.7 ps at placement before). The placement picture shows the miss table
(red) spread over the east half of the spine, 300 to 600 um from the issue
stage, so these paths also cross the spine. The next step is to take the
age pick one cycle earlier (a registered oldest-ready vector per kind, as the
replay release already is) and to judge it at placement; no clock tree or
route of this placement was run.

.. figure:: img/slice_place_r28.png
   :width: 100%

   The slice of run r28 placed with the mended RTL: banks, the spine's
   cells by unit (write buffer blue, fill buffer cyan, miss table red,
   issue yellow, ingress queue orange, return green, down data violet,
   other cells grey).

Not done
========

No clock tree, detailed route, ECO or whole sign-off of the slice was run
with the mended RTL, so the slice's sign-off items, flat timing and the
``tool:`` rows (slice lvs wells and static drop) stay as in run r18. The
slice's pending row for lvs is now keyed on its wells item alone, and
whether every other lvs item passes waits for the next whole sign-off of
the slice. The design review of the changed specification (DR-98 to DR-103)
left DR-99 and DR-101 open. In a mutant draw of the branch with the
oldest-first picks alone, bit 0 of ``entry_rank`` in the bank's sampler
stuck at 1 survived; it is not in the draw of the merged tree (30 of 30 and
20 of 20 caught), and no test was added for it.
