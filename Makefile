# ---------------------------------------------------------------
# Makefile : Ogallala-PBM from RTL to GDS and sign-off
# ---------------------------------------------------------------

DESIGN_TOP   := ogallala_pbm
VC_COUNT     ?= 16
THREADS      ?= 8

BUILD        := build
RTL_LIST     := rtl/files.f
FLOW_SDC     := constraints/flow.sdc
MODES        := high_rate low_rate
SIGNOFF_CFG  := signoff/$(DESIGN_TOP).toml

FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# The platform's view of a macro wins over the kit's.
sram_view     = $(firstword $(wildcard $(PLATFORM_DIR)/lib/$(1)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(1)_slow_1p08V_125C.lib))
SRAM_SLOW_LIBS := $(foreach master,$(SRAM_MASTERS),$(call sram_view,$(master)))
sram_lef       = $(firstword $(wildcard $(PLATFORM_DIR)/lef/$(1).lef $(SRAM_DIR)/lef/$(1).lef))
SRAM_LEFS      := $(foreach master,$(SRAM_MASTERS),$(call sram_lef,$(master)))

export DESIGN_TOP VC_COUNT THREADS RTL_LIST FLOW_SDC FLOW_HOME PDK_ROOT PLATFORM_DIR SRAM_DIR SRAM_SLOW_LIBS

include tools/tools.mk

STAMP := python3 scripts/stamp.py

.DELETE_ON_ERROR:
.PHONY: all base-rtl synth synth-eco rtl-14 synth-14 rtl-13 synth-13 offer-path floorplan place cts route eco final metal-eco clock-report place-timing place-congestion check-floorplan picture early signoff-quick test ci clean FORCE \
        switch-sim-rtl switch-sim scan-shift xcheck netlist-sim-bad netlist-benches

all: place

# ===============================================================
# Synthesis
# ===============================================================

# The layout is built from a copy of rtl/. BASE_PATCH, where given, is
# a list of patches applied to that copy in reverse, newest first, which
# gives the RTL of an earlier release (eco/release_1_5.patch and then
# eco/release_1_4.patch give that of 1.3, the spare-cell drill's base).
BASE_PATCH    ?=
ECO_PATCH_13  := eco/release_1_3.patch
BASE_RTL_DIR  := $(BUILD)/base_rtl
BASE_RTL_LIST := $(BASE_RTL_DIR)/files.f

$(BASE_RTL_DIR)/inputs.stamp: FORCE
	@$(STAMP) $@ --list $(RTL_LIST) $(RTL_LIST) $(BASE_PATCH) --set "patch=$(BASE_PATCH)"

$(BASE_RTL_LIST): $(BASE_RTL_DIR)/inputs.stamp
	rm -rf $(BASE_RTL_DIR)/rtl
	cp -r rtl $(BASE_RTL_DIR)/rtl
	$(foreach patch,$(BASE_PATCH),patch -R -p1 -s -d $(BASE_RTL_DIR) < $(patch) &&) true
	sed 's|^rtl/|$(BASE_RTL_DIR)/rtl/|' $(RTL_LIST) > $@

base-rtl: $(BASE_RTL_LIST)

SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v

$(SYNTH_DIR)/inputs.stamp: $(BASE_RTL_LIST) FORCE
	@$(STAMP) $@ --list $(BASE_RTL_LIST) $(FLOW_SDC) $(SYNTH_SCRIPT) $(SRAM_SLOW_LIBS) \
	    --set "VC_COUNT=$(VC_COUNT)" --set "tool=$(SYNTH_VERSION)"

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.stamp
	RTL_LIST=$(BASE_RTL_LIST) $(call run_synth,$(SYNTH_DIR))

synth: $(SYNTH_NETLIST)

# rtl/ itself is synthesized too, for a layout built from a patched copy:
# the spare-cell drill is held to that netlist.
SYNTH_ECO_DIR     := $(BUILD)/synth_eco
SYNTH_ECO_NETLIST := $(SYNTH_ECO_DIR)/$(DESIGN_TOP).v

$(SYNTH_ECO_DIR)/inputs.stamp: FORCE
	@$(STAMP) $@ --list $(RTL_LIST) $(RTL_LIST) $(FLOW_SDC) $(SYNTH_SCRIPT) $(SRAM_SLOW_LIBS) \
	    --set "VC_COUNT=$(VC_COUNT)" --set "tool=$(SYNTH_VERSION)"

$(SYNTH_ECO_NETLIST): $(SYNTH_ECO_DIR)/inputs.stamp
	$(call run_synth,$(SYNTH_ECO_DIR))

synth-eco: $(SYNTH_ECO_NETLIST)

# The RTL of earlier releases and their syntheses, for the checks that must
# see a later change. Each is rtl/ with the later releases' patches applied
# in reverse, newest first.
RELEASE_15_PATCH := eco/release_1_5.patch
RELEASE_14_PATCH := eco/release_1_4.patch

# $(call earlier_release,NAME,PATCHES)
define earlier_release
RTL_$(1)_DIR      := $$(BUILD)/rtl_$(1)
RTL_$(1)_LIST     := $$(RTL_$(1)_DIR)/files.f
SYNTH_$(1)_DIR    := $$(BUILD)/synth_$(1)
SYNTH_$(1)_NETLIST := $$(SYNTH_$(1)_DIR)/$$(DESIGN_TOP).v

$$(RTL_$(1)_DIR)/inputs.stamp: FORCE
	@$$(STAMP) $$@ --list $$(RTL_LIST) $$(RTL_LIST) $(2)

$$(RTL_$(1)_LIST): $$(RTL_$(1)_DIR)/inputs.stamp
	rm -rf $$(RTL_$(1)_DIR)/rtl
	cp -r rtl $$(RTL_$(1)_DIR)/rtl
	$(foreach patch,$(2),patch -R -p1 -s -d $$(RTL_$(1)_DIR) < $(patch)
	)sed 's|^rtl/|$$(RTL_$(1)_DIR)/rtl/|' $$(RTL_LIST) > $$@

$$(SYNTH_$(1)_DIR)/inputs.stamp: $$(RTL_$(1)_LIST) FORCE
	@$$(STAMP) $$@ --list $$(RTL_$(1)_LIST) $$(FLOW_SDC) $$(SYNTH_SCRIPT) $$(SRAM_SLOW_LIBS) \
	    --set "VC_COUNT=$$(VC_COUNT)" --set "tool=$$(SYNTH_VERSION)"

$$(SYNTH_$(1)_NETLIST): $$(SYNTH_$(1)_DIR)/inputs.stamp
	RTL_LIST=$$(RTL_$(1)_LIST) $$(call run_synth,$$(SYNTH_$(1)_DIR))

rtl-$(1): $$(RTL_$(1)_LIST)
synth-$(1): $$(SYNTH_$(1)_NETLIST)
endef

$(eval $(call earlier_release,14,$(RELEASE_15_PATCH)))
$(eval $(call earlier_release,13,$(RELEASE_15_PATCH) $(RELEASE_14_PATCH)))

# ===============================================================
# Floorplan, pins and power grid
# ===============================================================

FLOORPLAN_DIR := $(BUILD)/floorplan
LAYOUT_COMMON := flow/load.tcl flow/settings.tcl flow/rc.tcl $(FLOW_SDC) $(TOOL_HOOKS)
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
PLACE_IN  := flow/place.tcl flow/steering.tcl flow/spare_cells.tcl scripts/spare_sites.py flow/report.tcl $(wildcard flow/scan_stitch.tcl)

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

# With the spare cells, global routing leaves one or two cells a track over
# at the mouths of the bank pin channels, where placement changes decide
# which (runs 051, 052). Up to two are let through to the detailed router,
# whose check judges them.
ROUTE_CROWDED_ALLOWED ?= 2
export ROUTE_CROWDED_ALLOWED

CTS_DIR   := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
ECO_DIR   := $(BUILD)/eco
FINAL_DIR := $(BUILD)/final
CLOCK_DIR := $(BUILD)/clock
CTS_IN    := flow/cts.tcl flow/cts_procs.tcl flow/cts_gates.tcl flow/report.tcl $(CTS_TOOL_TCL)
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
	@$(STAMP) $@ $(CTS_DIR)/$(DESIGN_TOP).def $(LAYOUT_COMMON) $(ROUTE_IN) --set "tool=$(LAYOUT_VERSION)" \
	    --set "crowded=$(ROUTE_CROWDED_ALLOWED)"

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

# ===============================================================
# Metal-only ECO
# ===============================================================

# The base's final layout is held, and the ECO moves pins between nets of
# its cells and onto spare cells. The new connections are routed with every
# other wire held, the whole layout is checked, and the views are written
# again. Release 1.4 uses it in the spare-cell drill alone.
METAL_ECO_DIR   := $(BUILD)/metal_eco
METAL_ECO_EDITS ?= eco/connections.txt
METAL_ECO_IN    := flow/metal_eco_route.tcl flow/metal_eco.tcl flow/final_gds.py flow/report.tcl \
                   scripts/eco_def.py $(METAL_ECO_EDITS) $(PLAIN_TIMING_TCL)
CELL_LEFS       := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)
ECO_DEF         := python3 scripts/eco_def.py

$(METAL_ECO_DIR)/inputs.stamp: $(FINAL_DIR)/$(DESIGN_TOP).odb FORCE
	@$(STAMP) $@ $(FINAL_DIR)/$(DESIGN_TOP).def $(LAYOUT_COMMON) $(METAL_ECO_IN) --set "tool=$(LAYOUT_VERSION)"

$(METAL_ECO_DIR)/$(DESIGN_TOP).odb: $(METAL_ECO_DIR)/inputs.stamp
	rm -rf $(@D)/reports
	mkdir -p $(@D)/reports
	$(ECO_DEF) patch $(FINAL_DIR)/$(DESIGN_TOP).def --edits $(METAL_ECO_EDITS) $(foreach lef,$(CELL_LEFS),--lef $(lef)) \
	    --output $(@D)/patched.def --scratch $(@D)/scratch.def --routed-list $(@D)/routed_nets.txt > $(@D)/edits.log \
	    || { cat $(@D)/edits.log; exit 1; }
	SCRATCH_DEF=$(@D)/scratch.def ROUTED_NETS=$(@D)/routed_nets.txt $(call run_layout,flow/metal_eco_route.tcl,$(@D))
	$(ECO_DEF) scratch-drc $(@D)/reports/scratch_route_drc.rpt
	$(ECO_DEF) splice $(@D)/patched.def --routed $(@D)/scratch_routed.def --nets $(@D)/routed_nets.txt \
	    $(foreach lef,$(CELL_LEFS),--lef $(lef)) --output $(@D)/spliced.def --joins $(@D)/reports/joins.txt \
	    >> $(@D)/edits.log || { cat $(@D)/edits.log; exit 1; }
	cat $(@D)/edits.log
	$(LATE_CORNERS) ECO_DEF=$(@D)/spliced.def $(call run_layout,flow/metal_eco.tcl,$(@D))
	$(ECO_DEF) compare $(FINAL_DIR)/$(DESIGN_TOP).def $(@D)/$(DESIGN_TOP).def $(foreach lef,$(CELL_LEFS),--lef $(lef)) \
	    --edits $(METAL_ECO_EDITS) > $(@D)/compare.log || { cat $(@D)/compare.log; exit 1; }
	cat $(@D)/compare.log

metal-eco: $(METAL_ECO_DIR)/$(DESIGN_TOP).odb

# ===============================================================
# Spare-cell drill
# ===============================================================

# The drill base is the RTL of 1.3 built with the spare cells of 1.4, in a
# build folder of its own. Its fix of the idle offer is the committed edit
# list, which is checked against the base before the stage runs, and which
# uses spare cells and pin moves alone. The drill stays out of CI.
DRILL_BUILD   ?= $(BUILD)/drill
DRILL_EDITS   := eco/drill_edits.txt
DRILL_MAKE     = $(MAKE) --no-print-directory BUILD=$(DRILL_BUILD) BASE_PATCH="$(RELEASE_15_PATCH) $(RELEASE_14_PATCH)"
DRILL_CFG     := signoff/drill.toml
DRILL_HELD    := -o $(DRILL_BUILD)/final/$(DESIGN_TOP).odb -o $(DRILL_BUILD)/metal_eco/$(DESIGN_TOP).odb

# make -o does not reach a sub-make, so a drill base that must not be built
# again is held with DRILL_HOLD_BASE=1, which each sub-make takes as -o.
DRILL_HOLD_BASE ?=
DRILL_BASE_HELD  = $(if $(DRILL_HOLD_BASE),-o $(DRILL_BUILD)/final/$(DESIGN_TOP).odb)

.PHONY: drill drill-base drill-edits-check drill-eco drill-mask-xor drill-signoff

drill-base:
	$(DRILL_MAKE) $(DRILL_BASE_HELD) final synth-eco

drill-edits-check: drill-base
	python3 scripts/drill_edits.py $(DRILL_BUILD)/final/$(DESIGN_TOP).def --liberty $(CELL_LIBERTY) \
	    --output $(DRILL_BUILD)/drill_edits.txt
	diff $(DRILL_EDITS) $(DRILL_BUILD)/drill_edits.txt

drill-eco: drill-edits-check
	$(DRILL_MAKE) $(DRILL_BASE_HELD) metal-eco METAL_ECO_EDITS=$(DRILL_EDITS)
	python3 scripts/drill_edits.py $(DRILL_BUILD)/metal_eco/$(DESIGN_TOP).def --liberty $(CELL_LIBERTY) --scan-only

drill-mask-xor:
	$(DRILL_MAKE) $(DRILL_HELD) mask-xor

# Frozen against the drill base's final DEF, and equiv and rtl against the
# synthesis of rtl/, the RTL of 1.4.
drill-signoff:
	signoff run $(DRILL_CFG) -D layout=$(DRILL_BUILD)/metal_eco -D base=$(DRILL_BUILD)/final \
	    -D synth=$(DRILL_BUILD)/synth_eco --only frozen,equiv,rtl --out $(DRILL_BUILD)/signoff 2>&1 \
	    | tee $(DRILL_BUILD)/signoff.log
	tail -1 $(DRILL_BUILD)/signoff.log | grep -q "SIGNOFF PARTIAL"
	! grep -q "^FAIL" $(DRILL_BUILD)/signoff.log

DRILL_STEPS := drill-eco drill-mask-xor drill-signoff

drill:
	@passed=0; failed=0; \
	for step in $(DRILL_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "drill: step $$step failed"; fi; \
	done; \
	echo "drill: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Insertion and skew of every clock in every mode and corner, one session
# each, from the final stage's SPEF of that corner. CLOCK_STAGE=cts reads the
# tree stage with placement estimates instead.
CLOCK_STAGE ?= final
CLOCK_SPEF   = $(if $(filter cts,$(CLOCK_STAGE)),placement,$(BUILD)/$(CLOCK_STAGE)/$(DESIGN_TOP)_$$corner.spef)
clock-report: $(BUILD)/$(CLOCK_STAGE)/$(DESIGN_TOP).odb
	@for mode in high_rate low_rate scan_shift; do for corner in slow fast; do \
	    mkdir -p $(CLOCK_DIR)/$$mode/$$corner; \
	    LAYOUT_DB=$(BUILD)/$(CLOCK_STAGE)/$(DESIGN_TOP).odb LAYOUT_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$$corner \
	    MODE_NAME=$$mode MODE_SDC=constraints/$$mode.sdc \
	    $(call run_layout,scripts/clock_report.tcl,$(CLOCK_DIR)/$$mode/$$corner) || exit 1; \
	done; done
	python3 scripts/clock_report.py $(CLOCK_DIR) $(if $(filter cts,$(CLOCK_STAGE)),--estimates) \
	    --out $(CLOCK_DIR)/clock_report.txt

# Slack of the paths from the VC tables' ready flags into the readers and,
# through the offer, into the builders, in every mode and corner, one
# session each. OFFER_STAGE=place reads the placement with estimates.
OFFER_STAGE ?= final
OFFER_DIR    = $(BUILD)/offer_path/$(OFFER_STAGE)
OFFER_SPEF   = $(if $(filter place,$(OFFER_STAGE)),placement,$(BUILD)/$(OFFER_STAGE)/$(DESIGN_TOP)_$$corner.spef)
offer-path: $(BUILD)/$(OFFER_STAGE)/$(DESIGN_TOP).odb
	@for mode in high_rate low_rate scan_shift; do for corner in slow fast; do \
	    mkdir -p $(OFFER_DIR)/$$mode/$$corner; \
	    LAYOUT_DB=$(BUILD)/$(OFFER_STAGE)/$(DESIGN_TOP).odb LAYOUT_SPEF=$(OFFER_SPEF) CLOCK_CORNER=$$corner \
	    MODE_NAME=$$mode MODE_SDC=constraints/$$mode.sdc \
	    $(call run_layout,scripts/offer_path.tcl,$(OFFER_DIR)/$$mode/$$corner) || exit 1; \
	done; done
	python3 scripts/offer_path.py $(OFFER_DIR) --modes high_rate low_rate scan_shift --out $(OFFER_DIR)/offer_path.txt

# ===============================================================
# Checks and pictures
# ===============================================================

# Spare cells of the final layout, held to their placement and to the plan.
# The failing case is a copy with one spare cell moved by one site and not
# fixed.
SPARE_DEF       ?= $(HANDOFF_DIR)/$(DESIGN_TOP).def
SPARE_REFERENCE ?= $(PLACE_DIR)/$(DESIGN_TOP).def
SPARE_BAD_DIR   := $(BUILD)/spare_report_bad
SPARE_REPORT     = python3 scripts/spare_report.py --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
                   --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach lef,$(SRAM_LEFS),--lef $(lef))

.PHONY: spare-report spare-report-bad
spare-report: $(HANDOFF_LAYOUT)
	$(SPARE_REPORT) --def $(SPARE_DEF) --reference $(SPARE_REFERENCE) --routed

spare-report-bad: $(HANDOFF_LAYOUT)
	mkdir -p $(SPARE_BAD_DIR)
	python3 tests/spares/bad_copy.py $(SPARE_DEF) --out $(SPARE_BAD_DIR)/moved.def
	@! $(SPARE_REPORT) --def $(SPARE_BAD_DIR)/moved.def --reference $(SPARE_REFERENCE) --routed \
	    > $(SPARE_BAD_DIR)/moved.log 2>&1 || { echo "spare-report-bad: the moved spare cell passed"; exit 1; }
	@grep "FAIL: spare_00_nand2_0" $(SPARE_BAD_DIR)/moved.log
	rm -f $(SPARE_BAD_DIR)/moved.def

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

SIGNOFF_QUICK := lock,design,bench,coverage,mutants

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

netlist-benches: $(SYNTH_NETLIST) $(HANDOFF_LAYOUT)
	python3 scripts/scan_shift_sim.py generate --netlist $(SYNTH_NETLIST)
	python3 scripts/xcheck_sim.py generate --netlist $(SYNTH_NETLIST)
	python3 scripts/capture_sim.py generate --netlist $(HANDOFF_DIR)/$(DESIGN_TOP).v

# ===============================================================
# Landing checks
# ===============================================================

CI_STEPS := signoff-quick place test check-floorplan early switch-sim scan-shift xcheck netlist-sim-bad \
            directed-tests directed-tests-14 directed-tests-13 macro-inputs-synth macro-inputs-14 \
            final route-check clock-report check-floorplan-final offer-path \
            directed-netlist directed-netlist-13 macro-inputs macro-inputs-bad spare-report spare-report-bad equivalence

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
	rm -rf $(BASE_RTL_DIR) $(SYNTH_DIR) $(SYNTH_ECO_DIR) $(RTL_14_DIR) $(SYNTH_14_DIR) $(RTL_13_DIR) $(SYNTH_13_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(ECO_DIR) \
	    $(FINAL_DIR) $(METAL_ECO_DIR) $(CLOCK_DIR)

FORCE:

# ===============================================================
# Hand-off views
# ===============================================================

.PHONY: views route-check check-floorplan-final xcheck-final scan-shift-final switch-sim-final equivalence signoff-run signoff-drc-extra signoff-record signoff

# The hand-off reads the final layout. HANDOFF_DIR and HANDOFF_ROUTE_DIR
# can name another routed layout with the same files and reports.
HANDOFF_DIR       ?= $(FINAL_DIR)
HANDOFF_ROUTE_DIR ?= $(ECO_DIR)
HANDOFF_LAYOUT    := $(HANDOFF_DIR)/$(DESIGN_TOP).odb

VIEWS_DIR    ?= $(BUILD)/views
VIEW_LEF     := $(VIEWS_DIR)/$(DESIGN_TOP).lef
VIEW_MODES   := high_rate low_rate scan_shift
VIEW_CORNERS := slow_1p08V_125C fast_1p32V_m40C
view_sdc      = $(VIEWS_DIR)/$(DESIGN_TOP)_$(1).sdc

# Files handed over, as name:path. Each mode's SDC is written out from the
# final layout, so that it reads no file of its own.
HANDOFF_FILES = gds:$(HANDOFF_DIR)/$(DESIGN_TOP).gds netlist:$(HANDOFF_DIR)/$(DESIGN_TOP).v \
                $(foreach corner,slow fast,sdf_$(corner):$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).sdf \
                    spef_$(corner):$(HANDOFF_DIR)/$(DESIGN_TOP)_$(corner).spef) lef:$(VIEW_LEF) \
                $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
                    liberty_$(mode)_$(corner):$(VIEWS_DIR)/$(DESIGN_TOP)_$(mode)_$(corner).lib)) \
                $(foreach mode,$(VIEW_MODES),sdc_$(mode):$(call view_sdc,$(mode)))

# The models are timed from copies of the mode constraints without
# set_driving_cell, since a driving cell would hold the port transitions
# that the model steps through. Each mode and corner has a session of its
# own, and so has each mode's hand-off SDC.
views: $(HANDOFF_LAYOUT)
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/sdc
	for file in constraints/*.sdc; do sed '/^[[:space:]]*set_driving_cell/d' $$file > $(VIEWS_DIR)/sdc/$$(basename $$file); done
	! grep -n set_driving_cell $(VIEWS_DIR)/sdc/*.sdc
	@for mode in $(VIEW_MODES); do for corner in slow fast; do \
	    lef=$$([ $$mode/$$corner = $(firstword $(VIEW_MODES))/slow ] && echo $(VIEW_LEF)); \
	    mkdir -p $(VIEWS_DIR)/$$mode/$$corner; \
	    LAYOUT_DIR=$(HANDOFF_DIR) VIEW_DIR=$(VIEWS_DIR) VIEW_MODE=$$mode VIEW_CORNER=$$corner \
	    VIEW_SDC=$(VIEWS_DIR)/sdc/$$mode.sdc ABSTRACT_LEF=$$lef \
	    $(call run_layout,flow/views.tcl,$(VIEWS_DIR)/$$mode/$$corner) || exit 1; \
	    echo "views: $$mode $$corner in $$(cat $(VIEWS_DIR)/$$mode/$$corner/seconds) s"; \
	done; done
	@for mode in $(VIEW_MODES); do \
	    mkdir -p $(VIEWS_DIR)/$$mode/sdc; \
	    LAYOUT_DIR=$(HANDOFF_DIR) MODE_SDC=constraints/$$mode.sdc HANDOFF_SDC=$(call view_sdc,$$mode) \
	    $(call run_layout,scripts/handoff_sdc.tcl,$(VIEWS_DIR)/$$mode/sdc) || exit 1; \
	    tail -1 $(VIEWS_DIR)/$$mode/sdc/handoff_sdc.log; \
	done
	@printf '%-36s %-64s %s\n' name path sha256 > $(VIEWS_DIR)/manifest.tmp
	@for entry in $(HANDOFF_FILES); do \
	    name=$${entry%%:*}; file=$${entry#*:}; \
	    test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; \
	    printf '%-36s %-64s %s\n' $$name $$file $$(sha256sum $$file | cut -d' ' -f1) >> $(VIEWS_DIR)/manifest.tmp; \
	done
	mv $(VIEWS_DIR)/manifest.tmp $(VIEWS_DIR)/manifest.txt
	cat $(VIEWS_DIR)/manifest.txt

# ===============================================================
# View read-back
# ===============================================================

.PHONY: lef-readback sdc-readback model-check views-readback views-readback-bad

READBACK_DIR      ?= $(BUILD)/views_readback
READBACK_LEF      ?= $(VIEW_LEF)
READBACK_DEF      ?= $(HANDOFF_DIR)/$(DESIGN_TOP).def
HANDOFF_NETLIST   := $(HANDOFF_DIR)/$(DESIGN_TOP).v
HANDOFF_SPEF_SLOW := $(HANDOFF_DIR)/$(DESIGN_TOP)_slow.spef
SLOW_LIBERTY      := $(CELL_LIBERTY) $(SRAM_SLOW_LIBS)

# The DEF is held to the settings only when it is the current layout's.
READBACK_SETTINGS ?= $(if $(filter $(FINAL_DIR),$(HANDOFF_DIR)),flow/settings.tcl)

# The abstract is read with the technology LEF alone, and held to the DEF.
lef-readback:
	mkdir -p $(READBACK_DIR)/lef
	TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef ABSTRACT_LEF=$(READBACK_LEF) \
	    $(call run_layout,scripts/lef_readback.tcl,$(READBACK_DIR)/lef)
	python3 scripts/lef_readback.py --listing $(READBACK_DIR)/lef/abstract.txt --def $(READBACK_DEF) \
	    $(if $(READBACK_SETTINGS),--settings $(READBACK_SETTINGS)) $(if $(READBACK_CLOCK_Y),--clock-entry-y $(READBACK_CLOCK_Y))

# Each mode's hand-off SDC is read with the final netlist and the slow
# Liberty files alone, and each file that the session opens is traced.
# The source constraints are read the same way for comparison.
# $(call sdc_session,FORM,SDC,FOLDER)
sdc_session = mkdir -p $(3)/$$mode/$(1); \
              mode=$$mode DESIGN_TOP=$(DESIGN_TOP) NETLIST=$(HANDOFF_NETLIST) SPEF_FILE=$(HANDOFF_SPEF_SLOW) \
              LIBERTY_FILES="$(SLOW_LIBERTY)" SDC_FORM=$(1) SDC_FILE=$(2) \
              strace -f -qq -e trace=open,openat -o $(3)/$$mode/$(1)/files.txt \
              sh -c '$(call run_layout,scripts/sdc_readback.tcl,$(3)/$$mode/$(1))'
SDC_HANDOFF_FILES = $(foreach file,$(HANDOFF_NETLIST) $(HANDOFF_SPEF_SLOW) $(SLOW_LIBERTY),--handoff $(file))

sdc-readback:
	@for mode in $(VIEW_MODES); do \
	    $(call sdc_session,delivered,$(call view_sdc,$$mode),$(READBACK_DIR)/sdc) || exit 1; \
	    $(call sdc_session,source,constraints/$$mode.sdc,$(READBACK_DIR)/sdc) || exit 1; \
	done
	python3 scripts/sdc_readback.py $(READBACK_DIR)/sdc --modes $(VIEW_MODES) $(SDC_HANDOFF_FILES)

# Port arcs of each model against the routed block. The routed and the
# model session of a mode and corner run side by side, at four threads
# each, and a session that stops is counted by the judge as a failure.
MODEL_CHECK = LAYOUT_DIR=$(HANDOFF_DIR) NETLIST=$(HANDOFF_NETLIST) VIEW_DIR=$(VIEWS_DIR) \
              VIEW_MODE=$$mode VIEW_CORNER=$$corner MODE_SDC=constraints/$$mode.sdc

# $(call model_sessions,FOLDER,MODEL_LIB)
model_sessions = pids=; \
    for form in routed model; do \
        dir=$(1)/$$mode/$$corner/$$form; rm -rf $$dir; mkdir -p $$dir; \
        ( $(MODEL_CHECK) MODEL_FORM=$$form MODEL_LIB=$(2) $(call run_layout,scripts/model_check.tcl,$$dir) ) & \
        pids="$$pids $$!"; \
    done; \
    for pid in $$pids; do wait $$pid || failed=$$((failed + 1)); done

model-check views-readback-bad: THREADS = 4

model-check:
	@failed=0; \
	for mode in $(VIEW_MODES); do for corner in slow fast; do \
	    $(call model_sessions,$(READBACK_DIR)/model,); \
	    echo "model-check: $$mode $$corner in $$(cat $(READBACK_DIR)/model/$$mode/$$corner/routed/seconds) s routed," \
	         "$$(cat $(READBACK_DIR)/model/$$mode/$$corner/model/seconds) s model"; \
	done; done; \
	python3 scripts/model_check.py $(READBACK_DIR)/model --pending signoff/pending --sessions-failed $$failed \
	    --expect $(foreach mode,$(VIEW_MODES),$(mode)/slow $(mode)/fast) --out $(READBACK_DIR)/model_check.txt

# Every read-back runs, so one failure does not hide another.
views-readback:
	@failed=0; \
	for step in lef-readback sdc-readback model-check pin-access; do \
	    echo "=== $$step"; \
	    $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "views-readback: $$step failed"; }; \
	done; \
	test $$failed -eq 0

# Each read-back must fail on its own bad input: the abstracts in
# tests/cases/lef_readback, a mode's source constraints in place of the
# hand-off SDC, the slow model timed against the fast corner, and a copy of
# a model with the clock to output of one port moved by 50 ps. The SDC
# writer must refuse a case analysis whose reason is taken out.
BAD_DIR       := $(READBACK_DIR)/bad
SHIFTED_PIN   := s_axis_tready
SHIFTED_CLOCK := clk_mem
views-readback-bad:
	@mkdir -p $(BAD_DIR)/constraints $(BAD_DIR)/writer
	@sed '/^# In operation test_mode/,/^# its functional clock/d' constraints/high_rate.sdc > $(BAD_DIR)/constraints/high_rate.sdc
	@cp constraints/$(DESIGN_TOP).sdc $(BAD_DIR)/constraints/
	@! ( LAYOUT_DIR=$(HANDOFF_DIR) MODE_SDC=$(BAD_DIR)/constraints/high_rate.sdc HANDOFF_SDC=$(BAD_DIR)/writer/high_rate.sdc \
	    $(call run_layout,scripts/handoff_sdc.tcl,$(BAD_DIR)/writer) ) > /dev/null \
	    || { echo "views-readback-bad: the SDC writer took a case analysis without its reason"; exit 1; }
	@grep -h "has no reason above it" $(BAD_DIR)/writer/handoff_sdc.log
	@for lef in tests/cases/lef_readback/bad_*.lef; do \
	    case=$$(basename $$lef .lef); \
	    ! $(MAKE) --no-print-directory lef-readback READBACK_DIR=$(BAD_DIR)/$$case READBACK_LEF=$$lef \
	        READBACK_DEF=tests/cases/lef_readback/block.def READBACK_SETTINGS= READBACK_CLOCK_Y=100 \
	        > $(BAD_DIR)/$$case.log 2>&1 || { echo "views-readback-bad: $$case passed"; exit 1; }; \
	    grep "^FAIL" $(BAD_DIR)/$$case.log | head -3; \
	done
	@mode=high_rate; \
	$(call sdc_session,delivered,constraints/$$mode.sdc,$(BAD_DIR)/sdc) || exit 1; \
	$(call sdc_session,source,constraints/$$mode.sdc,$(BAD_DIR)/sdc) || exit 1; \
	! python3 scripts/sdc_readback.py $(BAD_DIR)/sdc --modes $$mode $(SDC_HANDOFF_FILES) \
	    > $(BAD_DIR)/sdc.log 2>&1 || { echo "views-readback-bad: the source SDC passed as a hand-off SDC"; exit 1; }; \
	grep "^FAIL" $(BAD_DIR)/sdc.log | head -3
	@mode=high_rate; corner=fast; failed=0; \
	$(call model_sessions,$(BAD_DIR)/model,$(VIEWS_DIR)/$(DESIGN_TOP)_$${mode}_slow_1p08V_125C.lib); \
	! python3 scripts/model_check.py $(BAD_DIR)/model --sessions-failed $$failed > $(BAD_DIR)/model.log 2>&1 \
	    || { echo "views-readback-bad: the slow model passed at the fast corner"; exit 1; }; \
	grep "^FAIL" $(BAD_DIR)/model.log | head -3
	@mode=high_rate; corner=slow; failed=0; shifted=$(BAD_DIR)/shifted/$(DESIGN_TOP)_$${mode}_slow_1p08V_125C.lib; \
	mkdir -p $(BAD_DIR)/shifted; \
	python3 scripts/shift_arc.py $(VIEWS_DIR)/$(DESIGN_TOP)_$${mode}_slow_1p08V_125C.lib $$shifted \
	    --pin $(SHIFTED_PIN) --related-pin $(SHIFTED_CLOCK) --timing-type rising_edge --shift 0.050 || exit 1; \
	$(call model_sessions,$(BAD_DIR)/model_shifted,$$shifted); \
	! python3 scripts/model_check.py $(BAD_DIR)/model_shifted --sessions-failed $$failed \
	    --out $(BAD_DIR)/model_shifted.txt > $(BAD_DIR)/model_shifted.log 2>&1 \
	    || { echo "views-readback-bad: the model with $(SHIFTED_PIN) moved by 50 ps passed"; exit 1; }; \
	grep "^FAIL.* clock_to_output_m.. $(SHIFTED_PIN) $(SHIFTED_CLOCK) " $(BAD_DIR)/model_shifted.txt \
	    || { echo "views-readback-bad: no failure names the moved arc of $(SHIFTED_PIN)"; exit 1; }

# ===============================================================
# Pin access
# ===============================================================

.PHONY: pin-access pin-access-bad

PIN_ACCESS_DIR     ?= $(BUILD)/pin_access
PIN_ACCESS_LEF     ?= $(VIEW_LEF)
PIN_ACCESS_CASE    := tests/cases/pin_access
PIN_ACCESS_BAD_DIR ?= $(PIN_ACCESS_DIR)_bad
PIN_ACCESS_BAD_PIN ?= cfg_irq

# The abstract is placed in a small chip with a buffer outside each signal
# pin, and the router must reach every pin without a violation.
pin-access:
	mkdir -p $(PIN_ACCESS_DIR)
	rm -f $(PIN_ACCESS_DIR)/reports/pins.txt $(PIN_ACCESS_DIR)/reports/route_drc.rpt
	ABSTRACT_LEF=$(PIN_ACCESS_LEF) PIN_ACCESS_FLOORPLAN=$(PIN_ACCESS_CASE)/floorplan.tcl \
	    $(call run_layout,scripts/pin_access.tcl,$(PIN_ACCESS_DIR))
	python3 scripts/pin_access.py judge --lef $(PIN_ACCESS_LEF) --pins $(PIN_ACCESS_DIR)/reports/pins.txt \
	    --drc $(PIN_ACCESS_DIR)/reports/route_drc.rpt
	@echo "pin-access: layout session of $$(cat $(PIN_ACCESS_DIR)/seconds) s"

# The trial must fail on a copy of the abstract with one pin obstructed,
# and name that pin.
pin-access-bad:
	mkdir -p $(PIN_ACCESS_BAD_DIR)
	python3 scripts/pin_access.py close --lef $(PIN_ACCESS_LEF) --pin $(PIN_ACCESS_BAD_PIN) \
	    --out $(PIN_ACCESS_BAD_DIR)/closed.lef
	@! $(MAKE) --no-print-directory pin-access PIN_ACCESS_DIR=$(PIN_ACCESS_BAD_DIR)/route \
	    PIN_ACCESS_LEF=$(PIN_ACCESS_BAD_DIR)/closed.lef > $(PIN_ACCESS_BAD_DIR)/pin_access.log 2>&1 \
	    || { echo "pin-access-bad: the abstract with $(PIN_ACCESS_BAD_PIN) obstructed passed"; exit 1; }
	@grep -E "^(FAIL|pin_access:)" $(PIN_ACCESS_BAD_DIR)/pin_access.log | head -4
	@grep -qF "FAIL pin_access: pin $(PIN_ACCESS_BAD_PIN):" $(PIN_ACCESS_BAD_DIR)/pin_access.log \
	    || { echo "pin-access-bad: no failure names $(PIN_ACCESS_BAD_PIN)"; exit 1; }

# ===============================================================
# Abstract compare
# ===============================================================

.PHONY: abstract-compare abstract-compare-bad

# Release 1.4 keeps the outline and every pin shape of release 1.3. The
# reference is the listing of the abstract of 1.3, written by
#   python3 scripts/abstract_compare.py listing LEF --release 1.3 --out FILE
# from a build of that release, so no build of 1.3 is needed here.
COMPARE_LEF       ?= $(VIEW_LEF)
COMPARE_REFERENCE ?= tests/abstract/release_1_3_pins.txt
COMPARE_BAD_DIR   ?= $(BUILD)/abstract_compare_bad
COMPARE_BAD_PIN   ?= s_axis_tready
ABSTRACT_COMPARE   = python3 scripts/abstract_compare.py compare --reference $(COMPARE_REFERENCE)

abstract-compare:
	$(ABSTRACT_COMPARE) --abstract $(COMPARE_LEF)

# A copy of the abstract with one pin moved by one pin pitch (2 um) must end
# with a difference (exit 1, not 2) that names the pin.
abstract-compare-bad:
	mkdir -p $(COMPARE_BAD_DIR)
	python3 tests/abstract/bad_copy.py --lef $(COMPARE_LEF) --pin $(COMPARE_BAD_PIN) --dy 2.0 \
	    --out $(COMPARE_BAD_DIR)/moved_pin.lef
	@status=0; $(ABSTRACT_COMPARE) --abstract $(COMPARE_BAD_DIR)/moved_pin.lef > $(COMPARE_BAD_DIR)/moved_pin.txt \
	    || status=$$?; \
	cat $(COMPARE_BAD_DIR)/moved_pin.txt; \
	test $$status -eq 1 || { echo "abstract-compare-bad: the compare ended with $$status, not 1"; exit 1; }; \
	grep -q "^difference: pin $(COMPARE_BAD_PIN): " $(COMPARE_BAD_DIR)/moved_pin.txt \
	    || { echo "abstract-compare-bad: no difference names $(COMPARE_BAD_PIN)"; exit 1; }

# ===============================================================
# Route check
# ===============================================================

ROUTE_CHECK_DIR ?= $(BUILD)/route_check

# Router DRC and antennas come from the last routing (the ECO stage),
# plain table slack from the final stage, and open nets and supply pins
# from a session on the final layout.
route-check: $(HANDOFF_LAYOUT)
	mkdir -p $(ROUTE_CHECK_DIR)
	rm -f $(ROUTE_CHECK_DIR)/connectivity.txt
	LAYOUT_DB=$(HANDOFF_LAYOUT) $(call run_layout,scripts/route_reports.tcl,$(ROUTE_CHECK_DIR))
	python3 scripts/route_check.py \
	    --drc $(HANDOFF_ROUTE_DIR)/reports/route_drc.rpt --antenna $(HANDOFF_ROUTE_DIR)/reports/antenna.rpt \
	    --slack $(HANDOFF_DIR)/reports/clock_slack_plain.txt --connectivity $(ROUTE_CHECK_DIR)/connectivity.txt \
	    --pending signoff/pending $(if $(wildcard $(HANDOFF_ROUTE_DIR)/reports/joins.txt),--joins $(HANDOFF_ROUTE_DIR)/reports/joins.txt)

# ===============================================================
# Equivalence
# ===============================================================

EQUIV_DIR     ?= $(BUILD)/equivalence
EQUIV_NETLIST ?= $(HANDOFF_DIR)/$(DESIGN_TOP).v
EQUIV_HINTS   ?= $(wildcard $(SYNTH_DIR)/stages)
EQUIV_RTL     := $(shell sed -e 's|//.*||' -e 's|\#.*||' $(RTL_LIST))

# Functional mode only: the scan enable is held low and the scan outputs
# are taken off the RTL and a copy of the netlist. In that copy each clock
# gate copy of the tree stage is merged back into its gate, once its
# enables and clock are seen to come from the gate's own sources.
EQUIV_CLOCKS  := clk_mem clk_cfg clk_hr clk_lr clk_scan
EQUIV_HELD    := scan_en=0
EQUIV_DROPPED := scan_out

# The reference takes the RTL's own VC_COUNT, which is 16.
equivalence: $(HANDOFF_LAYOUT)
	test "$(VC_COUNT)" = 16 || { echo "equivalence: the reference is elaborated at VC_COUNT 16, not $(VC_COUNT)"; exit 1; }
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	python3 scripts/drop_ports.py $(EQUIV_NETLIST) --top $(DESIGN_TOP) $(foreach port,$(EQUIV_DROPPED),--port $(port)) \
	    --out $(EQUIV_DIR)/ports.v
	python3 scripts/merge_gate_copies.py $(EQUIV_DIR)/ports.v --out $(EQUIV_DIR)/in/net.v
	$(if $(EQUIV_HINTS),cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/stages)
	$(call equiv_reference,$(EQUIV_RTL),$(EQUIV_DROPPED),$(EQUIV_DIR))
	$(call run_equiv,$(EQUIV_DIR),$(EQUIV_CLOCKS),$(EQUIV_HELD),$(if $(EQUIV_HINTS),in/stages))
	@echo "equivalence: $(EQUIV_NETLIST) against the RTL in $$(cat $(EQUIV_DIR)/seconds) s"

# ===============================================================
# Mask XOR
# ===============================================================

.PHONY: mask-xor mask-xor-bad

# The base's GDS and the ECO's are compared layer by layer. Every layer
# outside MASK_XOR_ALLOW, the layers that the ECO's edits need, must show no
# difference.
MASK_XOR_DIR   ?= $(BUILD)/mask_xor
BASE_GDS       ?= $(FINAL_DIR)/$(DESIGN_TOP).gds
ECO_GDS        ?= $(METAL_ECO_DIR)/$(DESIGN_TOP).gds
MASK_XOR_ALLOW ?= Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
MASK_XOR_CELL  ?= sg13g2_inv_1
PYTHON_EXE     ?= python3
MASK_XOR        = timeout 1800 $(PYTHON_EXE) scripts/mask_xor.py --top $(DESIGN_TOP) $(addprefix --allow ,$(MASK_XOR_ALLOW))

mask-xor: $(METAL_ECO_DIR)/$(DESIGN_TOP).odb
	mkdir -p $(MASK_XOR_DIR)
	$(MASK_XOR) --base $(BASE_GDS) --changed $(ECO_GDS) --out $(MASK_XOR_DIR)/mask_xor.txt

# A copy of the base with one cell moved by one site must fail on Activ.
# Exit code 2 (no verdict) or a timeout does not count as the expected failure.
mask-xor-bad: $(FINAL_DIR)/$(DESIGN_TOP).odb
	mkdir -p $(MASK_XOR_DIR)/bad
	$(PYTHON_EXE) tests/mask_xor/bad_copy.py --base $(BASE_GDS) --top $(DESIGN_TOP) \
	    --move-cell $(MASK_XOR_CELL) --out $(MASK_XOR_DIR)/bad/moved_cell.gds
	@$(MASK_XOR) --base $(BASE_GDS) --changed $(MASK_XOR_DIR)/bad/moved_cell.gds \
	    --out $(MASK_XOR_DIR)/bad/moved_cell.txt > $(MASK_XOR_DIR)/bad/moved_cell.log 2>&1; \
	    test $$? -eq 1 || { echo "mask-xor-bad: the copy with $(MASK_XOR_CELL) moved by one site was not failed"; \
	    cat $(MASK_XOR_DIR)/bad/moved_cell.log; exit 1; }
	@grep -E " FAIL$$|^FAIL" $(MASK_XOR_DIR)/bad/moved_cell.txt
	@grep -qE "^Activ .* FAIL$$" $(MASK_XOR_DIR)/bad/moved_cell.txt \
	    || { echo "mask-xor-bad: Activ is not listed as changed"; exit 1; }
	rm -f $(MASK_XOR_DIR)/bad/moved_cell.gds

# ===============================================================
# Capture test of the clock gate enables
# ===============================================================

.PHONY: capture-test capture-test-bad

# Scan test of the final netlist: load the chains, one capture cycle with
# test_mode high and scan_en low, unload. Each enable fault of every gate,
# held at 0 and at 1, must change an unload or be listed with its reason in
# tests/capture/listed_faults.txt. Spare clock gates with their output open
# are counted and set aside, and spare flops stand in no chain.
CAPTURE_NETLIST      ?= $(HANDOFF_DIR)/$(DESIGN_TOP).v
CAPTURE_CHAINS       ?= $(PLACE_DIR)/scan_chains.txt
CAPTURE_JOBS         ?= 3
CAPTURE_RUN           = python3 scripts/capture_sim.py run --chains $(CAPTURE_CHAINS) --liberty $(CELL_LIBERTY) \
                        --jobs $(CAPTURE_JOBS)

capture-test: $(HANDOFF_LAYOUT)
	$(CAPTURE_RUN) --netlist $(CAPTURE_NETLIST) --work $(BUILD)/capture_test

# A copy of the final netlist whose clock gates take test_mode or scan_en
# as their test enable, as release 1.2 did, holds every gate open in
# capture, so the test must detect no enable fault there.
CAPTURE_BAD_DIR     ?= $(BUILD)/capture_test_bad
CAPTURE_BAD_NETLIST := $(CAPTURE_BAD_DIR)/test_mode_enable.v

capture-test-bad: $(HANDOFF_LAYOUT)
	mkdir -p $(CAPTURE_BAD_DIR)
	python3 tests/capture/bad_copy.py --netlist $(CAPTURE_NETLIST) --liberty $(CELL_LIBERTY) \
	    --out $(CAPTURE_BAD_NETLIST)
	$(CAPTURE_RUN) --netlist $(CAPTURE_BAD_NETLIST) --work $(CAPTURE_BAD_DIR) --expect-none

# ===============================================================
# Directed tests
# ===============================================================

.PHONY: directed-tests directed-tests-14 directed-tests-13 directed-netlist directed-netlist-13 bench-runs

# Known failing cases, as TEST=STEP,STEP with the steps that must fail. The
# RTL of release 1.3 fails the idle offer (erratum E1), which 1.4 mends, and
# the RTLs of 1.3 and 1.4 fail the service order, which 1.5 mends. On those
# RTLs a re-enabled pass resumes where it stopped, so the keep steps of the
# dropped write-back bench reach no drop in their sweep.
SERVICE_ORDER_STEPS       := A_two_files,A_six_files,B_stall_2500,B_stall_4000,C_after_61,C_after_16,C_four_streams
DROP_STEPS_BEFORE_15      := keep_streams_0_1,keep_streams_2_3
DIRECTED_KNOWN_FAILING    ?=
DIRECTED_KNOWN_FAILING_14 ?= service_order=$(SERVICE_ORDER_STEPS) writeback_drop=$(DROP_STEPS_BEFORE_15)
DIRECTED_KNOWN_FAILING_13 ?= idle_offer=d+1,d+2 service_order=$(SERVICE_ORDER_STEPS) writeback_drop=$(DROP_STEPS_BEFORE_15)
DIRECTED_DIR              := $(BUILD)/directed

directed-tests:
	python3 scripts/directed_sim.py --rtl $(RTL_LIST) --out $(DIRECTED_DIR)/rtl --jobs 2 \
	    $(foreach case,$(DIRECTED_KNOWN_FAILING),--known-failing $(case))

# Named runs of the top-level testbench in the simulator, for the planted
# faults whose failure the testbench must report.
BENCH_RUNS ?= mixed
BENCH_RUN_DIR := $(BUILD)/bench_run
BENCH_COMMA   := ,

bench-runs:
	python3 scripts/bench_run.py --rtl $(RTL_LIST) --out $(BENCH_RUN_DIR) $(foreach run,$(subst $(BENCH_COMMA), ,$(BENCH_RUNS)),--run $(run))

directed-tests-14: $(RTL_14_LIST)
	python3 scripts/directed_sim.py --rtl $(RTL_14_LIST) --out $(DIRECTED_DIR)/rtl_14 --jobs 2 \
	    $(foreach case,$(DIRECTED_KNOWN_FAILING_14),--known-failing $(case))

directed-tests-13: $(RTL_13_LIST)
	python3 scripts/directed_sim.py --rtl $(RTL_13_LIST) --out $(DIRECTED_DIR)/rtl_13 --jobs 2 \
	    $(foreach case,$(DIRECTED_KNOWN_FAILING_13),--known-failing $(case))

# The idle offer bench reads the builder's state register, the reader's
# frame_idle register and the VC tables' full-block counts by instance name,
# so the final netlist has its own run. The synthesis of the RTL of 1.3 must
# fail it in the steps of erratum E1.
DIRECTED_NETLIST ?= $(HANDOFF_DIR)/$(DESIGN_TOP).v

directed-netlist: $(HANDOFF_LAYOUT)
	python3 scripts/directed_sim.py --netlist $(DIRECTED_NETLIST) --out $(DIRECTED_DIR)/netlist

directed-netlist-13: $(SYNTH_13_NETLIST)
	python3 scripts/directed_sim.py --netlist $(SYNTH_13_NETLIST) --out $(DIRECTED_DIR)/netlist_13 \
	    --known-failing idle_offer=d+1,d+2

# ===============================================================
# Descriptor macro inputs
# ===============================================================

.PHONY: macro-inputs macro-inputs-14 macro-inputs-bad macro-inputs-synth

# Every input of the descriptor macro must come from a constant or from a
# register without an asynchronous clear, so that a reset never reaches it
# part-way. The synthesis of the RTL of 1.4, whose macro inputs come
# through logic from cleared registers, and a copy of the final netlist with
# one address pin on a gate must fail (exit 1). Exit 2 is a check that
# could not judge.
MACRO_INPUTS_DIR     := $(BUILD)/macro_inputs
MACRO_INPUTS_NETLIST ?= $(HANDOFF_NETLIST)
MACRO_INPUTS_LIBS    := $(foreach lib,$(CELL_LIBERTY) $(SRAM_SLOW_LIBS),--liberty $(lib))
MACRO_INPUTS          = python3 scripts/macro_inputs.py $(MACRO_INPUTS_LIBS)

macro-inputs: $(HANDOFF_LAYOUT)
	mkdir -p $(MACRO_INPUTS_DIR)
	$(MACRO_INPUTS) --netlist $(MACRO_INPUTS_NETLIST) --report $(MACRO_INPUTS_DIR)/final.txt

macro-inputs-synth: $(SYNTH_NETLIST)
	mkdir -p $(MACRO_INPUTS_DIR)
	$(MACRO_INPUTS) --netlist $(SYNTH_NETLIST) --report $(MACRO_INPUTS_DIR)/synth.txt

macro-inputs-14: $(SYNTH_14_NETLIST)
	mkdir -p $(MACRO_INPUTS_DIR)
	$(MACRO_INPUTS) --netlist $(SYNTH_14_NETLIST) --report $(MACRO_INPUTS_DIR)/synth_14.txt; test $$? -eq 1

macro-inputs-bad: $(HANDOFF_LAYOUT)
	mkdir -p $(MACRO_INPUTS_DIR)
	python3 tests/macro_inputs/bad_copy.py $(MACRO_INPUTS_NETLIST) $(MACRO_INPUTS_DIR)/bad_address.v
	$(MACRO_INPUTS) --netlist $(MACRO_INPUTS_DIR)/bad_address.v --report $(MACRO_INPUTS_DIR)/bad_address.txt; test $$? -eq 1

# ===============================================================
# Lock-step simulation against release 1.1
# ===============================================================

.PHONY: lockstep lockstep-bad

# Both RTL versions run side by side under every run of the testbench, and
# every output port and every register of the same name in both must agree
# at every clock edge. The RTL of release 1.1 is read from the history, so
# these targets run from a full clone and stay out of CI. The reference takes
# the drain window change of 1.3 and the idle offer fix of 1.4 as patches, so
# that the gating alone is compared.
LOCKSTEP_REFERENCE ?= 3e82300
LOCKSTEP_SEEDS     ?= 1
LOCKSTEP_DIR       ?= $(BUILD)/lockstep
LOCKSTEP_BAD       ?= config_bridge.sv:response_load
LOCKSTEP_PATCH_14  := tests/lockstep/release_1_4_reference.patch
LOCKSTEP_RUN        = python3 scripts/lockstep_sim.py --reference $(LOCKSTEP_REFERENCE) --jobs 3 \
                          --reference-patch $(ECO_PATCH_13)=ingest.sv --reference-patch $(LOCKSTEP_PATCH_14) \
                          $(foreach seed,$(LOCKSTEP_SEEDS),--seed $(seed))

lockstep:
	$(LOCKSTEP_RUN) --work $(LOCKSTEP_DIR)

# Exit code 1 is a difference, which the copy without the reset term of the
# bridge's answer gate must give. A run that cannot be judged exits 2.
lockstep-bad:
	$(LOCKSTEP_RUN) --work $(LOCKSTEP_DIR)_bad --bad-enable $(LOCKSTEP_BAD); test $$? -eq 1

# ===============================================================
# Full sign-off
# ===============================================================

SIGNOFF_DIR   := $(BUILD)/signoff
FINAL_SIM_DIR ?= $(BUILD)/netlist_sim_final
FINAL_SIM     := SIM_NETLIST=$(HANDOFF_DIR)/$(DESIGN_TOP).v SIM_DIR=$(FINAL_SIM_DIR)

# The checks read the layout as it stands and never rebuild it.
HELD_LAYOUTS  := -o $(HANDOFF_LAYOUT) -o $(FINAL_DIR)/$(DESIGN_TOP).odb -o $(PLACE_DIR)/$(DESIGN_TOP).odb

# The release bars leave nothing open, and the figures are held to
# runs/signoff.csv. SIGNOFF OPEN also exits 0, so the verdict line itself
# is read. signoff-record writes the figures of a new layout to the record.
SIGNOFF_VARS := -D layout=$(HANDOFF_DIR) -D synth=$(SYNTH_DIR)

signoff-run: $(HANDOFF_LAYOUT) $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CFG) $(SIGNOFF_VARS) --release --out $(SIGNOFF_DIR) 2>&1 | tee $(BUILD)/signoff.log
	tail -1 $(BUILD)/signoff.log | grep -q "SIGNOFF PASS"

# A release of over 10,000 cells leaves the kit's extra DRC rules out, so
# they run in a DRC-only run of their own.
signoff-drc-extra: $(HANDOFF_LAYOUT)
	signoff run $(SIGNOFF_CFG) $(SIGNOFF_VARS) --only drc --out $(BUILD)/signoff_drc 2>&1 | tee $(BUILD)/signoff_drc.log
	grep -q "^PASS  drc " $(BUILD)/signoff_drc.log
	! grep -q "extra rules were not run" $(BUILD)/signoff_drc.log

signoff-record: $(HANDOFF_LAYOUT) $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CFG) $(SIGNOFF_VARS) --record --out $(BUILD)/signoff_record 2>&1 | tee $(BUILD)/signoff_record.log
	tail -1 $(BUILD)/signoff_record.log | grep -q "SIGNOFF PASS"

check-floorplan-final: $(HANDOFF_LAYOUT)
	python3 scripts/check_floorplan.py --def $(HANDOFF_DIR)/$(DESIGN_TOP).def --settings flow/settings.tcl \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    $(foreach lef,$(SRAM_LEFS),--lef $(lef)) --chains $(SCAN_CHAINS) --after-tree --pending signoff/pending

xcheck-final: $(HANDOFF_LAYOUT)
	$(MAKE) --no-print-directory $(HELD_LAYOUTS) xcheck $(FINAL_SIM)

scan-shift-final: $(HANDOFF_LAYOUT)
	$(MAKE) --no-print-directory $(HELD_LAYOUTS) scan-shift $(FINAL_SIM)

# Live rate switches on the final netlist with the delays of each corner
SWITCH_SDF_SLOW  ?= $(HANDOFF_DIR)/$(DESIGN_TOP)_slow.sdf
SWITCH_SDF_FAST  ?= $(HANDOFF_DIR)/$(DESIGN_TOP)_fast.sdf
SWITCH_SEEDS     ?= 1 2 3
SWITCH_JOBS      ?= 2
SWITCH_FINAL_DIR ?= $(BUILD)/switch_final
SWITCH_FINAL      = python3 scripts/switch_sim.py --netlist $(HANDOFF_DIR)/$(DESIGN_TOP).v

switch-sim-final: $(HANDOFF_LAYOUT)
	$(SWITCH_FINAL) --sdf slow=$(SWITCH_SDF_SLOW) --sdf fast=$(SWITCH_SDF_FAST) \
	    $(foreach seed,$(SWITCH_SEEDS),--seed $(seed)) --jobs $(SWITCH_JOBS) --out $(SWITCH_FINAL_DIR)

# The pulse check must refuse a copy of the netlist with the mux interlock cut.
.PHONY: switch-sim-final-bad
switch-sim-final-bad: $(HANDOFF_LAYOUT)
	$(SWITCH_FINAL) --sdf slow=$(SWITCH_SDF_SLOW) --seed 1 --cut-interlock --expect-fail narrowest \
	    --out $(SWITCH_FINAL_DIR)_bad

# A scan flop's data path and clock around a timing-check event, e.g.
# make switch-probe PROBE_ARGS="--sdf slow=... --seed 1 --probe 'INSTANCE@TIME'"
.PHONY: switch-probe
switch-probe: $(HANDOFF_LAYOUT)
	$(SWITCH_FINAL) $(PROBE_ARGS) --out $(BUILD)/switch_probe

SIGNOFF_CHECKS := signoff-run signoff-drc-extra clock-report route-check check-floorplan-final offer-path \
                  spare-report spare-report-bad \
                  views-readback views-readback-bad pin-access-bad abstract-compare abstract-compare-bad \
                  xcheck-final scan-shift-final switch-sim-final \
                  equivalence mask-xor-bad directed-tests directed-tests-14 directed-tests-13 \
                  directed-netlist directed-netlist-13 macro-inputs macro-inputs-14 macro-inputs-bad \
                  capture-test capture-test-bad

# The layout is built first. The views and every check then run on it, so
# that one failure does not hide another, and none runs on a layout left
# from an earlier build.
signoff:
	@passed=0; failed=0; built=1; \
	echo "=== final"; \
	if $(MAKE) --no-print-directory final; then passed=1; else failed=1; built=0; echo "signoff: step final failed"; fi; \
	for step in views $(SIGNOFF_CHECKS); do \
	    echo "=== $$step"; \
	    if [ $$built = 0 ]; then failed=$$((failed + 1)); echo "signoff: step $$step not run, since the layout did not build"; \
	    elif $(MAKE) --no-print-directory $(HELD_LAYOUTS) $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "signoff: step $$step failed"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
