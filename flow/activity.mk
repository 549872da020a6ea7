# ----------------------------------------------------------------------
# activity.mk                 Workload activity of the slice top
# ----------------------------------------------------------------------

ACTIVITY_DIR     := build/checks/activity
ACTIVITY_THREADS ?= 2

# Seconds for each of the build and the run. The plain build of the
# traced netlist takes about an hour on one core.
ACTIVITY_TIMEOUT ?= 7200

# ======================================================================
# Inputs
# ======================================================================

# The top's netlist runs against the banks' RTL and the SRAM models.
# Cell functions come from the typical Liberty, as in the scan shift run.
ACTIVITY_NETLIST   ?= build/llc_slice/6_final.v
ACTIVITY_BANK_RTL  ?= rtl/llc_pkg.sv rtl/llc_clock_gate.sv $(sort $(SLICE_BANK_RTL))
ACTIVITY_BENCH     ?= tb/llc_tb_pkg.sv tb/llc_tb_scoreboard.sv tb/llc_tb_mesh.sv tb/llc_tb_ahb.sv \
                      tb/llc_slice_tb.sv
ACTIVITY_MACROS    ?= $(sort $(wildcard tb/macros/*.sv))
ACTIVITY_CELL_LIBS ?= $(TYPICAL_LIBS)

# Window of the bench's workload test: 1,000 mesh cycles from 40 cycles
# after the first line of its sustained read stream returns, the same
# cycles in which the bench measures throughput. The run ends with it.
ACTIVITY_CYCLES ?= 1000
ACTIVITY_VCD    ?= $(ACTIVITY_DIR)/llc_slice_workload.vcd

# ======================================================================
# Targets
# ======================================================================

.PHONY: activity

activity: $(ACTIVITY_VCD)

ACTIVITY_INPUTS := $(wildcard $(ACTIVITY_NETLIST)) scripts/activity/workload_activity.py \
    scripts/activity/activity_window.sv scripts/activity/activity_trace.vlt scripts/scan_shift.py \
    $(ACTIVITY_BANK_RTL) $(ACTIVITY_BENCH) $(ACTIVITY_MACROS)

# The dump reruns when the content of its inputs or settings changes,
# not their dates, since a build folder can outlive a checkout
$(ACTIVITY_DIR)/inputs.sha: FORCE
	@mkdir -p $(ACTIVITY_DIR)
	@test -f $(ACTIVITY_NETLIST) || { echo "missing netlist $(ACTIVITY_NETLIST)"; exit 1; }
	@{ sha256sum $(ACTIVITY_NETLIST) $(ACTIVITY_INPUTS) $(ACTIVITY_CELL_LIBS); echo '$(ACTIVITY_CYCLES)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ACTIVITY_VCD): $(ACTIVITY_DIR)/inputs.sha
	mkdir -p $(ACTIVITY_DIR)
	rm -f $@
	$(PYTHON) scripts/activity/workload_activity.py --slice-netlist $(ACTIVITY_NETLIST) \
	  --bank-rtl "$(ACTIVITY_BANK_RTL)" --bench "$(ACTIVITY_BENCH)" --macro-models "$(ACTIVITY_MACROS)" \
	  --cell-libs "$(ACTIVITY_CELL_LIBS)" --cycles $(ACTIVITY_CYCLES) --threads $(ACTIVITY_THREADS) \
	  --timeout $(ACTIVITY_TIMEOUT) \
	  --work $(ACTIVITY_DIR)/work --vcd $@ > $(ACTIVITY_DIR)/activity.log 2>&1 || \
	  { tail -20 $(ACTIVITY_DIR)/activity.log; rm -f $@; exit 1; }
	cat $(ACTIVITY_DIR)/activity.log
