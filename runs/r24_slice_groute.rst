..
   ----------------------------------------------------------------------
   r24_slice_groute.rst        Slice global route, its misses and two fixes
   ----------------------------------------------------------------------

=================================================================
r24: slice global route, its misses by class, and two RTL fixes
=================================================================

This run takes the slice of run r21 through global route, finds why that
route overflowed, and reads the first timing of the slice on the router's
parasitics against the signed-off bank of run r23. No detailed route was
started: global route missed setup by far more than the 30 ps from which a
detailed route is worth its 100 minutes. From the misses, two RTL changes
and one estimate change were made and built to global route again.

Overflow at global route
========================

The tree of run r21 (``4_1_cts.odb``) was routed again with only three
congestion passes, once with the flow's settings of r21 and once with the
north margin's capacity left open, to see where the overflow stood:

.. table:: First route of the r21 tree, three congestion passes

   ============================== ================ ================
   Figure                         margin closed    margin open
   ============================== ================ ================
   overflowing gcells             221              188
   total overflow                 271              301
   of it on M6                    \-               238
   ============================== ================ ================

With the margin open, 118 of the 188 gcells lie inside the outlines of
banks 5 and 6 at x = 550 to 600 um and y = 347 to 357 um, where the banks
leave no horizontal capacity, and 62 in the spine's top gcell row beside
them. All are horizontal, on the nets ``fill_data``, ``rdat_data`` and
``miss_addr``: the mouth of the channel between banks 5 and 6, where the
port cells of three channels stand 20 rows deep right below their pins and
the upper banks' own pins enter the spine too. The 84 ``GRT-0114``
warnings of r21 come from the margin adjustment reducing capacity that the
banks already took, and are harmless in themselves.

Two full global route stages then ran side by side on the same tree with
0.20 held back on M2 to M5 and none on M6 (r21: 0.25 and 0.10), one with
the margin open and one closed. The open one ended without overflow after
13 congestion passes (26.5 minutes, wire length 5,395,231 um); the closed
one was still congested after 21 passes and was stopped. These are now the
flow's settings (``SLICE_LAYER_ADJUSTMENT``, ``SLICE_M6_ADJUSTMENT``,
``SLICE_NORTH_ADJUSTMENT``, commit 7e81fbd).

The open run's slew round inserted 2,484 buffers in 1,573 nets in 62
minutes, because each repeater reroutes its nets incrementally (a stack
trace showed the router's overflow count under
``updateDirtyRoutes``). The session then stopped at the line after its
incremental route with ``invalid command name
".../groute_congestion_repair.rpt"``: the stage's script had been edited
(four comment lines) while the session was still reading it, so the
reader resumed in the middle of a line. No database was written. A
script that a running stage reads is not edited since; trial stages now
run from a private copy.

Second build
============

The slice was built again from synthesis at commit 8ca509f, with two
changes found on the r21 tree:

- The port cells of each channel fill a third of the row length in their
  band below the pins instead of half, so that the bands stand about 30
  rows deep (the ``rdat_`` band 36 rows, 9.72 um) and leave more
  horizontal tracks at the channel mouth.
- A scan chain whose first or last register stands more than 100 um from
  its pin takes a register of the westmost section nearest its
  ``scan_in`` pin as its head and one nearest bank 0's ``scan_in`` pin as
  its tail, so that the long hops run between registers. In r21 the worst
  setup path at the tree stage ran from ``scan_in[5]`` through nine
  repeaters (565 ps) to its first register far along the spine. Chains 0
  to 6 took a head, all eight a tail; in the second build each chain
  starts 27 to 59 um from its pin and ends 20 to 25 um from bank 0's
  (Manhattan distance).

.. table:: r21 tree and the second build

   =================================== ==================== ====================
   Figure                              r21 (r24 settings)   second build
   =================================== ==================== ====================
   placed worst slack, ideal clocks    -3.5 ps              -6.9 ps
   tree stage setup at SS              -86.8 ps, TNS -3,212 -61.6 ps, TNS -974.5
   tree stage hold at FF               +9.2 ps              +9.6 ps
   global route congestion passes      13                   9
   global route wire length            5,395,231 um         4,926,769 um
   slew round                          2,484 buffers        1,144 buffers
   =================================== ==================== ====================

The worst path of the tree stage is now inside the issue logic
(``u_issue.bank_blocked[11]`` to ``u_issue.pass_tag[26]``), and the scan
input paths are gone from the list. The placed slice is
``img/slice_place_r24.png``.

Timing on the router's parasitics
=================================

The second build's global route ends without overflow, and its slew round
leaves 168 pins over the limit, all on mesh input nets, which no repair
touches (``input508/A`` at 1.010 ns). Setup and hold at global route:

::

   worst slack max -303.3
   tns max -251341.6
   worst slack min -44.5
   tns min -1098.9

On the placement estimate the same tree read -61.6 ps. Of the 2,852
endpoints that fail setup at SS, the largest classes are:

.. table:: Setup misses at global route, second build, by class

   ====== ========== ================================================================
   Count  Worst      Start and end
   ====== ========== ================================================================
   721    -283.6 ps  ``u_down_data.wr_data`` to the banks' ``wr_data`` inputs
   361    -212.3 ps  ``u_issue.context_stage`` to ``u_down_data.wr_data``
   228    -303.3 ps  ``u_write_buffer.port_valid`` to the slot gates' enables
   224    -174.2 ps  ``u_ingress_queue.arrive_miss_hold`` to ``u_miss_table.line``
   196    -204.5 ps  ``u_issue.context_stage`` to ``u_return.rdat_data``
   113    -122.5 ps  ``u_ingress_queue.arrive_miss_hold`` to ``u_miss_table.id``
   90     -103.3 ps  ``u_issue.bank_blocked`` to ``u_ingress_queue.bare_dep``
   28     -248.4 ps  ``u_issue.bank_blocked`` to ``u_issue.pass_tag``
   ====== ========== ================================================================

Two causes stand out. First, the estimate: the placement and tree stages
took signal wires at the M4 to M6 average (17 ohm/um), while the router
put about two fifths of the top's signal wire on M2 and M3 (usage M2
1.58, M3 1.71, M4 1.73, M5 1.06, M6 1.13 and M7 0.90 million track
gcells), an average of about 26 ohm/um. Every long net is therefore
slower than the stages that repaired it assumed. Second, two structures
span the whole spine from one point:

- the slot gate enables: ``port_valid`` through the slot decode
  (``AND5``) drives the leaf gates of one slot's clock gate, which stand
  along the spine; the path spends 610 ps before the broadcast and 660 ps
  in it;
- the one 576-bit down-data register that feeds all eight banks, whose
  outer banks stand about 550 um away on either side.

Hold at FF on the router's parasitics reads -44.5 ps (TNS -1,098.9 ps),
between ``u_return.wb_data`` registers, which are chained for scan. The
capture register's leaf gate (``u_return.u_wb_data_gate.u_icg_26``) hangs
behind three repeaters that the design repair put on its clock input
(``wire60995``, ``wire60992``, ``wire61002``), 130 ps after the launch
register's gate at FF:

::

   u_return.u_wb_data_gate.u_icg_27/GCLK   313.92   launch
   wire60995/Y  wire60992/Y  wire61002/Y   376.26 .. 407.84
   u_return.u_wb_data_gate.u_icg_26/GCLK   443.72   capture
   -44.48   slack (VIOLATED)

The port section's tree places a leaf gate far from its leaf buffer, and
the tree stage then treats the gate's clock input as an ordinary long
wire. This is left for the tree stage of the next build.

Fixes
=====

Three RTL changes and one estimate change follow from these classes. Each
RTL change passes the slice's bench with its figures unchanged (hit latency
10 cycles, 1,000 lines, 1,000 write hits and 1,000 hits with misses per
1,000 cycles, 66% of misses replayed) and its mutant draw (30 of 30, 20 of
20 in control logic), and passes its assertion in every run.

- Slot choice registered (commit 7580515). The lowest free slot is chosen a
  cycle ahead from the slots in use after the edge, with an assertion that
  it equals the old choice. In this first form the choice register also
  took the ``wdat_`` valid, and the third build's tree stage then missed
  setup by 112.5 ps on that input path (146 ps from the north pin to its
  buffer, then six levels of OR). From commit 6bc4d52 the register holds
  the lowest free slot alone, and the port register's valid is added after
  the edge.
- Down data split by bank half (commit 5c55281). One register for banks
  0, 1, 6 and 7 and one for banks 2 to 5, each loaded only for a pass to
  its half. A copy with bank 2 put in the west half fails the bench's
  ``replace`` run with wrong read data.
- Signal wires estimated at the M2 to M7 average in every slice stage
  before global route (commit 7580515), the mix that the router uses.

A fresh review of the changed specification, made with the statement of
work, the specification and the interface alone, found no functional fault
in either RTL change and four other faults (DR-86 to DR-89): two stale
statements (fixed), the top's path into the half registers at edge 4, which
the split lengthens by up to 284 um and which had no stage budget, and the
first form of the slot choice, which kept the port's valid ahead of the
register. Both timing findings stay open until a global route reads them.

Builds with the fixes
=====================

Each build runs from synthesis to global route in a folder of its own.

.. table:: Tree stage and global route of the r24 builds, SS setup and FF hold

   ============================= ============ ============ ============ ============ ============
   Figure                        second       second, 5%   third        fourth       fifth
   ============================= ============ ============ ============ ============ ============
   commit                        8ca509f      8ca509f      7580515      99c9430      6bc4d52
   placed setup, ideal clocks    -6.9 ps      as second    -8.5 ps      -6.5 ps      -179.8 ps
   tree stage setup              -61.6 ps     as second    -112.5 ps    -86.2 ps     -184.3 ps
   tree stage hold               +9.6 ps      as second    +9.9 ps      -24.8 ps     +9.5 ps
   route time, passes            14.3 min, 9  53.4 min     14.2 min     16.4 min     not ended
   slew round buffers            1,144        666          1,871        2,783        \-
   global route setup            -303.3 ps    -151.3 ps    -326.6 ps    -527.3 ps    \-
   global route setup TNS        -251.3 ns    -29.2 ns     -481.2 ns    -714.6 ns    \-
   global route hold             -44.5 ps     -6.2 ps      -166.6 ps    -155.2 ps    \-
   ============================= ============ ============ ============ ============ ============

The column "second, 5%" is the second build's tree routed again with the
worst 5% of nets by slack routed resistance-aware
(``SLICE_GROUTE_CRITICAL`` = 5), which halves the worst setup miss, cuts
its total by a factor of 8.6 and nearly closes hold, for a route of 53
minutes. It is now the flow's setting (commit 92efee0), and its worst paths
are in the ingress queue's same-line check
(``u_ingress_queue.in_line[36]`` to ``arrive_miss_hold[1]``, -151.3 ps) and
the issue logic.

The third and fourth builds, with the M2 to M7 estimate, read far worse at
global route than the second: the worst setup paths run from the return
register's hit and the response context (``u_return.ret_hit`` to
``u_miss_table.id``, -326.6 ps; ``u_issue.context_stage[9][14]`` to
``u_return.wb_poison``, -527.3 ps), and hold misses by up to 166.6 ps
between fill buffer entries (``u_fill_buffer.g_entry[1].code[395]`` to
``g_entry[0].code[395]``). The fifth build's placement holds a chain of 17
repeaters on ``u_issue.context_stage[9][8]`` (520 ps) that the earlier
builds did not. Why the estimate change made the route worse was not read
before landing; it is the first question of the next run, with the
estimate change as its first suspect. The fifth build's global route with
the 5% setting was still running at landing.

Not run
=======

No detailed route, whole sign-off, flat timing or placement table was run
on any slice of this run, so the slice rows of the pending list keep their
figures of run r18. The directed bench cases that DR-86 and DR-88 name were
not in the bench at landing.
