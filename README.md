# Grenadine LLC slice

Grenadine LLC is one 512 KB, 16-way last-level cache slice of a 96-core server
processor, with reuse-distance replacement trained by a sampled history. It
runs on the 933 MHz mesh clock in ASAP7 and sits at one mesh stop. The slice
`llc_slice` holds eight copies of the hardened bank partition `llc_bank`
(64 sets of 16 ways, 25 SRAM macros each, 200 in the slice) around a spine of
top logic: the credit-based mesh channels, an eight-entry ingress queue with
its same-line hazard check, the miss table, the bank fan-out and read-return
path, the fill ECC encoder and a 32-bit AHB-Lite configuration port.

![Routed slice of run r30 without its wires: the eight banks, the spine's cells by unit (write buffer blue, fill buffer cyan, miss table red, issue yellow, ingress queue orange, return green, down data violet, other grey) and the clock trunk's buffers in white](runs/img/slice_final_r30.png)

The design is **not signed off**, and no release has been made: release
1.0 waits for a `make signoff` from a clean checkout that passes at both
levels. The bank partition `llc_bank` is signed off on the bank rebuilt
from the committed flow with the mended RTL in run r28 (SIGNOFF PASS, 28
checks, setup +5.5 ps at SS, hold +5.8 ps at FF, drc and lvs clean, die
area 62,804.5 um2); its whole sign-off passed again on that layout at
commit 110e1cb (run r31), and on the bank rebuilt again from the
committed files, equal to r28's figure for figure, in run r32. Flat
timing has not yet confirmed its margins.

The slice `llc_slice` is open. Its last finished layout, routed without a
marker and signed off whole, is that of run r18 (commit 70ad54d). No
finished layout of the slice holds the mends of the top's two faults that
run r28 and r29 mended in the RTL (the oldest EVICT and `miss_` transfer
starving behind younger miss table entries on few credits, and the
counter shadows loaded during initialization and at power-up), and the
slice of r18 holds the bank from before its own mends, so in the layout
these faults stay open. Its last routed layout is that of run r30
(tag `r30-build`, commit 487d929 with the flow commits 7a7c3a8 and c3a1ae1
applied, against the bank of r28). Extracted, it misses setup by 163.0 ps
at SS (TNS -11.1 ns) after the Vt-swap round and hold by 7.5 ps at FF on
scan inputs, and the detailed route leaves 12 markers. Its whole sign-off
fails slack (also -2,647 ps in mode shift from `scan_en`, which slew
repair strung through 146 buffers), electrical (1,284 slew misses at SS on
mesh wires down the banks' edge strips, 52 ports without a buffer),
routing and lvs (the router's markers and shorts, and the n-wells of the
`tool:` row) and ir (432 mV at the spine's top rows); clocks (slew at TT
on 109 register clock pins) and levels are open; the function, logic,
grid, crossings, power, parasitics, corners, sdc and drc checks pass
(`runs/r30_slice_routed.rst`).

Run r31 traced and mended three of those causes in the flow: the power
grid's M5 straps stopped 6.4 um short of the upper banks, because pdngen
widens a mirrored bank's obstructions by its halo in the bank's frame
(the own drop check reads 1.7% at top cells on r31's placement against
49% to 54% on r30); the placement stage removed the port buffers; and the
scan enable had no tree. Rebuilt with these, the slice
routes globally without overflow but reads -152.9 ps setup and -25.8 ps
hold on the router's parasitics (r30: -48.3 and -8.5 ps), and 184 scan
enable pins break the slew limit, so it was not routed in detail
(`runs/r31_slice_rebuild.rst`). Run r32 rebuilt both levels from the
committed files and traced two more causes at the tree stage: the tree
builder left the mesh port registers' leaf buffers 60 to 90 um from their
registers (clock slew up to 102.6 ps at TT against the 60 ps limit), and
the leaf clock gates kept far column nets of the scan enable. With both
mended, no register clock pin exceeds 55 ps at TT on placement estimates,
and with the enable mend alone the global route reads -109.9 ps setup,
+2.7 ps hold and 95 slew misses (22 on enable pins) but keeps 50 clock
pins over 55 ps at TT (61.9 ps); the build with both mends routes globally
at -346.0 ps setup, a loss not yet traced, so the slice is not yet routed
in detail (`runs/r32_slice_tree_mends.rst`). The worst family in every build is the
same-line check from `u_ingress_queue.in_line`, a port register beside the
`req_` pins at the west end of the mesh channels, to the miss table 550 um
east, past the `wdat_` and `rdat_` pins that the mesh stop's order puts
between them. Each open item stands in `signoff/pending` with its figure
and run.

## RTL freeze

The RTL was frozen at the commit that adds the bank's response assertion
(`rtl/llc_bank.sv`, "Bank response zero-when-idle assertion"). Since then a
change of `rtl/` or `tb/` is made as an ordinary change of those folders,
with its reason (a report, a review finding or a failing test) named in its
commit message and in its run record. Run r28 mends four faults, each with
a test that fails before its mend. Run r29 registers the top's
oldest-first picks a cycle ahead for timing; every bench run prints what
it printed before, and four RTL assertions compare each registered pick
with the pick from the current state in every cycle. The design review of
that change (DR-104 to DR-106) found the picks right and the assertions
blind to their own blocking term, so they now take the blocked bank from
the last tag write, and the collisions run checks the order of FILL and
INSTALL passes (run r30). Coverage of lines and branches is 100% at both
levels with no exclusion, and the mutant draws of both levels catch 30 of
30 and 20 of 20 in control logic (bank r28, slice r30).

## Targets and results

Each figure names the run record in `runs/` that produced it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit latency, farthest bank | at most 10 cycles | 10 cycles (every bank) | bench `workload`, r19, r23 |
| Sustained read hits | 1,000 lines per 1,000 cycles | 1,000 | bench `workload`, r19, r23 |
| Write hits to resident lines | 1,000 per 1,000 cycles | 1,000 | bench `workload`, r19, r23 |
| Read hits with eight misses held | 1,000 per 1,000 cycles | 1,000; 875 with a ninth miss waiting, as the specification now states (DR-81) | bench `workload`, r19, r23 |
| Mesh clock, bank | 1.0714 ns at SS, 0.63 V, 100 C | SIGNOFF PASS in r28 (mended RTL): setup +5.5 ps at SS, +97.7 ps at TT, hold +5.8 ps at FF, routed and extracted (r27: +4.0 ps, hold +0.9 ps); the same figures from the rebuild of r32, which passes again | r27, r28, r32 |
| Routing and rule decks, bank | no marker | 0 router markers, drc and lvs pass | r28 |
| Routing and rule decks, slice | no marker | r30: 12 router markers after ten passes, which fail the sign-off's routing check (open); r18: 0 router markers after seven passes, sign-off's routing and drc rule items pass, lvs passes but for n-wells inside the banks that the command reads untapped (listed as its fault; own check: 0 of 16,989 untapped) | r18, r30 |
| Mesh clock, top | same | whole sign-off of r18: setup -282.1 ps at SS, hold -29.7 ps at FF; r24 global route: -151.3 ps setup, -6.2 ps hold on the router's parasitics; r26 tree stage: -12.0 ps setup (2 endpoints), +9.9 ps hold on placement estimates; r28 placement with the mended RTL: -479.8 ps setup on ideal clocks; r29 global route with the registered picks: -38.5 ps setup, -15.3 ps hold on the router's parasitics; r30 routed and extracted after the Vt-swap round: -163.0 ps setup at SS (TNS -11.1 ns), -7.5 ps hold at FF (open); r31 global route with the grid and buffer mends: -152.9 ps setup, -25.8 ps hold on the router's parasitics; r32 global route with the scan enable mend and the hold round: -109.9 ps setup, +2.7 ps hold | r18, r24, r26, r28, r29, r30, r31, r32 |
| Cells per bank | about 24,000 | 23,510 at synthesis, 30,910 routed | r28 |
| Cells in the top | about 18,000, ceiling 104,000 | 66,312 at synthesis in the layout of r30 (registered oldest-first picks); 65,766 from the RTL at the head, whose checks changed, in the builds of r31 | r29, r30, r31 |
| SRAM macros | 200 | 200 | r21 |
| Bank outline | 62,300 to 63,000 um2 at 52% | 272.376 by 230.58 um (62,804.5 um2), 52.1% at the floorplan | r20, r23 |
| Slice outline | at most 672,100 um2, about 2:1 | 1,139.50 by 583.16 um (664,513 um2, 1.95:1) | r21 |
| Plain channels between banks | at most 12 um | 11.98 um at most (not measured again on the r21 outline) | r11 |
| Pin sides and order | mesh on the north in the mesh stop's order; AHB, resets, scan on the west | met: 2,291 north pins on M7 over 717.6 um in the interface's order, 100 west pins on M6 | r11, r21 |
| Clock insertion, skew | at most 595 ps, 100 ps | flat in r18: banks 557.5 to 649.6 ps, skew 173.8 ps; r26 tree stage: bank pins 393.1 to 398.3 ps, top registers 563.9 to 635.7 ps, port registers 564.6 to 596.8 ps (open) | r18, r26 |
| SLVT share | at most 35% of cells | bank 10.6%; top 15.0% and slice 10.9% in r18 | r20, r18 |
| Static IR drop | 3% per rail (bank 1.0%, top 2.0%) | bank passes (sign-off); slice r30 fails: 61.8% (VDD) and 62.1% (VSS) at the spine's top rows, whose straps stopped short; with the grid mended, the own check reads 1.69% and 1.57% at top cells on r31's placement (STA's default activity, no tree yet) | r23, r30, r31 |
| Line and branch coverage | 90% | 100% at both levels, no exclusion | r28, r30 |
| Mutants | 85% overall, 70% in control | bank 30 of 30 and 20 of 20; slice 30 of 30 and 20 of 20, both again on the mended RTL, the slice again with the registered picks and their mended checks | r26, r28, r29, r30 |

## Using the repository

The checks that run on every landing:

    make test

`make test` runs the reference model's self-test, the budget and table
checks of the documents, the four-state check, the
sign-off command on the sources of both levels (lock, design, bench and
coverage, and mutants at the slice), the bank flow through detailed placement,
the early sign-off of both levels and the project's floorplan and scan check
on the placed bank. The bench and the bank flow run side by side.

CI runs `.ci/run`, which installs what it uses and runs `make test`.
`make test` from a fresh clone of commit 8ae4d58, with an empty `HOME`,
passed in 734 s (12 minutes).

The full rebuild and sign-off, which takes hours and runs outside CI:

    make signoff

It builds the bank to GDS and its hand-off views, runs the whole sign-off of
the bank, builds the slice to GDS, runs the whole sign-off of the slice, and
then the project's own checks of the targets that the command does not
measure, the scan shift simulation of both levels, and the four-state check.
Every step runs, and the target fails if any of them failed. Other targets:

| Target | What it does |
|---|---|
| `make model` | protocol model check of the message and pipeline models (Murphi), outside CI |
| `make cases` | regenerates the serialized replacement vectors from the reference model |
| `make bank-handoff`, `make bank-signoff` | the bank to GDS and its views; its whole sign-off |
| `make slice-groute`, `make slice-signoff` | the slice to global route; to GDS and its whole sign-off |
| `make handoff` | both levels' hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode) and the slice's pin map in `build/handoff`, with a manifest of sizes, hashes and targets |
| `make handoff-check`, `make handoff-check-fault` | the hand-off against its manifest (missing, empty or stale views), and on a doctored copy, where it must fail |
| `make -k checks` | own checks: SLVT share, clock insertion and skew, channels, pins, bank utilization, aspect ratio, flat timing, the top's static drop, n-well taps |
| `make checks-faults` | each own check on a planted bad input, where it must fail |
| `make activity` | workload run of the slice's final netlist at gate level, dumping the top's activity for the static drop check |
| `make scan-shift`, `make scan-shift-fault` | scan shift simulation through every chain, and on a broken chain |
| `make xprop` | four-state simulation: no control output unknown after reset |
| `make budget`, `make budget-check` | the bank partition budget of the specification (section 15.1) written into the bank's constraints, its sign-off ports and the placement check; the check fails on any difference, and on a doctored copy of the specification |
| `make tables-check` | every document and run record renders its tables as written, and the check fails on its fault case |
| `make check-placements` | the eight-placement table: clock arrival, boundary slack split into top and bank shares, and drop at each bank instance against the budget |
| `make trunk-trial` | the routed trial of a wide clock trunk (run r22) |

Each own check writes its figure into `signoff/pending` under a key of its
own when it misses, and removes its row when it passes.

## Tools

The project needs the machine's `signoff` command, which is the sign-off of
this design and is configured in `signoff/`. Only its SIGNOFF PASS signs a
level off. The project also needs OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, rumur and Python 3 with the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

One item of the slice's sign-off is listed as a fault of the command, in
a row of `signoff/pending` whose reason starts with `tool:`, and an own
check stands in for it. The lvs check reports n-wells without a tap inside
the bank instances, which it notes it does not check; `make check-wells`
reads the slice's stream flat and counts n-wells without a tap. The static
drop check was listed the same way until run r18, when its worst point was
a bank pin and `make check-ir` measured the top's grid instead; in run r30
its worst point was a top clock gate (432 mV) in rows that the grid did
not reach, a fault of the design that run r31 mends in the flow.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the slice and the bank, one module per file |
| `tb/` | self-checking testbench and the SRAM simulation models |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `murphi/` | protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD and Yosys stages of both levels |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
