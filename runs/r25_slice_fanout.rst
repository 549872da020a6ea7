..
   ----------------------------------------------------------------------
   r25_slice_fanout.rst        Slice fan-out trees and the top's clock window
   ----------------------------------------------------------------------

==================================================================
r25: slice fan-out trees, down-data placement and the clock window
==================================================================

This run reads the global route of the fifth build of run r24 (commit
6bc4d52), finds the cause of its two largest setup classes in the design
repair's buffering of high fan-out nets and in the placement of the east
down-data register, fixes both in the placement stage, and builds the slice
again (sixth build, commit 867df09). No detailed route was started. The
global routes of the sixth build and of its variant with SLVT top trees
were under way when the machine stopped, and their results were lost with
it; the next build routes in their place.

Fifth build at global route
===========================

The fifth build's global route ended without overflow (2 hours, wire
length 5,118,271 um, 788 buffers in the slew round). On the router's
parasitics it misses setup by 209.8 ps (TNS -26.1 ns, 952 endpoints) and
hold by 8.9 ps. The failing endpoints by class:

.. table:: Fifth build, setup at global route by class (SS)

   ========= ========== ===================================================================
   Endpoints Worst (ps) Class
   ========= ========== ===================================================================
   192       -120.3     ``u_down_data_east.wr_data`` to the ``wr_data`` pins of banks 2 to 5
   147       -139.2     ``u_issue.context_stage`` to ``u_down_data_east.wr_data``
   98        -161.6     ``u_issue.context_stage`` to ``u_down_data_west.wr_data``
   74        -144.9     ``u_issue.context_stage`` to ``u_return.rdat_data``
   150       -52.4      ``u_issue.context_stage`` to the miss table (``wait_on``, ``line_peers``, ``older``)
   31        -136.2     ``u_ingress_queue.in_line`` to ``arrive_bare_hold`` and ``arrive_miss_hold``
   49        -105.6     ``u_issue.bank_blocked`` to the issue registers and the miss table
   28        -53.7      ``u_reset_ctrl.top_rst_n`` to ``u_shadow_sync.hold``
   6         -209.8     ``u_bank_3/rsp_data`` to ``u_return.ret_data`` (response merge)
   ========= ========== ===================================================================

The enables of the 1,410 write-data slot leaf gates meet setup by at least
32.2 ps and hold by at least 72.9 ps, so the registered slot choice of
commit 6bc4d52 holds in layout (DR-88 closed).

Causes
======

The worst path to the west down-data register starts at the fill entry
select ``u_issue.context_stage[3][5]`` (2,305 loads) and passes 27 buffers
in series, each driving 9 to 12 loads and the next buffer, about 5 um
apart along the spine:

::

   u_issue.context_stage[3][5]$_SDFF_PN0_/QN                 63.7
   load_slew66098 rebuffer66153 load_slew65958 ... wire65857   940.6
   _073113_ _073114_ _073115_ _073124_ (fill entry mux)       1079.4
   u_down_data_west.wr_data[20]$_DFF_P_/D

The chain is the design repair's. The placement stage moves such a
register to the middle of its loads and leaves the net to the resizer,
which buffers it from the loads upward and so strings its buffers along
the Steiner trunk. The same holds for seven more context registers of 170
to 2,054 loads, and for the response-side selects into ``rdat_data``. The
chains came with the M2 to M7 wire estimate of commit 7580515, whose higher
slew brought more of these repairs, and they explain most of the third to
fifth builds' loss against the second. The estimate itself stays: the
fifth build's tree stage (-184.3 ps) reads within 26 ps of its global
route, where the second build's tree stage read 90 ps short of its route
with the same router setting.

The east down-data register stood at x = 408 um, next to the slot and
fill mux that it shares with the west register, and 580 um from the
``wr_data`` pins of bank 4. Its wire to the east banks took 880 ps through
five repeaters.

Fixes
=====

Both are placement steps after global placement (commit 867df09):

- Every net with 100 loads or more, counted through buffers, gets a tree
  by place before the design repair: its loads are halved along the longer
  side of their box until a group holds at most 16, each group gets a
  buffer at its centre, and the groups are built up level by level to the
  driver. Clock gates, ports, tie cells and the scan enable are left out.
- The two down-data half registers lose their output buffers and move
  halfway between their mux and the banks of their half.

On the fifth build's global placement, with ideal clocks, the two steps
took setup from -475.2 to -145.8 ps and TNS from -169.6 to -36.5 ns
(59 nets, 2,180 tree buffers, 464 repair buffers after them).

Sixth build
===========

.. table:: Fifth and sixth builds, SS setup and FF hold

   ============================= ============ ============ ============
   Figure                        fifth        sixth        sixth, SLVT
   ============================= ============ ============ ============
   commit                        6bc4d52      867df09      1f615e4
   placed setup, ideal clocks    -179.8 ps    -84.9 ps     as sixth
   placed setup TNS              -40.0 ns     -11.9 ns     as sixth
   latest top register, SS       \-           680.9 ps     652.4 ps
   tree stage setup              -184.3 ps    -187.2 ps    -148.6 ps
   tree stage setup TNS          -48.0 ns     -64.7 ns     -40.6 ns
   tree stage hold               +9.5 ps      +9.8 ps      +9.9 ps
   global route setup            -209.8 ps    lost         lost
   global route setup TNS        -26.1 ns     lost         lost
   global route hold             -8.9 ps      lost         lost
   ============================= ============ ============ ============

The placement gain of the sixth build is lost at the tree stage to the
top's clock window. With propagated clocks the top's registers reach
476.8 to 680.8 ps at SS against a target of 589.3 ps (the latest bank
sink), and the worst path crosses from a late section to an early one:

::

   u_issue.bank_blocked[1]        clock 625.9 ps (clock_top_2, five levels below the root)
   u_issue.context_stage[2][10]   clock 494.7 ps (clock_top_3, behind a pad buffer)
   -187.2   slack (VIOLATED)

With the 5% late and early derates on about 600 ps of insertion, each
such crossing loses a further 60 ps that reconvergence pessimism removal
gives back only on the shared trunk.

The top's tree buffers were LVT, while the trunk's are SLVT. Built from
SLVT buffers on the sixth build's placement (column "sixth, SLVT"), the
latest top register came 28.5 ps earlier and the tree stage's setup 38.6 ps
better, with hold unchanged. This is now the flow's tree (commit 1f615e4).
The window still runs from 474.6 to 652.4 ps at SS against the bank sinks'
549.4 to 589.4 ps, so the top's sections remain the main cause of the tree
stage's misses.

.. figure:: img/slice_cts_r25.png
   :width: 100%

   The sixth build with SLVT top trees after its tree stage (commit
   1f615e4): the eight banks, the spine's cells between them and the mesh
   pins on the north edge. The picture's colours do not yet tell the spine's
   units apart.
