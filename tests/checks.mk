# Checks of our own: scan shift through every chain, and no unknown control output after reset

CHECKS_BUILD ?= build/checks
CHECKS_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_MODELS := models/fakeram7_64x28.sv models/fakeram_256x128.sv models/thermal_sensor.sv

# Level folders with the stitched netlists and their chain reports
SCAN_PARTITION_DIR ?= build/cache_bank
SCAN_TOP_DIR ?= build/gather_cache

# RTL sources to replace by a copy, as pairs: --substitute FILE COPY
RESET_CHECK_FLAGS ?=
# The top's design file, whose RTL the check simulates beside the netlists
RESET_DESIGN ?= designs/gather_cache.json

define need_variable
	@$(if $(value $(1)),true,echo "$(1) is not set: the tools include defines the simulator"; exit 1)
endef

.PHONY: scan-check reset-check floorplan-check

# Floorplan and scan targets on the routed and filled layouts of both levels
floorplan-check:
	@python3 scripts/check_floorplan.py --level all \
		--bank-def $(SCAN_PARTITION_DIR)/final.def --bank-netlist $(SCAN_PARTITION_DIR)/final.v \
		--top-def $(SCAN_TOP_DIR)/final.def --top-netlist $(SCAN_TOP_DIR)/final.v \
		--pin-table doc/south_edge_pins.csv

scan-check:
	$(call need_variable,SIM_NETLIST)
	@PYTHONDONTWRITEBYTECODE=1 python3 tests/scan_shift.py \
		--partition cache_bank $(SCAN_PARTITION_DIR) --top gather_cache $(SCAN_TOP_DIR) \
		--cell-models $(CHECKS_CELL_MODELS) --models $(CHECKS_MODELS) --work $(CHECKS_BUILD)/scan \
		--simulate '$(call SIM_NETLIST,{files},{top},{args})'

reset-check:
	$(call need_variable,SIM_BENCH)
	$(call need_variable,SIM_NETLIST)
	@PYTHONDONTWRITEBYTECODE=1 python3 tests/reset_unknowns.py \
		--design $(RESET_DESIGN) --partition-design designs/cache_bank.json \
		--models $(CHECKS_MODELS) --clock-gate-model models/icg_cell.sv \
		--netlist build/cache_bank/1_synth.v --stitched $(SCAN_PARTITION_DIR) $(SCAN_TOP_DIR) \
		--cell-models $(CHECKS_CELL_MODELS) \
		--work $(CHECKS_BUILD)/reset $(RESET_CHECK_FLAGS) \
		--simulate '$(call SIM_BENCH,{files},{top},{args})' \
		--simulate-netlist '$(call SIM_NETLIST,{files},{top},{args})'

# Hold and repair buffers of both levels, sorted by the paths and signals they serve. The layouts
# come from CLASSES_FROM, a folder with a cache_bank and a gather_cache folder, as build is, and the
# sign-off timing of the same layouts from CLASSES_SIGNOFF.
CLASSES_FROM ?= build
CLASSES_SIGNOFF ?= build/signoff
CLASSES_OUT ?= build/buffer_classes
CLASSES_SESSIONS ?= final placement global_route extraction

classes_db_final = final
classes_db_placement = 6_cts
classes_db_global_route = 7_route
classes_db_extraction = $($(1)_ROUTED)
classes_macro_lefs_cache_bank = $(cache_bank_MACRO_LEFS)
classes_macro_lefs_gather_cache = $(CLASSES_FROM)/cache_bank/views/cache_bank.lef views/thermal_sensor.lef
classes_macro_libs_cache_bank = $(cache_bank_MACRO_LIBS_fast)
classes_macro_libs_gather_cache = $(CLASSES_FROM)/cache_bank/views/cache_bank_fast.lib views/thermal_sensor_ff.lib

# One session of the router on one database of a level
define classes_session
	@echo "buffer classes $(1) $(2)"
	@DESIGN=$(1) SESSION=$(2) CLASSES_DIR=$(CLASSES_OUT) CLASSES_FROM=$(CLASSES_FROM) \
	CLASSES_DB=$(CLASSES_FROM)/$(1)/$(call classes_db_$(2),$(1)).odb SDC_FILE=constraints/$(1)_func.sdc \
	LIB_FILES="$(LIB_fast) $(classes_macro_libs_$(1))" MACRO_LEFS="$(classes_macro_lefs_$(1))" \
	PARTITIONS="$(gather_cache_BLACKBOXES)" SRAMS="$(cache_bank_SRAMS)" \
	$(PNR) $(PNR_FLAGS) scripts/buffer_classes.tcl > $(CLASSES_OUT)/$(1)_$(2).log 2>&1 \
	|| { tail -20 $(CLASSES_OUT)/$(1)_$(2).log; exit 1; }
	@grep '^buffer classes:' $(CLASSES_OUT)/$(1)_$(2).log

endef

.PHONY: buffer-classes buffer-classes-sessions
buffer-classes-sessions:
	@mkdir -p $(CLASSES_OUT)
	$(foreach design,cache_bank gather_cache,$(foreach session,$(CLASSES_SESSIONS),$(call classes_session,$(design),$(session))))

buffer-classes: buffer-classes-sessions
	python3 scripts/buffer_classes.py --layouts $(CLASSES_FROM) --signoff $(CLASSES_SIGNOFF) --out $(CLASSES_OUT)
