# ----------------------------------------------------------------------
# slice.mk                    Slice top flow stages
# ----------------------------------------------------------------------

SLICE_DIR     := build/llc_slice
SLICE_STAMPS  := $(SLICE_DIR)/stamps
SLICE_REPORTS := $(SLICE_DIR)/reports
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

# The bank's own files stay out, since the bank is read as a blackbox.
SLICE_BANK_RTL := $(wildcard rtl/llc_bank*.sv rtl/llc_sram_*.sv rtl/llc_regfile_*.sv)
SLICE_RTL      ?= rtl/llc_pkg.sv $(filter-out $(SLICE_BANK_RTL) rtl/llc_pkg.sv,$(wildcard rtl/*.sv))
SLICE_SDC      ?= constraints/llc_slice_func.sdc
SLICE_BANK_LEF ?= build/llc_bank/llc_bank.lef
SLICE_BANK_LIB ?= build/llc_bank/llc_bank_slow.lib

SLICE_BANK_FAST_LIB    ?= $(patsubst %_slow.lib,%_fast.lib,$(SLICE_BANK_LIB))
SLICE_BANK_TYPICAL_LIB ?= $(patsubst %_slow.lib,%_typical.lib,$(SLICE_BANK_LIB))

# $(call slice_libs,VT,CORNER)
SLICE_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
slice_libs = \
  $(SLICE_LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
  $(SLICE_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
  $(SLICE_LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
  $(SLICE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
  $(SLICE_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
slice_corner_libs = $(foreach vt,LVT RVT SLVT,$(call slice_libs,$(vt),$(1)))

# Synthesis maps to LVT alone. Placement may also use RVT, and SLVT only
# where a script names it (the clock trunk), to stay inside the SLVT share.
SLICE_SYNTH_LIBS   := $(call slice_libs,LVT,SS)
SLICE_LIBS         := $(call slice_corner_libs,SS)
SLICE_FAST_LIBS    := $(call slice_corner_libs,FF)
SLICE_TYPICAL_LIBS := $(call slice_corner_libs,TT)
SLICE_CELL_LEFS  := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# ----------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------

# synthesis
SLICE_CLOCK_PS := 1071
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# floorplan, in um
SLICE_CHANNEL := 12
SLICE_SPINE   := 110
SLICE_EDGE_X  := 7
SLICE_EDGE_Y  := 6
SLICE_HALO    := 1.08

# power grid, in um
SLICE_STRAP_PITCH := 10.8
SLICE_M7_PITCH    := 21.6
SLICE_M7_WIDTH    := 0.544
SLICE_M7_PAIR     := 3.0
# VDD to VSS over the middle of each bank's M6 pins
SLICE_BANK_M7_PAIR := 1.0
SLICE_M8_PITCH    := 12.5
SLICE_BUMP_PITCH  := 50
SLICE_BUMP_PAD    := 16

# north pins, one M7 track in this many
SLICE_PIN_STEP := 4

# placement
SLICE_DENSITY         := 0.45
# Spine regions for global placement (flow/slice_regions.py), from
# centre response_west response_east. None is used: in run r21 all three
# left the placer's overflow at 0.9 after 1,380 iterations, and the centre
# alone doubled the wire length (HPWL 8.29e6 against 3.87e6) and took the
# worst slack before repair from -1,205 to -1,905 ps.
SLICE_REGIONS :=
# Repair may size scan flops: at placement in run r26 (seventh build) an
# SDFHx1 drove a slot select at 217 ps of slew.
SLICE_REPAIR_DONT_USE := $(filter-out SDF*,$(SLICE_DONT_USE)) SDFL* *_ASAP7_75t_SL
# registers with this many loads or more move to the middle of their loads
SLICE_FANOUT_MOVE     := 100
# nets with this many loads get a tree by place, with SLICE_FANOUT_GROUP
# loads a buffer. Left to repair, nets of 30 to 60 loads along the spine
# became chains in run r30 (nine BUFx6f in series from the miss ID select
# to u_miss_table.id, -49 ps at sign-off), but trees from 32 loads placed
# worse in run r31 (313 nets, 3,379 buffers; -486.3 ps and -152.9 ns of
# TNS after detailed placement, against -533.7 ps and -100.5 ns from 100
# loads, both with the same wire estimates), so trees start at 100.
SLICE_FANOUT_TREE     := 100
SLICE_FANOUT_GROUP    := 16
SLICE_FANOUT_BUFFER   := BUFx6f_ASAP7_75t_L
# registers placed between their input's driver (0) and their loads (1)
SLICE_BALANCE_MODULES := u_down_data_centre:0 u_down_data_west:1 u_down_data_east:1
# Soft blockage at upper channel mouths: half width and depth in um, then
# the mouths by index from the west. Placed against the bank's tree-stage
# views in run r27, the flow without it left 3,220 overflowing gcells in a
# route of three congestion passes, nearly all at the centre mouth (index
# 1) between banks 5 and 6. A blockage there alone left 27, placed setup
# at -0.02 ps and the wire 7% shorter; at all three mouths it left 6, but
# the placer spread the top's cells and setup fell to -204.1 ps. Against
# the routed bank's views the centre blockage still left 736, east of it,
# and none with the top RTL of run r28.
SLICE_MOUTH_KEEPOUT   := 30 20 1
# Routability-driven global placement (1 on, 0 off). Not judged: its trial
# in run r27 was stopped unfinished.
SLICE_ROUTABILITY     := 0

# clock trunk estimate
SLICE_TRUNK_BUFFER    := BUFx16f_ASAP7_75t_SL
SLICE_TRUNK_PITCH     := 150
SLICE_TRUNK_WIDTH     := 1
SLICE_TRUNK_PIN_LIMIT := 20

# clock tree, in ps
SLICE_BANK_INSERTION := 235
# Sinks of one tree leaf buffer, width plus height at most (um)
SLICE_LEAF_SPAN := 40

# global route
# Capacity shares held back on M2 to M5 and on M6. On the tree of run r21,
# with 0.25 and 0.10 and the north margin closed (1.0), the first route
# left 221 overflowing gcells (diagnostic run of three congestion passes),
# and the full stage was stopped after twelve of its thirty passes. With the
# margin open the count fell to 188 (total overflow 301, 238 of it on M6),
# at the mouth of the channel between the upper banks 5 and 6 (x = 550 to
# 600 um), where the mesh port cells and the banks' own pins meet the
# spine's top row. With 0.20, 0.0 and the margin open, the stage ended
# without overflow after 13 passes (26.5 minutes, run r24); with the margin
# closed it was still congested after 21.
SLICE_LAYER_ADJUSTMENT := 0.20
SLICE_M6_ADJUSTMENT    := 0.0
# Capacity share taken from M2, M4 and M6 over the north margin (0: none)
SLICE_NORTH_ADJUSTMENT := 0
# Capacity share taken from M3 and M5 in the channels between the upper
# banks at global route, on top of the fifth that the layer setup leaves
SLICE_CHANNEL_ADJUSTMENT := 1.0
# Width of each bank's edge strip closed with its channel (um)
SLICE_CHANNEL_EDGE := 2.0
# Slew repair round on the router's parasitics (1 on, 0 off)
SLICE_GROUTE_REPAIR    := 1
# Setup round after the slew round on the router's parasitics (1 on, 0 off)
SLICE_GROUTE_SETUP     := 0
# Hold repair after the slew round on the router's parasitics, in the same
# incremental route (1 on, 0 off). On run r13's tree it spent over ten
# minutes in its first iteration on one thread, since every buffer reroutes
# nets incrementally, and it stayed off while the Vt-swap round on the
# routed database was to take hold; run r31 left -25.8 ps of hold after the
# slew round, where swaps alone cannot reach scan inputs with no logic
# between their registers.
SLICE_GROUTE_HOLD      := 1
# Share of nets by slack routed resistance-aware at global route (percent).
# At 20% the router timed the design again in each congestion pass: run
# r13's first try took 43 minutes to its seventh pass and was stopped.
# At 5% on the second build of run r24 the route took 53 minutes instead of
# 14, and setup on the router's parasitics went from -303.3 to -151.3 ps
# (TNS -251.3 to -29.2 ns) and hold from -44.5 to -6.2 ps.
SLICE_GROUTE_CRITICAL  := 5

SLICE_THREADS := 6
# Detailed route alone takes fourteen of the machine's fifteen cores. Each
# stage's thread count is fixed, so that a rerun repeats it exactly. The
# other stages take six, so that the bank flow or a sign-off can share the
# machine.
SLICE_DROUTE_THREADS := 14
# Detailed route passes after the first. In run r13 the router crashed in
# its twelfth pass (vector<bool>::_M_fill_insert, 32.8 GB at its peak),
# after 99 violations at the end of the eleventh, and its database was
# lost, so the flow stops after the eleventh (iterations 0 to 10).
SLICE_DROUTE_ITERS ?= 10
# Marker mend rounds after the detailed route, each routing again the
# signal nets that the router's markers name (0: none)
SLICE_DROUTE_MEND ?= 2
# Vt-swap round on the routed database (1 on, 0 passes it on unchanged)
SLICE_ECO ?= 1
# Buffering round with a reroute on the routed database (1 on, 0 passes it
# on unchanged). Off: on the routed slice of r30, with 52 delay cells and
# 63 splits, the router's first pass walked the whole die and had done a
# tenth of it after 8 minutes, following a first try that had stopped on a
# pin without an access point.
SLICE_ECO_ROUTE ?= 0

export PLATFORM_DIR SLICE_SDC SLICE_LIBS SLICE_CELL_LEFS SLICE_THREADS
export SLICE_CHANNEL SLICE_SPINE SLICE_EDGE_X SLICE_EDGE_Y SLICE_HALO
export SLICE_STRAP_PITCH SLICE_M7_PITCH SLICE_M7_WIDTH SLICE_M7_PAIR SLICE_BANK_M7_PAIR SLICE_M8_PITCH SLICE_BUMP_PITCH SLICE_BUMP_PAD
export SLICE_PIN_STEP
export SLICE_DENSITY SLICE_ROUTABILITY SLICE_MOUTH_KEEPOUT SLICE_FANOUT_MOVE SLICE_FANOUT_TREE SLICE_FANOUT_GROUP SLICE_FANOUT_BUFFER SLICE_BALANCE_MODULES SLICE_TRUNK_BUFFER SLICE_TRUNK_PITCH SLICE_TRUNK_WIDTH SLICE_TRUNK_PIN_LIMIT
export SLICE_BANK_INSERTION SLICE_LEAF_SPAN SLICE_LAYER_ADJUSTMENT SLICE_M6_ADJUSTMENT SLICE_NORTH_ADJUSTMENT SLICE_CHANNEL_ADJUSTMENT SLICE_CHANNEL_EDGE SLICE_GROUTE_REPAIR SLICE_GROUTE_SETUP SLICE_GROUTE_HOLD SLICE_GROUTE_CRITICAL
export SLICE_FAST_LIBS SLICE_TYPICAL_LIBS
export SLICE_FLOW := flow
export BANK_LEF          := $(SLICE_BANK_LEF)
export BANK_LIB          := $(SLICE_BANK_LIB)
export BANK_FAST_LIB     := $(SLICE_BANK_FAST_LIB)
export BANK_TYPICAL_LIB  := $(SLICE_BANK_TYPICAL_LIB)

SLICE_OPENROAD := openroad -no_init -no_splash -exit -threads $(SLICE_THREADS)
SLICE_PYTHON   := openroad -no_init -no_splash -exit -threads $(SLICE_THREADS) -python

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their dates.
# Its stamp holds a hash of its files, the bank views and its settings,
# and is rewritten only when that hash moves. The bank views are hashed
# but are no prerequisite, so that a slice target never starts the bank
# flow. They must be built first (make bank-views).
#
# Stages from the clock tree on also hash the fast and typical views.
#
# $(call slice_stamp,NAME,FILES,SETTINGS[,MORE_VIEWS])
define slice_stamp
$(SLICE_STAMPS)/$(1).sha: $(2) slice-force
	@mkdir -p $(SLICE_STAMPS)
	@for view in $(SLICE_VIEWS) $(4); do \
	  test -f $$$$view || { echo "missing bank view $$$$view"; exit 1; }; done
	@{ sha256sum $(2) $(SLICE_VIEWS) $(4); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: slice-force
slice-force:

# $(call slice_run,LOG,COMMAND): one tool session, its log kept
slice_run = mkdir -p $(SLICE_LOGS) && { $(2); } > $(SLICE_LOGS)/$(1).log 2>&1 || \
  { tail -20 $(SLICE_LOGS)/$(1).log; exit 1; }

SLICE_LOGS   := $(SLICE_DIR)/logs
SLICE_VIEWS  := $(SLICE_BANK_LEF) $(SLICE_BANK_LIB)
SLICE_CORNER_VIEWS := $(SLICE_BANK_FAST_LIB) $(SLICE_BANK_TYPICAL_LIB)
SLICE_COMMON := flow/slice_common.tcl $(SLICE_SDC)
SLICE_ROWS    = $(SLICE_CHANNEL) $(SLICE_SPINE) $(SLICE_EDGE_X) $(SLICE_EDGE_Y) $(SLICE_HALO)
SLICE_GRID    = $(SLICE_STRAP_PITCH) $(SLICE_M7_PITCH) $(SLICE_M7_WIDTH) $(SLICE_M7_PAIR) $(SLICE_BANK_M7_PAIR) \
  $(SLICE_M8_PITCH) $(SLICE_BUMP_PITCH) $(SLICE_PIN_STEP)

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

export SLICE_SYNTH_NETLIST := $(SLICE_DIR)/1_synth.v

# Synthesis
$(eval $(call slice_stamp,synth,flow/slice_synth.tcl $(SLICE_RTL),$(SLICE_RTL) $(SLICE_SYNTH_LIBS) $(SLICE_DONT_USE) $(SLICE_CLOCK_PS)))
$(SLICE_SYNTH_NETLIST): $(SLICE_STAMPS)/synth.sha
	$(call slice_run,1_synth,SLICE_TOP=llc_slice SLICE_LIBS="$(SLICE_SYNTH_LIBS)" SLICE_CELL_LIBS="$(SLICE_LIBS)" \
	  SLICE_DONT_USE="$(SLICE_DONT_USE)" SLICE_NETLIST=$@ SLICE_REPORTS=$(SLICE_REPORTS) \
	  SLICE_RTL="$(SLICE_RTL)" SLICE_CLOCK_PS=$(SLICE_CLOCK_PS) yosys -c flow/slice_synth.tcl)

# Floorplan, port buffers and scan flops
$(eval $(call slice_stamp,floorplan,flow/slice_floorplan.tcl flow/slice_scan.py $(SLICE_COMMON) $(SLICE_SYNTH_NETLIST),$(SLICE_ROWS) $(SLICE_CELL_LEFS) $(SLICE_LIBS)))
$(SLICE_DIR)/2_1_floorplan.odb: $(SLICE_STAMPS)/floorplan.sha
	$(call slice_run,2_1_floorplan,SLICE_NETLIST=$(SLICE_SYNTH_NETLIST) \
	  SLICE_OUT_DB=$(SLICE_DIR)/2_1_floorplan.tmp.odb $(SLICE_OPENROAD) flow/slice_floorplan.tcl && \
	  $(SLICE_PYTHON) flow/slice_scan.py swap $(SLICE_DIR)/2_1_floorplan.tmp.odb $@)
	rm -f $(SLICE_DIR)/2_1_floorplan.tmp.odb

# Bank placement
$(eval $(call slice_stamp,banks,flow/slice_banks.py $(SLICE_COMMON) $(SLICE_DIR)/2_1_floorplan.odb,$(SLICE_ROWS)))
$(SLICE_DIR)/2_2_banks.odb: $(SLICE_STAMPS)/banks.sha
	$(call slice_run,2_2_banks,$(SLICE_PYTHON) flow/slice_banks.py $(SLICE_DIR)/2_1_floorplan.odb $@)

# Pin placement
$(eval $(call slice_stamp,pins,flow/slice_pins.py rtl/llc_slice.sv $(SLICE_COMMON) $(SLICE_DIR)/2_2_banks.odb,$(SLICE_GRID)))
$(SLICE_DIR)/2_3_pins.odb: $(SLICE_STAMPS)/pins.sha
	$(call slice_run,2_3_pins,$(SLICE_PYTHON) flow/slice_pins.py $(SLICE_DIR)/2_2_banks.odb $@)

# Power grid
$(eval $(call slice_stamp,pdn,flow/slice_pdn.tcl $(SLICE_COMMON) $(SLICE_DIR)/2_3_pins.odb,$(SLICE_GRID)))
$(SLICE_DIR)/2_4_pdn.odb: $(SLICE_STAMPS)/pdn.sha
	$(call slice_run,2_4_pdn,SLICE_IN_DB=$(SLICE_DIR)/2_3_pins.odb SLICE_OUT_DB=$@ \
	  $(SLICE_OPENROAD) flow/slice_pdn.tcl)

# Taps
$(eval $(call slice_stamp,taps,flow/slice_taps.tcl $(SLICE_COMMON) $(SLICE_DIR)/2_4_pdn.odb,$(SLICE_HALO)))
$(SLICE_DIR)/2_5_taps.odb: $(SLICE_STAMPS)/taps.sha
	$(call slice_run,2_5_taps,SLICE_IN_DB=$(SLICE_DIR)/2_4_pdn.odb SLICE_OUT_DB=$@ \
	  $(SLICE_OPENROAD) flow/slice_taps.tcl)

# Response merge by spine half, channel guides, spine regions and global
# placement
$(eval $(call slice_stamp,gplace,flow/slice_merge.py flow/slice_guides.py flow/slice_regions.py flow/slice_gplace.tcl $(SLICE_COMMON) $(SLICE_DIR)/2_5_taps.odb,$(SLICE_DENSITY) $(SLICE_ROUTABILITY) $(SLICE_MOUTH_KEEPOUT) $(SLICE_FANOUT_MOVE) $(SLICE_FANOUT_TREE) $(SLICE_FANOUT_GROUP) $(SLICE_FANOUT_BUFFER) $(SLICE_BALANCE_MODULES) $(SLICE_REPAIR_DONT_USE) $(SLICE_REGIONS)))
$(SLICE_DIR)/3_1_gplace.odb: $(SLICE_STAMPS)/gplace.sha
	$(call slice_run,3_1_gplace,$(SLICE_PYTHON) flow/slice_merge.py \
	  $(SLICE_DIR)/2_5_taps.odb $(SLICE_DIR)/3_1_merge.tmp.odb && \
	  $(SLICE_PYTHON) flow/slice_guides.py \
	  $(SLICE_DIR)/3_1_merge.tmp.odb $(SLICE_DIR)/3_1_guides.tmp.odb && \
	  SLICE_REGIONS="$(SLICE_REGIONS)" $(SLICE_PYTHON) flow/slice_regions.py \
	  $(SLICE_DIR)/3_1_guides.tmp.odb $(SLICE_DIR)/3_1_regions.tmp.odb && \
	  SLICE_IN_DB=$(SLICE_DIR)/3_1_regions.tmp.odb SLICE_OUT_DB=$@ \
	  SLICE_DONT_USE="$(SLICE_REPAIR_DONT_USE)" $(SLICE_OPENROAD) flow/slice_gplace.tcl)
	rm -f $(SLICE_DIR)/3_1_merge.tmp.odb $(SLICE_DIR)/3_1_guides.tmp.odb $(SLICE_DIR)/3_1_regions.tmp.odb

# Scan stitch
$(eval $(call slice_stamp,scan,flow/slice_scan.py $(SLICE_DIR)/3_1_gplace.odb,))
$(SLICE_DIR)/3_2_scan.odb: $(SLICE_STAMPS)/scan.sha
	$(call slice_run,3_2_scan,$(SLICE_PYTHON) flow/slice_scan.py stitch $(SLICE_DIR)/3_1_gplace.odb $@)

# Detailed placement and placed timing
$(eval $(call slice_stamp,dplace,flow/slice_dplace.tcl $(SLICE_COMMON) $(SLICE_DIR)/3_2_scan.odb,$(SLICE_REPAIR_DONT_USE)))
$(SLICE_DIR)/3_3_dplace.odb: $(SLICE_STAMPS)/dplace.sha
	$(call slice_run,3_3_dplace,SLICE_IN_DB=$(SLICE_DIR)/3_2_scan.odb SLICE_OUT_DB=$@ \
	  SLICE_REPORTS=$(SLICE_REPORTS) SLICE_DONT_USE="$(SLICE_REPAIR_DONT_USE)" \
	  $(SLICE_OPENROAD) flow/slice_dplace.tcl)

# Clock trunk, top trees and timing repair at both corners
$(eval $(call slice_stamp,cts,flow/slice_cts.tcl flow/slice_corners.tcl $(SLICE_COMMON) $(SLICE_DIR)/3_3_dplace.odb,$(SLICE_REPAIR_DONT_USE) $(SLICE_FAST_LIBS) $(SLICE_TRUNK_BUFFER) $(SLICE_TRUNK_PITCH) $(SLICE_BANK_INSERTION) $(SLICE_LEAF_SPAN),$(SLICE_CORNER_VIEWS)))
$(SLICE_DIR)/4_1_cts.odb: $(SLICE_STAMPS)/cts.sha
	$(call slice_run,4_1_cts,SLICE_IN_DB=$(SLICE_DIR)/3_3_dplace.odb SLICE_OUT_DB=$@ \
	  SLICE_REPORTS=$(SLICE_REPORTS) SLICE_DONT_USE="$(SLICE_REPAIR_DONT_USE)" \
	  $(SLICE_OPENROAD) flow/slice_cts.tcl)

# Global route, stopping on overflow
$(eval $(call slice_stamp,groute,flow/slice_groute.tcl flow/slice_corners.tcl $(SLICE_COMMON) $(SLICE_DIR)/4_1_cts.odb,$(SLICE_REPAIR_DONT_USE) $(SLICE_FAST_LIBS) $(SLICE_LAYER_ADJUSTMENT) $(SLICE_M6_ADJUSTMENT) $(SLICE_NORTH_ADJUSTMENT) $(SLICE_CHANNEL_ADJUSTMENT) $(SLICE_CHANNEL_EDGE) $(SLICE_GROUTE_REPAIR) $(SLICE_GROUTE_SETUP) $(SLICE_GROUTE_HOLD) $(SLICE_GROUTE_CRITICAL),$(SLICE_CORNER_VIEWS)))
$(SLICE_DIR)/5_1_groute.odb: $(SLICE_STAMPS)/groute.sha
	$(call slice_run,5_1_groute,SLICE_IN_DB=$(SLICE_DIR)/4_1_cts.odb SLICE_OUT_DB=$@ \
	  SLICE_REPORTS=$(SLICE_REPORTS) SLICE_DONT_USE="$(SLICE_REPAIR_DONT_USE)" \
	  $(SLICE_OPENROAD) flow/slice_groute.tcl)

# Detailed route
$(eval $(call slice_stamp,droute,flow/slice_droute.tcl $(SLICE_COMMON) $(SLICE_DIR)/5_1_groute.odb,$(SLICE_DROUTE_ITERS) $(SLICE_DROUTE_MEND),$(SLICE_CORNER_VIEWS)))
$(SLICE_DIR)/5_2_droute.odb: $(SLICE_STAMPS)/droute.sha
	$(call slice_run,5_2_droute,export SLICE_REPORTS=$(SLICE_REPORTS) SLICE_THREADS=$(SLICE_DROUTE_THREADS) \
	  SLICE_DROUTE_ITERS=$(SLICE_DROUTE_ITERS) SLICE_DROUTE_MEND=$(SLICE_DROUTE_MEND) && \
	  SLICE_DROUTE_PHASE=route SLICE_IN_DB=$(SLICE_DIR)/5_1_groute.odb SLICE_OUT_DB=$(SLICE_DIR)/5_2_droute_first.odb \
	  openroad -no_init -no_splash -exit -threads $(SLICE_DROUTE_THREADS) flow/slice_droute.tcl && \
	  SLICE_DROUTE_PHASE=mend SLICE_IN_DB=$(SLICE_DIR)/5_2_droute_first.odb SLICE_OUT_DB=$@ \
	  openroad -no_init -no_splash -exit -threads $(SLICE_DROUTE_THREADS) flow/slice_droute.tcl)

# Vt-swap round on the routed database (extracted timing, wires unchanged)
$(eval $(call slice_stamp,eco,flow/slice_eco.tcl flow/slice_corners.tcl $(SLICE_COMMON) $(SLICE_DIR)/5_2_droute.odb,$(SLICE_REPAIR_DONT_USE) $(SLICE_FAST_LIBS) $(SLICE_ECO),$(SLICE_CORNER_VIEWS)))
$(SLICE_DIR)/5_3_eco.odb: $(SLICE_STAMPS)/eco.sha
	$(call slice_run,5_3_eco,export SLICE_IN_DB=$(SLICE_DIR)/5_2_droute.odb SLICE_OUT_DB=$@ \
	  SLICE_REPORTS=$(SLICE_REPORTS) SLICE_DONT_USE="$(SLICE_REPAIR_DONT_USE)" SLICE_ECO=$(SLICE_ECO) && \
	  SLICE_ECO_PHASE=extract $(SLICE_OPENROAD) flow/slice_eco.tcl && \
	  SLICE_ECO_PHASE=swap $(SLICE_OPENROAD) flow/slice_eco.tcl)
	rm -f $(SLICE_DIR)/5_3_eco.spef

# Hold delay cells and slew splits on the routed database, rerouted
$(eval $(call slice_stamp,eco_route,flow/slice_eco_route.tcl $(SLICE_COMMON) $(SLICE_DIR)/5_3_eco.odb,$(SLICE_ECO_ROUTE) $(SLICE_REPAIR_DONT_USE) $(SLICE_FAST_LIBS) $(SLICE_TYPICAL_LIBS) $(SLICE_DROUTE_ITERS) $(SLICE_FANOUT_BUFFER),$(SLICE_CORNER_VIEWS)))
ifeq ($(SLICE_ECO_ROUTE),0)
$(SLICE_DIR)/5_4_eco_route.odb: $(SLICE_STAMPS)/eco_route.sha
	cp $(SLICE_DIR)/5_3_eco.odb $@
else
$(SLICE_DIR)/5_4_eco_route.odb: $(SLICE_STAMPS)/eco_route.sha
	$(call slice_run,5_4_eco_route,export SLICE_IN_DB=$(SLICE_DIR)/5_3_eco.odb SLICE_OUT_DB=$@ \
	  SLICE_REPORTS=$(SLICE_REPORTS) SLICE_DONT_USE="$(SLICE_REPAIR_DONT_USE)" \
	  SLICE_DROUTE_ITERS=$(SLICE_DROUTE_ITERS) && \
	  SLICE_ECO_ROUTE_PHASE=extract $(SLICE_OPENROAD) flow/slice_eco_route.tcl && \
	  SLICE_ECO_ROUTE_PHASE=edit openroad -no_init -no_splash -exit -threads $(SLICE_DROUTE_THREADS) \
	  flow/slice_eco_route.tcl)
	rm -f $(SLICE_DIR)/5_4_eco_route.spef
endif

# Filler, final database, netlist and parasitics
SLICE_FINAL := $(addprefix $(SLICE_DIR)/6_final.,odb def v spef)
$(eval $(call slice_stamp,final,flow/slice_final.tcl flow/slice_corners.tcl $(SLICE_COMMON) $(SLICE_DIR)/5_4_eco_route.odb,$(SLICE_FAST_LIBS),$(SLICE_CORNER_VIEWS)))
$(SLICE_FINAL) &: $(SLICE_STAMPS)/final.sha
	$(call slice_run,6_final,SLICE_IN_DB=$(SLICE_DIR)/5_4_eco_route.odb SLICE_OUT_DIR=$(SLICE_DIR) \
	  SLICE_REPORTS=$(SLICE_REPORTS) $(SLICE_OPENROAD) flow/slice_final.tcl)

# Layout stream, merged with the cells' and the routed bank's layout
SLICE_BANK_GDS ?= build/llc_bank/6_final.gds
SLICE_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(eval $(call slice_stamp,gds,flow/slice_gds.py $(SLICE_DIR)/6_final.def $(SLICE_BANK_GDS),$(SLICE_CELL_GDS)))
$(SLICE_DIR)/6_final.gds: $(SLICE_STAMPS)/gds.sha
	$(call slice_run,6_final_gds,$(PYTHON_EXE) flow/slice_gds.py $(SLICE_DIR)/6_final.def $@ \
	  $(SLICE_CELL_GDS) $(SLICE_BANK_GDS))

# Hand-off views, one session for each corner and each mode
SLICE_VIEW_DIR := $(SLICE_DIR)/views
SLICE_VIEW_FILES := $(addprefix $(SLICE_VIEW_DIR)/, llc_slice.lef llc_slice_slow.lib llc_slice_typical.lib \
  llc_slice_fast.lib llc_slice.v llc_slice.spef llc_slice_func.sdc llc_slice_shift.sdc)
slice_view = SLICE_IN_DB=$(SLICE_DIR)/6_final.odb SLICE_SPEF=$(SLICE_DIR)/6_final.spef \
  SLICE_VIEW_DIR=$(SLICE_VIEW_DIR) $(1) $(SLICE_OPENROAD) flow/slice_views.tcl
$(eval $(call slice_stamp,views,flow/slice_views.tcl $(SLICE_COMMON) constraints/llc_slice_shift.sdc $(SLICE_FINAL),$(SLICE_TYPICAL_LIBS) $(SLICE_FAST_LIBS),$(SLICE_CORNER_VIEWS)))
$(SLICE_VIEW_FILES) &: $(SLICE_STAMPS)/views.sha
	mkdir -p $(SLICE_VIEW_DIR)
	$(call slice_run,views_slow,$(call slice_view,SLICE_VIEW_CORNER=slow))
	$(call slice_run,views_typical,$(call slice_view,SLICE_VIEW_CORNER=typical))
	$(call slice_run,views_fast,$(call slice_view,SLICE_VIEW_CORNER=fast))
	$(call slice_run,views_func_sdc,$(call slice_view,SLICE_VIEW_CORNER=slow \
	  SLICE_VIEW_SDC=$(SLICE_VIEW_DIR)/llc_slice_func.sdc))
	$(call slice_run,views_shift_sdc,$(call slice_view,SLICE_VIEW_CORNER=slow \
	  SLICE_SDC=constraints/llc_slice_shift.sdc SLICE_VIEW_SDC=$(SLICE_VIEW_DIR)/llc_slice_shift.sdc))
	cp $(SLICE_DIR)/6_final.v $(SLICE_VIEW_DIR)/llc_slice.v
	cp $(SLICE_DIR)/6_final.spef $(SLICE_VIEW_DIR)/llc_slice.spef

# Supply bump sites, the sources of the sign-off's drop analysis
$(eval $(call slice_stamp,bumps,flow/slice_bumps.py $(SLICE_DIR)/2_5_taps.odb,$(SLICE_BUMP_PITCH) $(SLICE_BUMP_PAD)))
$(SLICE_REPORTS)/bumps.toml: $(SLICE_STAMPS)/bumps.sha
	$(call slice_run,bumps,mkdir -p $(SLICE_REPORTS) && $(SLICE_PYTHON) flow/slice_bumps.py \
	  $(SLICE_DIR)/2_5_taps.odb $@)

# Layout pictures at placement and after routing: banks, the spine's cells
# coloured by unit and the clock trunk, without wires. The GUI's module
# view shows nothing of a flat netlist.
$(SLICE_REPORTS)/%.png: $(SLICE_DIR)/%.odb flow/slice_picture.py
	$(call slice_run,image_$*,mkdir -p $(SLICE_REPORTS) && $(SLICE_PYTHON) flow/slice_picture.py $< $@)

# ----------------------------------------------------------------------
# Floorplan evidence
# ----------------------------------------------------------------------

# Nets across each vertical cut of the spine against its track supply
$(eval $(call slice_stamp,cuts,flow/slice_cuts.py $(SLICE_DIR)/2_5_taps.odb $(SLICE_DIR)/3_3_dplace.odb,))
$(SLICE_REPORTS)/spine_cuts.txt: $(SLICE_STAMPS)/cuts.sha
	$(call slice_run,spine_cuts,mkdir -p $(SLICE_REPORTS) && $(SLICE_PYTHON) flow/slice_cuts.py \
	  $(SLICE_DIR)/2_5_taps.odb $(SLICE_DIR)/3_3_dplace.odb $@)

# M7 straps over each bank in the bank's own frame
$(eval $(call slice_stamp,straps,flow/slice_straps.py $(SLICE_DIR)/2_4_pdn.odb,))
$(SLICE_REPORTS)/bank_straps.txt: $(SLICE_STAMPS)/straps.sha
	$(call slice_run,bank_straps,mkdir -p $(SLICE_REPORTS) && $(SLICE_PYTHON) flow/slice_straps.py \
	  $(SLICE_DIR)/2_4_pdn.odb $@)

# Trunk-only clock tree from the north clk pin to the bank clk pins
$(eval $(call slice_stamp,trunk,flow/slice_trunk.tcl $(SLICE_COMMON) $(SLICE_DIR)/3_3_dplace.odb,$(SLICE_TRUNK_BUFFER) $(SLICE_TRUNK_PITCH) $(SLICE_TRUNK_WIDTH) $(SLICE_TRUNK_PIN_LIMIT)))
$(SLICE_REPORTS)/clock_trunk.txt: $(SLICE_STAMPS)/trunk.sha
	$(call slice_run,clock_trunk,mkdir -p $(SLICE_REPORTS) && SLICE_IN_DB=$(SLICE_DIR)/3_3_dplace.odb \
	  SLICE_REPORT=$@ $(SLICE_OPENROAD) flow/slice_trunk.tcl)

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-groute slice-route slice-eco slice-eco-route slice-final
.PHONY: slice-gds slice-views slice-images slice-bumps slice-evidence slice-early slice-signoff slice-clean

slice-synth:     $(SLICE_SYNTH_NETLIST)
slice-floorplan: $(SLICE_DIR)/2_5_taps.odb
slice-place:     $(SLICE_DIR)/3_3_dplace.odb
slice-cts:       $(SLICE_DIR)/4_1_cts.odb
slice-groute:    $(SLICE_DIR)/5_1_groute.odb
slice-route:     $(SLICE_DIR)/5_2_droute.odb
slice-eco:       $(SLICE_DIR)/5_3_eco.odb
slice-eco-route: $(SLICE_DIR)/5_4_eco_route.odb
slice-final:     $(SLICE_FINAL)
slice-gds:       $(SLICE_DIR)/6_final.gds
slice-views:     $(SLICE_VIEW_FILES)
slice-images:    $(SLICE_REPORTS)/3_3_dplace.png $(SLICE_REPORTS)/6_final.png
slice-bumps:     $(SLICE_REPORTS)/bumps.toml
slice-evidence:  $(SLICE_REPORTS)/spine_cuts.txt $(SLICE_REPORTS)/clock_trunk.txt $(SLICE_REPORTS)/bank_straps.txt

slice-signoff: $(SLICE_DIR)/6_final.gds $(SLICE_VIEW_FILES)
	signoff run signoff/llc_slice.toml --out build/signoff_slice_full

slice-early: $(SLICE_DIR)/3_3_dplace.odb
	signoff run signoff/llc_slice.toml --early $< --out build/signoff_early_slice

slice-clean:
	rm -rf $(SLICE_STAMPS) $(SLICE_LOGS) $(SLICE_REPORTS) $(SLICE_DIR)/*.odb $(SLICE_SYNTH_NETLIST)
