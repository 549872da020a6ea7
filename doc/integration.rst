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
(5.0 ns). Its outline is 1,142.96 by 588 um, with every mesh channel
on the north edge and the AHB, reset and test ports on the west edge. The
ports and their protocol are specified in *Grenadine LLC slice: interface*, and
the design in *Grenadine LLC slice: specification*.

2 Hand-off views
================

The views are built by the Makefile from the run that is signed off. They are
listed in the table below.

.. table:: Hand-off views

   ============== ========= ======================================================================
   View           Format    Content
   ============== ========= ======================================================================
   layout         GDS       ``llc_slice`` with its eight banks, SRAMs as empty cells of the kit's
                            fakeram names
   abstract       LEF       outline, pins, obstructions on M1 to M7, supply pins on M9
   timing         Liberty   one file per corner (SS, TT, FF)
   netlist        Verilog   hierarchical, ``llc_slice`` and ``llc_bank``
   parasitics     SPEF      one file per corner for the top, and one for the bank, read per instance
   constraints    SDC       modes ``func`` and ``shift``
   ============== ========= ======================================================================

The kit's fakeram SRAMs have no layout, so the chip flow must merge a memory
layout for each of the 200 macro instances. The corners are SS (0.63 V, 100 C),
TT (0.7 V, 25 C) and FF (0.77 V, 0 C). Each Liberty file is written in a
session that holds only its own corner, so the fast view does not take the slow
clock-to-output. The views carry no driving cell on the ``clk`` port, and the
chip times its own clock buffer. Every port is registered, so the Liberty arcs
do not depend on the SRAM views. Inside the slice, timing at SS and FF rests on
typical-only SRAM views derated by 10% and is an estimate.

3 Pins
======

Every mesh channel is on the north edge and no signal pin is on the south or
east edge. The pins of the north edge are listed in the table below, from west
to east in the mesh stop's order.

.. table:: North edge

   ===== ============ ====== ==========================================
   Order Group        Pins   Note
   ===== ============ ====== ==========================================
   1     ``req_``     70
   2     ``wdat_``    578
   3     ``rdat_``    528
   4     ``clk``      1      centre of the north edge, x = 571.47 um
   5     ``miss_``    43
   6     ``fill_``    518
   7     ``wb_``      553
   ===== ============ ====== ==========================================

The north pins are on M7 at a pitch of 0.256 um (every fourth track), from
x = 212.8 um to x = 910.7 um, and keep 0.6 um clear of each M7 supply
strap. ``clk`` stands at the centre of the edge, x = 571.47 um. Within a group
the ports follow the order of the port list in *Grenadine LLC slice:
interface*, section 3.2, and each bus runs from bit 0 at the west. The pins of
the west edge are listed in the table below, from north to south.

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

The west pins are on M6, centred on the spine, from y = 283.0 um to
y = 305.1 um in the floorplan run, one pin in three M6 tracks clear of the
spine's M6 straps, and the ``ahb_*`` ports follow *Grenadine
LLC slice: interface*, section 4.1.

4 Clocks
========

The insertion delay of ``clk`` is at most 595 ps at the slow corner, from the
slice ``clk`` pin to every flop and macro clock pin, with at most 100 ps of
skew. The mesh stop and the core tiles balance their clocks to the same 595 ps
target. The 430 ps input and output delays of the mesh channels count from the
mean clock arrival at the slice's port registers. The mesh stop's registers on
those channels must therefore see that arrival, which is planned between 515
and 555 ps. Flat timing reports it per instance, and it is restated after the
first clock tree run.

``clk`` is the mesh clock as the mesh stop delivers it, one third of the
2.8 GHz memory clock. The slice has no divider, so no port is on a divided
clock. ``hclk`` is asynchronous to ``clk`` and has no insertion target. The
2.5 ns input and output delays of the AHB ports count likewise from the mean
``hclk`` arrival at the slice's AHB registers. In mode ``shift`` every clock
runs at 10 ns.

5 Resets
========

``rst_n`` is shared with the mesh stop and resets the mesh stop's side of every
channel with the slice, as given in *Grenadine LLC slice: interface*,
section 6.1. It must be low for at least one ``clk`` cycle. The slice stops
sending transfers and credits within four ``clk`` cycles of ``rst_n`` falling
and ignores its inputs until the release, and the mesh stop sends nothing
while ``rst_n`` is low. After the release the slice gives its initial credits
once its arrays are initialized. The mesh stop gives its initial credits for
``rdat_``, ``miss_`` and ``wb_`` only after the first ``req_credit`` pulse, and
at most 31 on each. At least 12 ``rdat_`` credits are needed for one read hit
per cycle. Fills that were outstanding at the reset must be discarded by the
memory path and never reach ``fill_``, and a ``wb_`` transfer that the mesh
stop has accepted must still reach memory.

``hresetn`` must be released synchronously to ``hclk`` by the AHB system. The
slice uses it without a synchronizer and serves a transfer in the first cycle
after release. ``test_mode`` bypasses the ``rst_n`` synchronizer, so a tester
drives the reset directly.

6 Memory ordering
=================

Memory must serve every ``miss_`` transfer after every earlier ``wb_``
transfer to the same line (*Grenadine LLC slice: interface*, section 3.5). The
slice sends a ``miss_`` for a line only after that line's ``wb_`` has left,
but the two channels travel apart and the memory path must keep the order.
Each ``miss_`` is answered by one ``fill_`` with the same miss ID, and
a line that memory cannot correct is returned with ``fill_poison`` high.

7 Power
=======

The slice has one supply pair, VDD and VSS, at 0.7 V nominal. Its M8 and M9
meshes are fed at bump sites, and the static drop from those sites is at most
3% per rail inside the slice, 2.0% in the top and 1.0% in the banks. The drop
upstream of the bumps belongs to the chip. Each bump sits over an M9 strap of
its own rail, and the drop analysis takes current from that strap along the
pad's width. The feed and the power figures are given in the table below.

.. table:: Power feed

   ============================== ===========================================================
   Item                           Value
   ============================== ===========================================================
   bump pitch                     50 um for each rail, the two rails staggered by 25 um in x and y
   VDD bump centres               x = 50 to 1,100 um, y = 25 to 575 um, both in 50 um steps (264)
   VSS bump centres               x = 25 to 1,125 um, y = 50 to 550 um, both in 50 um steps (253)
   bump pad                       at least 16 um, landing on the 1.6 um M9 strap beneath its centre
   macro power                    427.2 mW (200 macros, all counted active), 610 mA at 0.7 V
   bank power                     135.2 mW each at TT on the workload activity (run r14)
   top cell power                 13.3 mW at TT on the workload activity (run r18)
   static drop, top               0.86% (VDD) and 0.87% (VSS) at the top's cells (run r18)
   ============================== ===========================================================

Each bank is taken at the power of its own sign-off on the workload activity.
The top's cells are taken at the switching activity of the testbench's
workload test, simulated at gate level on the slice's final netlist with the
banks as RTL and the SRAM simulation models. The dump covers the 1,000 mesh
cycles in which the testbench measures sustained read throughput, so the slice
returns one line in every cycle of it, and it holds the top's nets and the pins
of its cells but nothing inside the banks. The static drop check annotates this
activity, and it fails when the dump does not span those cycles or annotates
fewer than 99% of the top's register outputs. STA's default activity (0.1
transitions per cycle at the inputs) is used only when no dump is given.

8 Routing layers
================

The slice routes signals on M1 to M7 and uses M8 and M9 for power only. The
banks inside it use M1 to M6, and the top crosses them on M7. The chip routes
no wire of its own over the slice on any layer, other than the bump connections
to the M9 mesh. Mesh channel wires reach the north pins on M7 and the west
ports on M6.
