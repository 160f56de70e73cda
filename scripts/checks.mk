# PROJECT CHECKS
# What sign-off does not measure: scan shift through every chain of both
# levels, known control outputs after reset, flat timing across the slices,
# clock insertion through the partitions, and the cell list on every netlist
# that the layout flow writes. Each check prints one PASS or FAIL line and
# fails make on FAIL. check-cases sees each of them fail on its bad input.
include tools/checks.mk

CHECKS_DIR := build/checks
LAYOUT_DIR ?= build/layout
CHECK_SDC := constraints/home_agent.sdc
CHECK_LEFS := $(foreach flavor,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
              $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeregfile_64x64.lef
SRAM_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeregfile_64x64.sv
CELL_MODELS := $(CHECKS_DIR)/models/asap7_cells.v

.PHONY: checks check-scan check-scan-slice check-scan-top check-reset check-flat-timing check-clock-latency \
  check-cells-layout check-cases check-scan-case check-reset-case check-flat-timing-case check-flat-timing-unread-case check-clock-latency-case check-clock-skew-case

# LEVELS
# Each level is checked on the first of these databases that its folder
# holds, so the routed one once it exists. Its netlist is written afresh
# whenever the database changes.
CHECK_STAGES ?= final 5_place
check_database = $(firstword $(foreach stage,$(CHECK_STAGES),$(wildcard $(LAYOUT_DIR)/$(1)/$(stage).odb)))
CHECK_DB_ha_slice := $(call check_database,ha_slice)
CHECK_DB_home_agent := $(call check_database,home_agent)
check_routed = $(filter final.odb,$(notdir $(CHECK_DB_$(1))))

# Parasitics of a level as its netlist names its nets: the extracted ones of
# a routed level, estimates from the placement before
check_extracted = $(if $(call check_routed,$(1)),$(LAYOUT_DIR)/$(1)/final.spef,none)
check_spef = $(CHECKS_DIR)/levels/$(1)/$(1).spef
CHECK_ESTIMATE := $(if $(and $(call check_routed,ha_slice),$(call check_routed,home_agent)),0,1)
CHECK_SOURCES := $(foreach level,ha_slice home_agent,$(level) $(notdir $(CHECK_DB_$(level))))

define check_level
$(CHECKS_DIR)/levels/$(1)/inputs.sha256: FORCE
	@test -n "$(CHECK_DB_$(1))" || { echo "checks: $(LAYOUT_DIR)/$(1) holds none of $(CHECK_STAGES:=.odb)"; exit 1; }
	$$(call stamp,$$@,$(CHECK_DB_$(1)) $(filter-out none,$(call check_extracted,$(1))) scripts/export_level.tcl \
	  scripts/timing_setup.tcl,$(CHECK_DB_$(1)) $(call check_extracted,$(1)))

$(CHECKS_DIR)/levels/$(1)/$(1).v: $(CHECKS_DIR)/levels/$(1)/inputs.sha256
	@echo "checks: netlist of $(1) from $(CHECK_DB_$(1))"
	@$$(call check_pnr,scripts/export_level.tcl,CHECK_DB=$(CHECK_DB_$(1)) CHECK_NETLIST=$$@ \
	  CHECK_SPEF=$(call check_spef,$(1)) CHECK_EXTRACTED=$(call check_extracted,$(1)),$(CHECKS_DIR)/levels/$(1)/export.log) \
	  || { tail -n 20 $(CHECKS_DIR)/levels/$(1)/export.log; exit 1; }
	@grep -h '^export: ' $(CHECKS_DIR)/levels/$(1)/export.log
endef
$(foreach level,ha_slice home_agent,$(eval $(call check_level,$(level))))

CHECK_NETLISTS := $(CHECKS_DIR)/levels/home_agent/home_agent.v $(CHECKS_DIR)/levels/ha_slice/ha_slice.v

# CELL MODELS
$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/cell_models.py --models $(KIT)/verilog/stdcell --out $@

# SCAN SHIFT
# A bench written from the netlist loads every chain through scan_in with
# scan_en and test_mode high and shifts it out again; each chain must give
# back its pattern after exactly its number of flops.
SCAN_HOLDS := rst_n=1 ring_rst_n=1 scan_en=1 test_mode=1

# $(call scan_shift,FOLDER,TOP,NETLISTS,LABEL)
define scan_shift
	@rm -rf $(1)
	@mkdir -p $(1)
	@$(PYTHON) scripts/scan_shift.py bench --netlist $(3) --top $(2) --lef $(CHECK_LEFS) --hold $(SCAN_HOLDS) \
	  --out $(1) > $(1)/bench.log 2>&1 || { tail -n 1 $(1)/bench.log | tee $(1)/result.txt; exit 1; }
	@$(call simulate_netlist,$(1)/scan_shift_tb.sv $(3),$(CELL_MODELS) $(SRAM_MODELS),scan_shift_tb,$(1)/simulation.log) || true
	@$(PYTHON) scripts/scan_shift.py judge --chains $(1)/chains.json --log $(1)/simulation.log --label "$(4)" \
	  | tee $(1)/result.txt
endef

check-scan: check-scan-slice check-scan-top

check-scan-slice: $(CHECKS_DIR)/levels/ha_slice/ha_slice.v $(CELL_MODELS)
	$(call scan_shift,$(CHECKS_DIR)/scan/ha_slice,ha_slice,$<,$(notdir $(CHECK_DB_ha_slice)))

check-scan-top: $(CHECK_NETLISTS) $(CELL_MODELS)
	$(call scan_shift,$(CHECKS_DIR)/scan/home_agent,home_agent,$(CHECK_NETLISTS),$(CHECK_SOURCES))

# RESET
# The RTL top in four states, both reset pins low from the start and then
# released, with the bench's fabric and cluster models idle
RESET_BENCH := tb/ha_tb_pkg.sv tb/ha_ref_model.sv tb/ha_tb_tests.sv tb/ha_fabric_model.sv tb/ha_cluster_model.sv \
  tb/ha_reset_tb.sv

# $(call reset_run,FOLDER,RTL FILES) passes on the bench's verdict, which
# counts only if the simulator also ended cleanly
define reset_run
	@mkdir -p $(1)
	@status=0; $(call simulate_rtl,$(2) $(RESET_BENCH),$(SRAM_MODELS) $(CELL_MODELS),ha_reset_tb,$(1)/simulation.log) \
	  || status=$$?; \
	line=$$(grep -h '^reset_x \(PASS\|FAIL\)' $(1)/simulation.log); \
	if [ -z "$$line" ]; then line="reset_x FAIL: no verdict in $(1)/simulation.log"; fi; \
	case "$$line" in "reset_x PASS"*) if [ $$status -ne 0 ]; then \
	  line="reset_x FAIL: the bench passed but the simulator ended with status $$status ($(1)/simulation.log)"; fi;; esac; \
	echo "$$line" | tee $(1)/result.txt; \
	case "$$line" in "reset_x PASS"*) ;; *) exit 1;; esac
endef

check-reset: $(CELL_MODELS)
	$(call reset_run,$(CHECKS_DIR)/reset,$(TOP_RTL))

# FLAT TIMING AND CLOCK INSERTION
# The top's netlist with the slice's under every slice instance, each with
# its parasitics. Clock insertion is measured in one session at SS and FF.
# $(call timing_run,SCRIPT,FOLDER,NAME,ENVIRONMENT)
define timing_run
	@mkdir -p $(2)
	@status=0; $(call check_pnr,$(1),$(4),$(2)/timing.log) || status=$$?; \
	line=$$(grep -h '^$(3) \(PASS\|FAIL\)' $(2)/timing.log); \
	if [ -z "$$line" ]; then line="$(3) FAIL: the run stopped without a verdict ($(2)/timing.log)"; fi; \
	grep -h '^$(3): ' $(2)/timing.log; \
	echo "$$line" | tee $(2)/result.txt; \
	case "$$line" in "$(3) PASS"*) test $$status -eq 0;; *) exit 1;; esac
endef

FLAT_ENV = CHECK_SDC=$(CHECK_SDC) CHECK_TOP_NETLIST=$(word 1,$(CHECK_NETLISTS)) CHECK_SLICE_NETLIST=$(word 2,$(CHECK_NETLISTS)) \
  CHECK_TOP_SPEF=$(call check_spef,home_agent) CHECK_SLICE_SPEF=$(call check_spef,ha_slice) \
  CHECK_ESTIMATE=$(CHECK_ESTIMATE) CHECK_SOURCES="$(CHECK_SOURCES)" LAYOUT_GATE_LIBERTY=$(GATE_LIBERTY_DIR)

# Flat timing runs in OpenSTA, the timer that sign-off runs. The router's
# timer counts an output delay from its reference register's early arrival
# for setup, where OpenSTA takes the late one, so the top's output ports
# read up to 35 ps worse there. Each corner has a session of its own, as at
# sign-off, and the two run side by side on half the threads each.
STA ?= sta
FLAT_CORNERS := SS FF
FLAT_THREADS := $(shell expr $(CHECK_THREADS) / 2 \| 1)

# $(call flat_timing,FOLDER,ENVIRONMENT,SOURCES) passes only if every corner
# gave its own PASS and its session ended cleanly
define flat_timing
	@rm -rf $(1)
	@mkdir -p $(1)
	@for corner in $(FLAT_CORNERS); do \
	  ( $(2) CHECK_CORNER=$$corner $(STA) -no_splash -exit -threads $(FLAT_THREADS) scripts/flat_timing.tcl \
	    > $(1)/$$corner.log 2>&1; echo $$? > $(1)/$$corner.status ) & \
	done; wait
	@verdict=PASS; words=""; \
	for corner in $(FLAT_CORNERS); do \
	  grep -h '^flat_timing: ' $(1)/$$corner.log; \
	  line=$$(grep -h '^flat_timing \(PASS\|FAIL\): ' $(1)/$$corner.log | tail -n 1); \
	  status=$$(cat $(1)/$$corner.status 2> /dev/null); \
	  case "$$line" in \
	    "flat_timing PASS: "*) if [ "$$status" != 0 ]; then verdict=FAIL; \
	      line="flat_timing FAIL: $$corner: the session passed but ended with status $$status"; fi;; \
	    "flat_timing FAIL: "*) verdict=FAIL;; \
	    *) verdict=FAIL; line="flat_timing FAIL: $$corner: the run stopped without a verdict ($(1)/$$corner.log)";; \
	  esac; \
	  words="$${words:+$$words; }$${line#flat_timing *: }"; \
	done; \
	echo "flat_timing $$verdict: $$words ($(3))" | tee $(1)/result.txt; \
	test $$verdict = PASS
endef

FLAT_KIND = $(if $(filter 1,$(CHECK_ESTIMATE)),estimate from $(CHECK_SOURCES) with ideal clocks and estimated parasitics,on $(CHECK_SOURCES))

check-flat-timing: $(CHECK_NETLISTS) $(GATE_LIBERTY)
	$(call flat_timing,$(CHECKS_DIR)/flat_timing,$(FLAT_ENV),$(FLAT_KIND))

check-clock-latency: $(CHECK_NETLISTS) $(GATE_LIBERTY)
	$(call timing_run,scripts/clock_latency.tcl,$(CHECKS_DIR)/clock_latency,clock_latency,$(FLAT_ENV))

# CELL LIST ON THE LAYOUT
# Every DEF and netlist in the level folders, hold repair and ECO stages
# included; a checkpoint kept only as a database gets a DEF written for it.
CHECK_CELL_FOLDERS ?= $(LAYOUT_DIR)/ha_slice $(LAYOUT_DIR)/home_agent $(wildcard $(LAYOUT_DIR)/*eco* build/eco/*)
CELL_LAYOUTS = $(wildcard $(addsuffix /*.def,$(CHECK_CELL_FOLDERS)) $(addsuffix /*.v,$(CHECK_CELL_FOLDERS)))
CELL_DATABASES = $(filter-out $(patsubst %.def,%.odb,$(CELL_LAYOUTS)),$(wildcard $(addsuffix /*.odb,$(CHECK_CELL_FOLDERS))))

check-cells-layout: build/celllist/dont_use.txt
	@rm -rf $(CHECKS_DIR)/cells
	@mkdir -p $(CHECKS_DIR)/cells
	@test -n "$(CELL_LAYOUTS)" || { echo "check_cells FAIL: no layout in $(CHECK_CELL_FOLDERS)"; exit 1; }
	@for database in $(CELL_DATABASES); do \
	  name=$$(echo $${database%.odb} | tr / _); \
	  $(call check_pnr,scripts/export_level.tcl,CHECK_DB=$$database CHECK_DEF=$(CHECKS_DIR)/cells/$$name.def,$(CHECKS_DIR)/cells/$$name.log) \
	    || { echo "check_cells FAIL: no DEF written from $$database"; exit 1; }; \
	done
	@failed=0; count=0; \
	for layout in $(CELL_LAYOUTS) $$(ls $(CHECKS_DIR)/cells/*.def 2> /dev/null); do \
	  count=$$((count + 1)); \
	  $(PYTHON) scripts/check_cells.py $$layout --dont-use $< > $(CHECKS_DIR)/cells/result.log 2>&1 || failed=$$((failed + 1)); \
	  grep -h '^check_cells: ' $(CHECKS_DIR)/cells/result.log | tee -a $(CHECKS_DIR)/cells/result.txt; \
	done; \
	echo "check_cells_layout $$([ $$failed -eq 0 ] && echo PASS || echo FAIL): $$failed of $$count layout netlists fail" \
	  | tee -a $(CHECKS_DIR)/cells/result.txt; \
	test $$failed -eq 0

# ALL
CHECK_STEPS := check-scan-slice check-scan-top check-reset check-entries check-flat-timing check-clock-latency check-cells-layout \
  layout-check

checks:
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "checks: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# BAD CASES
# Each check must fail on its case in tests/cases, and for the reason given.
CASES_DIR := $(CHECKS_DIR)/cases

check-scan-case: $(CELL_MODELS)
	$(call scan_shift,$(CASES_DIR)/scan,scan_case,tests/cases/scan_enable_tied.v,tests/cases/scan_enable_tied.v)

check-reset-case: $(CELL_MODELS)
	@rm -rf $(CASES_DIR)/reset
	@mkdir -p $(CASES_DIR)/reset
	@cp -r rtl $(CASES_DIR)/reset/rtl
	@patch -s -p1 -d $(CASES_DIR)/reset < tests/cases/reset_x_credit_owed.patch
	$(call reset_run,$(CASES_DIR)/reset,$(addprefix $(CASES_DIR)/reset/,$(TOP_RTL)))

CASE_TIMING_ENV := CHECK_SDC=tests/cases/timing.sdc CHECK_TOP_NETLIST=tests/cases/timing_top.v \
  CHECK_SLICE_NETLIST=tests/cases/timing_slice.v CHECK_TOP_SPEF=none CHECK_SLICE_SPEF=none CHECK_ESTIMATE=0 \
  CHECK_SOURCES="tests/cases/timing_top.v"

check-flat-timing-case: $(GATE_LIBERTY)
	$(call flat_timing,$(CASES_DIR)/flat_timing,$(CASE_TIMING_ENV) LAYOUT_GATE_LIBERTY=$(GATE_LIBERTY_DIR),tests/cases/timing_top.v)

# The same hierarchy with the top's parasitics missing, so that no session
# can time it
check-flat-timing-unread-case: $(GATE_LIBERTY)
	$(call flat_timing,$(CASES_DIR)/flat_timing_unread,$(subst CHECK_TOP_SPEF=none,CHECK_TOP_SPEF=$(CASES_DIR)/absent.spef,$(CASE_TIMING_ENV)) \
	  LAYOUT_GATE_LIBERTY=$(GATE_LIBERTY_DIR),tests/cases/timing_top.v)

check-clock-latency-case:
	$(call timing_run,scripts/clock_latency.tcl,$(CASES_DIR)/clock_latency,clock_latency,$(CASE_TIMING_ENV))

# A top register clocked well after the slices, as useful skew might, with
# the insertion inside its limits
CASE_SKEW_ENV := $(subst tests/cases/timing_top.v,tests/cases/clock_useful_skew_top.v,$(CASE_TIMING_ENV))

check-clock-skew-case:
	$(call timing_run,scripts/clock_latency.tcl,$(CASES_DIR)/clock_skew,clock_latency,$(CASE_SKEW_ENV))

check-cases: build/celllist/dont_use.txt
	@mkdir -p $(CASES_DIR)
	$(call expect_failure,$(MAKE) --no-print-directory check-scan-case,$(CASES_DIR)/scan.log,chain 1 shifts out after 2 cycles)
	$(call expect_failure,$(MAKE) --no-print-directory check-reset-case,$(CASES_DIR)/reset.log,first cl_fill_credit\[0\] unknown)
	$(call expect_failure,$(MAKE) --no-print-directory check-flat-timing-case,$(CASES_DIR)/flat_timing.log,flat_timing FAIL: SS: setup -[0-9.]* ps in func .*; FF: setup -)
	$(call expect_failure,$(MAKE) --no-print-directory check-flat-timing-unread-case,$(CASES_DIR)/flat_timing_unread.log,flat_timing FAIL: SS: the run stopped without a verdict)
	$(call expect_failure,$(MAKE) --no-print-directory check-clock-latency-case,$(CASES_DIR)/clock_latency.log,block latency [0-9.]* ps at SS is over 595 ps)
	$(call expect_failure,$(MAKE) --no-print-directory check-clock-skew-case,$(CASES_DIR)/clock_skew.log,block skew [0-9.]* ps at SS is over 100 ps)
	$(call expect_failure,$(PYTHON) scripts/check_cells.py tests/cases/layout_hold_buffer.def --dont-use $<,$(CASES_DIR)/layout_hold_buffer.log,1 instances of 1 banned cells)

# ENTRY COUNTS
# The bench cannot change a parameter, so the hot-line, same-line and
# workload runs are repeated here on copies of the RTL at the smallest and
# largest entry counts that the plan allows. The workload run holds each
# count to its own line rate.
ENTRY_BENCH := tb/ha_tb_pkg.sv tb/ha_ref_model.sv tb/ha_tb_tests.sv tb/ha_fabric_model.sv tb/ha_cluster_model.sv \
  tb/ha_tb.sv
ENTRY_COUNTS := 12 24
ENTRY_TESTS := hot_line same_line workload

# $(call entry_run,ENTRIES,TEST)
define entry_run
check-entries-$(1)-$(2): $$(CELL_MODELS)
	@rm -rf $$(CHECKS_DIR)/entries/$(1)/$(2)
	@mkdir -p $$(CHECKS_DIR)/entries/$(1)/$(2)/rtl
	@cp $$(TOP_RTL) $$(CHECKS_DIR)/entries/$(1)/$(2)/rtl/
	@sed -i 's/parameter int TRACKER_ENTRIES = [0-9]*;/parameter int TRACKER_ENTRIES = $(1);/' \
	  $$(CHECKS_DIR)/entries/$(1)/$(2)/rtl/ha_pkg.sv
	@grep -q 'TRACKER_ENTRIES = $(1);' $$(CHECKS_DIR)/entries/$(1)/$(2)/rtl/ha_pkg.sv
	@status=0; $$(call simulate_rtl,$$(addprefix $$(CHECKS_DIR)/entries/$(1)/$(2)/,$$(TOP_RTL)) $$(ENTRY_BENCH) +test=$(2),$$(SRAM_MODELS) $$(CELL_MODELS),ha_tb,$$(CHECKS_DIR)/entries/$(1)/$(2)/simulation.log) \
	  || status=$$$$?; \
	last=$$$$(tail -n 1 $$(CHECKS_DIR)/entries/$(1)/$(2)/simulation.log); \
	if [ $$$$status -eq 0 ] && [ "$$$$last" = "BENCH PASS" ] \
	  && grep -q ', $(1) tracker entries$$$$' $$(CHECKS_DIR)/entries/$(1)/$(2)/simulation.log; then \
	  echo "entries PASS: +test=$(2) at $(1) entries"; \
	else echo "entries FAIL: +test=$(2) at $(1) entries, status $$$$status, last line '$$$$last'"; exit 1; fi
endef
$(foreach count,$(ENTRY_COUNTS),$(foreach test,$(ENTRY_TESTS),$(eval $(call entry_run,$(count),$(test)))))

.PHONY: check-entries $(foreach count,$(ENTRY_COUNTS),$(foreach test,$(ENTRY_TESTS),check-entries-$(count)-$(test)))
check-entries: $(foreach count,$(ENTRY_COUNTS),$(foreach test,$(ENTRY_TESTS),check-entries-$(count)-$(test)))

# RELEASE FIGURES
# Hold buffers by class on each routed level, then the figures that a
# release records, from the sign-off reports and the checks above, and the
# workload power of each level by cell class from sign-off's power runs
.PHONY: release-figures
RELEASE_RUN ?= $(error give RELEASE_RUN, the name of the run that made the layouts)
RELEASE_FIGURES ?= $(CHECKS_DIR)/release_figures.json
RELEASE_POWER ?= $(CHECKS_DIR)/power_by_class.csv

release-figures:
	@mkdir -p $(CHECKS_DIR)/hold_buffers
	@for level in ha_slice home_agent; do \
	  $(call check_pnr,scripts/hold_buffers.tcl,HOLD_DB=$(LAYOUT_DIR)/$$level/final.odb,$(CHECKS_DIR)/hold_buffers/$$level.log) \
	    || { tail -n 20 $(CHECKS_DIR)/hold_buffers/$$level.log; exit 1; }; \
	  grep -h '^hold_buffers ' $(CHECKS_DIR)/hold_buffers/$$level.log || exit 1; \
	done
	$(PYTHON) scripts/release_figures.py collect build --run $(RELEASE_RUN) --out $(RELEASE_FIGURES)
	$(PYTHON) scripts/power_by_class.py $(foreach level,ha_slice home_agent,$(level)=build/signoff/$(level)/power/instances.tsv) \
	  > $(RELEASE_POWER)
