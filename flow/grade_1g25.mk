# The 1.25 GHz grade: the flow's settings where they differ from the
# 1.15 GHz layouts. Make includes this file for GRADE=1g25, which
# the grade's targets pass with the grade's own build folder:
#   make GRADE=1g25 BUILD=<grade build> RELEASE_BUILD=<release build> ...
# The figures that follow the period come from the grade's figures file,
# which both levels' constraints source too.

GRADE_FIGURES = constraints/grade_$(GRADE).tcl
SDC_SOURCES = $(GRADE_FIGURES)
grade_figure = $(shell tclsh scripts/grade_figure.tcl $(GRADE_FIGURES) $(1))

# the 1.15 GHz layouts of the same sources, whose outline, pins and pin
# order the grade keeps
RELEASE_BUILD ?= build

# the partition's M5 straps at half release 1.0's pitch: at 800 ps the
# static drop read 0.899% (VDD) against 0.75% at an SRAM clock buffer at a
# row end beside a heap column (G04, S19); the layers and the M6 supply
# pins stay as released
PARTITION_M5_PITCH = 2.7

# clock trees
CTS_MAX_SKEW := $(call grade_figure,grade_cts_max_skew)
CTS_MAX_SLEW := $(call grade_figure,grade_cts_max_slew)

# threshold flavours: synthesis may map to SLVT as well, and the layout
# may swap to it in repair, but each level's stages hold its share of SLVT
# at the level's planned budget (flow/vt_budget.tcl)
VT_FLAVOURS = LVT RVT SLVT
VT_BUDGET_txs_port := $(call grade_figure,grade_slvt_plan_txs_port)
VT_BUDGET_burnet_txs := $(call grade_figure,grade_slvt_plan_burnet_txs)
export VT_BUDGET_PCT = $(VT_BUDGET_$*)
export VT_LIMIT_PCT := $(call grade_figure,grade_slvt_limit)
GRADE_LAYOUT_SETTINGS = $(empty) vt-budget-$(VT_BUDGET_$*) keep-clock-tree-$(KEEP_CLOCK_TREE_$*) $(CTS_BUF_LIST)

# the clock trees as built: repair may not resize their buffers for skew
KEEP_CLOCK_TREE_txs_port = 1
KEEP_CLOCK_TREE_burnet_txs = 1
# and built of buffers of four times the smallest drive or more: with the
# SLVT libraries the tree builder balanced a branch of the partition's tree
# with BUFx2 and BUFx3 cells (74 of them, against one at release 1.0), whose
# slow edges put that branch 48 ps after the port registers' mean once
# routed (G03), against sign-off's 40
CTS_BUF_LIST = BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
export CTS_BUF_LIST

# the top's placement density as released
PLACE_DENSITY_burnet_txs =

# each level's design description at the grade, for sign-off's
# configurations of the grade: the core clock at the grade's period
GRADE_DESIGNS = $(BUILD)/designs
.PHONY: grade-designs
grade-designs: $(GRADE_DESIGNS)/$(PARTITION).json $(GRADE_DESIGNS)/$(TOP).json
$(GRADE_DESIGNS)/$(PARTITION).json: designs/$(PARTITION).json $(GRADE_FIGURES) $(call sdc_of,$(PARTITION)) scripts/grade_design.py FORCE
	python3 scripts/grade_design.py --design $< --figures $(GRADE_FIGURES) --sdc $(call sdc_of,$(PARTITION)) --out $@
$(GRADE_DESIGNS)/$(TOP).json: $(DESIGN_JSON) $(GRADE_FIGURES) $(call sdc_of,$(TOP)) scripts/grade_design.py FORCE
	python3 scripts/grade_design.py --design $< --figures $(GRADE_FIGURES) --sdc $(call sdc_of,$(TOP)) --out $@

# the project's own checks on the grade's layouts (flow/grade_checks.mk),
# on the grade's top, its partition and its design description
CHECK_LAYOUT = $(BUILD)/$(TOP)
CHECK_DIR = $(BUILD)/checks
CHECK_DESIGN = $(GRADE_DESIGNS)/$(TOP).json
CHECK_XCHECK = tb/reset_xcheck_tb.sv
CHECK_IR_LIMITS = signoff/$(TOP)_$(GRADE).limits.toml
CHECK_IR_PARTITION_FIGURES = $(RELEASE_BUILD)/signoff/$(PARTITION)_$(GRADE)/report.json
CHECK_IR_PARTITION_LEVEL = $(PARTITION)_$(GRADE)

# SLVT share of each level after synthesis, placement, the clock tree,
# detailed routing and at the end
GRADE_SLVT_FILES = $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v \
	$(foreach stage,4_place 5_cts 7_route final,$(BUILD)/$(level)/$(stage).def))
$(BUILD)/%/5_cts.def: $(BUILD)/%/5_cts.odb flow/write_def.tcl
	$(call layout,flow/write_def.tcl,write_def_cts)
$(BUILD)/%/7_route.def: $(BUILD)/%/7_route.odb flow/write_def.tcl
	$(call layout,flow/write_def.tcl,write_def_route)
.PHONY: slvt-stages
slvt-stages: $(GRADE_SLVT_FILES)
	@mkdir -p $(CHECK_DIR)/slvt
	python3 scripts/slvt_share.py $(GRADE_SLVT_FILES) > $(CHECK_DIR)/slvt/stages.txt; \
	  status=$$?; cat $(CHECK_DIR)/slvt/stages.txt; exit $$status

# the small picture of the grade's top for the documents, committed
doc/images/$(TOP)_$(GRADE).png: $(BUILD)/$(TOP)/final.def flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< PICTURE=$@ PICTURE_WIDTH=600 \
	  LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(filter %.lef,$(VIEWS_$(TOP)))" \
	  openroad -no_init -threads $(THREADS) -exit flow/picture.tcl > $(BUILD)/$(TOP)/reports/doc_picture.log 2>&1

# the table of release 1.0's top pins, from its routed layout in the release
# build; committed, with this rule as its generator
.PHONY: pin-places
pin-places: $(RELEASE_BUILD)/$(TOP)/final.def scripts/pin_places.py
	python3 scripts/pin_places.py $< --out flow/pins/$(TOP)_1.0.tsv
