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
FLOW_COMMON := flow/kit.tcl flow/flow.mk tools/layout.mk tools/layout_hooks.tcl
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

SLICE_ENV := LAYOUT_SETTINGS=flow/settings/ha_slice.tcl LAYOUT_NETLIST=$(SLICE_NETLIST) LAYOUT_SDC=$(SLICE_SDC) \
  SIGNOFF_MODE=func
TOP_ENV := LAYOUT_SETTINGS=flow/settings/home_agent.tcl LAYOUT_NETLIST=$(TOP_NETLIST) LAYOUT_SDC=$(TOP_SDC) \
  SIGNOFF_MODE=func LAYOUT_SLICE_VIEWS=$(SLICE_VIEWS)

.PHONY: layout layout-slice layout-slice-final layout-slice-views layout-top layout-top-final layout-top-views layout-check \
  layout-check-slice layout-check-top layout-check-cases layout-images

layout: layout-slice-final layout-slice-views layout-top-final layout-check

# SLICE
layout-slice: $(SLICE_DIR)/5_place.odb

$(SLICE_DIR)/1_floorplan.odb: flow/floorplan_slice.tcl flow/settings/ha_slice.tcl $(FLOW_COMMON) $(SLICE_NETLIST) $(CELL_LIST)
	$(call run_stage,$(SLICE_DIR),flow/floorplan_slice.tcl,$(SLICE_ENV),1_floorplan)

$(SLICE_DIR)/2_scan.odb: flow/scan_slice.tcl $(SLICE_DIR)/1_floorplan.odb
	$(call run_stage,$(SLICE_DIR),flow/scan_slice.tcl,$(SLICE_ENV),2_scan)

$(SLICE_DIR)/3_pdn.odb: flow/pdn_slice.tcl $(SLICE_DIR)/2_scan.odb
	$(call run_stage,$(SLICE_DIR),flow/pdn_slice.tcl,$(SLICE_ENV),3_pdn)

$(SLICE_DIR)/4_stitch.odb: flow/stitch_slice.tcl flow/scan.tcl $(SLICE_DIR)/3_pdn.odb $(SLICE_SDC)
	$(call run_stage,$(SLICE_DIR),flow/stitch_slice.tcl,$(SLICE_ENV),4_stitch)

$(SLICE_DIR)/5_place.odb: flow/place_slice.tcl $(SLICE_DIR)/4_stitch.odb $(SLICE_SDC)
	$(call run_stage,$(SLICE_DIR),flow/place_slice.tcl,$(SLICE_ENV),5_place)

# SLICE CLOCK TREE TO GDS
layout-slice-final: $(SLICE_DIR)/final.gds

$(SLICE_DIR)/6_cts.odb: flow/cts_slice.tcl flow/clock.tcl $(SLICE_DIR)/5_place.odb
	$(call run_stage,$(SLICE_DIR),flow/cts_slice.tcl,$(SLICE_ENV),6_cts)

$(SLICE_DIR)/7_grt.odb: flow/grt.tcl $(SLICE_DIR)/6_cts.odb
	$(call run_stage,$(SLICE_DIR),flow/grt.tcl,$(SLICE_ENV),7_grt)

$(SLICE_DIR)/8_route.odb: flow/route.tcl $(SLICE_DIR)/7_grt.odb
	$(call run_stage,$(SLICE_DIR),flow/route.tcl,$(SLICE_ENV),8_route)

$(SLICE_DIR)/8_eco.odb: flow/eco.tcl $(SLICE_DIR)/8_route.odb
	$(call run_stage,$(SLICE_DIR),flow/eco.tcl,$(SLICE_ENV),8_eco)

$(SLICE_DIR)/final.odb $(SLICE_DIR)/final.def $(SLICE_DIR)/final.v $(SLICE_DIR)/final.spef &: flow/final.tcl $(SLICE_DIR)/8_eco.odb
	$(call run_stage,$(SLICE_DIR),flow/final.tcl,$(SLICE_ENV),9_final)

$(SLICE_DIR)/final.gds: flow/merge_gds.py $(SLICE_DIR)/final.def
	$(call merge_gds,$(SLICE_DIR)/final.def,$@,,,$(SLICE_DIR)/logs/10_gds.log)

# SLICE VIEWS
# From the routed slice, written without the SDC's port drivers, one corner
# a session
VIEW_CORNERS := SS FF TT

layout-slice-views: $(SLICE_VIEWS)/ha_slice.lef $(VIEW_CORNERS:%=$(SLICE_VIEWS)/ha_slice_%.lib)

$(SLICE_VIEWS)/ha_slice.lef $(SLICE_VIEWS)/ha_slice_SS.lib &: flow/views.tcl $(SLICE_DIR)/final.odb $(SLICE_SDC)
	$(call run_stage,$(SLICE_DIR),flow/views.tcl,$(SLICE_ENV) SDC_PORT_DRIVERS=0 LAYOUT_CORNER=SS,11_views_SS)

$(SLICE_VIEWS)/ha_slice_%.lib: flow/views.tcl $(SLICE_DIR)/final.odb $(SLICE_SDC)
	$(call run_stage,$(SLICE_DIR),flow/views.tcl,$(SLICE_ENV) SDC_PORT_DRIVERS=0 LAYOUT_CORNER=$*,11_views_$*)

# TOP
layout-top: $(TOP_DIR)/5_place.odb

TOP_VIEWS := $(SLICE_VIEWS)/ha_slice.lef $(SLICE_VIEWS)/ha_slice_SS.lib
TOP_VIEWS_ALL := $(TOP_VIEWS) $(SLICE_VIEWS)/ha_slice_FF.lib

$(TOP_DIR)/1_floorplan.odb: flow/floorplan_top.tcl flow/settings/home_agent.tcl $(FLOW_COMMON) $(TOP_NETLIST) $(CELL_LIST) $(TOP_VIEWS)
	$(call run_stage,$(TOP_DIR),flow/floorplan_top.tcl,$(TOP_ENV),1_floorplan)

$(TOP_DIR)/2_scan.odb: flow/scan_top.tcl flow/scan.tcl $(TOP_DIR)/1_floorplan.odb
	$(call run_stage,$(TOP_DIR),flow/scan_top.tcl,$(TOP_ENV),2_scan)

$(TOP_DIR)/3_pdn.odb: flow/pdn_top.tcl $(TOP_DIR)/2_scan.odb
	$(call run_stage,$(TOP_DIR),flow/pdn_top.tcl,$(TOP_ENV),3_pdn)

$(TOP_DIR)/4_stitch.odb: flow/stitch_top.tcl flow/scan.tcl $(TOP_DIR)/3_pdn.odb $(TOP_SDC)
	$(call run_stage,$(TOP_DIR),flow/stitch_top.tcl,$(TOP_ENV),4_stitch)

$(TOP_DIR)/5_place.odb: flow/place_top.tcl $(TOP_DIR)/4_stitch.odb $(TOP_SDC)
	$(call run_stage,$(TOP_DIR),flow/place_top.tcl,$(TOP_ENV),5_place)

# TOP CLOCK TREE TO GDS
layout-top-final: $(TOP_DIR)/final.gds

$(TOP_DIR)/6_cts.odb: flow/cts_top.tcl flow/clock.tcl $(TOP_DIR)/5_place.odb $(TOP_VIEWS_ALL)
	$(call run_stage,$(TOP_DIR),flow/cts_top.tcl,$(TOP_ENV),6_cts)

$(TOP_DIR)/7_grt.odb: flow/grt.tcl $(TOP_DIR)/6_cts.odb
	$(call run_stage,$(TOP_DIR),flow/grt.tcl,$(TOP_ENV),7_grt)

$(TOP_DIR)/8_route.odb: flow/route.tcl $(TOP_DIR)/7_grt.odb
	$(call run_stage,$(TOP_DIR),flow/route.tcl,$(TOP_ENV),8_route)

$(TOP_DIR)/8_eco.odb: flow/eco.tcl $(TOP_DIR)/8_route.odb
	$(call run_stage,$(TOP_DIR),flow/eco.tcl,$(TOP_ENV),8_eco)

$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef &: flow/final.tcl $(TOP_DIR)/8_eco.odb
	$(call run_stage,$(TOP_DIR),flow/final.tcl,$(TOP_ENV),9_final)

$(TOP_DIR)/final.gds: flow/merge_gds.py $(TOP_DIR)/final.def $(SLICE_DIR)/final.gds
	$(call merge_gds,$(TOP_DIR)/final.def,$@,$(SLICE_VIEWS)/ha_slice.lef,$(SLICE_DIR)/final.gds,$(TOP_DIR)/logs/10_gds.log)

# TOP VIEWS
# As the slice's, each corner over the slice's view of that corner
TOP_OWN_VIEWS := $(TOP_DIR)/views

layout-top-views: $(TOP_OWN_VIEWS)/home_agent.lef $(VIEW_CORNERS:%=$(TOP_OWN_VIEWS)/home_agent_%.lib)

$(TOP_OWN_VIEWS)/home_agent.lef $(TOP_OWN_VIEWS)/home_agent_SS.lib &: flow/views.tcl $(TOP_DIR)/final.odb $(TOP_SDC) \
    $(SLICE_VIEWS)/ha_slice_SS.lib
	$(call run_stage,$(TOP_DIR),flow/views.tcl,$(TOP_ENV) SDC_PORT_DRIVERS=0 LAYOUT_CORNER=SS,11_views_SS)

$(TOP_OWN_VIEWS)/home_agent_%.lib: flow/views.tcl $(TOP_DIR)/final.odb $(TOP_SDC) $(SLICE_VIEWS)/ha_slice_%.lib
	$(call run_stage,$(TOP_DIR),flow/views.tcl,$(TOP_ENV) SDC_PORT_DRIVERS=0 LAYOUT_CORNER=$*,11_views_$*)

# HAND-OFF
# GDS, abstract, Liberty per corner, netlist with its physical cells, the
# extracted parasitics and the constraints of each level, copied into a
# folder a level. Every Liberty view is then read back by the timer, so that
# a view it cannot parse fails here.
HANDOFF_DIR ?= build/handoff
STA ?= sta

# $(call handoff_files,LEVEL) names a level's files in the hand-off folder
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/,$(1).gds $(1).lef $(VIEW_CORNERS:%=$(1)_%.lib) $(1).v $(1).spef $(1).sdc)
HANDOFF_FILES := $(call handoff_files,ha_slice) $(call handoff_files,home_agent)

define copy_view
	@mkdir -p $(dir $@)
	cp $< $@
endef

# $(call handoff_level,LEVEL,LAYOUT FOLDER,SDC)
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $(2)/final.gds
	$$(copy_view)
$(HANDOFF_DIR)/$(1)/$(1).lef: $(2)/views/$(1).lef
	$$(copy_view)
$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(2)/views/$(1)_%.lib
	$$(copy_view)
$(HANDOFF_DIR)/$(1)/$(1).v: $(2)/final.v
	$$(copy_view)
$(HANDOFF_DIR)/$(1)/$(1).spef: $(2)/final.spef
	$$(copy_view)
$(HANDOFF_DIR)/$(1)/$(1).sdc: $(3)
	$$(copy_view)
endef
$(eval $(call handoff_level,ha_slice,$(SLICE_DIR),$(SLICE_SDC)))
$(eval $(call handoff_level,home_agent,$(TOP_DIR),$(TOP_SDC)))

.PHONY: handoff
handoff: $(HANDOFF_FILES)
	@printf 'read_liberty %s\n' $(filter %.lib,$^) > $(HANDOFF_DIR)/read_liberty.tcl
	@$(STA) -no_init -no_splash -exit $(HANDOFF_DIR)/read_liberty.tcl > $(HANDOFF_DIR)/read_liberty.log 2>&1 \
	  || { cat $(HANDOFF_DIR)/read_liberty.log; echo "handoff FAIL: a Liberty view does not read"; exit 1; }
	@echo "handoff PASS: $(words $^) files in $(HANDOFF_DIR), $(words $(filter %.lib,$^)) Liberty views read"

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
