..
   ----------------------------------------------------------------------
   integration.rst             Hand-off views and chip integration rules
   ----------------------------------------------------------------------

==========================================
Grenadine LLC slice: integration notes
==========================================

1 Design
========

``llc_slice`` is one 512 KB, 16-way last-level cache slice, placed once at each
of the 96 mesh stops. It is delivered as one hard macro that contains eight
instances of the bank partition ``llc_bank``. It runs on the mesh clock
``clk`` (1.0714 ns) and has an AHB-Lite configuration port on ``hclk``
(5.0 ns). Its outline is 1,139.504 by 583.16 um, with every mesh channel
on the north edge and the AHB, reset and test ports on the west edge. The
ports and their protocol are specified in *Grenadine LLC slice: interface*, and
the design in *Grenadine LLC slice: specification*.

2 Hand-off views
================

2.1 Views
---------

``make handoff`` builds whatever is missing of both levels and collects the
views into ``build/handoff``, one folder for each level. The views are listed
in the table below.

.. table:: Hand-off views

   ============ ========== ============================== ========== ==========================================================
   View         Level      File                           Case       Use
   ============ ========== ============================== ========== ==========================================================
   layout       llc_slice  ``llc_slice.gds``              all        chip assembly, DRC and LVS, the eight banks included
   layout       llc_bank   ``llc_bank.gds``               all        the bank alone, as placed eight times inside the slice
   abstract     llc_slice  ``llc_slice.lef``              all        chip floorplan and routing: outline, pins, blocked layers
   abstract     llc_bank   ``llc_bank.lef``               all        slice-level tools that read the bank as a macro
   timing       llc_slice  ``llc_slice_slow.lib``         SS         chip timing with the slice as one cell, setup
   timing       llc_slice  ``llc_slice_typical.lib``      TT         chip power and typical timing
   timing       llc_slice  ``llc_slice_fast.lib``         FF         chip timing with the slice as one cell, hold
   timing       llc_bank   ``llc_bank_slow.lib``          SS         the bank as a cell inside the slice netlist
   timing       llc_bank   ``llc_bank_typical.lib``       TT         the bank as a cell inside the slice netlist
   timing       llc_bank   ``llc_bank_fast.lib``          FF         the bank as a cell inside the slice netlist
   netlist      llc_slice  ``llc_slice.v``                all        final netlist of the top, eight ``llc_bank`` instances
   netlist      llc_bank   ``llc_bank.v``                 all        final netlist of the bank, read with the top's for LVS
                                                                     and flat timing
   parasitics   llc_slice  ``llc_slice.spef``             SS TT FF   flat timing of the top's nets
   parasitics   llc_bank   ``llc_bank.spef``              SS TT FF   flat timing, read once for each of the eight instances
   constraints  llc_slice  ``llc_slice_func.sdc``         func       functional mode on the built layout, no port drivers
   constraints  llc_slice  ``llc_slice_shift.sdc``        shift      scan shift mode on the built layout, no port drivers
   constraints  llc_bank   ``llc_bank_func.sdc``          func       functional mode on the built layout
   constraints  llc_bank   ``llc_bank_shift.sdc``         shift      scan shift mode, the source form that sign-off reads
   pin map      llc_slice  ``llc_slice_pins.rst``         all        every signal pin with its edge, layer and position
   manifest     both       ``manifest.txt``               all        file, size, SHA-256 and the target that built each view
   ============ ========== ============================== ========== ==========================================================

The corners are SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C).
Each Liberty file is written in a session that holds only its own corner, so
the fast view does not take the slow clock-to-output. The views carry no
driving cell on the ``clk`` port, and the chip times its own clock buffer.
Every port is registered, so the Liberty arcs do not depend on the SRAM views.
Inside the slice, timing at SS and FF rests on typical-only SRAM views derated
by 10% and is an estimate.

The kit has one extraction rule set, with a single process corner, so each
level is extracted once. The manifest lists that one SPEF file of each level
against SS, TT and FF by name. No file is extracted or named for one corner
alone, and the same parasitics are read at every corner.

The kit's fakeram SRAMs have no layout, so both GDS files hold the 200 macro
instances as empty cells of the kit's fakeram names, and the chip flow must
merge a memory layout for each of them.

The constraints of ``llc_slice`` and the functional constraints of
``llc_bank`` are written by the flow from the built layout, with the port
delays referenced to the register nearest the mean clock arrival. No bank
target writes the shift constraints in that form, so ``llc_bank_shift.sdc`` is
the source file that the bank's sign-off reads. It computes its port delays in
the reading session from the mean clock arrival, and needs the sign-off's
clock arrival procedures for that.

2.2 Manifest and check
----------------------

The manifest names the commit that the views were built from and holds one
row for each view. Its columns are given in the table below.

.. table:: Manifest columns

   ========== ===============================================================
   Column     Content
   ========== ===============================================================
   level      ``llc_slice`` or ``llc_bank``
   view       layout, abstract, timing, netlist, parasitics, constraints, pin-map
   case       corner (SS, TT, FF), mode (func, shift) or ``-``
   file       path inside ``build/handoff``
   bytes      size of the file
   sha256     SHA-256 of the file
   target     make target that builds it, or ``source`` for a committed file
   source     the file in the build folder that was collected
   ========== ===============================================================

``make handoff-check`` fails on a view that has no row, a listed file that is
missing or empty, a file whose hash or size differs from its row, two files
with the same content, a file that the manifest does not list, and a view
that the flow has written again since it was collected.
``make handoff-check-fault`` runs the check on a copy with a row removed, a
view emptied and a view changed, and fails unless the check fails on each.

3 Pins
======

Every mesh channel is on the north edge and no signal pin is on the south or
east edge. The north pins are on M7 at a pitch of 0.256 um (every fourth
track), only over the upper banks, and keep 0.6 um clear of each M7 supply
strap. ``clk`` stands on the M7 track nearest the centre of the north edge,
with four tracks left free on either side. The channels up to ``rdat_`` lie
west of ``clk`` and the others east of it. Within a group the ports follow the
order of the port list in *Grenadine LLC slice: interface*, section 3.2, and
each bus runs from bit 0 at the west. The west pins are on M6, centred on the
spine, one pin in three M6 tracks clear of the spine's M6 straps, from north
to south in the order below, and each bus runs from bit 0 at the north.

.. >>> pin map

The tables below follow the pin rules of the flow's pin stage. The pin map of
the hand-off gives the position of every pin, generated by
``scripts/pin_map.py`` from the routed slice database, and ``make pin-map-doc``
replaces these tables with it.

.. table:: North edge

   ===== ============ ====== ==========================================
   Order Group        Pins   Position
   ===== ============ ====== ==========================================
   1     ``req_``     70     west of ``clk``
   2     ``wdat_``    578    west of ``clk``
   3     ``rdat_``    528    west of ``clk``
   4     ``clk``      1      centre of the north edge
   5     ``miss_``    43     east of ``clk``
   6     ``fill_``    518    east of ``clk``
   7     ``wb_``      553    east of ``clk``
   ===== ============ ====== ==========================================

.. table:: West edge

   ===== ================================= ======
   Order Group                             Pins
   ===== ================================= ======
   1     ``hclk``, ``hresetn``             2
   2     ``ahb_*``                         79
   3     ``rst_n``                         1
   4     ``test_mode``, ``scan_en``        2
   5     ``scan_in[7:0]``                  8
   6     ``scan_out[7:0]``                 8
   ===== ================================= ======

.. <<< end of pin map

4 Clocks
========

``clk`` is the mesh clock as the mesh stop delivers it, one third of the
2.8 GHz memory clock. The slice has no divider, so no port is on a divided
clock. ``hclk`` is asynchronous to ``clk`` and has no insertion target. In
mode ``shift`` every clock runs at 10 ns.

The insertion delay of ``clk`` is at most 595 ps at SS, from the slice ``clk``
pin to every flop and macro clock pin, with at most 100 ps of skew across the
slice. The core tiles and the mesh stop balance their own clock trees to the
same 595 ps. The 430 ps input and output delays of the mesh channels count
from the mean clock arrival at the slice's mesh port registers, so the mesh
stop balances its registers on those channels to that mean arrival and not to
595 ps. The 2.5 ns delays of the AHB ports count likewise from the mean
``hclk`` arrival at the slice's AHB registers.

The arrivals are given in the table below, with the planned figures of
*Grenadine LLC slice: specification*. The planned figures are at SS with
extracted parasitics and without the 5% late derate. A measured figure is
filled in from the run that its row names, and stays empty until then.

.. table:: Clock arrivals

   ============================================= ================ ================ =========================================
   Item                                          SS               FF               Source
   ============================================= ================ ================ =========================================
   slice ``clk`` pin to every sink               at most 595 ps   not planned      specification, section 10
   skew across the slice                         at most 100 ps   not planned      specification, section 10
   slice ``clk`` pin to each bank ``clk`` pin    285 to 300 ps    not planned      specification, section 15.1
   bank ``clk`` pin to every bank sink           215 to 255 ps    not planned      specification, section 15.1
   top sinks, mesh port registers included       515 to 555 ps    not planned      specification, section 10
   mesh port registers about their mean          within 53.6 ps   within 53.6 ps   specification, section 10
   mean arrival, mesh port registers                                               sign-off run of the release, ``llc_slice``
   mean arrival, AHB port registers                                                sign-off run of the release, ``llc_slice``
   ============================================= ================ ================ =========================================

The two mean arrivals are the figures that the mesh stop and the AHB system
balance to. The sign-off run of the release (``make signoff``) measures them at
both corners on the layout that the views come from.

5 Resets
========

5.1 Mesh reset ``rst_n``
------------------------

``rst_n`` is shared with the mesh stop and resets the mesh stop's side of
every channel with the slice. It is asserted asynchronously and must be low
for at least one full ``clk`` cycle. At power-up it must be low until
``clk`` has run that cycle, and ``clk`` must run whenever ``rst_n`` is high,
because the mesh side of STATUS and of the counter shadows takes its state
from ``clk`` edges under ``rst_n``. The slice releases it through a two-flop
reset synchronizer. The sequence is given in the table below, in ``clk``
cycles.

.. table:: Mesh reset sequence

   ===== ======================================================================= ==========================================
   Step  Event                                                                   Time
   ===== ======================================================================= ==========================================
   1     ``rst_n`` falls, and the mesh stop stops sending transfers and credits  0
   2     slice output valid and credit registers cleared                         within 4 cycles of the fall
   3     ``rst_n`` rises                                                         at least one full cycle after the fall
   4     slice releases its mesh domain                                          second rising edge after the rise
   5     each bank writes its way state and predictor words, one set a cycle     64 cycles
   6     every bank shows ``init_done`` low and then high                        after step 5
   7     slice gives 8 ``req_``, 12 ``wdat_`` and 4 ``fill_`` credits            first pulse launched at the 71st rising
                                                                                 edge after the rise (69th with
                                                                                 ``test_mode`` high), then one pulse a
                                                                                 cycle on each channel
   8     mesh stop gives its ``rdat_``, ``miss_`` and ``wb_`` credits            after the first ``req_credit`` pulse
   9     first request                                                           cycle after the first ``req_credit``
   ===== ======================================================================= ==========================================

From step 2 to step 4 the slice ignores every input transfer and credit pulse.
The mesh stop sends nothing while ``rst_n`` is low, and disregards what the
slice drives until four cycles after the fall, even if ``rst_n`` has risen by
then. Every reset gives exactly one set of initial credits, however short the
pulse, because the top waits to see each bank's ``init_done`` low before it
counts the banks as initialized. The cache is empty afterwards, and the ECC
counters and log are cleared.

Fills that were outstanding at the reset must be discarded by the memory path
and never reach ``fill_``. A ``wb_`` transfer that the mesh stop has accepted
must still reach memory. A mesh reset alone leaves the AHB side running, and
STATUS.MESH_RESET and the ECC counters follow it as given in *Grenadine LLC
slice: interface*, section 6.1.

5.2 AHB reset ``hresetn``
-------------------------

``hresetn`` must be released synchronously to ``hclk`` by the AHB system. The
slice uses it without a synchronizer, as a synchronous reset of the AHB slave,
SCRATCH and the shadow copies. ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is
OKAY from the first ``hclk`` edge at which ``hresetn`` is low, and a transfer in
the first cycle after the release is served. An AHB reset alone leaves the
mesh side, the cache and the ECC counters unchanged, and the shadow copies
follow the counters again as given in *Grenadine LLC slice: interface*,
section 6.2.

5.3 Test mode
-------------

``test_mode`` bypasses the ``rst_n`` synchronizer, so a tester drives the reset
pipeline directly. In capture (``test_mode`` high, ``scan_en`` low) the release
reaches the top two cycles sooner than through the synchronizer. In shift
(both high) either level of either reset is allowed, because no scan flop has
an asynchronous reset.

6 Channels
==========

6.1 Credits
-----------

Every mesh channel moves one beat in each ``clk`` cycle in which its
``X_valid`` is high, and has no ready signal. The sender sends only while it
holds a credit and spends one for each transfer. The receiver returns one
credit by a one-cycle pulse on ``X_credit`` for each buffer entry that it
frees, and a pulse may coincide with a transfer. The initial credits are given
as pulses, one a cycle, after reset (section 5.1). The credits of each channel
are given in the table below, with the counts of *Grenadine LLC slice:
interface*, section 3.1.

.. table:: Channel credits

   ========= ============ ========== ===============================================================
   Channel   Receiver     Credits    Rule
   ========= ============ ========== ===============================================================
   ``req_``  slice        8          one per request, returned when the request issues
   ``wdat_`` slice        12         one per write's data, returned when its slot is freed
   ``fill_`` slice        4          one per fill, returned when its fill buffer entry is freed
   ``rdat_`` mesh stop    1 to 31    at least 12 for one read hit every cycle
   ``miss_`` mesh stop    1 to 31    at most 8 in use, one for each miss ID
   ``wb_``   mesh stop    1 to 31    without one, evicts wait, and so do the fills and installs of
                                     their ways
   ========= ============ ========== ===============================================================

The slice counts up to 31 credits on each output channel, and a mesh stop must
not give more.

The twelve ``wdat_`` credits cover the loop of one write-data slot. A slot is
held from the edge at which its data is captured until the write's hit reaches
the top's return register, and its credit pulse leaves one cycle later. The
loop closes in 12 cycles when the mesh stop sends on a credit in the cycle
after its pulse, so the slice accepts one write with its data in every cycle.
A mesh stop that takes one more cycle to act on a credit makes the loop 13
cycles, and writes then arrive at 12 in 13 cycles. A write that misses or is
answered pending keeps its slot until its INSTALL or its replay reads the data.
Each write request has exactly one ``wdat_`` transfer, in the order of the
requests, in the same cycle as its request or later but never before it. With
data up to four cycles late, the eight ``req_`` credits still carry one request
every cycle.

Each ``miss_`` transfer carries a miss ID from 0 to 7, and memory answers it
with exactly one ``fill_`` transfer of the same ID. An ID is not used again
before its fill has been received, so at most eight misses are outstanding,
and a ``miss_`` credit beyond eight is never used. Fills may return in any
order. With all eight IDs taken, hits go on at one a cycle, and a lookup that
misses waits in the slice for a free ID, so misses then leave on ``miss_`` at
the rate at which fills return. A fill that has no ``fill_`` credit waits in
the mesh stop.

Without an ``rdat_`` credit no lookup, fill or install issues, while evicts
still do. Without a ``miss_`` credit misses wait in the slice's miss table and
hits still complete.

6.2 Memory order
----------------

Memory must serve every ``miss_`` transfer after every earlier ``wb_``
transfer to the same line (*Grenadine LLC slice: interface*, section 3.5). The
slice sends a ``miss_`` for a line only after that line's ``wb_`` has left,
but the two channels travel apart and the memory path must keep the order.
A line that memory cannot correct is returned with ``fill_poison`` high.

7 Power
=======

The slice has one supply pair, VDD and VSS, at 0.7 V nominal. Its M8 and M9
meshes are fed at bump sites, and the static drop from those sites is at most
3% per rail inside the slice, shared between the levels as given in the table
below (*Grenadine LLC slice: specification*, sections 12 and 15.1). The drop
upstream of the bumps belongs to the chip.

.. table:: IR-drop shares

   ======= ====== ======== ==============================================
   Level   Share  Drop     Path
   ======= ====== ======== ==============================================
   top     2.0%   14 mV    bump sites to the bank pins and top cells
   bank    1.0%   7 mV     bank M6 supply pins to every cell and macro
   ======= ====== ======== ==============================================

Each bump sits over an M9 strap of its own rail, and the drop analysis takes
current from that strap along the pad's width. The bump sites and the power
figures are given in the table below.

.. table:: Power feed

   ============================== =========================================================== ============================
   Item                           Value                                                       Source
   ============================== =========================================================== ============================
   bump pitch                     50 um for each rail, the two rails staggered by 25 um       slice flow settings
   VDD bump centres               x = 50 to 1,100 um, y = 25 to 575 um, 50 um steps (264)     run r06
   VSS bump centres               x = 25 to 1,125 um, y = 50 to 550 um, 50 um steps (253)     run r06
   bump pad                       at least 16 um, on the 1.6 um M9 strap beneath its centre   slice flow settings
   macro power                    427.2 mW (200 macros, all active), 610 mA at 0.7 V          specification, section 12
   bank power                     135.2 mW each at TT on the workload activity                run r14
   top cell power                 13.3 mW at TT on the workload activity                      run r18
   static drop, top               0.86% (VDD) and 0.87% (VSS) at the top's cells              run r18
   ============================== =========================================================== ============================

The measured rows are restated by the release run. Each bank is taken at the
power of its own sign-off on the workload activity. The top's cells are taken
at the switching activity of the testbench's workload test, simulated at gate
level on the slice's final netlist with the banks as RTL. The dump covers the
1,000 mesh cycles in which the testbench measures sustained read throughput,
so the slice returns one line in every cycle of it.

8 Routing layers
================

The slice routes signals on M1 to M7 and uses M8 and M9 for power only. The
banks inside it use M1 to M6, and the top crosses them on M7. The chip routes
no wire of its own over the slice on any layer, other than the bump connections
to the M9 mesh. Mesh channel wires reach the north pins on M7 and the west
ports on M6.
