include tools/tools.mk
include flow/config.mk

DESIGN_JSON ?= design.json
PARTITION = txs_port
TOP = burnet_txs
LEVELS = $(PARTITION) $(TOP)
BUILD ?= build

export THREADS

rtl_files = $(shell python3 flow/rtl_files.py $(DESIGN_JSON) $(1))
FILES_$(PARTITION) := $(call rtl_files,$(PARTITION))
FILES_$(TOP) := $(call rtl_files)

# the grade: empty for the layouts at 869.5 ps, 1g25 for the 1.25 GHz
# grade, whose settings and constraints differ (flow/grade_1g25.mk)
GRADE ?=
# each level's constraints, and the files that they source
sdc_of = constraints/$(1)$(if $(GRADE),_$(GRADE)).sdc
SDC_SOURCES =
# layout settings that the stage keys take besides their own, which a grade
# replaces with its own
GRADE_LAYOUT_SETTINGS = $(empty) keep-clock-tree-$(KEEP_CLOCK_TREE_$*)
# placement density, a level's own where it has one
place_density = $(or $(PLACE_DENSITY_$*),$(PLACE_DENSITY))
ifneq ($(GRADE),)
include flow/grade_$(GRADE).mk
endif
BLACKBOXES_$(PARTITION) =
BLACKBOXES_$(TOP) = $(PARTITION)

.PHONY: all ci signoff bumps synth place views partition floorplan-check tool-versions FORCE \
	$(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) power-$(level) scan-$(level) place-$(level) timing-$(level) early-$(level) \
	  cts-$(level) grt-$(level) route-$(level) final-$(level) gds-$(level) picture-$(level))
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.SECONDARY:

all: place

synth: $(foreach level,$(LEVELS),synth-$(level))
place: $(foreach level,$(LEVELS),timing-$(level))
ci:
	bash scripts/ci.sh

# both levels to GDS, sign-off on each and the project's own checks
signoff:
	bash scripts/signoff.sh

# A stage is redone when the content of its inputs or settings changes: each
# key file holds their digest and is rewritten only when that digest moves.
define refresh_key
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -c1-64; printf '%s\n' "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# synthesis
SYNTH_PARAMETERS ?=
# cells kept out of synthesis: those kept out of the layout, unless a grade sets its own
SYNTH_DONT_USE_CELLS ?= $(DONT_USE_CELLS)
SYNTH_SETTINGS = $(VT_FLAVOURS) $(SYNTH_DONT_USE_CELLS) $(SYNTH_EFFORT) $(MACRO_LIBS) $(SYNTH_PARAMETERS)
SYNTH_RECORD = $(BUILD)/$*/synth/run.json

$(BUILD)/%/synth.key: FORCE
	$(call refresh_key,$(FILES_$*) $(call sdc_of,$*) $(SDC_SOURCES) $(SYNTH_SCRIPT) $(DESIGN_JSON),$(SYNTH_SETTINGS) $(BLACKBOXES_$*))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.key
	@mkdir -p $(@D)/synth
	SIGNOFF_MODE=func SYNTH_TOP=$* SYNTH_OUT=$@ SYNTH_REPORTS=$(@D)/synth SYNTH_STAGES=$(@D)/synth/stages \
	SYNTH_FILES="$(FILES_$*)" SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" \
	SYNTH_SDC=$(call sdc_of,$*) \
	SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_DONT_USE="$(SYNTH_DONT_USE_CELLS)" \
	SYNTH_LIBS="$(LIBS_SS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	$(SYNTH_RUN) > $(@D)/synth/synth.log 2>&1

# layout stages, each a session that reads the last stage's database
export PLATFORM_DIR TECH_LEF
export CELL_LEFS := $(CELL_LEFS)
export MACRO_LEFS := $(MACRO_LEFS)
export LIBS_SS := $(LIBS_SS)
export LIBS_FF := $(LIBS_FF)
export MACRO_LIBS := $(MACRO_LIBS)
export DONT_USE_CELLS OUTPUT_STAGE_FREE PIN_PLACES PARTITION_M5_PITCH PARTITION_UTILIZATION PARTITION_CORE_WIDTH PARTITION_STRIP PARTITION_PIN_ORDER TOP_DIE TOP_NOTCH PLACE_DENSITY SCAN_CHAINS
export CTS_MAX_SKEW CTS_MAX_SLEW SRAM_CLOCK_BUFFER SETUP_MARGIN HOLD_CELLS GRT_ADJUSTMENT ROUTE_ITERATIONS FILL_CELLS
export LAYOUT_DONT_USE LAYOUT_EFFORT LAYOUT_HOOKS

PARTITION_VIEWS = $(BUILD)/$(PARTITION)/views/$(PARTITION).lef $(BUILD)/$(PARTITION)/views/$(PARTITION)_ss.lib \
	$(BUILD)/$(PARTITION)/views/$(PARTITION)_clock.txt
VIEWS_$(TOP) = $(PARTITION_VIEWS)

layout = mkdir -p $(BUILD)/$*/reports && LEVEL=$* SIGNOFF_MODE=$(or $(3),func) SDC_FILE=$(call sdc_of,$*) HOLD_MARGIN=$(HOLD_MARGIN_$*) \
	KEEP_CLOCK_TREE=$(KEEP_CLOCK_TREE_$*) PLACE_DENSITY=$(place_density) \
	SIGNAL_LAYERS=$(SIGNAL_LAYERS_$*) CLOCK_LAYERS=$(CLOCK_LAYERS_$*) \
	BLOCK_LEFS="$(filter %.lef,$(VIEWS_$*))" BLOCK_LIBS="$(filter %.lib,$(VIEWS_$*))" BLOCK_CLOCK="$(filter %_clock.txt,$(VIEWS_$*))" \
	IN_FILE=$(firstword $| $<) OUT_FILE=$@ REPORTS=$(BUILD)/$*/reports $(LAYOUT_RUN) $(1) > $(BUILD)/$*/reports/$(2).log 2>&1

FLOORPLAN_SETTINGS_$(PARTITION) = $(PARTITION_UTILIZATION) $(PARTITION_STRIP) $(PARTITION_PIN_ORDER)$(if $(PARTITION_CORE_WIDTH), $(PARTITION_CORE_WIDTH))
FLOORPLAN_SETTINGS_$(TOP) = $(TOP_DIE) $(TOP_NOTCH)$(if $(OUTPUT_STAGE_FREE), $(OUTPUT_STAGE_FREE))$(if $(PIN_PLACES), $(PIN_PLACES))

$(BUILD)/%/floorplan.key: $(BUILD)/%/synth.v $$(VIEWS_$$*) FORCE
	$(call refresh_key,$(BUILD)/$*/synth.v flow/common.tcl flow/vt_budget.tcl flow/$*_floorplan.tcl $(call sdc_of,$*) $(SDC_SOURCES) $(VIEWS_$*) $(PIN_PLACES_$*),$(FLOORPLAN_SETTINGS_$*))

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/floorplan.key | $(BUILD)/%/synth.v
	$(call layout,flow/$*_floorplan.tcl,floorplan)

$(BUILD)/%/power.key: $(BUILD)/%/2_floorplan.odb FORCE
	$(call refresh_key,$(BUILD)/$*/2_floorplan.odb flow/common.tcl flow/vt_budget.tcl flow/$*_power.tcl,$(PARTITION_M5_PITCH))

$(BUILD)/%/3_power.odb: $(BUILD)/%/power.key | $(BUILD)/%/2_floorplan.odb
	$(call layout,flow/$*_power.tcl,power)

# scan: the flops take their scan twins, and chains are stitched after a first placement
$(BUILD)/%/scan.key: $(BUILD)/%/3_power.odb FORCE
	$(call refresh_key,$(BUILD)/$*/3_power.odb flow/common.tcl flow/vt_budget.tcl flow/scan.tcl flow/$*_scan.tcl $(call sdc_of,$*) $(SDC_SOURCES) $(VIEWS_$*),$(SCAN_CHAINS) $(place_density) $(THREADS)$(GRADE_LAYOUT_SETTINGS))

$(BUILD)/%/3_1_scan.odb: export SCAN_CHAIN_FILE = $(@D)/scan_chains.tsv
$(BUILD)/%/3_1_scan.odb: $(BUILD)/%/scan.key | $(BUILD)/%/3_power.odb
	$(call layout,flow/$*_scan.tcl,scan)

$(BUILD)/%/scan_chains.tsv: $(BUILD)/%/3_1_scan.odb
	@test -f $@

$(BUILD)/%/place.key: $(BUILD)/%/3_1_scan.odb FORCE
	$(call refresh_key,$(BUILD)/$*/3_1_scan.odb flow/common.tcl flow/vt_budget.tcl flow/place.tcl $(call sdc_of,$*) $(SDC_SOURCES) $(VIEWS_$*),$(place_density) $(THREADS) $(SIGNAL_LAYERS_$*) $(CLOCK_LAYERS_$*)$(GRADE_LAYOUT_SETTINGS))

$(BUILD)/%/4_place.odb: $(BUILD)/%/place.key | $(BUILD)/%/3_1_scan.odb
	$(call layout,flow/place.tcl,place)

$(BUILD)/%/4_place.def: $(BUILD)/%/4_place.odb
	@test -f $@

$(BUILD)/%/reports/place_timing.txt: $(BUILD)/%/4_place.odb flow/timing.tcl $$(call sdc_of,$$*) $(SDC_SOURCES)
	$(call layout,flow/timing.tcl,timing)

# setup paths by class at placement, and after global routing
$(BUILD)/%/reports/place_classes.txt: $(BUILD)/%/4_place.odb flow/class_paths.tcl $$(call sdc_of,$$*) $(SDC_SOURCES)
	$(call layout,flow/class_paths.tcl,place_classes)
$(BUILD)/%/reports/grt_classes.txt: export CLASS_STAGE = global_routing
$(BUILD)/%/reports/grt_classes.txt: $(BUILD)/%/6_grt.odb flow/class_paths.tcl $$(call sdc_of,$$*) $(SDC_SOURCES)
	$(call layout,flow/class_paths.tcl,grt_classes)

# clock tree, routing and the final layout, timed at the slow and fast corners
STAGE_SCRIPTS = flow/common.tcl flow/vt_budget.tcl flow/corners.tcl $(LAYOUT_HOOKS) $(call sdc_of,$*) $(SDC_SOURCES) $(VIEWS_$*)
ROUTING_SETTINGS = $(THREADS) $(SIGNAL_LAYERS_$*) $(CLOCK_LAYERS_$*) $(SETUP_MARGIN) $(HOLD_MARGIN_$*) $(HOLD_CELLS) $(LAYOUT_DONT_USE) $(LAYOUT_EFFORT)$(GRADE_LAYOUT_SETTINGS)

$(BUILD)/%/cts.key: $(BUILD)/%/4_place.odb FORCE
	$(call refresh_key,$(BUILD)/$*/4_place.odb flow/cts.tcl $(STAGE_SCRIPTS),$(ROUTING_SETTINGS) $(CTS_MAX_SKEW) $(CTS_MAX_SLEW) $(SRAM_CLOCK_BUFFER))

$(BUILD)/%/5_cts.odb: $(BUILD)/%/cts.key | $(BUILD)/%/4_place.odb
	$(call layout,flow/cts.tcl,cts,layout)

$(BUILD)/%/grt.key: $(BUILD)/%/5_cts.odb FORCE
	$(call refresh_key,$(BUILD)/$*/5_cts.odb flow/global_route.tcl $(STAGE_SCRIPTS),$(ROUTING_SETTINGS) $(GRT_ADJUSTMENT))

$(BUILD)/%/6_grt.odb: $(BUILD)/%/grt.key | $(BUILD)/%/5_cts.odb
	$(call layout,flow/global_route.tcl,grt,layout)

$(BUILD)/%/route.key: $(BUILD)/%/6_grt.odb FORCE
	$(call refresh_key,$(BUILD)/$*/6_grt.odb flow/detail_route.tcl $(STAGE_SCRIPTS),$(ROUTING_SETTINGS) $(ROUTE_ITERATIONS))

$(BUILD)/%/7_route.odb: $(BUILD)/%/route.key | $(BUILD)/%/6_grt.odb
	$(call layout,flow/detail_route.tcl,route,layout)

$(BUILD)/%/final.key: $(BUILD)/%/7_route.odb FORCE
	$(call refresh_key,$(BUILD)/$*/7_route.odb flow/final.tcl $(STAGE_SCRIPTS),$(ROUTING_SETTINGS) $(FILL_CELLS))

$(BUILD)/%/final.odb: $(BUILD)/%/final.key | $(BUILD)/%/7_route.odb
	$(call layout,flow/final.tcl,final,layout)

$(BUILD)/%/final.def: $(BUILD)/%/final.odb
	@test -f $@

$(BUILD)/%/final.spef: $(BUILD)/%/final.odb
	@test -f $@

# netlist of the routed design, for gate-level simulation and flat timing
$(BUILD)/%/final.v: $(BUILD)/%/final.odb flow/netlist.tcl
	$(call layout,flow/netlist.tcl,netlist)

# gds: the kit's cell layouts, and the partition's at the top, merged into the routed design
BLOCK_GDS_$(TOP) = $(BUILD)/$(PARTITION)/final.gds

$(BUILD)/%/final.gds: $(BUILD)/%/final.def flow/merge_gds.py $$(BLOCK_GDS_$$*)
	python3 flow/merge_gds.py --def $< --out $@ --tech-lef $(TECH_LEF) --lef $(CELL_LEFS) $(MACRO_LEFS) $(filter %.lef,$(VIEWS_$*)) \
	  --gds $(CELL_GDS) $(BLOCK_GDS_$*) --allow-empty '$(GDS_ALLOW_EMPTY)' --lyt $(KLAYOUT_TECH) > $(@D)/reports/gds.log 2>&1

# picture of the routed layout
define picture_rule
$(BUILD)/$(1)/$(1).png: $(BUILD)/$(1)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$$< PICTURE=$$@ LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $$(filter %.lef,$$(VIEWS_$(1)))" \
	  openroad -no_init -threads $(THREADS) -exit flow/picture.tcl > $$(@D)/reports/picture.log 2>&1
endef
$(foreach level,$(LEVELS),$(eval $(call picture_rule,$(level))))

# small pictures for the documents, committed; made from the final layouts
doc/images/%.png: $(BUILD)/%/final.def flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< PICTURE=$@ PICTURE_WIDTH=600 \
	  LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(filter %.lef,$(VIEWS_$*))" \
	  openroad -no_init -threads $(THREADS) -exit flow/picture.tcl > $(BUILD)/$*/reports/doc_picture.log 2>&1

# partition views for the top from its final layout, one session a corner
$(BUILD)/$(PARTITION)/views/$(PARTITION).lef: $(BUILD)/$(PARTITION)/final.odb flow/views.tcl $(call sdc_of,$(PARTITION)) $(SDC_SOURCES)
	@mkdir -p $(@D)
	grep -v set_driving_cell $(call sdc_of,$(PARTITION)) > $(@D)/$(PARTITION)_views.sdc
	@for corner in ss tt ff; do \
	  echo "views of $(PARTITION) at $$corner"; \
	  LEVEL=$(PARTITION) SIGNOFF_MODE=func VIEW_CORNER=$$corner VIEW_CLOCK=core_clk SDC_FILE=$(@D)/$(PARTITION)_views.sdc \
	  IN_FILE=$< SPEF_FILE=$(<:.odb=.spef) \
	  VIEW_DIR=$(@D) LIBS_SS="$(LIBS_SS)" LIBS_TT="$(LIBS_TT)" LIBS_FF="$(LIBS_FF)" \
	  $(LAYOUT_RUN) flow/views.tcl > $(@D)/views_$$corner.log 2>&1 || exit 1; \
	done

$(BUILD)/$(PARTITION)/views/$(PARTITION)_ss.lib $(BUILD)/$(PARTITION)/views/$(PARTITION)_clock.txt: $(BUILD)/$(PARTITION)/views/$(PARTITION).lef
	@test -f $@

views: $(PARTITION_VIEWS)

# scan shift simulation of each level's routed netlist
.PHONY: scan-sim-$(PARTITION) scan-sim-$(TOP)
scan-sim-$(PARTITION): $(BUILD)/$(PARTITION)/final.v $(BUILD)/$(PARTITION)/scan_chains.tsv
	SCAN_SIM="$(SCAN_SIM_RUN)" python3 scripts/scan_shift.py $(PARTITION) --build $(BUILD) $(SCAN_SIM_ARGS)

scan-sim-$(TOP): $(BUILD)/$(TOP)/final.v $(BUILD)/$(TOP)/scan_chains.tsv $(BUILD)/$(PARTITION)/final.v $(BUILD)/$(PARTITION)/scan_chains.tsv
	SCAN_SIM="$(SCAN_SIM_RUN)" python3 scripts/scan_shift.py $(TOP) --build $(BUILD) $(SCAN_SIM_ARGS)

# the top-level testbench on the top's netlists, with the kit's cell models
.PHONY: gate-sim-$(TOP)
GATE_SIM_TESTS ?= config arm workload
gate-sim-$(TOP): $(BUILD)/$(TOP)/synth.v $(BUILD)/$(TOP)/final.v
	GATE_SIM="$(GATE_SIM_RUN)" PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/gate_sim.py --build $(BUILD) --tests $(GATE_SIM_TESTS)

# the X-check bench in four states on the synthesized top and partitions,
# at the grade's period when a grade is given
.PHONY: reset-xcheck-gates
XCHECK_GATES_DESIGN = $(if $(GRADE),$(CHECK_DESIGN),$(DESIGN_JSON))
reset-xcheck-gates: $(BUILD)/$(TOP)/synth.v $(BUILD)/$(PARTITION)/synth.v $(if $(GRADE),$(abspath $(CHECK_DESIGN)))
	XCHECK_GATES_DIR=$(BUILD)/reset_xcheck_gates XCHECK_GATES_BUILD=$(BUILD) XCHECK_GATES_DESIGN=$(XCHECK_GATES_DESIGN) \
	  PLATFORM_DIR=$(PLATFORM_DIR) bash tools/reset_xcheck_gates.sh

# flat timing across the partition copies, against the top's view of them
.PHONY: flat-timing
flat-timing: $(foreach level,$(TOP) $(PARTITION),$(BUILD)/$(level)/final.spef) $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.v) \
	  $(foreach corner,ss ff,$(BUILD)/$(PARTITION)/views/$(PARTITION)_$(corner).lib)
	LAYOUT_RUN="$(LAYOUT_RUN)" python3 scripts/flat_timing.py --level $(TOP) \
	  --top $(BUILD)/$(TOP)/final.v --top-spef $(BUILD)/$(TOP)/final.spef --top-sdc $(call sdc_of,$(TOP)) \
	  --partition $(PARTITION) --partition-netlist $(BUILD)/$(PARTITION)/final.v \
	  --partition-spef $(BUILD)/$(PARTITION)/final.spef --partition-sdc $(call sdc_of,$(PARTITION)) \
	  --views $(BUILD)/$(PARTITION)/views --flow-summary $(BUILD)/$(PARTITION)/reports/final_summary.txt \
	  --copies 6 --out $(BUILD)/$(TOP)/flat

# targets by level
$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD)/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(BUILD)/$(level)/2_floorplan.odb))
$(foreach level,$(LEVELS),$(eval power-$(level): $(BUILD)/$(level)/3_power.odb))
$(foreach level,$(LEVELS),$(eval scan-$(level): $(BUILD)/$(level)/3_1_scan.odb))
$(foreach level,$(LEVELS),$(eval place-$(level): $(BUILD)/$(level)/4_place.odb))
$(foreach level,$(LEVELS),$(eval timing-$(level): $(BUILD)/$(level)/reports/place_timing.txt))
$(foreach level,$(LEVELS),$(eval cts-$(level): $(BUILD)/$(level)/5_cts.odb))
$(foreach level,$(LEVELS),$(eval grt-$(level): $(BUILD)/$(level)/6_grt.odb))
$(foreach level,$(LEVELS),$(eval route-$(level): $(BUILD)/$(level)/7_route.odb))
$(foreach level,$(LEVELS),$(eval final-$(level): $(BUILD)/$(level)/final.def))
$(foreach level,$(LEVELS),$(eval gds-$(level): $(BUILD)/$(level)/final.gds))
$(foreach level,$(LEVELS),$(eval picture-$(level): $(BUILD)/$(level)/$(level).png))
partition: views gds-$(PARTITION) picture-$(PARTITION) $(BUILD)/$(PARTITION)/final.v

floorplan-check: $(foreach level,$(LEVELS),$(BUILD)/$(level)/4_place.def)
	python3 scripts/check_floorplan.py --build $(BUILD) $(LEVELS)

# constraints and taps of each placed level against its sign-off limits
$(foreach level,$(LEVELS),$(eval early-$(level): $(BUILD)/$(level)/4_place.def ; \
	signoff run signoff/$(level).toml --early $$< --out $(BUILD)/$(level)/early))

# the top's supply bumps as sign-off feed points, from its grid
bumps: $(BUILD)/$(TOP)/4_place.def scripts/bump_sources.py
	python3 scripts/bump_sources.py $< --out signoff/$(TOP).bumps.toml

tool-versions:
	$(TOOL_VERSIONS)

# bridge mutants against the RTL, with sby
formal:
	$(MAKE) -C formal

.PHONY: formal

include flow/timing_reports.mk
include flow/handoff.mk
include flow/ir.mk
include tools/equiv.mk
ifneq ($(GRADE),)
include flow/grade_checks.mk
endif

# the 1.25 GHz grade: both levels built, signed off and checked, and its
# views for chip integration, in the grade's build folder
.PHONY: signoff-1g25 handoff-1g25
signoff-1g25:
	bash scripts/signoff.sh 1g25

handoff-1g25:
	$(MAKE) GRADE=1g25 BUILD=$(BUILD)/1g25 RELEASE_BUILD=$(BUILD) THREADS=$(THREADS) handoff
