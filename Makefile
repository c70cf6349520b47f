# ---------------------------------------------------------------
# Makefile : Ogallala-PBM from RTL to placed layout
# ---------------------------------------------------------------

DESIGN_TOP   := ogallala_pbm
VC_COUNT     ?= 16
THREADS      ?= 8

BUILD        := build
RTL_LIST     := rtl/files.f
FLOW_SDC     := constraints/flow.sdc
MODES        := high_rate low_rate
SIGNOFF_CFG  := signoff/$(DESIGN_TOP).toml

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# The platform's view of a macro wins over the kit's.
sram_view     = $(firstword $(wildcard $(PLATFORM_DIR)/lib/$(1)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(1)_slow_1p08V_125C.lib))
SRAM_SLOW_LIBS := $(foreach master,$(SRAM_MASTERS),$(call sram_view,$(master)))
sram_lef       = $(firstword $(wildcard $(PLATFORM_DIR)/lef/$(1).lef $(SRAM_DIR)/lef/$(1).lef))
SRAM_LEFS      := $(foreach master,$(SRAM_MASTERS),$(call sram_lef,$(master)))

export DESIGN_TOP VC_COUNT THREADS RTL_LIST FLOW_SDC PLATFORM_DIR SRAM_DIR SRAM_SLOW_LIBS

include tools/tools.mk

STAMP := python3 scripts/stamp.py

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place cts route eco final clock-report place-timing place-congestion check-floorplan picture early signoff-quick test ci clean FORCE \
        switch-sim-rtl switch-sim scan-shift xcheck netlist-sim-bad netlist-benches

all: place

# ===============================================================
# Synthesis
# ===============================================================

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v

$(SYNTH_DIR)/inputs.stamp: FORCE
	@$(STAMP) $@ --list $(RTL_LIST) $(RTL_LIST) $(FLOW_SDC) $(SYNTH_SCRIPT) $(SRAM_SLOW_LIBS) \
	    --set "VC_COUNT=$(VC_COUNT)" --set "tool=$(SYNTH_VERSION)"

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.stamp
	$(call run_synth,$(SYNTH_DIR))

synth: $(SYNTH_NETLIST)

# ===============================================================
# Floorplan, pins and power grid
# ===============================================================

FLOORPLAN_DIR := $(BUILD)/floorplan
LAYOUT_COMMON := flow/load.tcl flow/settings.tcl $(FLOW_SDC) $(TOOL_HOOKS)
FLOORPLAN_IN  := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/grid.tcl $(wildcard flow/scan_swap.tcl)

$(FLOORPLAN_DIR)/inputs.stamp: $(SYNTH_NETLIST) FORCE
	@$(STAMP) $@ $(SYNTH_NETLIST) $(LAYOUT_COMMON) $(FLOORPLAN_IN) --set "tool=$(LAYOUT_VERSION)"

$(FLOORPLAN_DIR)/$(DESIGN_TOP).odb: $(FLOORPLAN_DIR)/inputs.stamp
	NETLIST=$(SYNTH_NETLIST) $(call run_layout,flow/floorplan.tcl,$(@D))

floorplan: $(FLOORPLAN_DIR)/$(DESIGN_TOP).odb

# ===============================================================
# Placement
# ===============================================================

PLACE_DIR := $(BUILD)/place
PLACE_IN  := flow/place.tcl flow/steering.tcl flow/report.tcl $(wildcard flow/scan_stitch.tcl)

$(PLACE_DIR)/inputs.stamp: $(FLOORPLAN_DIR)/$(DESIGN_TOP).odb FORCE
	@$(STAMP) $@ $(FLOORPLAN_DIR)/$(DESIGN_TOP).def $(LAYOUT_COMMON) $(PLACE_IN) --set "tool=$(LAYOUT_VERSION)"

$(PLACE_DIR)/$(DESIGN_TOP).odb: $(PLACE_DIR)/inputs.stamp
	PREVIOUS_DIR=$(FLOORPLAN_DIR) $(call run_layout,flow/place.tcl,$(@D))

place: $(PLACE_DIR)/$(DESIGN_TOP).odb

# Placed timing in each functional mode, from the mode's own constraints.
place-timing: $(PLACE_DIR)/$(DESIGN_TOP).odb
	@for mode in $(MODES); do \
	    mkdir -p $(PLACE_DIR)/$$mode; \
	    PREVIOUS_DIR=$(PLACE_DIR) MODE_SDC=constraints/$$mode.sdc $(call run_layout,flow/timing.tcl,$(PLACE_DIR)/$$mode) || exit 1; \
	    echo "$$mode:"; cat $(PLACE_DIR)/$$mode/reports/clock_slack.txt; \
	done

# Trial global route of the placement, for the overflow estimate.
place-congestion: $(PLACE_DIR)/$(DESIGN_TOP).odb
	mkdir -p $(PLACE_DIR)/congestion
	PREVIOUS_DIR=$(PLACE_DIR) $(call run_layout,flow/congestion.tcl,$(PLACE_DIR)/congestion)
	grep -E "Total|overflow" $(PLACE_DIR)/congestion/congestion.log | tail -12

# ===============================================================
# Clock trees, routing and final views
# ===============================================================

# The tree stage and later ones time both corners.
LATE_CORNERS := TIMING_CORNERS="slow fast"

CTS_DIR   := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
ECO_DIR   := $(BUILD)/eco
FINAL_DIR := $(BUILD)/final
CLOCK_DIR := $(BUILD)/clock
CTS_IN    := flow/cts.tcl flow/cts_procs.tcl flow/report.tcl $(CTS_TOOL_TCL)
ROUTE_IN  := flow/route.tcl flow/report.tcl
ECO_SDC   := constraints/scan_shift.sdc
ECO_IN    := flow/eco.tcl $(ECO_SDC) constraints/$(DESIGN_TOP).sdc
FINAL_IN  := flow/final.tcl flow/final_gds.py flow/report.tcl $(PLAIN_TIMING_TCL)

$(CTS_DIR)/inputs.stamp: $(PLACE_DIR)/$(DESIGN_TOP).odb FORCE
	@$(STAMP) $@ $(PLACE_DIR)/$(DESIGN_TOP).def $(LAYOUT_COMMON) $(CTS_IN) --set "tool=$(LAYOUT_VERSION)"

$(CTS_DIR)/$(DESIGN_TOP).odb: $(CTS_DIR)/inputs.stamp
	$(LATE_CORNERS) PREVIOUS_DIR=$(PLACE_DIR) $(call run_layout,flow/cts.tcl,$(@D))

cts: $(CTS_DIR)/$(DESIGN_TOP).odb

$(ROUTE_DIR)/inputs.stamp: $(CTS_DIR)/$(DESIGN_TOP).odb FORCE
	@$(STAMP) $@ $(CTS_DIR)/$(DESIGN_TOP).def $(LAYOUT_COMMON) $(ROUTE_IN) --set "tool=$(LAYOUT_VERSION)"

$(ROUTE_DIR)/$(DESIGN_TOP).odb: $(ROUTE_DIR)/inputs.stamp
	$(LATE_CORNERS) PREVIOUS_DIR=$(CTS_DIR) $(call run_layout,flow/route.tcl,$(@D))

route: $(ROUTE_DIR)/$(DESIGN_TOP).odb

# Hold in scan shift is repaired on the routed layout, since the stages time
# the flow's constraints alone.
$(ECO_DIR)/inputs.stamp: $(ROUTE_DIR)/$(DESIGN_TOP).odb FORCE
	@$(STAMP) $@ $(ROUTE_DIR)/$(DESIGN_TOP).def $(LAYOUT_COMMON) $(ECO_IN) --set "tool=$(LAYOUT_VERSION)"

$(ECO_DIR)/$(DESIGN_TOP).odb: $(ECO_DIR)/inputs.stamp
	$(LATE_CORNERS) ECO_SDC=$(ECO_SDC) PREVIOUS_DIR=$(ROUTE_DIR) $(call run_layout,flow/eco.tcl,$(@D))

eco: $(ECO_DIR)/$(DESIGN_TOP).odb

$(FINAL_DIR)/inputs.stamp: $(ECO_DIR)/$(DESIGN_TOP).odb FORCE
	@$(STAMP) $@ $(ECO_DIR)/$(DESIGN_TOP).def $(LAYOUT_COMMON) $(FINAL_IN) --set "tool=$(LAYOUT_VERSION)"

$(FINAL_DIR)/$(DESIGN_TOP).odb: $(FINAL_DIR)/inputs.stamp
	$(LATE_CORNERS) PREVIOUS_DIR=$(ECO_DIR) $(call run_layout,flow/final.tcl,$(@D))

final: $(FINAL_DIR)/$(DESIGN_TOP).odb

# Insertion and skew of every clock in every mode and corner. CLOCK_STAGE=cts
# reads the tree stage with estimated wires; the default reads the final views.
CLOCK_STAGE ?= final
clock-report: $(BUILD)/$(CLOCK_STAGE)/$(DESIGN_TOP).odb
	@for mode in high_rate low_rate scan_shift; do \
	    mkdir -p $(CLOCK_DIR)/$$mode; \
	    LAYOUT_DB=$(BUILD)/$(CLOCK_STAGE)/$(DESIGN_TOP).odb \
	    LAYOUT_SPEF=$(wildcard $(BUILD)/$(CLOCK_STAGE)/$(DESIGN_TOP).spef) \
	    MODE_NAME=$$mode MODE_SDC=constraints/$$mode.sdc $(LATE_CORNERS) \
	    $(call run_layout,scripts/clock_report.tcl,$(CLOCK_DIR)/$$mode) || exit 1; \
	done
	python3 scripts/clock_report.py $(CLOCK_DIR) --out $(CLOCK_DIR)/clock_report.txt

# ===============================================================
# Checks and pictures
# ===============================================================

SCAN_CHAINS := $(if $(wildcard flow/scan_stitch.tcl),16,0)

check-floorplan: $(PLACE_DIR)/$(DESIGN_TOP).odb
	python3 scripts/check_floorplan.py --def $(PLACE_DIR)/$(DESIGN_TOP).def --settings flow/settings.tcl \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(foreach lef,$(SRAM_LEFS),--lef $(lef)) --chains $(SCAN_CHAINS) --pending signoff/pending

picture: doc/layout.png

doc/layout.png: $(FINAL_DIR)/$(DESIGN_TOP).odb scripts/picture.tcl
	DEF=$(FINAL_DIR)/$(DESIGN_TOP).def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit scripts/picture.tcl > $(BUILD)/picture.log 2>&1 \
	    || { tail -20 $(BUILD)/picture.log; exit 1; }

test:
	python3 -m pytest -q tests

# ===============================================================
# Sign-off runs
# ===============================================================

SIGNOFF_QUICK := lock,design,bench

signoff-quick:
	signoff run $(SIGNOFF_CFG) --only $(SIGNOFF_QUICK) --out $(BUILD)/signoff_quick

early: $(PLACE_DIR)/$(DESIGN_TOP).odb
	signoff run $(SIGNOFF_CFG) --early $(PLACE_DIR)/$(DESIGN_TOP).def --out $(BUILD)/signoff_early

# ===============================================================
# Live rate switch simulation
# ===============================================================

SWITCH_SEED ?= 1

switch-sim-rtl:
	python3 scripts/switch_sim.py --rtl $(RTL_LIST) --seed $(SWITCH_SEED)

switch-sim: $(SYNTH_NETLIST)
	python3 scripts/switch_sim.py --netlist $(SYNTH_NETLIST) --seed $(SWITCH_SEED)

# ===============================================================
# Netlist simulations
# ===============================================================

SIM_DIR      := $(BUILD)/netlist_sim
SIM_NETLIST  ?= $(PLACE_DIR)/$(DESIGN_TOP).v
CELL_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SCAN_RUN      = python3 scripts/scan_shift_sim.py run --netlist $(SIM_NETLIST) \
                --chains $(PLACE_DIR)/scan_chains.txt --liberty $(CELL_LIBERTY)
XCHECK_RUN    = python3 scripts/xcheck_sim.py run --netlist $(SIM_NETLIST)

scan-shift: $(PLACE_DIR)/$(DESIGN_TOP).odb
	$(SCAN_RUN) --work $(SIM_DIR)/scan_shift

xcheck: $(PLACE_DIR)/$(DESIGN_TOP).odb
	$(XCHECK_RUN) --work $(SIM_DIR)/xcheck

# Each check must fail on its own bad copy of the netlist.
netlist-sim-bad: $(PLACE_DIR)/$(DESIGN_TOP).odb
	! $(SCAN_RUN) --work $(SIM_DIR)/scan_shift_bad --swap-scan-inputs
	! $(XCHECK_RUN) --work $(SIM_DIR)/xcheck_bad --unreset-output

netlist-benches: $(SYNTH_NETLIST)
	python3 scripts/scan_shift_sim.py generate --netlist $(SYNTH_NETLIST)
	python3 scripts/xcheck_sim.py generate --netlist $(SYNTH_NETLIST)

# ===============================================================
# Landing checks
# ===============================================================

CI_STEPS := signoff-quick place test check-floorplan early switch-sim scan-shift xcheck netlist-sim-bad

# Every step runs, so one failure does not hide the others.
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: step $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(ECO_DIR) $(FINAL_DIR) $(CLOCK_DIR)

FORCE:
