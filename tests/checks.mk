# Checks of our own: scan shift through every chain, and no unknown control output after reset

CHECKS_BUILD ?= build/checks
CHECKS_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_MODELS := models/fakeram7_64x28.sv models/fakeram_256x128.sv models/thermal_sensor.sv

# Level folders with the stitched netlists and their chain reports
SCAN_PARTITION_DIR ?= build/cache_bank
SCAN_TOP_DIR ?= build/gather_cache

# RTL sources to replace by a copy, as pairs: --substitute FILE COPY
RESET_CHECK_FLAGS ?=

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
		--design designs/gather_cache.json --partition-design designs/cache_bank.json \
		--models $(CHECKS_MODELS) --clock-gate-model models/icg_cell.sv \
		--netlist build/cache_bank/1_synth.v --stitched $(SCAN_PARTITION_DIR) $(SCAN_TOP_DIR) \
		--cell-models $(CHECKS_CELL_MODELS) \
		--work $(CHECKS_BUILD)/reset $(RESET_CHECK_FLAGS) \
		--simulate '$(call SIM_BENCH,{files},{top},{args})' \
		--simulate-netlist '$(call SIM_NETLIST,{files},{top},{args})'
