# static IR drop of the top, on its routed grid, at the power of the workload run

IR_DIR = $(BUILD)/$(TOP)/ir
IR_LAYOUT = $(BUILD)/$(TOP)
IR_VCD = $(IR_DIR)/workload.vcd
IR_BUMPS = signoff/$(TOP).bumps.toml
IR_SUPPLY_LIB = $(firstword $(LIBS_TT))
IR_PARTITION_LIB = $(BUILD)/$(PARTITION)/views/$(PARTITION)_tt.lib
IR_PARTITION_LEF = $(BUILD)/$(PARTITION)/views/$(PARTITION).lef
# the partition's power and drop from its own sign-off run
IR_PARTITION_FIGURES ?= $(BUILD)/signoff/$(PARTITION)/report.json

.PHONY: ir-top

ir-top: $(IR_DIR)/ir_drop.log $(IR_PARTITION_FIGURES) scripts/ir_check.py
	python3 scripts/ir_check.py check --dir $(IR_DIR) --vcd $(IR_VCD) --partition $(IR_PARTITION_FIGURES) > $(IR_DIR)/ir_check.txt; \
	  status=$$?; cat $(IR_DIR)/ir_check.txt; exit $$status

# workload activity of the routed netlist
$(IR_VCD): $(IR_LAYOUT)/final.v scripts/gate_sim.py
	@mkdir -p $(@D)
	GATE_SIM="$(GATE_SIM_DUMP_RUN)" GATE_SIM_DUMP="$(GATE_SIM_DUMP)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  python3 scripts/gate_sim.py --build $(BUILD) --netlists final --tests workload --work $(@D) --vcd $@ \
	  > $(@D)/activity.txt 2>&1 || { cat $(@D)/activity.txt; rm -f $@; exit 1; }

# supply bumps as voltage sources, a file for each net
$(IR_DIR)/VDD.vsrc $(IR_DIR)/VSS.vsrc &: $(IR_BUMPS) scripts/ir_check.py
	@mkdir -p $(@D)
	python3 scripts/ir_check.py sources $(IR_BUMPS) --liberty $(IR_SUPPLY_LIB) --out $(@D)

# the partition's abstract with its supply straps in pieces
$(IR_DIR)/$(PARTITION)_pieces.lef: $(IR_PARTITION_LEF) scripts/ir_check.py
	@mkdir -p $(@D)
	python3 scripts/ir_check.py pieces $< --out $@

# power and drop, one layout session
$(IR_DIR)/ir_drop.log: $(IR_LAYOUT)/final.def $(IR_LAYOUT)/final.spef $(IR_VCD) $(IR_DIR)/VDD.vsrc $(IR_DIR)/VSS.vsrc \
	  $(IR_DIR)/$(PARTITION)_pieces.lef $(IR_PARTITION_LIB) $(IR_PARTITION_FIGURES) flow/ir_drop.tcl constraints/$(TOP).sdc
	partition_mw=$$(python3 scripts/ir_check.py figure $(IR_PARTITION_FIGURES) power_mw) || { echo "$$partition_mw"; exit 1; }; \
	LEVEL=$(TOP) SIGNOFF_MODE=func SDC_FILE=constraints/$(TOP).sdc DEF_FILE=$< PIECES_LEF=$(IR_DIR)/$(PARTITION)_pieces.lef SPEF_FILE=$(IR_LAYOUT)/final.spef \
	  VCD_FILE=$(IR_VCD) VCD_SCOPE=burnet_txs_tb/dut LIBS_TT="$(LIBS_TT)" MACRO_LIBS="$(MACRO_LIBS)" \
	  BLOCK_LIBS=$(IR_PARTITION_LIB) PARTITION=$(PARTITION) PARTITION_POWER_MW=$$partition_mw IR_DIR=$(IR_DIR) \
	  $(LAYOUT_RUN) flow/ir_drop.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@
