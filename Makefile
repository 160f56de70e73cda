SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 8
PYTHON ?= python3

# SOURCES
PACKAGE := rtl/ha_pkg.sv
SLICE_RTL ?= $(PACKAGE) $(sort $(filter-out $(PACKAGE) rtl/ha_top_%.sv,$(wildcard rtl/ha_*.sv)))
TOP_RTL ?= $(PACKAGE) $(sort $(filter-out $(PACKAGE),$(wildcard rtl/*.sv)))

KIT := $(FLOW_HOME)/platforms/asap7
KIT_FILES := $(sort $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*) $(wildcard $(KIT)/lef/asap7sc7p5t_*.lef) \
                    $(wildcard $(PDK_ROOT)/asap7/netlist/*.cdl))

# Cells that the RTL, the clock gates and the scan chains instantiate by name
NEEDED_CELLS := ICGx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DLLx1_ASAP7_75t_L

# CONTENT STAMPS
# $(call stamp,FILE,INPUTS,WORDS) writes the hash of the inputs' contents and
# of the words to FILE, and touches FILE only when the hash changes. A stage
# that depends on its stamp is therefore redone when an input's content
# changes, whatever the dates of the files.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: all FORCE celllist check-cells check-scripts synth-slice synth-top eq-slice

all: check-scripts check-cells eq-slice layout eq-slice-placed

FORCE:

# CELL LIST
CELLLIST_WORDS := --out build/celllist $(addprefix --expect-kept ,$(NEEDED_CELLS))

build/celllist/inputs.sha256: FORCE
	$(call stamp,$@,scripts/cell_list.py $(KIT_FILES),$(KIT) $(CELLLIST_WORDS))

build/celllist/dont_use.txt: build/celllist/inputs.sha256
	$(PYTHON) scripts/cell_list.py $(CELLLIST_WORDS)

celllist: build/celllist/dont_use.txt

# NETLIST CHECKS
define check_netlist
build/synth/check/$(1).txt: build/synth/$(1)/$(1).v build/celllist/dont_use.txt scripts/check_cells.py
	@mkdir -p $$(dir $$@)
	$(PYTHON) scripts/check_cells.py $$< --top $(1) --dont-use build/celllist/dont_use.txt > $$@.log
	mv $$@.log $$@
endef
$(foreach level,ha_slice home_agent,$(eval $(call check_netlist,$(level))))

check-cells: build/synth/check/ha_slice.txt build/synth/check/home_agent.txt
	@cat $^

# Each of the project's checks must fail on its bad case, and for the reason given
define expect_failure
	@if $(1) > $(2) 2>&1; then echo "expected a failure: $(1)"; exit 1; fi
	@grep -q '$(3)' $(2) || { echo "failed without '$(3)': $(1)"; cat $(2); exit 1; }
	@echo "failed as expected: $(1)"
endef

check-scripts: build/celllist/dont_use.txt
	@mkdir -p build/synth/check
	$(call expect_failure,$(PYTHON) scripts/check_cells.py tests/cases/netlist_banned_cell.v --dont-use $<,build/synth/check/banned_cell.log,banned cells)
	$(call expect_failure,$(PYTHON) scripts/check_cells.py tests/cases/netlist_slvt_share.v --dont-use $<,build/synth/check/slvt_share.log,SLVT share 37.50% is above 28%)
	$(call expect_failure,$(PYTHON) scripts/cell_list.py --platform tests/cases/kit_nand4 --netlists tests/cases/kit_nand4 --out build/synth/check/kit_nand4 --expect-kept NAND4x1_ASAP7_75t_L,build/synth/check/kit_nand4.log,NAND4x1_ASAP7_75t_L is needed and was removed)


include tools/tools.mk

# LAYOUT
CELL_LIST := build/celllist/dont_use.txt
include flow/flow.mk

# PROJECT CHECKS
include scripts/checks.mk
include model/model.mk

# TWO-AGENT SYSTEM
# Two tops on RTL share the four clusters and one memory. The bench runs in
# Verilator and in the team's simulator with two seeds each. Verilator takes
# the seed as its own option too, since its $urandom ignores the bench's
# reseeding. The bench must fail on its bad cases, one that sends the host
# requests of one line to the agent that does not home it and one that
# leaves an agent out of the reset in mid-traffic.
SYSTEM_DIR := build/system
SYSTEM_JOBS ?= 4
SYSTEM_SEEDS := 1 2
SYSTEM_BENCH := tb/ha_tb_pkg.sv tb/ha_ref_model.sv tb/ha_tb_tests.sv tb/ha_fabric_model.sv tb/ha_cluster_model.sv \
  tb/ha_system_pkg.sv tb/ha_system_cluster.sv tb/ha_system_link.sv tb/ha_system_tb.sv
SYSTEM_BINARY := $(SYSTEM_DIR)/verilator/Vha_system_tb

# $(call system_check,COMMAND,LOG,LABEL) runs a command that writes LOG and
# passes when it ends cleanly with BENCH PASS and no error line
system_check = status=0; $(1) || status=$$?; \
  if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(2) && ! grep -qE '^BENCH (ERROR|FAIL)|%Error' $(2); then \
    echo "system PASS: $(3)"; \
  else echo "system FAIL: $(3), status $$status"; grep -m 20 -E '^BENCH (ERROR|FAIL)|%Error' $(2); false; fi

# The C++ is compiled without optimization, which halves the build and adds
# about ten seconds to each run.
$(SYSTEM_BINARY): $(TOP_RTL) $(SRAM_MODELS) $(CELL_MODELS) $(SYSTEM_BENCH)
	@mkdir -p $(SYSTEM_DIR)
	verilator --binary --timing --assert -j $(SYSTEM_JOBS) -MAKEFLAGS OPT_FAST=-O0 --top-module ha_system_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(SYSTEM_DIR)/verilator $^ > $(SYSTEM_DIR)/verilator.log 2>&1 || { tail -n 20 $(SYSTEM_DIR)/verilator.log; exit 1; }

.PHONY: system system-verilator system-sim system-cases
system: system-verilator system-sim system-cases

system-verilator: $(SYSTEM_BINARY)
	@failed=0; for seed in $(SYSTEM_SEEDS); do \
	  { $(call system_check,$(SYSTEM_BINARY) +seed=$$seed +verilator+seed+$$seed > $(SYSTEM_DIR)/verilator_$$seed.log 2>&1,$(SYSTEM_DIR)/verilator_$$seed.log,Verilator +seed=$$seed); } \
	    || failed=1; \
	done; test $$failed -eq 0

system-sim: $(CELL_MODELS)
	@mkdir -p $(SYSTEM_DIR)
	@failed=0; for seed in $(SYSTEM_SEEDS); do \
	  { $(call system_check,$(call simulate_rtl,$(TOP_RTL) $(SYSTEM_BENCH) +seed=$$seed,$(SRAM_MODELS) $(CELL_MODELS),ha_system_tb,$(SYSTEM_DIR)/simulator_$$seed.log),$(SYSTEM_DIR)/simulator_$$seed.log,simulator +seed=$$seed); } \
	    || failed=1; \
	done; test $$failed -eq 0

# $(SYSTEM_DIR)/CASE holds a copy of tb/ with tests/cases/CASE.patch applied
system-case-%: $(CELL_MODELS)
	@rm -rf $(SYSTEM_DIR)/$*
	@mkdir -p $(SYSTEM_DIR)/$*
	@cp -r tb $(SYSTEM_DIR)/$*/tb
	@patch -s -p1 -d $(SYSTEM_DIR)/$* < tests/cases/$*.patch
	@$(call system_check,$(call simulate_rtl,$(TOP_RTL) $(addprefix $(SYSTEM_DIR)/$*/,$(SYSTEM_BENCH)) +seed=1,$(SRAM_MODELS) $(CELL_MODELS),ha_system_tb,$(SYSTEM_DIR)/$*/simulation.log),$(SYSTEM_DIR)/$*/simulation.log,bench with tests/cases/$*.patch)

system-cases:
	@mkdir -p $(SYSTEM_DIR)
	$(call expect_failure,$(MAKE) --no-print-directory system-case-system_wrong_home,$(SYSTEM_DIR)/system_wrong_home.log,returned memory older than cluster 1)
	$(call expect_failure,$(MAKE) --no-print-directory system-case-system_one_agent_reset,$(SYSTEM_DIR)/system_one_agent_reset.log,agent 1$(,) core reset or clear walk: ready 1)

# CONTINUOUS INTEGRATION
# Function of both levels, the slice's flow through placement with its
# equivalence and floorplan checks, the project's checks against their
# failing cases, the two-agent bench, and the early sign-off of both
# levels. Each step leaves a mark in build/ci when it passes; the last line
# counts them.
CI_DIR := build/ci
# Coverage joined at RTL freeze
CI_FUNCTION := lock,design,bench,mutants,coverage
CI_STEPS := ci-function-slice ci-function-top ci-synthesis ci-layout-slice ci-equivalence-placed \
            ci-floorplan ci-check-cases ci-entries ci-system ci-early-slice ci-early-top

.PHONY: ci $(CI_STEPS)

ci:
	@rm -rf $(CI_DIR)/passed
	@mkdir -p $(CI_DIR)/passed
	-@$(MAKE) --no-print-directory -k -j 3 $(CI_STEPS)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ -e $(CI_DIR)/passed/$$step ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-function-slice:
	signoff run signoff/ha_slice.toml --only $(CI_FUNCTION) --out $(CI_DIR)/function_ha_slice
	@touch $(CI_DIR)/passed/$@

ci-function-top:
	signoff run signoff/home_agent.toml --only $(CI_FUNCTION) --out $(CI_DIR)/function_home_agent
	@touch $(CI_DIR)/passed/$@

ci-synthesis: check-scripts check-cells eq-slice
	@touch $(CI_DIR)/passed/$@

ci-layout-slice: layout-slice
	@touch $(CI_DIR)/passed/$@

ci-equivalence-placed: eq-slice-placed
	@touch $(CI_DIR)/passed/$@

ci-floorplan: layout-check-slice layout-check-cases
	@touch $(CI_DIR)/passed/$@

ci-check-cases: check-cases handoff-cases
	@touch $(CI_DIR)/passed/$@

ci-entries: check-entries
	@touch $(CI_DIR)/passed/$@

ci-system: system
	@touch $(CI_DIR)/passed/$@

# The slice is judged on its placed layout, the top on its netlist, which
# CI does not place.
ci-early-slice: layout-slice
	signoff run signoff/ha_slice.toml --early $(SLICE_DIR)/5_place.def --out $(CI_DIR)/early_ha_slice
	@touch $(CI_DIR)/passed/$@

ci-early-top: synth-top
	signoff run signoff/home_agent.toml --early build/synth/home_agent/home_agent.v --out $(CI_DIR)/early_home_agent
	@touch $(CI_DIR)/passed/$@

# SIGN-OFF
# Both levels to GDS with their views and the hand-off set, then the
# sign-off command on the slice and on the top, one after the other, then
# the project's checks. Every step runs whatever the steps before it gave.
# The verdict lines are listed at the end, and a failed step fails make.
SIGNOFF_OUT ?= build/signoff
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_STEPS_DIR := $(SIGNOFF_OUT)/steps

# --record writes each level's figures to runs/signoff.csv, for a run whose
# figures are to be committed
SIGNOFF_FLAGS ?=

# Another layout folder is passed to the configurations, and another output
# folder gets a folder for each level
signoff_words = -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(if $(filter-out build/layout,$(LAYOUT_DIR)),-D layout=$(LAYOUT_DIR)) \
  $(if $(filter-out build/signoff,$(SIGNOFF_OUT)),--out $(SIGNOFF_OUT)/$(1))

# $(call signoff_step,NAME,COMMAND,VERDICT PATTERN[,PASS PATTERN]) runs one
# step into its log and lists its verdict lines. A step that ends without
# one has failed, and so has one whose log lacks the pass pattern: for the
# sign-off runs that is SIGNOFF PASS, since an open run is not signed off.
# With make -n the step is only shown, since a recursive make would run.
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))
define signoff_step
	$(if $(DRY_RUN),$(2),@mkdir -p $(SIGNOFF_STEPS_DIR); echo "signoff: $(1)"; \
	status=0; $(2) 2>&1 | tee $(SIGNOFF_STEPS_DIR)/$(1).log || status=$$?; \
	lines=$$(grep -E '$(3)' $(SIGNOFF_STEPS_DIR)/$(1).log); \
	if [ $$status -eq 0 ] && [ -n "$$lines" ]; then result=passed; else result=failed; fi; \
	$(if $(4),grep -qE '$(4)' $(SIGNOFF_STEPS_DIR)/$(1).log || result=failed;) \
	{ echo "$(1) $$result (status $$status)"; \
	  echo "$${lines:-no verdict line in $(SIGNOFF_STEPS_DIR)/$(1).log}" | sed 's/^/  /'; } >> $(SIGNOFF_STEPS_DIR)/verdicts.txt)
endef

.PHONY: signoff
signoff:
	@rm -f $(SIGNOFF_STEPS_DIR)/verdicts.txt
	$(call signoff_step,build,$(MAKE) --no-print-directory -k handoff,^(handoff (PASS|FAIL)|make.*\*\*\* ))
	$(call signoff_step,ha_slice,signoff run signoff/ha_slice.toml $(call signoff_words,ha_slice),^SIGNOFF [A-Z]+,^SIGNOFF PASS)
	$(call signoff_step,home_agent,signoff run signoff/home_agent.toml $(call signoff_words,home_agent),^SIGNOFF [A-Z]+,^SIGNOFF PASS)
	$(call signoff_step,checks,$(MAKE) --no-print-directory checks,^([a-z_]+ (PASS|FAIL)|checks: |[0-9]+ passed, [0-9]+ failed))
	@cat $(SIGNOFF_STEPS_DIR)/verdicts.txt
	@failed=$$(grep -c '^[a-z_]* failed' $(SIGNOFF_STEPS_DIR)/verdicts.txt); \
	echo "signoff: $$((4 - failed)) steps passed, $$failed failed"; \
	test $$failed -eq 0
