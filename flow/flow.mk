# ----------------------------------------------------------------------
# flow.mk                     Bank partition flow stages
# ----------------------------------------------------------------------

# ======================================================================
# Kit views
# ======================================================================

PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR    := $(PLATFORM_DIR)/lib/NLDM
KIT_VTS        := RVT LVT SLVT

# $(call kit_libs,SS|TT|FF): every cell group of every Vt at one corner
kit_libs = $(foreach vt,$(KIT_VTS), \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

BANK_MACROS    := fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64

export FLOW_HOME
export PLATFORM_DIR
export SLOW_LIBS     := $(call kit_libs,SS)
export TYPICAL_LIBS  := $(call kit_libs,TT)
export FAST_LIBS     := $(call kit_libs,FF)
export MACRO_LIBS    := $(foreach m,$(BANK_MACROS),$(KIT_LIB_DIR)/$(m).lib)
export MACRO_LEFS    := $(foreach m,$(BANK_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)

# Flops come from RVT, which has the scan twins that the scan stage swaps in.
# DFFHQx4 has none, so it is kept out.
export SYNTH_FLOP_LIB  := $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
export SYNTH_LIBS      := $(SLOW_LIBS)
export DONT_USE_CELLS  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export SYNTH_PERIOD_PS := 1071.4

# ======================================================================
# Bank design
# ======================================================================

export BANK_TOP  := llc_bank
export BANK_DIR  := build/llc_bank
BANK_JSON        := designs/llc_bank.json
export BANK_RTL  ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BANK_JSON)"))["files"]))' 2>/dev/null)

BANK_SDC_FUNC    := constraints/llc_bank_func.sdc
BANK_SDC_SHIFT   := constraints/llc_bank_shift.sdc
export BANK_SDC_FUNC BANK_SDC_SHIFT

# Layout pictures are drawn without a display
# The signed-off banks of runs r23 and r27 were built at six threads
export BANK_THREADS ?= 6
OPENROAD         := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(BANK_THREADS)
OPENROAD_PYTHON  := openroad -no_init -no_splash -exit -threads $(BANK_THREADS) -python
BANK_COMMON      := flow/common_views.tcl flow/common_reports.tcl

# Settings that every stage depends on besides its files
BANK_STAMP_VARS  = $(PLATFORM_DIR) $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS) \
                   $(MACRO_LIBS) $(MACRO_LEFS) $(DONT_USE_CELLS)

# ======================================================================
# Content stamps
# ======================================================================

# A stage reruns when the content of its inputs changes, not their dates.
# Each stamp holds the hash of its inputs and is rewritten only when that
# hash moves, so make sees a new date only then.
$(BANK_DIR)/stamps/%.md5: FORCE
	@mkdir -p $(@D)
	@{ echo '$(BANK_STAMP_VARS) $(BANK_STAMP_VARS_$*)'; md5sum $(BANK_STAMP_FILES_$*); } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

.PHONY: FORCE
FORCE:

# ======================================================================
# Stages
# ======================================================================

# $(call bank_stage,SCRIPT,LOG): one OpenROAD session writing one database
bank_stage = mkdir -p $(BANK_DIR)/logs $(BANK_DIR)/reports && \
  $(OPENROAD) $(1) > $(BANK_DIR)/logs/$(2).log 2>&1 || \
  { tail -20 $(BANK_DIR)/logs/$(2).log; exit 1; }

# Synthesis
BANK_STAMP_VARS_synth  = $(BANK_RTL) $(SYNTH_LIBS) $(SYNTH_FLOP_LIB) $(SYNTH_PERIOD_PS)
BANK_STAMP_FILES_synth = $(BANK_RTL) flow/bank_synth.tcl flow/bank_synth_db.tcl $(BANK_COMMON)
$(BANK_DIR)/stamps/synth.md5: $(BANK_STAMP_FILES_synth)
$(BANK_DIR)/1_synth.odb: $(BANK_DIR)/stamps/synth.md5
	@test -n "$(BANK_RTL)" || { echo "no RTL: $(BANK_JSON) is missing"; exit 1; }
	mkdir -p $(BANK_DIR)/logs $(BANK_DIR)/reports
	yosys -c flow/bank_synth.tcl > $(BANK_DIR)/logs/1_synth_yosys.log 2>&1 || \
	  { grep -iE 'error' $(BANK_DIR)/logs/1_synth_yosys.log | head; exit 1; }
	$(call bank_stage,flow/bank_synth_db.tcl,1_synth_db)

# Floorplan
BANK_STAMP_FILES_floorplan = $(BANK_DIR)/1_synth.odb flow/bank_floorplan.tcl $(BANK_COMMON)
$(BANK_DIR)/stamps/floorplan.md5: $(BANK_STAMP_FILES_floorplan)
$(BANK_DIR)/2_1_floorplan.odb: $(BANK_DIR)/stamps/floorplan.md5
	$(call bank_stage,flow/bank_floorplan.tcl,2_1_floorplan)

# Macro placement
BANK_STAMP_FILES_macros = $(BANK_DIR)/2_1_floorplan.odb flow/bank_macros.tcl $(BANK_COMMON)
$(BANK_DIR)/stamps/macros.md5: $(BANK_STAMP_FILES_macros)
$(BANK_DIR)/2_2_macros.odb: $(BANK_DIR)/stamps/macros.md5
	$(call bank_stage,flow/bank_macros.tcl,2_2_macros)

# Pin placement
BANK_STAMP_FILES_pins = $(BANK_DIR)/2_2_macros.odb flow/bank_pins.tcl $(BANK_COMMON)
$(BANK_DIR)/stamps/pins.md5: $(BANK_STAMP_FILES_pins)
$(BANK_DIR)/2_3_pins.odb: $(BANK_DIR)/stamps/pins.md5
	$(call bank_stage,flow/bank_pins.tcl,2_3_pins)

# Power grid
BANK_STAMP_FILES_pdn = $(BANK_DIR)/2_3_pins.odb flow/bank_pdn.tcl $(BANK_COMMON)
$(BANK_DIR)/stamps/pdn.md5: $(BANK_STAMP_FILES_pdn)
$(BANK_DIR)/2_4_pdn.odb: $(BANK_DIR)/stamps/pdn.md5
	$(call bank_stage,flow/bank_pdn.tcl,2_4_pdn)

# Taps
BANK_STAMP_FILES_taps = $(BANK_DIR)/2_4_pdn.odb flow/bank_taps.tcl $(BANK_COMMON)
$(BANK_DIR)/stamps/taps.md5: $(BANK_STAMP_FILES_taps)
$(BANK_DIR)/2_5_taps.odb: $(BANK_DIR)/stamps/taps.md5
	$(call bank_stage,flow/bank_taps.tcl,2_5_taps)

# Global placement
BANK_STAMP_FILES_gpl = $(BANK_DIR)/2_5_taps.odb flow/bank_gpl.tcl $(BANK_SDC_FUNC) $(BANK_COMMON)
$(BANK_DIR)/stamps/gpl.md5: $(BANK_STAMP_FILES_gpl)
$(BANK_DIR)/3_1_gpl.odb: $(BANK_DIR)/stamps/gpl.md5
	$(call bank_stage,flow/bank_gpl.tcl,3_1_gpl)

# Scan swap and stitch
BANK_STAMP_FILES_scan = $(BANK_DIR)/3_1_gpl.odb flow/bank_scan.py $(BANK_COMMON)
$(BANK_DIR)/stamps/scan.md5: $(BANK_STAMP_FILES_scan)
$(BANK_DIR)/3_2_scan.odb: $(BANK_DIR)/stamps/scan.md5
	mkdir -p $(BANK_DIR)/logs
	$(OPENROAD_PYTHON) flow/bank_scan.py > $(BANK_DIR)/logs/3_2_scan.log 2>&1 || \
	  { tail -20 $(BANK_DIR)/logs/3_2_scan.log; exit 1; }

# Detailed placement
BANK_STAMP_FILES_place = $(BANK_DIR)/3_2_scan.odb flow/bank_place.tcl $(BANK_SDC_FUNC) $(BANK_COMMON)
$(BANK_DIR)/stamps/place.md5: $(BANK_STAMP_FILES_place)
$(BANK_DIR)/3_3_place.odb: $(BANK_DIR)/stamps/place.md5
	$(call bank_stage,flow/bank_place.tcl,3_3_place)

# Stages from the clock tree on time both corners after the tree
BANK_TIMING      := $(BANK_COMMON) flow/common_timing.tcl

# Clock tree, with setup and hold repair
BANK_STAMP_FILES_cts = $(BANK_DIR)/3_3_place.odb flow/bank_cts.tcl $(BANK_SDC_FUNC) $(BANK_TIMING)
$(BANK_DIR)/stamps/cts.md5: $(BANK_STAMP_FILES_cts)
$(BANK_DIR)/4_cts.odb: $(BANK_DIR)/stamps/cts.md5
	$(call bank_stage,flow/bank_cts.tcl,4_cts)

# Global route, with repair on its wires
BANK_STAMP_FILES_grt = $(BANK_DIR)/4_cts.odb flow/bank_grt.tcl $(BANK_SDC_FUNC) $(BANK_TIMING)
$(BANK_DIR)/stamps/grt.md5: $(BANK_STAMP_FILES_grt)
$(BANK_DIR)/5_1_grt.odb: $(BANK_DIR)/stamps/grt.md5
	$(call bank_stage,flow/bank_grt.tcl,5_1_grt)

# Detailed route
BANK_STAMP_FILES_route = $(BANK_DIR)/5_1_grt.odb flow/bank_route.tcl $(BANK_COMMON)
$(BANK_DIR)/stamps/route.md5: $(BANK_STAMP_FILES_route)
$(BANK_DIR)/5_2_route.odb: $(BANK_DIR)/stamps/route.md5
	$(call bank_stage,flow/bank_route.tcl,5_2_route)

# Filler cells
BANK_STAMP_FILES_fill = $(BANK_DIR)/5_2_route.odb flow/bank_fill.tcl $(BANK_COMMON)
$(BANK_DIR)/stamps/fill.md5: $(BANK_STAMP_FILES_fill)
$(BANK_DIR)/5_3_fill.odb: $(BANK_DIR)/stamps/fill.md5
	$(call bank_stage,flow/bank_fill.tcl,5_3_fill)

# Extracted timing of the routed database, then a repair round where it
# misses and BANK_ECO_REPAIR is 1. A round that runs past BANK_ECO_MINUTES
# is stopped, and the routed database goes on. The round swaps Vt only,
# which needs no wiring. Buffers would need a detailed route, and that
# goes through every tile like a full route however few nets changed: 183
# nets took 15 minutes and 21 GB for the first 30% of its first pass on
# three threads.
export BANK_ECO_REPAIR ?= 1
BANK_ECO_MINUTES      ?= 20
BANK_STAMP_VARS_eco   = $(BANK_ECO_REPAIR)
BANK_STAMP_FILES_eco = $(BANK_DIR)/5_3_fill.odb flow/bank_eco.tcl flow/bank_eco_repair.tcl \
                       $(BANK_SDC_FUNC) $(BANK_TIMING)
$(BANK_DIR)/stamps/eco.md5: $(BANK_STAMP_FILES_eco)
$(BANK_DIR)/5_4_eco.odb: $(BANK_DIR)/stamps/eco.md5
	$(call bank_stage,flow/bank_eco.tcl,5_4_eco)
	QT_QPA_PLATFORM=offscreen timeout $(BANK_ECO_MINUTES)m \
	  openroad -no_init -no_splash -exit -threads $(BANK_THREADS) flow/bank_eco_repair.tcl \
	  > $(BANK_DIR)/logs/5_4_eco_repair.log 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then \
	  echo "eco: repair round stopped after $(BANK_ECO_MINUTES) minutes, routed database kept" | \
	    tee -a $(BANK_DIR)/logs/5_4_eco_repair.log; \
	  cp $(BANK_DIR)/5_3_fill.odb $(BANK_DIR)/5_4_eco.odb; \
	elif [ $$status -ne 0 ]; then \
	  tail -20 $(BANK_DIR)/logs/5_4_eco_repair.log; exit 1; \
	fi

# Repeaters on long wires of the paths that the Vt swap left under the
# setup margin, and a second driver for nets near the slew limit at FF.
# Only the nets that gained or lost a pin are routed again.
BANK_STAMP_FILES_eco_route = $(BANK_DIR)/5_4_eco.odb flow/bank_eco_route.tcl \
                             $(BANK_SDC_FUNC) $(BANK_TIMING)
$(BANK_DIR)/stamps/eco_route.md5: $(BANK_STAMP_FILES_eco_route)
$(BANK_DIR)/5_5_eco_route.odb: $(BANK_DIR)/stamps/eco_route.md5
	$(call bank_stage,flow/bank_eco_route.tcl,5_5_eco_route)

# Final database, DEF, netlist, reports and layout picture
BANK_STAMP_FILES_final = $(BANK_DIR)/5_5_eco_route.odb flow/bank_final.tcl $(BANK_SDC_FUNC) $(BANK_TIMING)
$(BANK_DIR)/stamps/final.md5: $(BANK_STAMP_FILES_final)
$(BANK_DIR)/6_final.odb: $(BANK_DIR)/stamps/final.md5
	$(call bank_stage,flow/bank_final.tcl,6_final)
$(BANK_DIR)/6_final.def $(BANK_DIR)/6_final.v: $(BANK_DIR)/6_final.odb

# GDS with the kit's cell layouts merged in, by KLayout's Python module
BANK_PYTHON ?= $(or $(PYTHON_EXE),python3)
BANK_STAMP_FILES_gds = $(BANK_DIR)/6_final.def flow/bank_gds.py
$(BANK_DIR)/stamps/gds.md5: $(BANK_STAMP_FILES_gds)
$(BANK_DIR)/6_final.gds: $(BANK_DIR)/stamps/gds.md5
	mkdir -p $(BANK_DIR)/logs
	$(BANK_PYTHON) flow/bank_gds.py > $(BANK_DIR)/logs/6_final_gds.log 2>&1 || \
	  { tail -20 $(BANK_DIR)/logs/6_final_gds.log; exit 1; }

# ======================================================================
# Hand-off views for the slice
# ======================================================================

export BANK_VIEW_ODB ?= $(BANK_DIR)/6_final.odb

BANK_STAMP_FILES_abstract = $(BANK_VIEW_ODB) flow/bank_abstract.tcl $(BANK_COMMON)
$(BANK_DIR)/stamps/abstract.md5: $(BANK_STAMP_FILES_abstract)
$(BANK_DIR)/llc_bank.lef: $(BANK_DIR)/stamps/abstract.md5
	$(call bank_stage,flow/bank_abstract.tcl,abstract)

# One session a corner, so that each view gets its own corner's delays
BANK_STAMP_FILES_model = $(BANK_VIEW_ODB) flow/bank_model.tcl $(BANK_SDC_FUNC) $(BANK_TIMING)

# The three corners run one after the other, each with all the bank's threads
.NOTPARALLEL: bank-model
$(BANK_DIR)/stamps/model.md5: $(BANK_STAMP_FILES_model)
$(BANK_DIR)/llc_bank_%.lib: $(BANK_DIR)/stamps/model.md5
	mkdir -p $(BANK_DIR)/logs
	VIEW_CORNER=$* $(OPENROAD) flow/bank_model.tcl > $(BANK_DIR)/logs/model_$*.log 2>&1 || \
	  { tail -20 $(BANK_DIR)/logs/model_$*.log; exit 1; }

# Netlist, SPEF and SDC
BANK_STAMP_FILES_netlist = $(BANK_VIEW_ODB) flow/bank_netlist.tcl $(BANK_SDC_FUNC) $(BANK_COMMON)
$(BANK_DIR)/stamps/netlist.md5: $(BANK_STAMP_FILES_netlist)
$(BANK_DIR)/llc_bank.v: $(BANK_DIR)/stamps/netlist.md5
	$(call bank_stage,flow/bank_netlist.tcl,netlist)
$(BANK_DIR)/llc_bank.spef $(BANK_DIR)/llc_bank.sdc: $(BANK_DIR)/llc_bank.v

# ======================================================================
# Targets
# ======================================================================

.PHONY: bank-synth bank-floorplan bank-macros bank-pins bank-pdn bank-taps \
        bank-gpl bank-scan bank-place bank-cts bank-grt bank-route bank-fill \
        bank-eco bank-eco-route bank-final bank-gds bank-abstract bank-model \
        bank-netlist bank-views bank-handoff bank-early bank-early-views bank-signoff bank-clean

bank-synth:     $(BANK_DIR)/1_synth.odb
bank-floorplan: $(BANK_DIR)/2_1_floorplan.odb
bank-macros:    $(BANK_DIR)/2_2_macros.odb
bank-pins:      $(BANK_DIR)/2_3_pins.odb
bank-pdn:       $(BANK_DIR)/2_4_pdn.odb
bank-taps:      $(BANK_DIR)/2_5_taps.odb
bank-gpl:       $(BANK_DIR)/3_1_gpl.odb
bank-scan:      $(BANK_DIR)/3_2_scan.odb
bank-place:     $(BANK_DIR)/3_3_place.odb
bank-cts:       $(BANK_DIR)/4_cts.odb
bank-grt:       $(BANK_DIR)/5_1_grt.odb
bank-route:     $(BANK_DIR)/5_2_route.odb
bank-fill:      $(BANK_DIR)/5_3_fill.odb
bank-eco:       $(BANK_DIR)/5_4_eco.odb
bank-eco-route: $(BANK_DIR)/5_5_eco_route.odb
bank-final:     $(BANK_DIR)/6_final.odb
bank-gds:       $(BANK_DIR)/6_final.gds
bank-abstract:  $(BANK_DIR)/llc_bank.lef
bank-model:     $(BANK_DIR)/llc_bank_slow.lib $(BANK_DIR)/llc_bank_typical.lib $(BANK_DIR)/llc_bank_fast.lib
bank-netlist:   $(BANK_DIR)/llc_bank.v
bank-views:     bank-abstract bank-model
bank-handoff:   bank-views bank-netlist bank-gds

bank-early: $(BANK_DIR)/3_3_place.odb
	signoff run signoff/llc_bank.toml --early $< --out build/signoff_early_bank

# Early views for the slice from the bank's clock tree stage, timed on its
# tree with placement estimates, so that the slice can be placed and routed
# while the bank routes. The slice is then signed off against the routed
# bank's views. This target builds no bank stage: run make bank-cts first.
BANK_EARLY_DIR := build/llc_bank_early
bank-early-views:
	test -f $(BANK_DIR)/4_cts.odb || { echo "no $(BANK_DIR)/4_cts.odb: make bank-cts"; exit 1; }
	mkdir -p $(BANK_EARLY_DIR)
	$(MAKE) BANK_DIR=$(BANK_EARLY_DIR) BANK_VIEW_ODB=$(BANK_DIR)/4_cts.odb bank-views

bank-signoff: bank-handoff
	signoff run signoff/llc_bank.toml --out build/signoff_bank_full

bank-clean:
	rm -rf $(BANK_DIR)/stamps $(BANK_DIR)/logs $(BANK_DIR)/reports $(BANK_DIR)/*.odb \
	  $(BANK_DIR)/1_synth.v $(BANK_DIR)/6_final.* $(BANK_DIR)/llc_bank.* $(BANK_DIR)/llc_bank_*.lib
