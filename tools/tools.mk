# ---------------------------------------------------------------
# tools.mk : synthesis and layout tool commands
# ---------------------------------------------------------------

# ===============================================================
# Versions
# ===============================================================

SYNTH_VERSION  := $(shell gatesyn --version 2>/dev/null | head -1)
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null | head -1)

# ===============================================================
# Scripts and hooks
# ===============================================================

SYNTH_SCRIPT := tools/synth.tcl
TOOL_HOOKS   := tools/hooks/post_sdc.tcl

export POST_SDC_TCL := $(CURDIR)/tools/hooks/post_sdc.tcl

CTS_TOOL_TCL := tools/hooks/cts_tree.tcl
export CTS_TOOL_TCL := $(CURDIR)/tools/hooks/cts_tree.tcl

# ===============================================================
# Commands
# ===============================================================

# $(call run_synth,STAGE_DIR)
define run_synth
STAGE_DIR=$(1) /usr/bin/time -f %e -o $(1)/seconds gatesyn $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 \
    || { tail -20 $(1)/synth.log; exit 1; }
endef

# $(call run_layout,SCRIPT,STAGE_DIR)
define run_layout
STAGE_DIR=$(2) /usr/bin/time -f %e -o $(2)/seconds laypnr -threads $(THREADS) -exit $(1) > $(2)/$(notdir $(basename $(1))).log 2>&1 \
    || { tail -20 $(2)/$(notdir $(basename $(1))).log; exit 1; }
endef

# ===============================================================
# Simulation
# ===============================================================

SIM_VERSION := $(shell poppy --version 2>/dev/null | head -1)

# Live rate switch bench, read by scripts/switch_sim.py
export SWITCH_SIM        := poppy sim --threads 4 -f {files} --top {top} --seed {seed} {timing} {plusargs}
export SWITCH_SIM_NO_SDF := -nospecify
export SWITCH_SIM_SDF    := -sdf {triple}:{scope}={sdf} -tchk_report {checks}
export SWITCH_SIM_CHECK_COLUMNS := time=t instance=instance check=check limit=limit short=short_by
export SWITCH_SIM_CHECK_UNIT_NS := 0.001

# Netlist benches of the scan shift and the X-check, read by scripts/scan_shift_sim.py and scripts/xcheck_sim.py
export NETLIST_SIM       := poppy sim -nospecify --threads 4 -f {files} --top {top}

# ===============================================================
# Hand-off views and route check
# ===============================================================

# Hooks of the view, final and route check sessions
export PLAIN_TIMING_TCL := $(CURDIR)/tools/hooks/plain_timing.tcl
export WIRING_TOOL_TCL := $(CURDIR)/tools/hooks/wiring_check.tcl

# ===============================================================
# Equivalence
# ===============================================================

EQUIV_JOB       := tools/eqcheck_job.yaml
EQUIV_DRILL_JOB := tools/eqcheck_drill_job.yaml
EQUIV_LIBS      := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)
EQUIV_BUDGET    := 1800

# Lock-step bench of two RTL versions, read by scripts/lockstep_sim.py
export LOCKSTEP_SIM       := poppy sim -nospecify --threads 4 -f {files} --top {top} --seed {seed} {plusargs}
export LOCKSTEP_REGISTERS := gatesyn ref --threads 4 --top {top} $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) -o {netlist} --json {json} {files}

comma := ,
empty :=
space := $(empty) $(empty)
quoted_list = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(1))))
held_map    = $(subst =,: ,$(subst $(space),$(comma)$(space),$(strip $(1))))

# The reference is the RTL as word-level cells, with the dropped outputs taken off.
# $(call equiv_reference,RTL_FILES,DROPPED_PORTS,WORK_DIR)
define equiv_reference
gatesyn ref --top $(DESIGN_TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) $(foreach port,$(2),--remove-port $(port)) \
    -o $(3)/in/ref.v --findings $(3)/in/ref.findings $(1) > $(3)/reference.log 2>&1 \
    || { tail -20 $(3)/reference.log; exit 1; }
endef

# The checker refuses a path through a link and inputs in its own folder,
# so it runs in the real folder and reads everything from in/. Only exit 0
# is a proof: 1 is a difference, 2 no answer within the budget.
# $(call run_equiv,WORK_DIR,CLOCKS,HELD_INPUTS,HINTS)
define run_equiv
sed -e "s|@TOP@|$(DESIGN_TOP)|g" \
    -e "s|@LIBERTY@|$(call quoted_list,$(realpath $(EQUIV_LIBS)))|" \
    -e "s|@CLOCKS@|$(call quoted_list,$(2))|" \
    -e "s|@CONSTANTS@|$(call held_map,$(3))|" \
    -e "s|@HINTS@|$(call quoted_list,$(4))|" \
    -e "s|@THREADS@|$(THREADS)|" \
    -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
    $(EQUIV_JOB) > $(1)/job.yaml
cd $$(readlink -f $(1)) && /usr/bin/time -f %e -o seconds eqcheck --config job.yaml > eqcheck.out 2>&1 \
    || { grep -v "search is at work" eqcheck.out | tail -20; exit 1; }
grep "Verdict:" $(1)/eqcheck.out
endef

# The checker's output in its work folder, and its verdict line for a
# difference found
EQUIV_OUTPUT     := eqcheck.out
EQUIV_DIFFERENCE := Verdict: NOT-EQUIVALENT (exit 1)
EQUIV_SUSPECT    := diagnosis: suspect:

# The equivalence target under the checker's name. The alias is the first
# rule that make reads, so the default goal is handed back to the Makefile.
.PHONY: eqcheck
eqcheck: equivalence
.DEFAULT_GOAL :=
