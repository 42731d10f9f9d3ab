# views of both levels for chip integration, one folder a level

HANDOFF = $(BUILD)/handoff
VIEW_CORNERS = ss tt ff
HANDOFF_MODES = func shift

.PHONY: handoff $(foreach level,$(LEVELS),handoff-$(level) pin-table-$(level))

handoff: $(HANDOFF)/MANIFEST.tsv

$(BUILD)/$(PARTITION)/views/$(PARTITION)_tt.lib $(BUILD)/$(PARTITION)/views/$(PARTITION)_ff.lib: \
	  $(BUILD)/$(PARTITION)/views/$(PARTITION).lef
	@test -f $@

# top views, written as the partition's, with the partition timed by its own
# view of the same corner
TOP_VIEWS = $(BUILD)/$(TOP)/views
partition_lib = $(BUILD)/$(PARTITION)/views/$(PARTITION)_$(1).lib

$(TOP_VIEWS)/$(TOP).lef: $(BUILD)/$(TOP)/final.odb $(BUILD)/$(TOP)/final.spef flow/views.tcl $(call sdc_of,$(TOP)) $(SDC_SOURCES) \
	  $(foreach corner,$(VIEW_CORNERS),$(call partition_lib,$(corner)))
	@mkdir -p $(@D)
	grep -v set_driving_cell $(call sdc_of,$(TOP)) > $(@D)/$(TOP)_views.sdc
	@for corner in $(VIEW_CORNERS); do \
	  echo "views of $(TOP) at $$corner"; \
	  LEVEL=$(TOP) SIGNOFF_MODE=func VIEW_CORNER=$$corner SDC_FILE=$(@D)/$(TOP)_views.sdc \
	  IN_FILE=$< SPEF_FILE=$(<:.odb=.spef) VIEW_DIR=$(@D) \
	  LIBS_SS="$(LIBS_SS) $(call partition_lib,ss)" LIBS_TT="$(LIBS_TT) $(call partition_lib,tt)" \
	  LIBS_FF="$(LIBS_FF) $(call partition_lib,ff)" \
	  $(LAYOUT_RUN) flow/views.tcl > $(@D)/views_$$corner.log 2>&1 || exit 1; \
	done

$(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/$(TOP)_$(corner).lib): $(TOP_VIEWS)/$(TOP).lef
	@test -f $@

# the delivered files of a level
# The kit has one set of extraction rules, so the routed SPEF is delivered as
# the only parasitic corner. Sign-off reads the same file at every corner.
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.odb .gds .v .spef .lef \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

$(HANDOFF)/%.odb: $(BUILD)/$$(*F)/final.odb
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%.gds: $(BUILD)/$$(*F)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%.v: $(BUILD)/$$(*F)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%.spef: $(BUILD)/$$(*F)/final.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%.lib: $(BUILD)/$$(*D)/views/$$(*F).lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(PARTITION)/$(PARTITION).lef: $(BUILD)/$(PARTITION)/views/$(PARTITION).lef
	@mkdir -p $(@D)
	cp $< $@

# the top's abstract covers its bounding box, the notch too, so its
# obstructions are cut back to the L outline and the notch is checked empty
$(HANDOFF)/$(TOP)/$(TOP).lef: $(TOP_VIEWS)/$(TOP).lef $(BUILD)/$(TOP)/final.def scripts/notch_lef.py
	@mkdir -p $(@D)
	python3 scripts/notch_lef.py --def $(BUILD)/$(TOP)/final.def --notch "$(TOP_NOTCH)" --out $@.cut $<
	python3 scripts/notch_lef.py --def $(BUILD)/$(TOP)/final.def --notch "$(TOP_NOTCH)" --die "$(TOP_DIE)" \
	  --check $@.cut > $(@D)/notch_check.txt || { cat $(@D)/notch_check.txt; exit 1; }
	mv $@.cut $@

# constraints of each mode, with the mode written in and the files that they
# source taken in
define mode_sdc_rule
$$(HANDOFF)/%_$(1).sdc: $$$$(call sdc_of,$$$$(*F)) $(SDC_SOURCES) scripts/mode_sdc.py
	@mkdir -p $$(@D)
	python3 scripts/mode_sdc.py --mode $(1) --out $$@ $$<
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call mode_sdc_rule,$(mode))))

$(foreach level,$(LEVELS),$(eval handoff-$(level): $(call handoff_files,$(level))))

# one row a view, with the target that built its source and a digest
$(HANDOFF)/MANIFEST.tsv: $(foreach level,$(LEVELS),$(call handoff_files,$(level))) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF) --build $(BUILD) --top $(TOP) --out $@ $(LEVELS)

# pin tables from the delivered abstracts, committed as documents
pin-table-$(PARTITION): $(HANDOFF)/$(PARTITION)/$(PARTITION).lef scripts/pin_table.py flow/config.mk
	python3 scripts/pin_table.py --level $(PARTITION) --order "$(PARTITION_PIN_ORDER)" --out doc/pins_$(PARTITION).rst $<

pin-table-$(TOP): $(HANDOFF)/$(TOP)/$(TOP).lef $(BUILD)/$(TOP)/final.def scripts/pin_table.py
	python3 scripts/pin_table.py --level $(TOP) --def $(BUILD)/$(TOP)/final.def --out doc/pins_$(TOP).rst $<
