# LAYOUT
# Floorplan, scan, power grid and placement of the slice and the top. The
# place-and-route command comes from the tools include.
include tools/layout.mk

LAYOUT_DIR ?= build/layout
LAYOUT_THREADS ?= 8
CELL_LIST ?= build/celllist/dont_use.txt
SLICE_NETLIST ?= build/synth/ha_slice/ha_slice.v
SLICE_SDC ?= constraints/ha_slice.sdc
TOP_NETLIST ?= build/synth/home_agent/home_agent.v
TOP_SDC ?= constraints/home_agent.sdc

SLICE_DIR := $(LAYOUT_DIR)/ha_slice
TOP_DIR := $(LAYOUT_DIR)/home_agent
SLICE_VIEWS := $(SLICE_DIR)/views
FLOW_COMMON := flow/kit.tcl tools/layout.mk tools/layout_hooks.tcl
KIT_DIR := $(FLOW_HOME)/platforms/asap7
KIT_GDS := $(foreach flavor,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
KIT_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavor,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(KIT_DIR)/lef/fakeram_256x64.lef $(KIT_DIR)/lef/fakeregfile_64x64.lef
PYTHON_EXE ?= python3

# The SRAM macros have no layout in the kit, so their cells stay empty.
GDS_EMPTY_CELLS := fake.*

# Merges the cells' layouts into a DEF (DEF, GDS, extra LEFs, extra GDS, log)
define merge_gds
	@echo "layout: $(2)"
	@$(PYTHON_EXE) flow/merge_gds.py --def $(1) --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(KIT_LEFS) $(3)) $(addprefix --gds ,$(KIT_GDS) $(4)) \
	  --allow-empty '$(GDS_EMPTY_CELLS)' --out $(2) > $(5) 2>&1 || { cat $(5); rm -f $(2); exit 1; }
endef

ifeq ($(strip $(PNR)),)
$(error the tools include sets no PNR command)
endif

# Runs one stage script into its own log (folder, script, environment, log
# name); a failed stage shows the end of its log.
define run_stage
	@mkdir -p $(1)/logs $(1)/reports
	@echo "layout: $(4)"
	@$(3) LAYOUT_OUT=$(1) LAYOUT_DONT_USE=$(CELL_LIST) $(PNR) $(2) > $(1)/logs/$(4).log 2>&1 \
	  || { tail -n 30 $(1)/logs/$(4).log; exit 1; }
endef

# Extraction and the final timing run in OpenROAD, as sign-off runs them.
# The router's own extractor gave about 6% more capacitance, which cost the
# top 19 ps on its worst path (record *Timing correlation between the flow
# and sign-off*).
OPENROAD_EXE ?= openroad
define run_open_stage
	@mkdir -p $(1)/logs $(1)/reports
	@echo "layout: $(4)"
	@$(3) LAYOUT_OUT=$(1) LAYOUT_DONT_USE=$(CELL_LIST) $(OPENROAD_EXE) -no_splash -exit -threads $(LAYOUT_THREADS) $(2) \
	  > $(1)/logs/$(4).log 2>&1 || { tail -n 30 $(1)/logs/$(4).log; exit 1; }
endef

# CLOCK GATE VIEWS
# Register libraries whose clock gates stay timed under case analysis, for
# the stages that time as sign-off does
GATE_LIBERTY_DIR := build/liberty
GATE_LIBERTY := $(addprefix $(GATE_LIBERTY_DIR)/,$(notdir $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*VT_*_nldm_*.lib)))

$(GATE_LIBERTY_DIR)/%.lib: $(KIT_DIR)/lib/NLDM/%.lib flow/gate_liberty.awk
	@mkdir -p $(dir $@)
	awk -f flow/gate_liberty.awk $< > $@

SLICE_ENV := LAYOUT_SETTINGS=flow/settings/ha_slice.tcl LAYOUT_NETLIST=$(SLICE_NETLIST) LAYOUT_SDC=$(SLICE_SDC) \
  SIGNOFF_MODE=func
TOP_ENV := LAYOUT_SETTINGS=flow/settings/home_agent.tcl LAYOUT_NETLIST=$(TOP_NETLIST) LAYOUT_SDC=$(TOP_SDC) \
  SIGNOFF_MODE=func LAYOUT_SLICE_VIEWS=$(SLICE_VIEWS)

.PHONY: layout layout-slice layout-slice-final layout-slice-views layout-top layout-top-final layout-top-views layout-check \
  layout-check-slice layout-check-top layout-check-cases layout-images

layout: layout-slice-final layout-slice-views layout-top-final layout-check

# STAGES
# Every stage reads the level's settings and the common procedures, so
# they count among its inputs whatever the stage
stage_settings = $(patsubst LAYOUT_SETTINGS=%,%,$(filter LAYOUT_SETTINGS=%,$(1)))

# $(call layout_stage,TARGETS,STAMP,INPUTS,FOLDER,SCRIPT,ENVIRONMENT,LOG)
# A stage depends on the stamp of its inputs' contents and of its
# environment, so that it is redone when a script, a setting or the stage
# before it changes in content, and not when a checkout only renews dates.
define layout_stage
$(2): $(3) $(FLOW_COMMON) $(call stage_settings,$(6)) FORCE
	$$(call stamp,$$@,$(3) $(FLOW_COMMON) $(call stage_settings,$(6)),$(6) $$(PNR))
$(1) &: $(2)
	$$(call run_stage,$(4),$(5),$(6),$(7))
endef

# $(call extract_stage,FOLDER,STAGE,ENVIRONMENT) extracts a stage's DEF into
# its SPEF
define extract_stage
$(1)/$(2)_extract.sha256: flow/extract.tcl $(FLOW_COMMON) $(call stage_settings,$(3)) $(1)/$(2).odb FORCE
	$$(call stamp,$$@,flow/extract.tcl $(FLOW_COMMON) $(call stage_settings,$(3)) $(1)/$(2).odb,$(3) $$(OPENROAD_EXE))
$(1)/$(2).spef: $(1)/$(2)_extract.sha256
	$$(call run_open_stage,$(1),flow/extract.tcl,$(3) LAYOUT_STAGE=$(2),$(2)_extract)
endef

# $(call final_stage,FOLDER,ENVIRONMENT) fills the routed design, extracts it
# and times it
define final_stage
$(1)/9_final.sha256: flow/final.tcl flow/extract.tcl flow/timing.tcl $(FLOW_COMMON) $(call stage_settings,$(2)) $(1)/8_eco.odb \
    $(GATE_LIBERTY) FORCE
	$$(call stamp,$$@,flow/final.tcl flow/extract.tcl flow/timing.tcl $(FLOW_COMMON) $(call stage_settings,$(2)) \
	  $(1)/8_eco.odb $(GATE_LIBERTY),$(2) $$(PNR) $$(OPENROAD_EXE))
$(1)/final.odb $(1)/final.def $(1)/final.v $(1)/final.spef &: $(1)/9_final.sha256
	$$(call run_stage,$(1),flow/final.tcl,$(2),9_final)
	$$(call run_open_stage,$(1),flow/extract.tcl,$(2) LAYOUT_STAGE=final,9_extract)
	$$(call run_open_stage,$(1),flow/timing.tcl,$(2) LAYOUT_GATE_LIBERTY=$(GATE_LIBERTY_DIR),9_timing)
endef

# SLICE
layout-slice: $(SLICE_DIR)/5_place.odb

$(eval $(call layout_stage,$(SLICE_DIR)/1_floorplan.odb,$(SLICE_DIR)/1_floorplan.sha256,flow/floorplan_slice.tcl \
  $(SLICE_NETLIST) $(CELL_LIST),$(SLICE_DIR),flow/floorplan_slice.tcl,$(SLICE_ENV),1_floorplan))
$(eval $(call layout_stage,$(SLICE_DIR)/2_scan.odb,$(SLICE_DIR)/2_scan.sha256,flow/scan_slice.tcl flow/scan.tcl \
  $(SLICE_DIR)/1_floorplan.odb,$(SLICE_DIR),flow/scan_slice.tcl,$(SLICE_ENV),2_scan))
$(eval $(call layout_stage,$(SLICE_DIR)/3_pdn.odb,$(SLICE_DIR)/3_pdn.sha256,flow/pdn_slice.tcl \
  $(SLICE_DIR)/2_scan.odb,$(SLICE_DIR),flow/pdn_slice.tcl,$(SLICE_ENV),3_pdn))
$(eval $(call layout_stage,$(SLICE_DIR)/4_stitch.odb,$(SLICE_DIR)/4_stitch.sha256,flow/stitch_slice.tcl flow/scan.tcl \
  $(SLICE_DIR)/3_pdn.odb $(SLICE_SDC),$(SLICE_DIR),flow/stitch_slice.tcl,$(SLICE_ENV),4_stitch))
$(eval $(call layout_stage,$(SLICE_DIR)/5_place.odb,$(SLICE_DIR)/5_place.sha256,flow/place_slice.tcl \
  $(SLICE_DIR)/4_stitch.odb $(SLICE_SDC),$(SLICE_DIR),flow/place_slice.tcl,$(SLICE_ENV),5_place))

# SLICE CLOCK TREE TO GDS
layout-slice-final: $(SLICE_DIR)/final.gds

$(eval $(call layout_stage,$(SLICE_DIR)/6_cts.odb,$(SLICE_DIR)/6_cts.sha256,flow/cts_slice.tcl flow/clock.tcl flow/scan.tcl \
  $(SLICE_DIR)/5_place.odb,$(SLICE_DIR),flow/cts_slice.tcl,$(SLICE_ENV),6_cts))
$(eval $(call layout_stage,$(SLICE_DIR)/7_grt.odb,$(SLICE_DIR)/7_grt.sha256,flow/grt.tcl \
  $(SLICE_DIR)/6_cts.odb,$(SLICE_DIR),flow/grt.tcl,$(SLICE_ENV),7_grt))
$(eval $(call layout_stage,$(SLICE_DIR)/8_route.odb,$(SLICE_DIR)/8_route.sha256,flow/route.tcl \
  $(SLICE_DIR)/7_grt.odb,$(SLICE_DIR),flow/route.tcl,$(SLICE_ENV),8_route))
$(eval $(call extract_stage,$(SLICE_DIR),8_route,$(SLICE_ENV)))
$(eval $(call layout_stage,$(SLICE_DIR)/8_eco.odb,$(SLICE_DIR)/8_eco.sha256,flow/eco.tcl \
  $(SLICE_DIR)/8_route.odb $(SLICE_DIR)/8_route.spef $(GATE_LIBERTY),$(SLICE_DIR),flow/eco.tcl,$(SLICE_ENV) LAYOUT_GATE_LIBERTY=$(GATE_LIBERTY_DIR),8_eco))
$(eval $(call final_stage,$(SLICE_DIR),$(SLICE_ENV)))

$(SLICE_DIR)/10_gds.sha256: flow/merge_gds.py $(SLICE_DIR)/final.def FORCE
	$(call stamp,$@,flow/merge_gds.py $(SLICE_DIR)/final.def,$(KIT_DIR))

$(SLICE_DIR)/final.gds: $(SLICE_DIR)/10_gds.sha256
	$(call merge_gds,$(SLICE_DIR)/final.def,$@,,,$(SLICE_DIR)/logs/10_gds.log)

# SLICE VIEWS
# From the routed slice, written without the SDC's port drivers, one corner
# a session
VIEW_CORNERS := SS FF TT

layout-slice-views: $(SLICE_VIEWS)/ha_slice.lef $(VIEW_CORNERS:%=$(SLICE_VIEWS)/ha_slice_%.lib)

$(eval $(call layout_stage,$(SLICE_VIEWS)/ha_slice.lef $(SLICE_VIEWS)/ha_slice_SS.lib,$(SLICE_DIR)/11_views_SS.sha256,\
  flow/views.tcl $(SLICE_DIR)/final.odb $(SLICE_SDC),$(SLICE_DIR),flow/views.tcl,\
  $(SLICE_ENV) SDC_PORT_DRIVERS=0 LAYOUT_CORNER=SS,11_views_SS))
$(foreach corner,$(filter-out SS,$(VIEW_CORNERS)),$(eval $(call layout_stage,$(SLICE_VIEWS)/ha_slice_$(corner).lib,\
  $(SLICE_DIR)/11_views_$(corner).sha256,flow/views.tcl $(SLICE_DIR)/final.odb $(SLICE_SDC),$(SLICE_DIR),flow/views.tcl,\
  $(SLICE_ENV) SDC_PORT_DRIVERS=0 LAYOUT_CORNER=$(corner),11_views_$(corner))))

# TOP
layout-top: $(TOP_DIR)/5_place.odb

TOP_VIEWS := $(SLICE_VIEWS)/ha_slice.lef $(SLICE_VIEWS)/ha_slice_SS.lib
TOP_VIEWS_ALL := $(TOP_VIEWS) $(SLICE_VIEWS)/ha_slice_FF.lib

$(eval $(call layout_stage,$(TOP_DIR)/1_floorplan.odb,$(TOP_DIR)/1_floorplan.sha256,flow/floorplan_top.tcl \
  $(TOP_NETLIST) $(CELL_LIST) $(TOP_VIEWS),$(TOP_DIR),flow/floorplan_top.tcl,\
  $(TOP_ENV),1_floorplan))
$(eval $(call layout_stage,$(TOP_DIR)/2_scan.odb,$(TOP_DIR)/2_scan.sha256,flow/scan_top.tcl flow/scan.tcl \
  $(TOP_DIR)/1_floorplan.odb,$(TOP_DIR),flow/scan_top.tcl,$(TOP_ENV),2_scan))
$(eval $(call layout_stage,$(TOP_DIR)/3_pdn.odb,$(TOP_DIR)/3_pdn.sha256,flow/pdn_top.tcl \
  $(TOP_DIR)/2_scan.odb,$(TOP_DIR),flow/pdn_top.tcl,$(TOP_ENV),3_pdn))
$(eval $(call layout_stage,$(TOP_DIR)/4_stitch.odb,$(TOP_DIR)/4_stitch.sha256,flow/stitch_top.tcl flow/scan.tcl \
  $(TOP_DIR)/3_pdn.odb $(TOP_SDC),$(TOP_DIR),flow/stitch_top.tcl,$(TOP_ENV),4_stitch))
$(eval $(call layout_stage,$(TOP_DIR)/5_place.odb,$(TOP_DIR)/5_place.sha256,flow/place_top.tcl \
  $(TOP_DIR)/4_stitch.odb $(TOP_SDC),$(TOP_DIR),flow/place_top.tcl,$(TOP_ENV),5_place))

# TOP CLOCK TREE TO GDS
layout-top-final: $(TOP_DIR)/final.gds

$(eval $(call layout_stage,$(TOP_DIR)/6_cts.odb,$(TOP_DIR)/6_cts.sha256,flow/cts_top.tcl flow/clock.tcl flow/scan.tcl \
  $(TOP_DIR)/5_place.odb $(TOP_VIEWS_ALL),$(TOP_DIR),flow/cts_top.tcl,$(TOP_ENV),6_cts))
$(eval $(call layout_stage,$(TOP_DIR)/7_grt.odb,$(TOP_DIR)/7_grt.sha256,flow/grt.tcl \
  $(TOP_DIR)/6_cts.odb,$(TOP_DIR),flow/grt.tcl,$(TOP_ENV),7_grt))
$(eval $(call layout_stage,$(TOP_DIR)/8_route.odb,$(TOP_DIR)/8_route.sha256,flow/route.tcl \
  $(TOP_DIR)/7_grt.odb,$(TOP_DIR),flow/route.tcl,$(TOP_ENV),8_route))
$(eval $(call extract_stage,$(TOP_DIR),8_route,$(TOP_ENV)))
$(eval $(call layout_stage,$(TOP_DIR)/8_eco.odb,$(TOP_DIR)/8_eco.sha256,flow/eco.tcl \
  $(TOP_DIR)/8_route.odb $(TOP_DIR)/8_route.spef $(GATE_LIBERTY),$(TOP_DIR),flow/eco.tcl,$(TOP_ENV) LAYOUT_GATE_LIBERTY=$(GATE_LIBERTY_DIR),8_eco))
$(eval $(call final_stage,$(TOP_DIR),$(TOP_ENV)))

$(TOP_DIR)/10_gds.sha256: flow/merge_gds.py $(TOP_DIR)/final.def $(SLICE_DIR)/final.gds $(SLICE_VIEWS)/ha_slice.lef FORCE
	$(call stamp,$@,flow/merge_gds.py $(TOP_DIR)/final.def $(SLICE_DIR)/final.gds $(SLICE_VIEWS)/ha_slice.lef,$(KIT_DIR))

$(TOP_DIR)/final.gds: $(TOP_DIR)/10_gds.sha256
	$(call merge_gds,$(TOP_DIR)/final.def,$@,$(SLICE_VIEWS)/ha_slice.lef,$(SLICE_DIR)/final.gds,$(TOP_DIR)/logs/10_gds.log)

# TOP VIEWS
# As the slice's, each corner over the slice's view of that corner
TOP_OWN_VIEWS := $(TOP_DIR)/views

layout-top-views: $(TOP_OWN_VIEWS)/home_agent.lef $(VIEW_CORNERS:%=$(TOP_OWN_VIEWS)/home_agent_%.lib)

$(foreach corner,$(VIEW_CORNERS),$(eval $(call layout_stage,$(if $(filter SS,$(corner)),$(TOP_OWN_VIEWS)/home_agent.lef) \
  $(TOP_OWN_VIEWS)/home_agent_$(corner).lib,$(TOP_DIR)/11_views_$(corner).sha256,flow/views.tcl $(TOP_DIR)/final.odb \
  $(TOP_SDC) $(SLICE_VIEWS)/ha_slice_$(corner).lib,$(TOP_DIR),flow/views.tcl,\
  $(TOP_ENV) SDC_PORT_DRIVERS=0 LAYOUT_CORNER=$(corner),11_views_$(corner))))

# HAND-OFF
# GDS, abstract, Liberty per corner, netlist with its physical cells,
# parasitics per corner and constraints per mode of each level, in a folder
# a level. Netlist and parasitics are written together from the routed
# database, so that their net names agree. The constraints are written from
# the routed database with every port delay on a reference register, so
# that they read without the sign-off procedures. The router's timer then
# reads each level and mode from the netlist, parasitics and constraints
# alone, and its slack must match the routed database's. OpenSTA reads each
# Liberty view in a session of its own, and each level and mode as well,
# without a warning. Its slack is only recorded, because its delay
# calculation differs and it leaves registers behind a clock gate whose test
# pin is held high untimed.
HANDOFF_DIR ?= build/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_MODES := func shift
STA ?= sta
STA_RUN = $(STA) -no_init -no_splash -exit

# $(call handoff_files,LEVEL) names a level's files in the hand-off folder
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/,$(1).gds $(1).lef $(VIEW_CORNERS:%=$(1)_%.lib) $(1).v \
  $(VIEW_CORNERS:%=$(1)_%.spef) $(HANDOFF_MODES:%=$(1)_%.sdc))
HANDOFF_FILES := $(call handoff_files,ha_slice) $(call handoff_files,home_agent)

define copy_view
	@mkdir -p $(dir $@)
	cp $< $@
endef

# $(call handoff_fail,LOG,PATTERN) shows a failed step's verdict, or the end
# of its log when it stopped without one
define handoff_fail
{ grep -h '$(2) FAIL' $(1) || { tail -n 20 $(1); echo "$(2) FAIL: stopped without a verdict ($(1))"; }; \
  echo "handoff FAIL: $(1)"; exit 1; }
endef

# $(call handoff_level,LEVEL,LAYOUT FOLDER,SDC,ENVIRONMENT,VIEWS READ)
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $(2)/final.gds
	$$(copy_view)
$(HANDOFF_DIR)/$(1)/$(1).lef: $(2)/views/$(1).lef
	$$(copy_view)
$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(2)/views/$(1)_%.lib
	$$(copy_view)

# The kit has one set of extraction rules, so every corner's file holds the
# same parasitics.
$(HANDOFF_DIR)/$(1)/$(1).v $(VIEW_CORNERS:%=$(HANDOFF_DIR)/$(1)/$(1)_%.spef) &: scripts/export_level.tcl \
    scripts/timing_setup.tcl $(2)/final.odb $(2)/final.spef
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_LOGS)
	@echo "handoff: netlist and parasitics of $(1)"
	@CHECK_DB=$(2)/final.odb CHECK_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v CHECK_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_SS.spef \
	  CHECK_EXTRACTED=$(2)/final.spef $(PNR) scripts/export_level.tcl > $(HANDOFF_LOGS)/$(1)_export.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/$(1)_export.log; echo "handoff FAIL: no netlist of $(1)"; exit 1; }
	@grep -h '^export: ' $(HANDOFF_LOGS)/$(1)_export.log
	@for corner in $(filter-out SS,$(VIEW_CORNERS)); do ln -f $(HANDOFF_DIR)/$(1)/$(1)_SS.spef $(HANDOFF_DIR)/$(1)/$(1)_$$$$corner.spef; done

$(HANDOFF_DIR)/$(1)/$(1)_%.sdc $(HANDOFF_LOGS)/$(1)_%.figures: scripts/handoff_sdc.tcl scripts/timing_setup.tcl \
    $(2)/final.odb $(2)/final.spef $(3) $(5)
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_LOGS)
	@echo "handoff: constraints of $(1) in $$*"
	@$(4) HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$* HANDOFF_DB=$(2)/final.odb HANDOFF_SPEF=$(2)/final.spef \
	  HANDOFF_CONSTRAINTS=$(3) HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$$*.sdc HANDOFF_FIGURES=$(HANDOFF_LOGS)/$(1)_$$*.figures \
	  $(PNR) scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(1)_$$*_sdc.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/$(1)_$$*_sdc.log; echo "handoff FAIL: no constraints of $(1) in $$*"; exit 1; }

$(HANDOFF_LOGS)/$(1)_%_view.txt: scripts/handoff_view.tcl $(HANDOFF_DIR)/$(1)/$(1)_%.lib $(HANDOFF_DIR)/$(1)/$(1).lef
	@HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$$* HANDOFF_FOLDER=$(HANDOFF_DIR)/$(1) $(STA_RUN) scripts/handoff_view.tcl \
	  > $(HANDOFF_LOGS)/$(1)_$$*_view.log 2>&1 || $$(call handoff_fail,$(HANDOFF_LOGS)/$(1)_$$*_view.log,handoff_view)
	@grep -h 'handoff_view PASS' $(HANDOFF_LOGS)/$(1)_$$*_view.log | tee $$@

$(HANDOFF_LOGS)/$(1)_%_check.txt: scripts/handoff_check.tcl scripts/timing_setup.tcl $(HANDOFF_LOGS)/$(1)_%.figures \
    $(call handoff_files,$(1)) $(if $(5),$(VIEW_CORNERS:%=$(HANDOFF_DIR)/ha_slice/ha_slice_%.lib))
	@echo "handoff: $(1) in $$* read back by the router's timer"
	@$$(call handoff_check_run,$(1),$$*,$(PNR),0.05,check)

$(HANDOFF_LOGS)/$(1)_%_sta.txt: scripts/handoff_check.tcl scripts/timing_setup.tcl $(HANDOFF_LOGS)/$(1)_%.figures \
    $(call handoff_files,$(1)) $(if $(5),$(VIEW_CORNERS:%=$(HANDOFF_DIR)/ha_slice/ha_slice_%.lib))
	@echo "handoff: $(1) in $$* read back by OpenSTA"
	@$$(call handoff_check_run,$(1),$$*,$(STA_RUN),none,sta)
endef

# $(call handoff_check_run,LEVEL,MODE,TIMER,TOLERANCE,NAME)
define handoff_check_run
HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_FOLDER=$(HANDOFF_DIR)/$(1) HANDOFF_SLICE_FOLDER=$(HANDOFF_DIR)/ha_slice \
  HANDOFF_FIGURES=$(HANDOFF_LOGS)/$(1)_$(2).figures HANDOFF_TOLERANCE=$(4) $(3) scripts/handoff_check.tcl \
  > $(HANDOFF_LOGS)/$(1)_$(2)_$(5).log 2>&1 || $(call handoff_fail,$(HANDOFF_LOGS)/$(1)_$(2)_$(5).log,handoff_check); \
grep -h '^handoff_check: ' $(HANDOFF_LOGS)/$(1)_$(2)_$(5).log; \
grep -h 'handoff_check PASS' $(HANDOFF_LOGS)/$(1)_$(2)_$(5).log > $(HANDOFF_LOGS)/$(1)_$(2)_$(5).txt
endef
$(eval $(call handoff_level,ha_slice,$(SLICE_DIR),$(SLICE_SDC)))
$(eval $(call handoff_level,home_agent,$(TOP_DIR),$(TOP_SDC),HANDOFF_SLICE_VIEWS=$(SLICE_VIEWS),$(VIEW_CORNERS:%=$(SLICE_VIEWS)/ha_slice_%.lib)))

HANDOFF_READS := $(foreach level,ha_slice home_agent,$(VIEW_CORNERS:%=$(HANDOFF_LOGS)/$(level)_%_view.txt) \
  $(HANDOFF_MODES:%=$(HANDOFF_LOGS)/$(level)_%_check.txt) $(HANDOFF_MODES:%=$(HANDOFF_LOGS)/$(level)_%_sta.txt))

# The routed database's figures stay for the record
.SECONDARY: $(foreach level,ha_slice home_agent,$(HANDOFF_MODES:%=$(HANDOFF_LOGS)/$(level)_%.figures))

.PHONY: handoff
handoff: $(HANDOFF_FILES) $(HANDOFF_READS)
	@echo "handoff PASS: $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR), $(words $(filter %_view.txt,$(HANDOFF_READS))) Liberty views read back, $(words $(filter %_check.txt,$(HANDOFF_READS))) levels and modes equal to the routed databases"

# BAD CASES
# A Liberty view whose pins differ from its abstract, and parasitics that
# miss the netlist's nets, must each fail their read-back.
HANDOFF_CASE := $(HANDOFF_DIR)/cases/ha_slice

.PHONY: handoff-cases
handoff-cases:
	@rm -rf $(HANDOFF_CASE)
	@mkdir -p $(HANDOFF_CASE)
	@cp tests/cases/handoff_slice.lef $(HANDOFF_CASE)/ha_slice.lef
	@cp tests/cases/handoff_slice_SS.lib $(HANDOFF_CASE)/ha_slice_SS.lib
	@cp tests/cases/handoff_slice.v $(HANDOFF_CASE)/ha_slice.v
	@for corner in $(VIEW_CORNERS); do cp tests/cases/handoff_slice.spef $(HANDOFF_CASE)/ha_slice_$$corner.spef; done
	$(call expect_failure,HANDOFF_LEVEL=ha_slice HANDOFF_CORNER=SS HANDOFF_FOLDER=$(HANDOFF_CASE) \
	  $(STA_RUN) scripts/handoff_view.tcl,$(HANDOFF_CASE)/view.log,handoff_view FAIL: ha_slice_SS.lib lacks 1 LEF pins (rsp_valid))
	$(call expect_failure,HANDOFF_LEVEL=ha_slice HANDOFF_MODE=func HANDOFF_FOLDER=$(HANDOFF_CASE) HANDOFF_FIGURES=none \
	  HANDOFF_TOLERANCE=0.05 $(PNR) scripts/handoff_check.tcl,$(HANDOFF_CASE)/check.log,handoff_check FAIL: 2 loaded nets have no parasitics)

# VIEWS AGAINST FLAT TIMING
# The top's boundary paths from its hand-off files, once through the
# slice's views and once flat with the slice's netlist and parasitics under
# every slice, in both modes at SS and FF. The difference is recorded, not
# judged.
BOUNDARY_RUNS := $(foreach model,views flat,$(HANDOFF_MODES:%=$(HANDOFF_LOGS)/boundary_$(model)_%.txt))

$(HANDOFF_LOGS)/boundary_%.txt: scripts/boundary_timing.tcl scripts/timing_setup.tcl $(HANDOFF_FILES)
	@echo "handoff: boundary paths, $(subst _, in ,$*)"
	@BOUNDARY_MODEL=$(word 1,$(subst _, ,$*)) BOUNDARY_MODE=$(word 2,$(subst _, ,$*)) BOUNDARY_FOLDER=$(HANDOFF_DIR) \
	  BOUNDARY_OUT=$@.part $(PNR) scripts/boundary_timing.tcl > $(HANDOFF_LOGS)/boundary_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_LOGS)/boundary_$*.log; exit 1; }
	@mv $@.part $@

.PHONY: handoff-compare
handoff-compare: $(BOUNDARY_RUNS)
	$(PYTHON_EXE) scripts/boundary_compare.py --views $(filter %views_func.txt %views_shift.txt,$^) \
	  --flat $(filter %flat_func.txt %flat_shift.txt,$^) | tee $(HANDOFF_LOGS)/boundary_compare.txt

# FLOORPLAN CHECK
# Holds the layouts and the settings to the floorplan and scan targets; the
# case under tests/cases must fail it.
CHECK_FLOORPLAN = openroad -exit -no_splash scripts/check_floorplan.tcl

# Runs the check on one DEF (level, stage, DEF, extra LEFs) and keeps its log
define check_floorplan
	@mkdir -p $(LAYOUT_DIR)/checks
	@CHECK_LEVEL=$(1) CHECK_STAGE=$(2) CHECK_SETTINGS=flow/settings/$(1).tcl CHECK_DEF=$(3) CHECK_LEFS="$(4)" \
	  $(CHECK_FLOORPLAN) > $(LAYOUT_DIR)/checks/$(1)_$(2).log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|check_floorplan)' $(LAYOUT_DIR)/checks/$(1)_$(2).log || tail -n 20 $(LAYOUT_DIR)/checks/$(1)_$(2).log; \
	  exit $$status
endef

layout-check: layout-check-slice layout-check-top

layout-check-slice: $(SLICE_DIR)/2_scan.odb $(SLICE_DIR)/5_place.odb
	$(call check_floorplan,ha_slice,floorplan,$(SLICE_DIR)/2_scan.def)
	$(call check_floorplan,ha_slice,placed,$(SLICE_DIR)/5_place.def)

layout-check-top: $(TOP_DIR)/5_place.odb
	$(call check_floorplan,home_agent,placed,$(TOP_DIR)/5_place.def,$(SLICE_VIEWS)/ha_slice.lef)

layout-check-cases:
	@mkdir -p $(LAYOUT_DIR)/cases
	@for stage in floorplan placed; do \
	  if CHECK_LEVEL=ha_slice CHECK_STAGE=$$stage CHECK_SETTINGS=flow/settings/ha_slice.tcl \
	    CHECK_DEF=tests/cases/floorplan_slice_bad.def $(CHECK_FLOORPLAN) > $(LAYOUT_DIR)/cases/floorplan_slice_bad_$$stage.log 2>&1; then \
	    echo "check_floorplan passed tests/cases/floorplan_slice_bad.def at $$stage"; exit 1; \
	  fi; \
	  grep '^FAIL' $(LAYOUT_DIR)/cases/floorplan_slice_bad_$$stage.log; \
	done
	@for item in utilization filter_orientation pin_sides keepouts chains; do \
	  grep -q "^FAIL $$item:" $(LAYOUT_DIR)/cases/floorplan_slice_bad_*.log \
	    || { echo "check_floorplan missed $$item in tests/cases/floorplan_slice_bad.def"; exit 1; }; \
	done
	@echo "check_floorplan fails tests/cases/floorplan_slice_bad.def as it should"

# PICTURES
# Drawn by OpenROAD from the DEF, since the router draws none. Cells under a
# pixel are not drawn, so the picture is made large and then scaled down.
IMAGE_RUN = QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(LAYOUT_DIR))/runtime openroad -exit -no_splash flow/image.tcl

layout-images: doc/images/ha_slice.png doc/images/home_agent.png

doc/images/ha_slice.png: $(SLICE_DIR)/final.def flow/image.tcl
	@mkdir -p $(dir $@) $(LAYOUT_DIR)/runtime
	@chmod 700 $(LAYOUT_DIR)/runtime
	IMAGE_DEF=$(SLICE_DIR)/final.def IMAGE_LEFS="" IMAGE_PNG=$(SLICE_DIR)/final.png IMAGE_WIDTH=2400 \
	  $(IMAGE_RUN) > $(SLICE_DIR)/logs/image.log 2>&1
	convert $(SLICE_DIR)/final.png -resize 800x -colors 64 $@

doc/images/home_agent.png: $(TOP_DIR)/final.def flow/image.tcl
	@mkdir -p $(dir $@) $(LAYOUT_DIR)/runtime
	@chmod 700 $(LAYOUT_DIR)/runtime
	IMAGE_DEF=$(TOP_DIR)/final.def IMAGE_LEFS="$(SLICE_VIEWS)/ha_slice.lef" IMAGE_PNG=$(TOP_DIR)/final.png IMAGE_WIDTH=1800 \
	  $(IMAGE_RUN) > $(TOP_DIR)/logs/image.log 2>&1
	convert $(TOP_DIR)/final.png -resize 400x -colors 64 $@

# SLICE PICTURES
# The slice's placement density after the tree, and its clock tree from the
# port to every sink, free branches in yellow to red by depth and gated ones
# in cyan to violet
SLICE_PICTURES ?= doc/images/ha_slice_density.png doc/images/ha_slice_clock.png
.PHONY: slice-pictures
slice-pictures: $(SLICE_PICTURES)

$(word 1,$(SLICE_PICTURES)): $(SLICE_DIR)/6_cts.def flow/density_picture.tcl
	@mkdir -p $(dir $@) $(LAYOUT_DIR)/runtime
	@chmod 700 $(LAYOUT_DIR)/runtime
	IMAGE_DEF=$(SLICE_DIR)/6_cts.def IMAGE_PNG=$(SLICE_DIR)/density.png IMAGE_WIDTH=2400 \
	  QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(LAYOUT_DIR))/runtime openroad -exit -no_splash \
	  flow/density_picture.tcl > $(SLICE_DIR)/logs/density_picture.log 2>&1
	convert $(SLICE_DIR)/density.png -resize 1000x -colors 64 $@

$(word 2,$(SLICE_PICTURES)): $(SLICE_DIR)/final.def flow/clock_picture.tcl scripts/clock_picture.py
	@mkdir -p $(dir $@)
	IMAGE_DEF=$(SLICE_DIR)/final.def IMAGE_CLOCK=clk IMAGE_SEGMENTS=$(SLICE_DIR)/clock_hops.txt \
	  openroad -exit -no_splash flow/clock_picture.tcl > $(SLICE_DIR)/logs/clock_picture.log 2>&1
	@grep -h '^clock_picture: ' $(SLICE_DIR)/logs/clock_picture.log
	$(PYTHON_EXE) scripts/clock_picture.py $(SLICE_DIR)/clock_hops.txt $@ --width 1600
