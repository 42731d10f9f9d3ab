# equivalence of each level's routed netlist with its RTL, included by the project Makefile

EQUIV_REF_RUN = $(SYNTH_TOOL) ref
EQUIV_WALL ?= 600
EQUIV_LIBS = $(LIBS_SS) $(MACRO_LIBS)

# scan held off: inputs at 0, outputs taken off, chain entries into black
# boxes left open, and lockup latches taken out
EQUIV_CONSTANTS = scan_en test_mode
EQUIV_SCAN_OUTPUTS = scan_out
EQUIV_SCAN_BOX_INPUTS = scan_in
EQUIV_SCAN_LOCKUPS = scan_lockup_*:Q

EQUIV_CLOCKS_$(PARTITION) = core_clk
EQUIV_CLOCKS_$(TOP) = core_clk hclk

# equiv_proof: target, routed netlist, synthesized netlist, its stages folder,
# RTL files, top module, black boxes, clocks, work folder, and for a netlist
# that is meant to fail, the register at which the checker must find it
define equiv_proof
.PHONY: $(strip $(1))
$(strip $(1)): $(2) $(3)
	@echo "equivalence of $(strip $(2)) with the RTL of $(strip $(6))"
	@EQUIV_TOP=$(strip $(6)) EQUIV_NETLIST=$(strip $(2)) EQUIV_SYNTH=$(strip $(3)) EQUIV_STAGES=$(strip $(4)) \
	EQUIV_FILES="$(strip $(5))" EQUIV_BLACKBOXES="$(strip $(7))" EQUIV_CLOCKS="$(strip $(8))" \
	EQUIV_WORK=$(strip $(9)) EQUIV_EXPECT_POINT="$(strip $(10))" \
	EQUIV_LIBS="$(EQUIV_LIBS)" EQUIV_CONSTANTS="$(EQUIV_CONSTANTS)" EQUIV_SCAN_OUTPUTS="$(EQUIV_SCAN_OUTPUTS)" \
	EQUIV_SCAN_BOX_INPUTS="$(EQUIV_SCAN_BOX_INPUTS)" EQUIV_SCAN_LOCKUPS="$(EQUIV_SCAN_LOCKUPS)" \
	EQUIV_WALL=$(EQUIV_WALL) EQUIV_REF_RUN="$(EQUIV_REF_RUN)" EQUIV_RUN="$(EQUIV_RUN)" THREADS=$(THREADS) \
	bash tools/equiv_run.sh
endef

level_proof = $(call equiv_proof,$(1),$(2),$(BUILD)/$(3)/synth.v,$(BUILD)/$(3)/synth/stages,$(FILES_$(3)),$(3), \
	$(BLACKBOXES_$(3)),$(EQUIV_CLOCKS_$(3)),$(4),$(5))

$(foreach level,$(LEVELS),$(eval $(call level_proof,equiv-$(level),$(BUILD)/$(level)/final.v,$(level),$(BUILD)/$(level)/equiv)))

# the same proofs on a copy of each routed netlist in which the gate before
# one register's D pin has another function; the checker must fail there
EQUIV_MUTANT_$(PARTITION) = u_config.ctx_req_reg[2]
EQUIV_MUTANT_$(TOP) = u_bridge_core.step_rdata[3]

$(BUILD)/%/equiv_fail/mutant.v: $(BUILD)/%/final.v tools/equiv_job.py
	@mkdir -p $(@D)
	python3 tools/equiv_job.py mutate $< $@ '$(EQUIV_MUTANT_$*)'

$(foreach level,$(LEVELS),$(eval $(call level_proof,equiv-fail-$(level),$(BUILD)/$(level)/equiv_fail/mutant.v,$(level), \
	$(BUILD)/$(level)/equiv_fail,$(EQUIV_MUTANT_$(level)))))
