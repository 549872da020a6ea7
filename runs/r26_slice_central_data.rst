..
   ----------------------------------------------------------------------
   r26_slice_central_data.rst  Central down data, driver moves, tree stage
   ----------------------------------------------------------------------

=====================================================================
r26: central down-data register, driver moves and the top's tree
=====================================================================

This run builds the slice with the central down-data register of DR-87
(seventh build, commit 1a905fc), reads its misses by class at placement and
after the tree, fixes their causes in the placement and tree stages, and
builds it again (eighth build, commit 0e244fd). Both builds start from a
bank rebuilt from the committed flow. No detailed route was started.

RTL and bench
=============

The down data is read at edge 3 into a central register, which the half
register of the pass's bank loads at edge 4 (DR-87). An RTL assertion
checks at every half register load that the central register holds the
read with the edge-3 context; with the read planted one edge late, all 12
bench runs fail on it. The bench figures are unchanged (hit latency 10
cycles, 1,000 lines, 1,000 write hits and 1,000 hits with misses per 1,000
cycles, 66% of misses replayed). The mutant draw moved with the RTL, and a
control mutant survived in the bank sampler (``u_bank_1`` entry 19,
``in_set`` stuck at 0 in the aged-bit update): no case took that entry to
age 255. The replace run now does, in every bank, and the draw catches 30
of 30 and 20 of 20. A review of the change found no functional fault and
eight minor or editorial points (DR-90 to DR-97), which the specification
takes up or leaves open with their tests.

Bank rebuild
============

The machine's build folders were empty at the start, so the bank was built
again with ``make bank-views`` at the flow's default of eight threads. Its
whole sign-off ends ``SIGNOFF FAIL llc_bank (not signed off): 28 passed;
failed: slack``:

::

   setup/func/SS   -0.001371 ns (at least 0), rst_n to u_ecc.u_data_gate.u_icg_2/ENA;
                   4 of 10572 endpoints miss, by 0.003402 ns in all

The signed-off bank of run r23 was built at six threads, so the bank flow
is now pinned at six (commit 50e6202) and the bank was built again at six.
Its whole sign-off ends the same way, with the same 1.371 ps on the same
four endpoints, so the thread count is not the cause. Since r23's
sign-off (commit 665136b) the bank's inputs have changed only by a
package constant that the bank does not read (``EAST_BANKS``); the cause of
the 11.8 ps between r23 and this rebuild is not found, and the bank's slack
stays open in the pending list. Both slice builds of this run are timed
against the views of the eight-thread bank (insertion 192.7 ps at SS,
126.0 ps at FF).

Seventh build
=============

The seventh build was placed against early bank views from the bank's tree
stage and timed after the tree against the routed views. With ideal clocks
its placement misses setup by 167.0 ps on 825 endpoints, and after the
tree by 228.5 ps (TNS -84.6 ns), hold +8.7 ps. The classes at placement:

.. table:: Seventh build, setup at placement by class (SS, ideal clocks)

   ========= ========== ======================================================
   Endpoints Worst (ps) Class
   ========= ========== ======================================================
   105       -167.0     ``u_issue.context_stage`` to ``u_miss_table.line_peers``
   16        -139.8     ``u_reset_ctrl.top_rst_n`` to ``u_ecc_log.err_log``
   13        -126.0     ``u_reset_ctrl.top_rst_n`` to ``u_miss_table.replay_ready``
   51        -117.6     ``u_down_data_east.wr_data`` to the banks' ``wr_data``
   80        -112.2     ``u_issue.context_stage`` to ``u_miss_table.wait_on``
   28        -105.0     ``u_issue.bank_blocked`` to ``u_issue.pass_tag``
   16        -108.2     ``u_ingress_queue.in_line`` to ``arrive_miss_hold``
   136       -88.2      ``u_issue.context_stage`` to ``u_down_data_centre.wr_data``
   ========= ========== ======================================================

Causes
======

The paths were read one by one:

- The decoders of the slot and fill selects (576 loads each) stood where
  global placement left them, up to 280 um from their loads, and the
  fan-out move, which moved registers only, left them there.
- The synchronous reset leaves ``u_reset_ctrl.top_rst_n`` through an
  inverter that drives 263 loads. The inverter stood at x = 427 um, 96 um
  from the register, so the reset went out along one tree to the inverter
  and back along the next (1,157.7 ps to ``u_ecc_log.err_log[11]``).
- The pass context bit ``u_issue.context_stage[2][3]`` is an SDFHx1 and
  drove its select at 217 ps of slew, 144 ps from clock to output: the
  repair stages could not size scan flops, which the synthesis exclusion
  of ``SDF*`` also kept from them.
- The central down-data register stood at x = 452 um (median) between its
  mux and the half registers, and its input took 130 ps of wire after the
  mux (DR-90). The half registers stood halfway to their banks (DR-93).
- The miss table's compare registers (``line_peers``, ``older``,
  ``wait_on``) were spread over x = 773 to 1,057 um, 200 to 450 um east of
  the issue registers that select their entries.

Fixes
=====

Commit 0e244fd changes the placement and tree stages only:

- Every driver with 100 loads or more, gates as well as registers, moves
  to the middle of its loads before the trees by place are built, and the
  synthesis buffers are removed first on purpose. The seventh build's log
  shows the first move's ``remove_buffers`` taking out 44,288 buffers, all
  those of synthesis, where it was meant to take the 72 of one net.
- The central down-data register stands at its mux and each half register
  at the centre of its banks' ``wr_data`` pins.
- Repair may size scan flops (SDFHx1 to SDFHx4).
- The tree stage pads an early register at its own clock pin when the
  branch above it also serves late registers, and runs up to five padding
  rounds. On the seventh build's placement this took the earliest top
  register from 473.2 to 563.6 ps and the port registers to 565.4 to
  598.6 ps, with setup unchanged at -226.9 ps, since its misses were not
  clock-bound.

Eighth build
============

.. table:: Seventh and eighth builds (SS setup, FF hold)

   =============================== ============ ============
   Figure                          seventh      eighth
   =============================== ============ ============
   commit                          1a905fc      0e244fd
   cells at synthesis              67,800       67,800
   placed setup, ideal clocks      -167.0 ps    -9.4 ps
   placed setup TNS                -71.3 ns     -9.8 ps
   tree stage setup                -228.5 ps    -12.0 ps
   tree stage setup TNS            -84.6 ns     -12.1 ps
   tree stage hold                 +8.7 ps      +9.9 ps
   top registers at SS             473.2-625.0  563.9-635.7
   port registers at SS            473.2-598.6  564.6-596.8
   cells after the tree            108,971      108,188
   =============================== ============ ============

The eighth build's tree stage leaves two endpoints, ``u_issue.bank_blocked``
to ``u_issue.pass_valid`` (-12.0 ps) and one path into
``u_ingress_queue.miss_dep`` (-0.0 ps). Its timing repair took setup from
-94.0 to +0.1 ps on the estimates before the hold round, in about 50
minutes. The latest top registers are the
write-data slots behind their leaf gates (``clock_top_1`` gated,
up to 635.7 ps), 47 ps after the latest bank sink.

A trial on the same commit with a placement density of 0.65 instead of
0.45 placed at -13.8 ps and was not taken further; one with the centre
region of ``flow/slice_regions.py`` was stopped unfinished once the eighth
build had met.

.. figure:: img/slice_cts_r26.png
   :width: 100%

   The eighth build after its tree stage (commit 0e244fd): banks, the
   spine's cells by unit (write buffer blue, fill buffer cyan, miss table
   red, issue yellow, ingress queue orange, return green, down data violet,
   other cells grey) and the clock trunk's buffers in white.

Global route
============

The eighth build's global route, with the flow's settings of run r24, was
stopped after 70 minutes in its seventh of thirty extra congestion passes,
with no line logged for the last 55 of them, so it has no result. A
separate route of the same tree with three congestion passes shows why:

::

   M4     Horizontal ... overflow  56
   M6     Horizontal ... overflow 541
   Total                   8 /  3 / 635
   Total wirelength: 4559429 um
   global route: 551 overflowing gcells

Of the 551 gcells, 520 lie at x = 550 to 600 um and y = 340 to 390 um,
the mouth of the channel between banks 5 and 6, and 457 have no horizontal
capacity at all. Their nets are the mesh outputs and inputs that enter the
channel there (``rdat_data``, ``miss_id``) and the response merge
(``merge_data``, ``ret_data``) beside them. This is the spot where the
first route of run r24 overflowed. With its drivers moved to their loads,
the eighth build's top logic gathers closer to the spine centre than the
seventh build's, and the spine east of x = 900 um is nearly empty (picture),
so more of it meets the channel's mouth. Keeping the spine's
top rows at that mouth for the port cells, for example by a soft
placement blockage, is the next change to try, judged by the same
three-pass route. Detailed routing waits for a global route without
overflow and with setup within about 30 ps.
