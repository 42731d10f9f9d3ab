# the project's own checks on the grade's top and partition, which
# CHECK_LAYOUT, CHECK_DIR and CHECK_DESIGN name (flow/grade_1g25.mk)

CHECK_VIEW = $(CHECK_DIR)/view

# The layouts are named by absolute path, which no layout rule matches, so a
# check never runs a layout again (the thread count alone
# is part of every layout key). A missing layout file fails the check.
check_file = $(abspath $(CHECK_LAYOUT)/$(1))
partition_file = $(abspath $(BUILD)/$(PARTITION)/$(1))

.PHONY: check-view scan-sim-grade reset-checks-grade flat-timing-grade gate-sim-grade ir-grade slvt-grade floorplan-grade

# a build folder of links for the scripts that take one: the top and the
# partition
CHECK_VIEW_FILES = synth.v final.v final.def final.spef scan_chains.tsv

check-view:
	@mkdir -p $(CHECK_VIEW)/$(TOP)
	@for name in $(CHECK_VIEW_FILES); do ln -sfnr $(CHECK_LAYOUT)/$$name $(CHECK_VIEW)/$(TOP)/$$name || exit 1; done
	@ln -sfnr $(BUILD)/$(PARTITION) $(CHECK_VIEW)/$(PARTITION)

# scan shift through every chain at its new length
scan-sim-grade: check-view $(call check_file,final.v) $(call check_file,scan_chains.tsv) \
	  $(call partition_file,final.v) $(call partition_file,scan_chains.tsv)
	SCAN_SIM="$(SCAN_SIM_RUN)" python3 scripts/scan_shift.py $(TOP) --build $(CHECK_VIEW) --work $(CHECK_DIR)/scansim $(SCAN_SIM_ARGS)

# reset runs and the four-state X-check at the grade's period
CHECK_XCHECK ?= $(dir $(CHECK_DESIGN))tb/reset_xcheck_tb.sv
reset-checks-grade: $(abspath $(CHECK_DESIGN))
	RESET_CHECKS_DIR=$(CHECK_DIR)/reset_checks RESET_CHECKS_DESIGN=$(CHECK_DESIGN) \
	  RESET_CHECKS_XCHECK=$(CHECK_XCHECK) bash tools/reset_checks.sh

# flat timing of the top with the six partition copies
flat-timing-grade: $(foreach name,final.v final.spef,$(call check_file,$(name)) $(call partition_file,$(name))) \
	  $(foreach corner,ss ff,$(call partition_file,views/$(PARTITION)_$(corner).lib)) \
	  $(call partition_file,reports/final_summary.txt)
	LAYOUT_RUN="$(LAYOUT_RUN)" python3 scripts/flat_timing.py --level $(TOP) \
	  --top $(CHECK_LAYOUT)/final.v --top-spef $(CHECK_LAYOUT)/final.spef --top-sdc $(call sdc_of,$(TOP)) \
	  --partition $(PARTITION) --partition-netlist $(BUILD)/$(PARTITION)/final.v \
	  --partition-spef $(BUILD)/$(PARTITION)/final.spef --partition-sdc $(call sdc_of,$(PARTITION)) \
	  --views $(BUILD)/$(PARTITION)/views --flow-summary $(BUILD)/$(PARTITION)/reports/final_summary.txt \
	  --copies 6 --out $(CHECK_DIR)/flat

# the testbench on the top's synthesized and routed netlists
gate-sim-grade: check-view $(call check_file,synth.v) $(call check_file,final.v) $(abspath $(CHECK_DESIGN))
	GATE_SIM="$(GATE_SIM_RUN)" PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/gate_sim.py --build $(CHECK_VIEW) \
	  --design $(CHECK_DESIGN) --work $(CHECK_DIR)/gatesim --tests $(GATE_SIM_TESTS)

# static IR drop of the top, with the partition's sign-off figures
CHECK_IR_DIR = $(CHECK_DIR)/ir
CHECK_IR_VCD = $(CHECK_IR_DIR)/workload.vcd
CHECK_IR_LIMITS ?= signoff/$(TOP).limits.toml
CHECK_IR_PARTITION_FIGURES ?= $(BUILD)/signoff/$(PARTITION)/report.json
# the partition's configuration, whose report and limits the check takes
CHECK_IR_PARTITION_LEVEL ?= $(PARTITION)

ir-grade: $(CHECK_IR_DIR)/ir_drop.log $(CHECK_IR_PARTITION_FIGURES) $(CHECK_IR_LIMITS) scripts/ir_check.py
	python3 scripts/ir_check.py check --dir $(CHECK_IR_DIR) --vcd $(CHECK_IR_VCD) --partition $(CHECK_IR_PARTITION_FIGURES) \
	  --level $(CHECK_IR_PARTITION_LEVEL) --partition-limits signoff/$(CHECK_IR_PARTITION_LEVEL).limits.toml \
	  --top-limits $(CHECK_IR_LIMITS) > $(CHECK_IR_DIR)/ir_check.txt; \
	  status=$$?; cat $(CHECK_IR_DIR)/ir_check.txt; exit $$status

$(CHECK_IR_VCD): $(call check_file,final.v) $(abspath $(CHECK_DESIGN)) scripts/gate_sim.py | check-view
	@mkdir -p $(@D)
	GATE_SIM="$(GATE_SIM_DUMP_RUN)" GATE_SIM_DUMP="$(GATE_SIM_DUMP)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  python3 scripts/gate_sim.py --build $(CHECK_VIEW) --design $(CHECK_DESIGN) --netlists final --tests workload \
	  --work $(@D) --vcd $@ > $(@D)/activity.txt 2>&1 || { cat $(@D)/activity.txt; rm -f $@; exit 1; }

$(CHECK_IR_DIR)/VDD.vsrc $(CHECK_IR_DIR)/VSS.vsrc &: $(IR_BUMPS) scripts/ir_check.py
	@mkdir -p $(@D)
	python3 scripts/ir_check.py sources $(IR_BUMPS) --liberty $(IR_SUPPLY_LIB) --out $(@D)

$(CHECK_IR_DIR)/$(PARTITION)_pieces.lef: $(call partition_file,views/$(PARTITION).lef) scripts/ir_check.py
	@mkdir -p $(@D)
	python3 scripts/ir_check.py pieces $< --out $@

$(CHECK_IR_DIR)/ir_drop.log: $(call check_file,final.def) $(call check_file,final.spef) $(CHECK_IR_VCD) \
	  $(CHECK_IR_DIR)/VDD.vsrc $(CHECK_IR_DIR)/VSS.vsrc $(CHECK_IR_DIR)/$(PARTITION)_pieces.lef \
	  $(call partition_file,views/$(PARTITION)_tt.lib) $(CHECK_IR_PARTITION_FIGURES) flow/ir_drop.tcl $(call sdc_of,$(TOP))
	partition_mw=$$(python3 scripts/ir_check.py figure $(CHECK_IR_PARTITION_FIGURES) power_mw --level $(CHECK_IR_PARTITION_LEVEL)) || { echo "$$partition_mw"; exit 1; }; \
	LEVEL=$(TOP) SIGNOFF_MODE=func SDC_FILE=$(call sdc_of,$(TOP)) DEF_FILE=$(CHECK_LAYOUT)/final.def \
	  PIECES_LEF=$(CHECK_IR_DIR)/$(PARTITION)_pieces.lef SPEF_FILE=$(CHECK_LAYOUT)/final.spef \
	  VCD_FILE=$(CHECK_IR_VCD) VCD_SCOPE=burnet_txs_tb/dut LIBS_TT="$(LIBS_TT)" MACRO_LIBS="$(MACRO_LIBS)" \
	  BLOCK_LIBS=$(BUILD)/$(PARTITION)/views/$(PARTITION)_tt.lib PARTITION=$(PARTITION) PARTITION_POWER_MW=$$partition_mw \
	  IR_DIR=$(CHECK_IR_DIR) $(LAYOUT_RUN) flow/ir_drop.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@

# SLVT share of the top and of the partition
slvt-grade: $(call partition_file,final.def) $(call check_file,final.def)
	@mkdir -p $(CHECK_DIR)/slvt
	python3 scripts/slvt_share.py $(BUILD)/$(PARTITION)/final.def $(CHECK_LAYOUT)/final.def > $(CHECK_DIR)/slvt/summary.txt; \
	  status=$$?; cat $(CHECK_DIR)/slvt/summary.txt; exit $$status

# floorplan targets on the routed top and partition
floorplan-grade: check-view $(call check_file,final.def) $(call check_file,scan_chains.tsv) \
	  $(call partition_file,4_place.def) $(call partition_file,scan_chains.tsv) $(call partition_file,views/$(PARTITION).lef)
	@mkdir -p $(CHECK_DIR)/floorplan
	python3 scripts/check_floorplan.py --build $(CHECK_VIEW) --def $(TOP)=$(CHECK_LAYOUT)/final.def $(PARTITION) $(TOP) \
	  > $(CHECK_DIR)/floorplan/summary.txt; \
	  status=$$?; cat $(CHECK_DIR)/floorplan/summary.txt; exit $$status
