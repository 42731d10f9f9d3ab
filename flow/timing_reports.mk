# timing reports of the routed levels, one session a mode and corner

TIMING_MODES = func shift
TIMING_CORNERS = ss tt ff
TIMING_LIBS_ss = $(LIBS_SS)
TIMING_LIBS_tt = $(LIBS_TT)
TIMING_LIBS_ff = $(LIBS_FF)

# The reports name the routed layouts and the partition views by absolute
# path, which no layout rule matches, so they are redone when a layout is
# newer but never rebuild it. Every stage key is remade on each call, which
# would otherwise pull the whole layout flow in (and list it under make -n).
# A session clears its folder and the level's summary first, so that a
# failed one is run again by the next call, although make keeps all targets
# as secondary.
timing_source = $(abspath $(BUILD)/$(1))
timing_block_libs_$(PARTITION) =
timing_block_libs_$(TOP) = $(call timing_source,$(PARTITION)/views/$(PARTITION)_$(1).lib)

define timing_report_rule
$(BUILD)/$(1)/timing/$(2)_$(3)/clocks.txt: $(call timing_source,$(1)/final.odb) $(call timing_source,$(1)/final.spef) \
	  $(call timing_block_libs_$(1),$(3)) flow/timing_report.tcl constraints/$(1).sdc
	@rm -rf $$(@D) $(BUILD)/$(1)/timing/summary.rst && mkdir -p $$(@D)
	LEVEL=$(1) SIGNOFF_MODE=$(2) TIMING_CORNER=$(3) SDC_FILE=constraints/$(1).sdc \
	  IN_FILE=$(call timing_source,$(1)/final.odb) SPEF_FILE=$(call timing_source,$(1)/final.spef) \
	  CORNER_LIBS="$(TIMING_LIBS_$(3))" BLOCK_LIBS="$(call timing_block_libs_$(1),$(3))" TIMING_DIR=$$(@D) \
	  $(LAYOUT_RUN) flow/timing_report.tcl > $$(@D)/session.log 2>&1
endef

define timing_summary_rule
$(BUILD)/$(1)/timing/summary.rst: scripts/timing_summary.py \
	  $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(BUILD)/$(1)/timing/$(mode)_$(corner)/clocks.txt))
	python3 scripts/timing_summary.py $(BUILD)/$(1)/timing --level $(1) --modes $(TIMING_MODES) --out $$@

.PHONY: timing-reports-$(1)
timing-reports-$(1): $(BUILD)/$(1)/timing/summary.rst
endef

$(foreach level,$(LEVELS),$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),\
	$(eval $(call timing_report_rule,$(level),$(mode),$(corner))))))
$(foreach level,$(LEVELS),$(eval $(call timing_summary_rule,$(level))))

.PHONY: timing-reports
timing-reports: $(foreach level,$(LEVELS),timing-reports-$(level))
