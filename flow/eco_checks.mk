# the project's own checks on a top and its partition in another build
# folder, first written for ECO 1's layout and now pointed at the grade's
# by ECO_LAYOUT, ECO_CHECKS and ECO_DESIGN (flow/grade_1g25.mk)

ECO_VIEW = $(ECO_CHECKS)/view

# The layouts are named by absolute path, which no layout rule matches, so a
# check never runs the ECO or a released level again (the thread count alone
# is part of every layout key). A missing layout file fails the check.
eco_file = $(abspath $(ECO_LAYOUT)/$(1))
partition_file = $(abspath $(BUILD)/$(PARTITION)/$(1))

.PHONY: eco-view scan-sim-eco reset-checks-eco flat-timing-eco gate-sim-eco ir-eco slvt-eco floorplan-eco

# a build folder of links for the scripts that take one: the ECO's top and
# the released partition
ECO_VIEW_FILES = synth.v final.v final.def final.spef scan_chains.tsv

eco-view:
	@mkdir -p $(ECO_VIEW)/$(TOP)
	@for name in $(ECO_VIEW_FILES); do ln -sfnr $(ECO_LAYOUT)/$$name $(ECO_VIEW)/$(TOP)/$$name || exit 1; done
	@ln -sfnr $(BUILD)/$(PARTITION) $(ECO_VIEW)/$(PARTITION)

# scan shift through every chain at its new length
scan-sim-eco: eco-view $(call eco_file,final.v) $(call eco_file,scan_chains.tsv) \
	  $(call partition_file,final.v) $(call partition_file,scan_chains.tsv)
	SCAN_SIM="$(SCAN_SIM_RUN)" python3 scripts/scan_shift.py $(TOP) --build $(ECO_VIEW) --work $(ECO_CHECKS)/scansim $(SCAN_SIM_ARGS)

# four-state reset runs of the patched RTL and bench
ECO_XCHECK ?= $(dir $(ECO_DESIGN))tb/reset_xcheck_tb.sv
reset-checks-eco: $(abspath $(ECO_DESIGN))
	RESET_CHECKS_DIR=$(ECO_CHECKS)/reset_checks RESET_CHECKS_DESIGN=$(ECO_DESIGN) \
	  RESET_CHECKS_XCHECK=$(ECO_XCHECK) bash tools/reset_checks.sh

# flat timing of the ECO's top with the six partition copies
flat-timing-eco: $(foreach name,final.v final.spef,$(call eco_file,$(name)) $(call partition_file,$(name))) \
	  $(foreach corner,ss ff,$(call partition_file,views/$(PARTITION)_$(corner).lib)) \
	  $(call partition_file,reports/final_summary.txt)
	LAYOUT_RUN="$(LAYOUT_RUN)" python3 scripts/flat_timing.py --level $(TOP) \
	  --top $(ECO_LAYOUT)/final.v --top-spef $(ECO_LAYOUT)/final.spef --top-sdc $(call sdc_of,$(TOP)) \
	  --partition $(PARTITION) --partition-netlist $(BUILD)/$(PARTITION)/final.v \
	  --partition-spef $(BUILD)/$(PARTITION)/final.spef --partition-sdc $(call sdc_of,$(PARTITION)) \
	  --views $(BUILD)/$(PARTITION)/views --flow-summary $(BUILD)/$(PARTITION)/reports/final_summary.txt \
	  --copies 6 --out $(ECO_CHECKS)/flat

# the patched testbench on the ECO's synthesized and routed netlists
gate-sim-eco: eco-view $(call eco_file,synth.v) $(call eco_file,final.v) $(abspath $(ECO_DESIGN))
	GATE_SIM="$(GATE_SIM_RUN)" PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/gate_sim.py --build $(ECO_VIEW) \
	  --design $(ECO_DESIGN) --work $(ECO_CHECKS)/gatesim --tests $(GATE_SIM_TESTS)

# static IR drop of the ECO's top, with the partition's sign-off figures
ECO_IR_DIR = $(ECO_CHECKS)/ir
ECO_IR_VCD = $(ECO_IR_DIR)/workload.vcd
ECO_IR_LIMITS ?= signoff/$(TOP)_$(ECO).limits.toml
ECO_IR_PARTITION_FIGURES ?= $(BUILD)/signoff/$(PARTITION)/report.json
# the partition's configuration, whose report and limits the check takes
ECO_IR_PARTITION_LEVEL ?= $(PARTITION)

ir-eco: $(ECO_IR_DIR)/ir_drop.log $(ECO_IR_PARTITION_FIGURES) $(ECO_IR_LIMITS) scripts/ir_check.py
	python3 scripts/ir_check.py check --dir $(ECO_IR_DIR) --vcd $(ECO_IR_VCD) --partition $(ECO_IR_PARTITION_FIGURES) \
	  --level $(ECO_IR_PARTITION_LEVEL) --partition-limits signoff/$(ECO_IR_PARTITION_LEVEL).limits.toml \
	  --top-limits $(ECO_IR_LIMITS) > $(ECO_IR_DIR)/ir_check.txt; \
	  status=$$?; cat $(ECO_IR_DIR)/ir_check.txt; exit $$status

$(ECO_IR_VCD): $(call eco_file,final.v) $(abspath $(ECO_DESIGN)) scripts/gate_sim.py | eco-view
	@mkdir -p $(@D)
	GATE_SIM="$(GATE_SIM_DUMP_RUN)" GATE_SIM_DUMP="$(GATE_SIM_DUMP)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  python3 scripts/gate_sim.py --build $(ECO_VIEW) --design $(ECO_DESIGN) --netlists final --tests workload \
	  --work $(@D) --vcd $@ > $(@D)/activity.txt 2>&1 || { cat $(@D)/activity.txt; rm -f $@; exit 1; }

$(ECO_IR_DIR)/VDD.vsrc $(ECO_IR_DIR)/VSS.vsrc &: $(IR_BUMPS) scripts/ir_check.py
	@mkdir -p $(@D)
	python3 scripts/ir_check.py sources $(IR_BUMPS) --liberty $(IR_SUPPLY_LIB) --out $(@D)

$(ECO_IR_DIR)/$(PARTITION)_pieces.lef: $(call partition_file,views/$(PARTITION).lef) scripts/ir_check.py
	@mkdir -p $(@D)
	python3 scripts/ir_check.py pieces $< --out $@

$(ECO_IR_DIR)/ir_drop.log: $(call eco_file,final.def) $(call eco_file,final.spef) $(ECO_IR_VCD) \
	  $(ECO_IR_DIR)/VDD.vsrc $(ECO_IR_DIR)/VSS.vsrc $(ECO_IR_DIR)/$(PARTITION)_pieces.lef \
	  $(call partition_file,views/$(PARTITION)_tt.lib) $(ECO_IR_PARTITION_FIGURES) flow/ir_drop.tcl $(call sdc_of,$(TOP))
	partition_mw=$$(python3 scripts/ir_check.py figure $(ECO_IR_PARTITION_FIGURES) power_mw --level $(ECO_IR_PARTITION_LEVEL)) || { echo "$$partition_mw"; exit 1; }; \
	LEVEL=$(TOP) SIGNOFF_MODE=func SDC_FILE=$(call sdc_of,$(TOP)) DEF_FILE=$(ECO_LAYOUT)/final.def \
	  PIECES_LEF=$(ECO_IR_DIR)/$(PARTITION)_pieces.lef SPEF_FILE=$(ECO_LAYOUT)/final.spef \
	  VCD_FILE=$(ECO_IR_VCD) VCD_SCOPE=burnet_txs_tb/dut LIBS_TT="$(LIBS_TT)" MACRO_LIBS="$(MACRO_LIBS)" \
	  BLOCK_LIBS=$(BUILD)/$(PARTITION)/views/$(PARTITION)_tt.lib PARTITION=$(PARTITION) PARTITION_POWER_MW=$$partition_mw \
	  IR_DIR=$(ECO_IR_DIR) $(LAYOUT_RUN) flow/ir_drop.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	mv $@.new $@

# SLVT share of the ECO's top and of the partition
slvt-eco: $(call partition_file,final.def) $(call eco_file,final.def)
	@mkdir -p $(ECO_CHECKS)/slvt
	python3 scripts/slvt_share.py $(BUILD)/$(PARTITION)/final.def $(ECO_LAYOUT)/final.def > $(ECO_CHECKS)/slvt/summary.txt; \
	  status=$$?; cat $(ECO_CHECKS)/slvt/summary.txt; exit $$status

# floorplan targets on the ECO's routed top, and on the released partition
floorplan-eco: eco-view $(call eco_file,final.def) $(call eco_file,scan_chains.tsv) \
	  $(call partition_file,4_place.def) $(call partition_file,scan_chains.tsv) $(call partition_file,views/$(PARTITION).lef)
	@mkdir -p $(ECO_CHECKS)/floorplan
	python3 scripts/check_floorplan.py --build $(ECO_VIEW) --def $(TOP)=$(ECO_LAYOUT)/final.def $(PARTITION) $(TOP) \
	  > $(ECO_CHECKS)/floorplan/summary.txt; \
	  status=$$?; cat $(ECO_CHECKS)/floorplan/summary.txt; exit $$status
