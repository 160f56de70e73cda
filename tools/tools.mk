GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy

GATESYN_VERSION := $(shell $(GATESYN) --version)
EQCHECK_VERSION := $(shell $(EQCHECK) --version)

# SS libraries as synthesis reads them, for the reference and the equivalence job
SYNTH_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
                $(firstword $(sort $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))) \
              $(KIT)/lib/NLDM/fakeram_256x64.lib $(KIT)/lib/NLDM/fakeregfile_64x64.lib

# SYNTHESIS
# The top reads the slice as a black box until SLICE_LIB names its Liberty view.
SLICE_LIB ?=
SYNTH_WORDS_ha_slice = top ha_slice files "$(SLICE_RTL)" sdc constraints/ha_slice.sdc \
                       dont_use build/celllist/dont_use.txt out build/synth/ha_slice threads $(THREADS)
SYNTH_WORDS_home_agent = top home_agent files "$(TOP_RTL)" sdc constraints/home_agent.sdc \
                         dont_use build/celllist/dont_use.txt out build/synth/home_agent threads $(THREADS) \
                         $(if $(SLICE_LIB),views $(SLICE_LIB),blackbox ha_slice)
SYNTH_INPUTS_ha_slice = tools/synth.tcl tools/tools.mk constraints/ha_slice.sdc $(SLICE_RTL)
SYNTH_INPUTS_home_agent = tools/synth.tcl tools/tools.mk constraints/home_agent.sdc $(TOP_RTL) $(SLICE_LIB)

define synthesis
build/synth/$(1)/inputs.sha256: FORCE build/celllist/dont_use.txt
	$$(call stamp,$$@,$$(SYNTH_INPUTS_$(1)) build/celllist/dont_use.txt /opt/signoff/sdc.tcl,$$(GATESYN_VERSION) $$(SYNTH_WORDS_$(1)))

build/synth/$(1)/$(1).v: build/synth/$(1)/inputs.sha256
	rm -rf build/synth/$(1)/stages
	$(GATESYN) tools/synth.tcl $$(SYNTH_WORDS_$(1)) > build/synth/$(1)/synth.log 2>&1 \
	  || { tail -30 build/synth/$(1)/synth.log; exit 1; }
	@grep -h 'FLOW-040\|PROOF-001' build/synth/$(1)/synth.log
endef
$(foreach level,ha_slice home_agent,$(eval $(call synthesis,$(level))))

synth-slice: build/synth/ha_slice/ha_slice.v
synth-top: build/synth/home_agent/home_agent.v

# EQUIVALENCE
# The checker refuses paths through the build link and inputs in its own
# folder, so it runs in the link's real target with its inputs in in/.
# Both clocks are listed, which needs control_rule off: glitches and the
# crossings themselves are then left to the crossing check of sign-off.
# Where the reference's findings name an x (a read past an end, say), the
# job takes golden_x dont_care, which lets any value of the netlist pass there.
EQ_SLICE := build/synth/eq_ha_slice
EQ_JOB_ha_slice = \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: 'ha_slice'" \
  "verilog_design2_top: 'ha_slice'" \
  "liberty_files: [$(subst $() ,$(,) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))]" \
  "mode: replace" \
  "coarse_cells: true" \
  "clock: ['clk', 'ring_clk']" \
  "reset: {rst_n: 0, ring_rst_n: 0}" \
  "reset_cycles: 2" \
  "control_rule: off" \
  "constants: {scan_en: 0}" \
  "hints: ['in/stages']" \
  "threads: $(THREADS)" \
  "budget_wall_s: 3600" \
  "report_json: 'report.json'"
, := ,

$(EQ_SLICE)/inputs.sha256: FORCE build/synth/ha_slice/ha_slice.v
	$(call stamp,$@,tools/tools.mk build/synth/ha_slice/ha_slice.v build/synth/ha_slice/inputs.sha256,$(EQCHECK_VERSION) $(EQ_JOB_ha_slice))

# $(call equivalence,FOLDER,NETLIST,REFERENCE WORDS,JOB LINES) proves the
# netlist equal to the slice RTL and leaves the checker's exit status in
# FOLDER/status.
define equivalence
	rm -rf $(1)/in $(1)/job.yaml $(1)/report.json $(1)/status
	mkdir -p $(1)/in
	$(GATESYN) ref --top ha_slice $(addprefix --lib ,$(SYNTH_LIBS)) $(3) --findings $(1)/in/ref.findings \
	  -o $(1)/in/ref.v $(SLICE_RTL) > $(1)/ref.log 2>&1 || { cat $(1)/ref.log; exit 1; }
	cp $(2) $(1)/in/net.v
	cp -r build/synth/ha_slice/stages $(1)/in/stages
	printf '%s\n' $(EQ_JOB_ha_slice) $(4) > $(1)/job.yaml
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/ref.findings; then \
	  echo "golden_x: dont_care" >> $(1)/job.yaml; else echo "golden_x: free" >> $(1)/job.yaml; fi
	cd "$$(realpath $(1))" && { $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; echo $$? > status; }
	tail -1 $(1)/eqcheck.log
endef

$(EQ_SLICE)/passed: $(EQ_SLICE)/inputs.sha256
	rm -f $@
	$(call equivalence,$(EQ_SLICE),build/synth/ha_slice/ha_slice.v)
	test "$$(cat $(EQ_SLICE)/status)" = 0
	touch $@

eq-slice: $(EQ_SLICE)/passed

# The placed slice has its scan chains stitched. Its scan outputs are taken
# off the reference and off a copy of the netlist, scan_en is held at 0, and
# the physical cells are left out.
EQ_PLACED := build/synth/eq_ha_slice_placed
PLACED_SLICE ?= build/layout/ha_slice/5_place.odb
PLACED_JOB = "ignored_cells: [$(subst $() ,$(,) ,$(foreach cell,$(PHYSICAL_CELLS),'$(cell)'))]"
PHYSICAL_CELLS := $(foreach flavor,L R SL,TAPCELL_ASAP7_75t_$(flavor) TAPCELL_WITH_FILLER_ASAP7_75t_$(flavor) \
                    FILLER_ASAP7_75t_$(flavor) FILLERxp5_ASAP7_75t_$(flavor) \
                    $(foreach size,1 2 2b 4 6 10,DECAPx$(size)_ASAP7_75t_$(flavor)))

$(EQ_PLACED)/inputs.sha256: FORCE $(PLACED_SLICE)
	$(call stamp,$@,tools/tools.mk tools/drop_port.py $(PLACED_SLICE) build/synth/ha_slice/inputs.sha256,$(EQCHECK_VERSION) $(EQ_JOB_ha_slice))

$(EQ_PLACED)/passed: $(EQ_PLACED)/inputs.sha256
	rm -f $@
	mkdir -p $(EQ_PLACED)
	printf '%s\n' "read_db $(PLACED_SLICE)" "write_verilog $(EQ_PLACED)/placed.v" > $(EQ_PLACED)/write.tcl
	$(PNR) $(EQ_PLACED)/write.tcl > $(EQ_PLACED)/write.log 2>&1 \
	  || { cat $(EQ_PLACED)/write.log; exit 1; }
	$(PYTHON) tools/drop_port.py $(EQ_PLACED)/placed.v scan_out $(EQ_PLACED)/placed_functional.v
	$(call equivalence,$(EQ_PLACED),$(EQ_PLACED)/placed_functional.v,--remove-port scan_out,$(PLACED_JOB))
	test "$$(cat $(EQ_PLACED)/status)" = 0
	touch $@

.PHONY: eq-slice-placed
eq-slice-placed: $(EQ_PLACED)/passed

# One XOR of the netlist turned into an XNOR must be found as a difference
# (exit 1). It takes about seven minutes, so it stays out of CI.
EQ_MUTANT := build/synth/eq_ha_slice_mutant

.PHONY: eq-slice-mutant
eq-slice-mutant: build/synth/ha_slice/ha_slice.v
	mkdir -p $(EQ_MUTANT)
	sed '0,/XOR2x2_ASAP7_75t_SL/s//XNOR2x2_ASAP7_75t_SL/' $< > $(EQ_MUTANT)/mutant.v
	! cmp -s $< $(EQ_MUTANT)/mutant.v
	$(call equivalence,$(EQ_MUTANT),$(EQ_MUTANT)/mutant.v)
	test "$$(cat $(EQ_MUTANT)/status)" = 1

# SIMULATION
# The top's bench as its design description lists it, one run a call
# (make sim SIM_ARGS=+test=random SIM_SEED=2)
SIM_DESIGN ?= designs/home_agent.json
SIM_SEED ?= 1
SIM_ARGS ?= +test=smoke
SIM_CELL_MODELS ?= build/checks/models/asap7_cells.v
SIM_FILES = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(SIM_DESIGN)")); \
  print(" ".join(d["files"] + [m["model"] for m in d["macros"] if "model" in m] + d["bench"]["files"]))')
SIM_TOP = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(SIM_DESIGN)"))["bench"]["top"])')

# The bench ends a failed run with its summary line and no error, so the
# simulator exits 0 and the line is read instead.
.PHONY: sim
sim:
	$(MAKE) --no-print-directory $(SIM_CELL_MODELS)
	@mkdir -p build/sim
	$(POPPY) sim $(SIM_FILES) $(addprefix -v ,$(SIM_CELL_MODELS)) --top $(SIM_TOP) --timescale 1ns/1ps \
	  --seed $(SIM_SEED) $(SIM_ARGS) 2>&1 | tee build/sim/run.log; test "$${PIPESTATUS[0]}" = 0
	@grep -q '^BENCH PASS' build/sim/run.log || { echo "sim: the bench did not pass"; exit 1; }

# TOOLS PRESENT
# The team tools come with the machine image; CI stops at once without them.
.PHONY: check-tools
check-tools:
	@for tool in $(GATESYN) $(EQCHECK) $(POPPY) laypnr; do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools: $(GATESYN_VERSION); $(EQCHECK_VERSION)"
