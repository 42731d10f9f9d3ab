FORMAL_BUILD := ../build/formal
TASKS = word1_ack word1_always port

all: $(addprefix $(FORMAL_BUILD)/bridge_core_,$(addsuffix /status,$(TASKS)))

$(FORMAL_BUILD)/bridge_%.v: mutant.py ../rtl/txs_bridge_core.v
	mkdir -p $(FORMAL_BUILD)
	python3 mutant.py bridge_$* ../rtl/txs_bridge_core.v $@

$(FORMAL_BUILD)/bridge_core_word1_%/status: bridge_core.sby bridge_core_miter.sv $(FORMAL_BUILD)/bridge_word1.v
	sby -f -d $(FORMAL_BUILD)/bridge_core_word1_$* bridge_core.sby word1_$*

$(FORMAL_BUILD)/bridge_core_port/status: bridge_core.sby bridge_core_miter.sv $(FORMAL_BUILD)/bridge_port.v
	sby -f -d $(FORMAL_BUILD)/bridge_core_port bridge_core.sby port

clean:
	rm -rf $(FORMAL_BUILD)

.PHONY: all clean
