# Vertex gather cache: implementation flow for the bank partition and the top

include tools/tools.mk
-include tb/bench.mk
-include model/model.mk
-include tests/checks.mk
-include tests/flat.mk

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDEXPANSION:

THREADS := 4
export THREADS

# The build folder may be a link to a cache folder: name it only relatively, and never remove it
BUILD := build

ifeq ($(FLOW_HOME),)
  $(error FLOW_HOME must point at the flow scripts' installation, which holds the ASAP7 platform)
endif

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
MAKE_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Threshold flavours: regular and low. Synthesis and repair mix them; super-low stays out, which
# keeps it well inside the 25% that the specification allows
VT := R L
SC_LEFS := $(foreach vt,$(VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
vt_libs = $(foreach vt,$(VT), \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz)
LIB_slow := $(call vt_libs,SS)
LIB_typical := $(call vt_libs,TT)
LIB_fast := $(call vt_libs,FF)
CORNERS := slow typical fast

# Flip-flops with a Q pin have no scan twin, and scan flops come in after the floorplan
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*
SYNTH_DONT_USE := $(DONT_USE_CELLS) SDF*
TAP_CELL := TAPCELL_ASAP7_75t_R
FILL_CELLS := $(foreach vt,$(VT),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
KIT_GDS := $(foreach vt,$(VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export PLATFORM_DIR TECH_LEF SET_RC_TCL MAKE_TRACKS DONT_USE_CELLS TAP_CELL RCX_RULES
export SC_LEFS := $(SC_LEFS)

# Levels
LEVELS := bank top
# The top module of a build folder: the folder's name, unless the folder is a variant of a level
top_of = $(or $($(1)_TOP),$(1))
bank_DESIGN := cache_bank
top_DESIGN := gather_cache

design_files = $(if $(wildcard $(1)),,$(error $(1) is missing))$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
design_clocks = $(if $(wildcard $(1)),,$(error $(1) is missing))$(shell python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' $(1))
cache_bank_RTL = $(call design_files,designs/cache_bank.json)
gather_cache_RTL = $(call design_files,designs/gather_cache.json)

# Parameters of the top module, as NAME=VALUE
cache_bank_PARAMS ?=
gather_cache_PARAMS ?=

# Hardened partitions, which synthesis and the equivalence check of a higher level keep as boxes
gather_cache_BLACKBOXES := cache_bank

# Hard macros: LEF, and Liberty by corner (the SRAMs have a typical view only)
cache_bank_SRAMS := fakeram_256x128 fakeram7_64x28
cache_bank_MACRO_LEFS := $(foreach m,$(cache_bank_SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
$(foreach c,$(CORNERS),$(eval cache_bank_MACRO_LIBS_$(c) := $(foreach m,$(cache_bank_SRAMS),$(LIB_DIR)/$(m).lib)))

# Last database of the routing stages: both levels end with an ECO stage on extracted parasitics
cache_bank_ROUTED := 8_eco
gather_cache_ROUTED := 8_eco

BANK_VIEWS := $(BUILD)/cache_bank/views
gather_cache_MACRO_LEFS := $(BANK_VIEWS)/cache_bank.lef views/thermal_sensor.lef
gather_cache_MACRO_LIBS_slow := $(BANK_VIEWS)/cache_bank_slow.lib views/thermal_sensor_ss.lib
gather_cache_MACRO_LIBS_typical := $(BANK_VIEWS)/cache_bank_typical.lib views/thermal_sensor_tt.lib
gather_cache_MACRO_LIBS_fast := $(BANK_VIEWS)/cache_bank_fast.lib views/thermal_sensor_ff.lib

# Layouts merged into a level's GDS besides the kit's cells, and cells that stay empty in it: the
# SRAMs have no layout in the kit, and the sensor is a black box
cache_bank_EMPTY_CELLS := $(cache_bank_SRAMS)
gather_cache_MACRO_GDS := $(BUILD)/cache_bank/final.gds
gather_cache_EMPTY_CELLS := $(cache_bank_SRAMS) thermal_sensor

# Stage inputs
SCRIPTS := flow/scripts
# The sign-off command's Tcl procedures for port budgets, which the constraints source
SIGNOFF_HELPER_DIR := /opt/signoff
tool_versions = $(shell { $(SYNTH) --version; $(PNR) -version; } 2>&1 | head -2)
hooks = $(wildcard $(PNR_HOOKS)/*.tcl)

synth_inputs = $(SYNTH_SCRIPT) $($(1)_RTL) designs/$(1).json constraints/$(1)_func.sdc $($(1)_MACRO_LIBS_slow)
synth_settings = $(tool_versions) $(LIB_slow) $(SYNTH_DONT_USE) $($(1)_PARAMS) $($(1)_BLACKBOXES)

layout_inputs = $(SCRIPTS)/load.tcl $(SCRIPTS)/platform.tcl $(SCRIPTS)/checks.tcl flow/$(1)/settings.tcl \
  constraints/$(1)_func.sdc $($(1)_MACRO_LEFS) $($(1)_MACRO_LIBS_slow) $(hooks)
layout_settings = $(tool_versions) $(LIB_slow) $(SC_LEFS) $(DONT_USE_CELLS)

floorplan_inputs = $(call layout_inputs,$(1)) $(SCRIPTS)/floorplan.tcl $(SCRIPTS)/scan_swap.tcl \
  flow/$(1)/floorplan.tcl $(BUILD)/$(1)/1_synth.v
pdn_inputs = $(call layout_inputs,$(1)) $(SCRIPTS)/pdn.tcl flow/$(1)/pdn.tcl $(BUILD)/$(1)/2_floorplan.odb
global_place_inputs = $(call layout_inputs,$(1)) $(SCRIPTS)/global_place.tcl $(SCRIPTS)/scan_stitch.tcl \
  $(BUILD)/$(1)/3_pdn.odb
place_inputs = $(call layout_inputs,$(1)) $(SCRIPTS)/place.tcl $(BUILD)/$(1)/4_global_place.odb
cts_inputs = $(call layout_inputs,$(1)) $(SCRIPTS)/cts.tcl $(SCRIPTS)/scan_reorder.tcl $(SCRIPTS)/latch_taps.tcl $(wildcard flow/$(1)/clock.tcl) \
  $(BUILD)/$(1)/5_place.odb $($(1)_MACRO_LIBS_fast)
route_inputs = $(call layout_inputs,$(1)) $(SCRIPTS)/route.tcl $(BUILD)/$(1)/6_cts.odb $($(1)_MACRO_LIBS_fast)
eco_inputs = $(call layout_inputs,$(1)) $(SCRIPTS)/eco.tcl $(BUILD)/$(1)/7_route.odb $($(1)_MACRO_LIBS_fast)
finish_inputs = $(call layout_inputs,$(1)) $(SCRIPTS)/finish.tcl $(BUILD)/$(1)/$($(1)_ROUTED).odb $($(1)_MACRO_LIBS_fast)
views_inputs = $(call layout_inputs,$(call top_of,$(1))) $(SCRIPTS)/views.tcl $(BUILD)/$(1)/final.odb \
  constraints/$(call top_of,$(1))_shift.sdc

# A stamp holds the hash of a stage's inputs and settings, and is rewritten only when that changes,
# so a stage is redone for new content and never for a new date alone
define write_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; cat $(1) | sha256sum; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

$(BUILD)/%/stamps/synth: $$(call synth_inputs,$$*) FORCE
	$(call write_stamp,$(filter-out FORCE,$^),$(call synth_settings,$*))
$(BUILD)/%/stamps/floorplan: $$(call floorplan_inputs,$$*) FORCE
	$(call write_stamp,$(filter-out FORCE,$^),$(call layout_settings,$*))
$(BUILD)/%/stamps/pdn: $$(call pdn_inputs,$$*) FORCE
	$(call write_stamp,$(filter-out FORCE,$^),$(call layout_settings,$*))
$(BUILD)/%/stamps/global_place: $$(call global_place_inputs,$$*) FORCE
	$(call write_stamp,$(filter-out FORCE,$^),$(call layout_settings,$*))
$(BUILD)/%/stamps/place: $$(call place_inputs,$$*) FORCE
	$(call write_stamp,$(filter-out FORCE,$^),$(call layout_settings,$*))
$(BUILD)/%/stamps/cts: $$(call cts_inputs,$$*) FORCE
	$(call write_stamp,$(filter-out FORCE,$^),$(call layout_settings,$*) $(LIB_fast))
$(BUILD)/%/stamps/route: $$(call route_inputs,$$*) FORCE
	$(call write_stamp,$(filter-out FORCE,$^),$(call layout_settings,$*) $(LIB_fast))
$(BUILD)/%/stamps/eco: $$(call eco_inputs,$$*) FORCE
	$(call write_stamp,$(filter-out FORCE,$^),$(call layout_settings,$*) $(LIB_fast))
$(BUILD)/%/stamps/finish: $$(call finish_inputs,$$*) FORCE
	$(call write_stamp,$(filter-out FORCE,$^),$(call layout_settings,$*) $(LIB_fast) $(FILL_CELLS))
$(BUILD)/%/stamps/views: $$(call views_inputs,$$*) $(LIB_typical) $(LIB_fast) FORCE
	$(call write_stamp,$(filter-out FORCE,$^),$(call layout_settings,$*))

# One stage of the layout flow: script, input, output base name, and settings of its own
define layout_stage
	@mkdir -p $(BUILD)/$*/logs
	@echo "$(1) $*"
	@start=$$SECONDS; \
	$(4) DESIGN=$* DESIGN_DIR=flow/$* SCRIPTS_DIR=$(SCRIPTS) RESULTS_DIR=$(BUILD)/$* FLOW_HOOKS=$(PNR_HOOKS) \
	SDC_FILE=constraints/$*_func.sdc FLOW_INPUT=$(2) FLOW_OUTPUT=$(3) \
	LIB_FILES="$(LIB_slow) $($*_MACRO_LIBS_slow)" MACRO_LEFS="$($*_MACRO_LEFS)" \
	$(PNR) $(PNR_FLAGS) $(SCRIPTS)/$(1).tcl > $(BUILD)/$*/logs/$(notdir $(3)).log 2>&1 \
	|| { tail -30 $(BUILD)/$*/logs/$(notdir $(3)).log; exit 1; }; \
	echo "$(notdir $(3)) $$((SECONDS - start)) s" | tee $(BUILD)/$*/logs/$(notdir $(3)).time
endef

# Synthesis: top module, RTL files, parameters, boxes, macro libraries, constraints and folder
define synthesize
	@mkdir -p $(7)/logs $(7)/synth
	@echo "synthesis $(1) in $(7)"
	@start=$$SECONDS; \
	DESIGN_TOP=$(1) RTL_FILES="$(2)" RTL_PARAMS="$(3)" RTL_BLACKBOXES="$(4)" \
	LIB_FILES="$(LIB_slow)" MACRO_LIB_FILES="$(5)" \
	SDC_FILE=$(6) SDC_HELPER_DIR=$(SIGNOFF_HELPER_DIR) DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	SYNTH_DIR=$(7)/synth SYNTH_NETLIST=$@ \
	$(SYNTH) $(SYNTH_SCRIPT) > $(7)/logs/$(basename $(@F)).log 2>&1 \
	|| { tail -30 $(7)/logs/$(basename $(@F)).log; exit 1; }; \
	echo "$(basename $(@F)) $$((SECONDS - start)) s" | tee $(7)/logs/$(basename $(@F)).time
endef

$(BUILD)/%/1_synth.v: $(BUILD)/%/stamps/synth
	$(call synthesize,$*,$($*_RTL),$($*_PARAMS),$($*_BLACKBOXES),$($*_MACRO_LIBS_slow),constraints/$*_func.sdc,$(BUILD)/$*)

# Floorplan, macros, pins, taps and scan flops
$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/stamps/floorplan
	$(call layout_stage,floorplan,$(BUILD)/$*/1_synth.v,$(BUILD)/$*/2_floorplan)

# Power grid
$(BUILD)/%/3_pdn.odb: $(BUILD)/%/stamps/pdn
	$(call layout_stage,pdn,$(BUILD)/$*/2_floorplan.odb,$(BUILD)/$*/3_pdn)

# Global placement and scan chains
$(BUILD)/%/4_global_place.odb: $(BUILD)/%/stamps/global_place
	$(call layout_stage,global_place,$(BUILD)/$*/3_pdn.odb,$(BUILD)/$*/4_global_place)

# Repair and detailed placement
$(BUILD)/%/5_place.odb: $(BUILD)/%/stamps/place
	$(call layout_stage,place,$(BUILD)/$*/4_global_place.odb,$(BUILD)/$*/5_place)

# Stages from the clock tree on time the fast corner beside the slow one, for hold
fast_corner = FAST_LIB_FILES="$(LIB_fast) $($*_MACRO_LIBS_fast)"

# Clock tree and repair at the slow and fast corners
$(BUILD)/%/6_cts.odb: $(BUILD)/%/stamps/cts
	$(call layout_stage,cts,$(BUILD)/$*/5_place.odb,$(BUILD)/$*/6_cts,$(fast_corner))

# Global route, repair, detailed route and antenna check
$(BUILD)/%/7_route.odb: $(BUILD)/%/stamps/route
	$(call layout_stage,route,$(BUILD)/$*/6_cts.odb,$(BUILD)/$*/7_route,$(fast_corner))

# Repair on extracted parasitics, where a level's routed design takes an ECO stage
$(BUILD)/%/8_eco.odb: $(BUILD)/%/stamps/eco
	$(call layout_stage,eco,$(BUILD)/$*/7_route.odb,$(BUILD)/$*/8_eco,$(fast_corner))

# Fill, the final database, DEF and netlist, and parasitics
$(BUILD)/%/final.odb: $(BUILD)/%/stamps/finish
	$(call layout_stage,finish,$(BUILD)/$*/$($*_ROUTED).odb,$(BUILD)/$*/final,$(fast_corner) FILL_CELLS="$(FILL_CELLS)")

# GDS: the final DEF streamed with the kit's cells. The DEF is read from a folder that holds the
# platform where the kit's layer file expects it, since a DEF read from elsewhere loses its vias.
$(BUILD)/%/final.gds: $(BUILD)/%/final.odb $(SCRIPTS)/stream.py $(KIT_GDS) $$($$*_MACRO_GDS)
	@mkdir -p $(BUILD)/$*/stream/platforms
	@ln -sfn $(PLATFORM_DIR) $(BUILD)/$*/stream/platforms/$(notdir $(PLATFORM_DIR))
	@cp $(BUILD)/$*/final.def $(BUILD)/$*/stream/$*.def
	@echo "gds $*"
	@DESIGN=$(or $($*_TOP),$*) DEF_FILE=$(BUILD)/$*/stream/$*.def GDS_FILE=$@ LAYER_FILE=$(KLAYOUT_TECH) \
	CELL_LEFS="$(SC_LEFS) $($*_MACRO_LEFS)" CELL_GDS="$(KIT_GDS)" MACRO_GDS="$($*_MACRO_GDS)" EMPTY_CELLS="$($*_EMPTY_CELLS)" \
	klayout -zz -r $(SCRIPTS)/stream.py > $(BUILD)/$*/logs/stream.log 2>&1 \
	|| { tail -30 $(BUILD)/$*/logs/stream.log; rm -f $@; exit 1; }
	@tail -2 $(BUILD)/$*/logs/stream.log

# Abstract and timing views of a routed level, one session a corner, and its constraints resolved
# for the hand-off, one session a mode
TYPICAL_ONLY_CELLS := $(cache_bank_SRAMS)
MODES := func shift
cache_bank_SUPPLY_PIN_LAYERS := M6
gather_cache_SUPPLY_PIN_LAYERS := M8 M9
$(BUILD)/%/views/done: $(BUILD)/%/stamps/views
	@mkdir -p $(BUILD)/$*/views
	@for corner in $(CORNERS); do \
	  case $$corner in slow) libs="$(LIB_slow) $($*_MACRO_LIBS_slow)" ;; \
	    typical) libs="$(LIB_typical) $($*_MACRO_LIBS_typical)" ;; \
	    fast) libs="$(LIB_fast) $($*_MACRO_LIBS_fast)" ;; esac; \
	  echo "views $* $$corner"; \
	  DESIGN=$(call top_of,$*) DESIGN_DIR=flow/$(call top_of,$*) SCRIPTS_DIR=$(SCRIPTS) RESULTS_DIR=$(BUILD)/$* FLOW_HOOKS=$(PNR_HOOKS) \
	  SDC_FILE=constraints/$(call top_of,$*)_func.sdc FLOW_INPUT=$(BUILD)/$*/final.odb FLOW_OUTPUT=$(BUILD)/$*/views/$(call top_of,$*) \
	  CORNER=$$corner LIB_FILES="$$libs" MACRO_LEFS="$($*_MACRO_LEFS)" TYPICAL_ONLY_CELLS="$(TYPICAL_ONLY_CELLS)" \
	  SUPPLY_PIN_LAYERS="$($*_SUPPLY_PIN_LAYERS)" \
	  $(PNR) $(PNR_FLAGS) $(SCRIPTS)/views.tcl > $(BUILD)/$*/logs/views_$$corner.log 2>&1 \
	  || { tail -30 $(BUILD)/$*/logs/views_$$corner.log; exit 1; }; \
	done
	@for mode in $(MODES); do \
	  echo "constraints $* $$mode"; \
	  DESIGN=$(call top_of,$*) DESIGN_DIR=flow/$(call top_of,$*) SCRIPTS_DIR=$(SCRIPTS) RESULTS_DIR=$(BUILD)/$* FLOW_HOOKS=$(PNR_HOOKS) \
	  SDC_FILE=constraints/$(call top_of,$*)_func.sdc MODE_SDC_FILE=constraints/$(call top_of,$*)_$$mode.sdc MODE=$$mode \
	  FLOW_INPUT=$(BUILD)/$*/final.odb FLOW_OUTPUT=$(BUILD)/$*/views/$(call top_of,$*) \
	  LIB_FILES="$(LIB_slow) $($*_MACRO_LIBS_slow)" MACRO_LEFS="$($*_MACRO_LEFS)" \
	  $(PNR) $(PNR_FLAGS) $(SCRIPTS)/views.tcl > $(BUILD)/$*/logs/views_$$mode.log 2>&1 \
	  || { tail -30 $(BUILD)/$*/logs/views_$$mode.log; exit 1; }; \
	done
	@touch $@

$(BANK_VIEWS)/cache_bank.lef $(foreach c,$(CORNERS),$(BANK_VIEWS)/cache_bank_$(c).lib): $(BANK_VIEWS)/done ;

# Hand-off views of both levels and of the sensor, in one folder each. Every view of a level comes
# from its routed database: the GDS, the final netlist, the abstract, the Liberty at each corner and
# the constraints of each mode written out resolved. ASAP7 has one set of extraction rules, so the
# finish stage's one extraction is the SPEF of every corner, as it is in sign-off.
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := cache_bank gather_cache
# The build folder of each hand-off level. The top of release 1.2, changed by its ECO, is handed off
# as gather_cache from its own folder, and release 1.1's top with HANDOFF_TOP=gather_cache.
HANDOFF_TOP ?= gather_cache_eco
handoff_from_cache_bank := cache_bank
handoff_from_gather_cache = $(HANDOFF_TOP)
SENSOR_VIEWS := views/thermal_sensor.lef views/thermal_sensor_ss.lib views/thermal_sensor_tt.lib \
  views/thermal_sensor_ff.lib models/thermal_sensor.sv

$(foreach design,$(HANDOFF_LEVELS),$(HANDOFF)/$(design)/done): $(HANDOFF)/%/done: \
  $(BUILD)/$$(handoff_from_$$*)/views/done $(BUILD)/$$(handoff_from_$$*)/final.gds
	@echo "hand-off $* from $(BUILD)/$(handoff_from_$*)"
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp $(BUILD)/$(handoff_from_$*)/final.gds $(@D)/$*.gds
	@cp $(BUILD)/$(handoff_from_$*)/final.v $(@D)/$*.v
	@cp $(BUILD)/$(handoff_from_$*)/views/$*.lef $(@D)/$*.lef
	@for corner in $(CORNERS); do \
	  cp $(BUILD)/$(handoff_from_$*)/views/$*_$$corner.lib $(@D)/$*_$$corner.lib; \
	  cp $(BUILD)/$(handoff_from_$*)/final.spef $(@D)/$*_$$corner.spef; \
	done
	@for mode in $(MODES); do cp $(BUILD)/$(handoff_from_$*)/views/$*_$$mode.sdc $(@D)/$*_$$mode.sdc; done
	@touch $@

$(HANDOFF)/thermal_sensor/done: $(SENSOR_VIEWS)
	@echo "hand-off thermal_sensor"
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp $(SENSOR_VIEWS) $(@D)/
	@touch $@

# Each view read back once by the tool that uses it: abstracts and Liberty, netlists, parasitics
# and constraints in the timer, the GDS in KLayout, and the sensor's model in Verilator. No shape
# of a level's GDS, and no pin or obstruction of its abstract, may lie past its outline.
readback_lefs_cache_bank := $(cache_bank_MACRO_LEFS)
readback_libs_cache_bank := $(cache_bank_MACRO_LIBS_slow)
readback_lefs_gather_cache := $(HANDOFF)/cache_bank/cache_bank.lef $(HANDOFF)/thermal_sensor/thermal_sensor.lef
readback_libs_gather_cache := $(HANDOFF)/cache_bank/cache_bank_slow.lib $(HANDOFF)/thermal_sensor/thermal_sensor_ss.lib
readback_cells := $(HANDOFF_LEVELS) thermal_sensor
READBACK := $(BUILD)/readback
define read_views
	DESIGN=$(1) SCRIPTS_DIR=$(SCRIPTS) HANDOFF_DIR=$(HANDOFF)/$(1) READBACK=$(2) $(3) \
	$(PNR) $(PNR_FLAGS) scripts/read_views.tcl > $(READBACK)/$(1)_$(2)$(4).log 2>&1 \
	|| { tail -30 $(READBACK)/$(1)_$(2)$(4).log; exit 1; }; \
	grep -h '^\(PASS\|FAIL\) ' $(READBACK)/$(1)_$(2)$(4).log
endef
$(READBACK)/done: $(foreach cell,$(readback_cells),$(HANDOFF)/$(cell)/done) scripts/read_views.tcl scripts/read_gds.py
	@mkdir -p $(@D)
	@$(if $(PYTHON_EXE),true,echo "PYTHON_EXE must name a Python with the klayout module"; exit 1)
	@$(call read_views,cache_bank,abstract,MACRO_LEFS="$(HANDOFF)/cache_bank/cache_bank.lef" SUPPLY_PIN_LAYERS="$(cache_bank_SUPPLY_PIN_LAYERS)" \
	  CELL_LIBS="$(foreach c,$(CORNERS),$(HANDOFF)/cache_bank/cache_bank_$(c).lib)")
	@$(call read_views,gather_cache,abstract,MACRO_LEFS="$(HANDOFF)/gather_cache/gather_cache.lef" SUPPLY_PIN_LAYERS="$(gather_cache_SUPPLY_PIN_LAYERS)" \
	  CELL_LIBS="$(foreach c,$(CORNERS),$(HANDOFF)/gather_cache/gather_cache_$(c).lib)")
	@$(call read_views,thermal_sensor,abstract,MACRO_LEFS="$(HANDOFF)/thermal_sensor/thermal_sensor.lef" SUPPLY_PIN_LAYERS=M6 \
	  CELL_LIBS="$(addprefix $(HANDOFF)/thermal_sensor/,thermal_sensor_ss.lib thermal_sensor_tt.lib thermal_sensor_ff.lib)")
	@$(foreach design,$(HANDOFF_LEVELS),$(foreach mode,$(MODES),$(call read_views,$(design),timing, \
	  MODE=$(mode) LIB_FILES="$(LIB_slow)" MACRO_LEFS="$(readback_lefs_$(design))" \
	  MACRO_LIBS="$(readback_libs_$(design))",_$(mode));))
	@$(PYTHON_EXE) scripts/read_gds.py --gds $(HANDOFF)/cache_bank/cache_bank.gds --lef $(HANDOFF)/cache_bank/cache_bank.lef \
	  --cell cache_bank --children fakeram_256x128=2 fakeram7_64x28=4 | tee $(READBACK)/cache_bank_gds.log
	@$(PYTHON_EXE) scripts/read_gds.py --gds $(HANDOFF)/gather_cache/gather_cache.gds --lef $(HANDOFF)/gather_cache/gather_cache.lef \
	  --cell gather_cache --children cache_bank=8 thermal_sensor=1 | tee $(READBACK)/gather_cache_gds.log
	@verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module thermal_sensor \
	  $(HANDOFF)/thermal_sensor/thermal_sensor.sv > $(READBACK)/thermal_sensor_model.log 2>&1 \
	  && echo "PASS thermal_sensor model: read by Verilator without a warning" \
	  || { cat $(READBACK)/thermal_sensor_model.log; exit 1; }
	@touch $@

# Pictures of the placement and of the routed block, drawn by OpenROAD from the DEF
$(BUILD)/%/place.png: $(BUILD)/%/5_place.odb $(SCRIPTS)/image.tcl
	@DEF_FILE=$(BUILD)/$*/5_place.def IMAGE_FILE=$@ IMAGE_WIDTH=480 MACRO_LEFS="$($*_MACRO_LEFS)" QT_QPA_PLATFORM=offscreen \
	openroad -no_init -no_splash -threads $(THREADS) -exit $(SCRIPTS)/image.tcl > $(BUILD)/$*/logs/place_image.log 2>&1
# The routed picture is drawn narrower, so that with all its wires it stays under 200 kB. The top's
# picture shows M1 to M3 alone, since its long M4 to M7 wires would hide the south banks, the
# spine's cells and the sensor.
gather_cache_IMAGE_HIDDEN := Layers/M4 Layers/M5 Layers/M6 Layers/M7 Nets/Clock
$(BUILD)/%/final.png: $(BUILD)/%/final.odb $(SCRIPTS)/image.tcl
	@DEF_FILE=$(BUILD)/$*/final.def IMAGE_FILE=$@ IMAGE_WIDTH=360 MACRO_LEFS="$($*_MACRO_LEFS)" QT_QPA_PLATFORM=offscreen \
	IMAGE_HIDDEN="$($*_IMAGE_HIDDEN)" \
	openroad -no_init -no_splash -threads $(THREADS) -exit $(SCRIPTS)/image.tcl > $(BUILD)/$*/logs/final_image.log 2>&1

# Equivalence of the last netlist of the placement flow with the RTL. The checker refuses paths
# through a link, so it runs in the real build folder.
$(BUILD)/%/equiv/passed: $(BUILD)/%/4_global_place.odb $(EQUIV_SCRIPT) $$($$*_RTL)
	@mkdir -p $(@D)
	@echo "equivalence $*"
	@DESIGN_TOP=$* RTL_FILES="$($*_RTL)" RTL_PARAMS="$($*_PARAMS)" RTL_BLACKBOXES="$($*_BLACKBOXES)" \
	LIB_FILES="$(LIB_slow)" MACRO_LIB_FILES="$($*_MACRO_LIBS_slow)" \
	NETLIST=$(BUILD)/$*/4_global_place.v SYNTH_STAGES=$(BUILD)/$*/synth/stages \
	CLOCK_PORTS="$(call design_clocks,designs/$*.json)" EQUIV_WALL_S=$(EQUIV_WALL_S) WORK_DIR="$$(realpath $(@D))" \
	$(EQUIV_SCRIPT) > $(BUILD)/$*/logs/equiv.log 2>&1 || { tail -30 $(BUILD)/$*/logs/equiv.log; exit 1; }
	@tail -3 $(BUILD)/$*/logs/equiv.log
	@touch $@

# Release 1.2: the thermal throttle, a functional ECO on release 1.1's routed top. make applies the
# patch in eco/ to a copy of the sources, so rtl/, tb/ and tests/cases/ stay as release 1.1 has them
# and release 1.1 still builds from them.
ECO_SOURCE := $(BUILD)/eco/src
ECO_PATCH := eco/throttle.patch
ECO_COPIED := rtl tb model designs tests/cases models
ECO_DIR := $(BUILD)/gather_cache_eco
gather_cache_eco_RTL = $(call design_files,designs/gather_cache_eco.json)

$(ECO_SOURCE)/applied: $(ECO_PATCH) $(shell find $(ECO_COPIED) -type f)
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@cp -r --parents $(ECO_COPIED) $(ECO_SOURCE)/
	@patch -p1 -s -d $(ECO_SOURCE) < $(ECO_PATCH)
	@touch $@

# The patched top, synthesized in full: the reference of the changed layout's equivalence check,
# and the measure of the change's size
$(ECO_DIR)/stamps/synth: $(ECO_SOURCE)/applied FORCE
	$(call write_stamp,$(SYNTH_SCRIPT) $(gather_cache_eco_RTL) designs/gather_cache_eco.json \
	  constraints/gather_cache_func.sdc $(gather_cache_MACRO_LIBS_slow),$(call synth_settings,gather_cache))
$(ECO_DIR)/1_synth.v: $(ECO_DIR)/stamps/synth
	$(call synthesize,gather_cache,$(gather_cache_eco_RTL),$(gather_cache_PARAMS),$(gather_cache_BLACKBOXES),$(gather_cache_MACRO_LIBS_slow),constraints/gather_cache_func.sdc,$(ECO_DIR))

# The change alone, written on release 1.1's nets, synthesized into the cells that the ECO adds
$(ECO_DIR)/stamps/logic: eco/throttle_eco.sv eco/throttle_eco.sdc $(SYNTH_SCRIPT) FORCE
	$(call write_stamp,$(filter-out FORCE,$^),$(tool_versions) $(LIB_slow) $(SYNTH_DONT_USE))
$(ECO_DIR)/throttle_eco.v: $(ECO_DIR)/stamps/logic
	$(call synthesize,throttle_eco,eco/throttle_eco.sv,,,,eco/throttle_eco.sdc,$(ECO_DIR)/logic)

# The ECO stage on release 1.1's routed and filled top, then fill and the final views as for a level
eco_inputs_top = $(call layout_inputs,gather_cache) $(SCRIPTS)/functional_eco.tcl eco/throttle.tcl \
  $(ECO_DIR)/throttle_eco.v $(ECO_DIR)/1_synth.v $(BUILD)/gather_cache/final.odb $(gather_cache_MACRO_LIBS_fast)
$(ECO_DIR)/stamps/eco: $$(eco_inputs_top) FORCE
	$(call write_stamp,$(filter-out FORCE,$^),$(call layout_settings,gather_cache) $(LIB_fast))
$(ECO_DIR)/stamps/finish: $(call layout_inputs,gather_cache) $(SCRIPTS)/finish.tcl $(ECO_DIR)/9_eco.odb FORCE
	$(call write_stamp,$(filter-out FORCE,$^),$(call layout_settings,gather_cache) $(LIB_fast) $(FILL_CELLS))

# One layout step of the changed top: script, input and output base name
define eco_step
	@mkdir -p $(ECO_DIR)/logs
	@echo "$(notdir $(3)) gather_cache_eco"
	@start=$$SECONDS; \
	DESIGN=gather_cache DESIGN_DIR=flow/gather_cache SCRIPTS_DIR=$(SCRIPTS) RESULTS_DIR=$(ECO_DIR) FLOW_HOOKS=$(PNR_HOOKS) \
	SDC_FILE=constraints/gather_cache_func.sdc FLOW_INPUT=$(2) FLOW_OUTPUT=$(3) $(fast_corner_top) \
	LIB_FILES="$(LIB_slow) $(gather_cache_MACRO_LIBS_slow)" MACRO_LEFS="$(gather_cache_MACRO_LEFS)" \
	ECO_LOGIC=$(ECO_DIR)/throttle_eco.v ECO_REFERENCE=$(ECO_DIR)/1_synth.v FILL_CELLS="$(FILL_CELLS)" \
	$(PNR) $(PNR_FLAGS) $(1) > $(ECO_DIR)/logs/$(notdir $(3)).log 2>&1 \
	|| { tail -30 $(ECO_DIR)/logs/$(notdir $(3)).log; exit 1; }; \
	echo "$(notdir $(3)) $$((SECONDS - start)) s" | tee $(ECO_DIR)/logs/$(notdir $(3)).time
endef
fast_corner_top = FAST_LIB_FILES="$(LIB_fast) $(gather_cache_MACRO_LIBS_fast)"

$(ECO_DIR)/9_eco.odb: $(ECO_DIR)/stamps/eco
	$(call eco_step,eco/throttle.tcl,$(BUILD)/gather_cache/final.odb,$(ECO_DIR)/9_eco)
$(ECO_DIR)/final.odb: $(ECO_DIR)/stamps/finish
	$(call eco_step,$(SCRIPTS)/finish.tcl,$(ECO_DIR)/9_eco.odb,$(ECO_DIR)/final)

gather_cache_eco_TOP := gather_cache
gather_cache_eco_MACRO_LEFS = $(gather_cache_MACRO_LEFS)
gather_cache_eco_MACRO_GDS = $(gather_cache_MACRO_GDS)
gather_cache_eco_EMPTY_CELLS = $(gather_cache_EMPTY_CELLS)
gather_cache_eco_IMAGE_HIDDEN = $(gather_cache_IMAGE_HIDDEN)
gather_cache_eco_SUPPLY_PIN_LAYERS = $(gather_cache_SUPPLY_PIN_LAYERS)
$(foreach c,$(CORNERS),$(eval gather_cache_eco_MACRO_LIBS_$(c) = $$(gather_cache_MACRO_LIBS_$(c))))

eco-source: $(ECO_SOURCE)/applied
eco-synth: $(ECO_DIR)/1_synth.v $(ECO_DIR)/throttle_eco.v
eco: $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds $(ECO_DIR)/final.png
.PHONY: eco-source eco-synth eco

# Targets by level
define level_targets
$(1)-synth: $(BUILD)/$(2)/1_synth.v
$(1)-floorplan: $(BUILD)/$(2)/2_floorplan.odb
$(1)-pdn: $(BUILD)/$(2)/3_pdn.odb
$(1)-global-place: $(BUILD)/$(2)/4_global_place.odb
$(1)-place: $(BUILD)/$(2)/5_place.odb $(BUILD)/$(2)/place.png
$(1)-cts: $(BUILD)/$(2)/6_cts.odb
$(1)-route: $(BUILD)/$(2)/7_route.odb
$(1)-eco: $(BUILD)/$(2)/8_eco.odb
$(1)-finish: $(BUILD)/$(2)/final.odb $(BUILD)/$(2)/final.gds $(BUILD)/$(2)/final.png
$(1)-views: $(BUILD)/$(2)/views/done
$(1)-handoff: $(HANDOFF)/$(2)/done
$(1)-equiv: $(BUILD)/$(2)/equiv/passed
$(1)-early: $(BUILD)/$(2)/4_global_place.odb
	signoff run signoff/$(2).toml -j $(THREADS) --early $(BUILD)/$(2)/4_global_place.def
.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-global-place $(1)-place $(1)-cts $(1)-route $(1)-finish \
  $(1)-eco $(1)-views $(1)-handoff $(1)-equiv $(1)-early
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level),$($(level)_DESIGN))))

# Release 1.2: every level from its sources to GDS and views, the ECO on release 1.1's top, the
# sign-off configurations of the bank and of the changed top in full, the hand-off views, then our
# own checks on the changed layout. Every step runs, and the target fails if any of them failed.
# The changed top's feed points are compared with its routed grid before its sign-off, which must
# judge the committed configuration.
SIGNOFF_OUT := $(BUILD)/signoff
ECO_CHECKS := SCAN_TOP_DIR=$(ECO_DIR) RESET_DESIGN=designs/gather_cache_eco.json FLAT=$(BUILD)/flat_eco \
  FLAT_BANK_RUN=$(SIGNOFF_OUT)/cache_bank FLAT_TOP_RUN=$(SIGNOFF_OUT)/gather_cache_eco \
  TARGETS_RUNS="$(SIGNOFF_OUT)/cache_bank/report.json $(SIGNOFF_OUT)/gather_cache_eco/report.json" \
  TARGETS_TOP_NETLIST=$(ECO_DIR)/final.v BUMP_TOP_DIR=$(ECO_DIR) BUMP_CONFIG=signoff/gather_cache_eco.toml
OWN_CHECKS := views floorplan-check scan-check reset-check flat-timing targets-check
signoff: bank-finish bank-views eco
	@failed=""; \
	signoff run signoff/cache_bank.toml -j $(THREADS) --out $(SIGNOFF_OUT)/cache_bank || failed="$$failed cache_bank"; \
	$(MAKE) --no-print-directory bump-sources-check $(ECO_CHECKS) || failed="$$failed bump-sources-check"; \
	signoff run signoff/gather_cache_eco.toml -j $(THREADS) --out $(SIGNOFF_OUT)/gather_cache_eco || failed="$$failed gather_cache_eco"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECKS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Release 1.1 as it was signed off: both levels and release 1.1's own top, with the same checks
RELEASE_1_1_CHECKS := HANDOFF_TOP=gather_cache HANDOFF=$(BUILD)/handoff_1.1 READBACK=$(BUILD)/readback_1.1
signoff-1.1: bank-finish bank-views top-finish
	@failed=""; \
	signoff run signoff/cache_bank.toml -j $(THREADS) --out $(SIGNOFF_OUT)/cache_bank || failed="$$failed cache_bank"; \
	$(MAKE) --no-print-directory bump-sources-check || failed="$$failed bump-sources-check"; \
	signoff run signoff/gather_cache.toml -j $(THREADS) --out $(SIGNOFF_OUT)/gather_cache || failed="$$failed gather_cache"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(RELEASE_1_1_CHECKS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Feed points of the top's drop analysis, written into its sign-off configuration from the routed
# grid, or only compared with it
BUMP_TOP_DIR ?= $(BUILD)/gather_cache
BUMP_CONFIG ?= signoff/gather_cache.toml
bump-sources: $(BUMP_TOP_DIR)/final.odb
	python3 scripts/bump_sources.py --def $(BUMP_TOP_DIR)/final.def --toml $(BUMP_CONFIG)
bump-sources-check:
	python3 scripts/bump_sources.py --check --def $(BUMP_TOP_DIR)/final.def --toml $(BUMP_CONFIG)

# Hand-off views of both levels, each read back once
views: $(READBACK)/done

# South-edge pin order of the hand-off, from the routed top. The floorplan check compares the
# committed table with the layout.
south-edge-pins: $(BUILD)/gather_cache/final.odb
	python3 scripts/south_edge_pins.py --def $(BUILD)/gather_cache/final.def --out doc/south_edge_pins.csv

# Continuous integration: function checks, both levels through global placement, the bank's
# equivalence with the RTL, early sign-off and the floorplan check, one line each
ci:
	bash scripts/ci_checks.sh

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$($(level)_DESIGN)) $(HANDOFF) $(READBACK)

FORCE:
.PHONY: FORCE ci clean signoff signoff-1.1 views bump-sources bump-sources-check south-edge-pins
.PRECIOUS: $(BUILD)/%/stamps/synth $(BUILD)/%/stamps/floorplan $(BUILD)/%/stamps/pdn \
  $(BUILD)/%/stamps/global_place $(BUILD)/%/stamps/place $(BUILD)/%/stamps/cts $(BUILD)/%/stamps/route \
  $(BUILD)/%/stamps/eco $(BUILD)/%/stamps/finish $(BUILD)/%/stamps/views \
  $(BUILD)/%/1_synth.v $(BUILD)/%/2_floorplan.odb $(BUILD)/%/3_pdn.odb $(BUILD)/%/4_global_place.odb \
  $(BUILD)/%/5_place.odb $(BUILD)/%/6_cts.odb $(BUILD)/%/7_route.odb $(BUILD)/%/8_eco.odb $(BUILD)/%/final.odb
