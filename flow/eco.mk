# ECO 1, release 1.1: the late-departure count, built on release 1.0's routed top
# Release 1.0's sources stay as they are. The patches in eco/late_count reach a
# copy of the design under $(BUILD)/eco1/tree, and the layout only through the
# ECO step on the released top's routed database.

ECO = eco1
ECO_PATCHES = eco/late_count
ECO_BUILD = $(BUILD)/$(ECO)
ECO_TREE = $(ECO_BUILD)/tree
# setup margin of the ECO's repair in ps, over release 1.0's 40.3 between
# flip-flops (at 45, sign-off read +40.26 there: run E22); the most new
# flops on one new clock and scan-enable buffer, within ECO_CLUSTER um of
# each other; the latency window of the leaves that those buffers copy, in ps
ECO_SETUP_MARGIN ?= 55
ECO_LEAF_SINKS ?= 16
ECO_CLUSTER ?= 12
ECO_LEAF_WINDOW ?= 15
# the strip around each channel's mouth kept free of new cells, in um
ECO_MOUTH ?= 15
ECO_ROUTE_ROUNDS ?= 3
# how the ECO routes: incremental keeps the released wires; all routes every
# signal net again, globally and in detail; guides routes every signal net
# again in detail, the released ones along their global routes of release 1.0
ECO_REROUTE ?= guides

.PHONY: eco-tree eco-synth eco-cone eco

$(ECO_TREE).key: FORCE
	$(call refresh_key,$(wildcard $(ECO_PATCHES)/*.patch) scripts/eco_tree.py $(DESIGN_JSON) \
	  $(shell find rtl model tb -type f | sort),)

$(ECO_TREE)/design.json: $(ECO_TREE).key
	python3 scripts/eco_tree.py --design $(DESIGN_JSON) --patches $(ECO_PATCHES) --out $(ECO_TREE)

# the patched top, synthesized as the released one was but for a core_clk
# period of ECO_SYNTH_PERIOD ps, which gives the new logic the margin that
# its longer wires through the strip take
ECO_SYNTH_PERIOD ?= 650
# The full adder cell, the kit's only one and at one weak drive, made the new
# subtractions ripple chains that missed by 250 ps once spread over the
# strip (run E12), so the ECO's synthesis leaves it out.
ECO_SYNTH_DONT_USE = $(DONT_USE_CELLS) FAx1_ASAP7*
ECO_SYNTH_DIR = $(ECO_BUILD)/synthesis
ECO_FILES := $(if $(wildcard $(ECO_TREE)/design.json),$(shell python3 flow/rtl_files.py $(ECO_TREE)/design.json))

$(ECO_BUILD)/synth.sdc: constraints/$(TOP).sdc FORCE
	@mkdir -p $(@D)
	@sed 's/-period 869.5 /-period $(ECO_SYNTH_PERIOD) /' $< > $@.new
	@grep -q -- '-period $(ECO_SYNTH_PERIOD) ' $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/synth.key: $(ECO_TREE)/design.json $(ECO_BUILD)/synth.sdc FORCE
	$(call refresh_key,$(ECO_FILES) $(ECO_BUILD)/synth.sdc $(SYNTH_SCRIPT),$(SYNTH_SETTINGS) $(BLACKBOXES_$(TOP)) $(ECO_SYNTH_PERIOD) $(ECO_SYNTH_DONT_USE))

$(ECO_BUILD)/synth.v: SYNTH_RECORD = $(ECO_SYNTH_DIR)/run.json
$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.key
	@mkdir -p $(ECO_SYNTH_DIR)
	SIGNOFF_MODE=func SYNTH_TOP=$(TOP) SYNTH_OUT=$@ SYNTH_REPORTS=$(ECO_SYNTH_DIR) SYNTH_STAGES=$(ECO_SYNTH_DIR)/stages \
	SYNTH_FILES="$(shell python3 flow/rtl_files.py $(ECO_TREE)/design.json)" SYNTH_BLACKBOXES="$(BLACKBOXES_$(TOP))" \
	SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_SDC=$(ECO_BUILD)/synth.sdc \
	SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_DONT_USE="$(ECO_SYNTH_DONT_USE)" \
	SYNTH_LIBS="$(LIBS_SS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	$(SYNTH_RUN) > $(ECO_SYNTH_DIR)/synth.log 2>&1

# points that the patch changes, and their cones
$(ECO_BUILD)/cone.tcl: $(BUILD)/$(TOP)/synth.v $(ECO_BUILD)/synth.v scripts/eco_cone.py $(PARTITION_VIEWS)
	python3 scripts/eco_cone.py --released $(BUILD)/$(TOP)/synth.v --patched $(ECO_BUILD)/synth.v \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(filter %.lef,$(PARTITION_VIEWS)) --lib $(LIBS_SS) \
	  --out $@ --report $(ECO_BUILD)/cone_report.txt --work $(ECO_BUILD)/cone > $(ECO_BUILD)/cone.log 2>&1

# the ECO step on the released top's routed database
ECO_INPUTS = $(BUILD)/$(TOP)/final.odb $(BUILD)/$(TOP)/scan_chains.tsv $(ECO_BUILD)/cone.tcl flow/eco.tcl \
	flow/common.tcl flow/vt_budget.tcl flow/corners.tcl flow/scan.tcl $(LAYOUT_HOOKS) $(ECO_HOOKS) constraints/$(TOP).sdc $(PARTITION_VIEWS)

$(ECO_BUILD)/eco.key: $(ECO_INPUTS) FORCE
	$(call refresh_key,$(ECO_INPUTS),$(ROUTING_SETTINGS_$(TOP)) $(ECO_SETUP_MARGIN) $(ECO_LEAF_SINKS) $(ECO_CLUSTER) $(ECO_LEAF_WINDOW) $(ECO_MOUTH) $(ECO_ROUTE_ROUNDS) $(ECO_REROUTE) $(GRT_ADJUSTMENT) $(ROUTE_ITERATIONS) $(FILL_CELLS))

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/eco.key
	mkdir -p $(ECO_BUILD)/reports
	LEVEL=$(TOP) SIGNOFF_MODE=func SDC_FILE=constraints/$(TOP).sdc HOLD_MARGIN=$(HOLD_MARGIN_$(TOP)) \
	  SIGNAL_LAYERS=$(SIGNAL_LAYERS_$(TOP)) CLOCK_LAYERS=$(CLOCK_LAYERS_$(TOP)) \
	  BLOCK_LEFS="$(filter %.lef,$(PARTITION_VIEWS))" BLOCK_LIBS="$(filter %.lib,$(PARTITION_VIEWS))" \
	  BLOCK_CLOCK="$(filter %_clock.txt,$(PARTITION_VIEWS))" \
	  IN_FILE=$(BUILD)/$(TOP)/final.odb SCAN_CHAIN_FILE=$(BUILD)/$(TOP)/scan_chains.tsv \
	  ECO_HOOKS=$(ECO_HOOKS) ECO_DIR=$(ECO_BUILD) ECO_CONE=$(ECO_BUILD)/cone.tcl ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_LEAF_SINKS=$(ECO_LEAF_SINKS) ECO_CLUSTER=$(ECO_CLUSTER) ECO_LEAF_WINDOW=$(ECO_LEAF_WINDOW) ECO_MOUTH=$(ECO_MOUTH) ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) ECO_REROUTE=$(ECO_REROUTE) \
	  REPORTS=$(ECO_BUILD)/reports $(LAYOUT_RUN) flow/eco.tcl > $(ECO_BUILD)/reports/eco.log 2>&1

ROUTING_SETTINGS_$(TOP) = $(THREADS) $(SIGNAL_LAYERS_$(TOP)) $(CLOCK_LAYERS_$(TOP)) $(SETUP_MARGIN) $(HOLD_MARGIN_$(TOP)) \
	$(HOLD_CELLS) $(LAYOUT_DONT_USE) $(LAYOUT_EFFORT)

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.spef $(ECO_BUILD)/scan_chains.tsv: $(ECO_BUILD)/final.odb
	@test -f $@

$(ECO_BUILD)/final.v: $(ECO_BUILD)/final.odb flow/netlist.tcl
	mkdir -p $(ECO_BUILD)/reports
	BLOCK_LIBS="$(filter %.lib,$(PARTITION_VIEWS))" IN_FILE=$< OUT_FILE=$@ $(LAYOUT_RUN) flow/netlist.tcl > $(ECO_BUILD)/reports/netlist.log 2>&1

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/merge_gds.py $(BLOCK_GDS_$(TOP))
	python3 flow/merge_gds.py --def $< --out $@ --tech-lef $(TECH_LEF) --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  $(filter %.lef,$(PARTITION_VIEWS)) --gds $(CELL_GDS) $(BLOCK_GDS_$(TOP)) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  --lyt $(KLAYOUT_TECH) > $(ECO_BUILD)/reports/gds.log 2>&1

$(ECO_BUILD)/$(ECO).png: $(ECO_BUILD)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< PICTURE=$@ LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(filter %.lef,$(PARTITION_VIEWS))" \
	  openroad -no_init -threads $(THREADS) -exit flow/picture.tcl > $(ECO_BUILD)/reports/picture.log 2>&1

# sign-off's [frozen] table, with the released cells that the sweep removed
.PHONY: eco-frozen eco-frozen-check
eco-frozen: $(ECO_BUILD)/final.odb scripts/eco_frozen.py
	python3 scripts/eco_frozen.py --removed $(ECO_BUILD)/removed.txt --start $(BUILD)/$(TOP)/final.def \
	  --out signoff/$(TOP)_$(ECO).frozen.toml
eco-frozen-check: $(ECO_BUILD)/final.odb scripts/eco_frozen.py
	python3 scripts/eco_frozen.py --removed $(ECO_BUILD)/removed.txt --start $(BUILD)/$(TOP)/final.def \
	  --out signoff/$(TOP)_$(ECO).frozen.toml --check

# the ECO's routed netlist against the patched RTL, as each level's proof
$(eval $(call equiv_proof,equiv-$(ECO),$(ECO_BUILD)/final.v,$(ECO_BUILD)/synth.v,$(ECO_SYNTH_DIR)/stages, \
	$(ECO_FILES),$(TOP),$(BLACKBOXES_$(TOP)),$(EQUIV_CLOCKS_$(TOP)),$(ECO_BUILD)/equiv))

# release 1.0's top signed off as released, beside the partition
.PHONY: signoff-1.0
signoff-1.0:
	bash scripts/signoff.sh 1.0

# the 1.25 GHz grade: both levels built, signed off and checked
.PHONY: signoff-1g25
signoff-1g25:
	bash scripts/signoff.sh 1g25

# the grade's views for chip integration, from the grade's build folder
.PHONY: handoff-1g25
handoff-1g25:
	$(MAKE) GRADE=1g25 BUILD=$(BUILD)/1g25 RELEASE_BUILD=$(BUILD) THREADS=$(THREADS) handoff

eco-tree: $(ECO_TREE)/design.json
eco-synth: $(ECO_BUILD)/synth.v
eco-cone: $(ECO_BUILD)/cone.tcl
eco: $(ECO_BUILD)/final.v $(ECO_BUILD)/final.gds $(ECO_BUILD)/$(ECO).png

# the small picture of release 1.1's top for the documents, committed
doc/images/$(TOP)_1.1.png: $(ECO_BUILD)/final.def flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< PICTURE=$@ PICTURE_WIDTH=600 \
	  LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(filter %.lef,$(PARTITION_VIEWS))" \
	  openroad -no_init -threads $(THREADS) -exit flow/picture.tcl > $(ECO_BUILD)/reports/doc_picture.log 2>&1

# release 1.1's views for chip integration: the hand-off rules run on a
# build folder of links, with the ECO's top and the released partition, whose
# files are taken as they stand
ECO_HANDOFF_VIEW = $(ECO_BUILD)/handoff_view
ECO_HANDOFF_FILES = final.odb final.gds final.v final.spef final.def
ECO_HANDOFF_KEEP = $(addprefix $(ECO_HANDOFF_VIEW)/$(TOP)/,$(ECO_HANDOFF_FILES)) \
	$(addprefix $(ECO_HANDOFF_VIEW)/$(PARTITION)/,$(ECO_HANDOFF_FILES) views/$(PARTITION).lef \
	$(foreach corner,ss tt ff,views/$(PARTITION)_$(corner).lib))

.PHONY: handoff-1.1
handoff-1.1: $(addprefix $(ECO_BUILD)/,$(ECO_HANDOFF_FILES)) $(addprefix $(BUILD)/$(PARTITION)/,$(ECO_HANDOFF_FILES))
	@mkdir -p $(ECO_HANDOFF_VIEW)/$(TOP)
	@for name in $(ECO_HANDOFF_FILES); do ln -sfnr $(ECO_BUILD)/$$name $(ECO_HANDOFF_VIEW)/$(TOP)/$$name || exit 1; done
	@ln -sfnr $(BUILD)/$(PARTITION) $(ECO_HANDOFF_VIEW)/$(PARTITION)
	$(MAKE) BUILD=$(ECO_HANDOFF_VIEW) HANDOFF=$(BUILD)/handoff_1.1 $(addprefix -o ,$(ECO_HANDOFF_KEEP)) handoff
