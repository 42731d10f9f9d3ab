# The 1.25 GHz grade (release 1.2): the flow's settings where they differ
# from releases 1.0 and 1.1. Make includes this file for GRADE=1g25, which
# the grade's targets pass with the grade's own build folder:
#   make GRADE=1g25 BUILD=<grade build> RELEASE_BUILD=<release build> ...
# The figures that follow the period come from the grade's figures file,
# which both levels' constraints source too.

GRADE_FIGURES = constraints/grade_$(GRADE).tcl
SDC_SOURCES = $(GRADE_FIGURES)
grade_figure = $(shell tclsh scripts/grade_figure.tcl $(GRADE_FIGURES) $(1))

# the released layouts that the grade starts from, and release 1.1's
# function: the top from the RTL with ECO 1's patches applied, as the tree
# that make eco-tree writes in the release build holds it
RELEASE_BUILD ?= build
GRADE_TREE = $(RELEASE_BUILD)/eco1/tree
FILES_$(TOP) := $(if $(wildcard $(GRADE_TREE)/design.json),$(shell python3 flow/rtl_files.py $(GRADE_TREE)/design.json))

# release 1.0's partition outline: its core width, the die less the margin
PARTITION_CORE_WIDTH = 163.782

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
GRADE_LAYOUT_SETTINGS = $(empty) vt-budget-$(VT_BUDGET_$*)

# each level's design description at the grade, for sign-off's
# configurations of the grade: the core clock at the grade's period
GRADE_DESIGNS = $(BUILD)/designs
.PHONY: grade-designs
grade-designs: $(GRADE_DESIGNS)/$(PARTITION).json $(GRADE_DESIGNS)/$(TOP).json
$(GRADE_DESIGNS)/$(PARTITION).json: designs/$(PARTITION).json $(GRADE_FIGURES) $(call sdc_of,$(PARTITION)) scripts/grade_design.py FORCE
	python3 scripts/grade_design.py --design $< --figures $(GRADE_FIGURES) --sdc $(call sdc_of,$(PARTITION)) --out $@
$(GRADE_DESIGNS)/$(TOP).json: $(GRADE_TREE)/design.json $(GRADE_FIGURES) $(call sdc_of,$(TOP)) scripts/grade_design.py FORCE
	python3 scripts/grade_design.py --design $< --figures $(GRADE_FIGURES) --sdc $(call sdc_of,$(TOP)) --out $@
