FORMAL_BUILD := ../build/formal
TASKS = word1_ack word1_always port

# every task runs each time, so a result left from an earlier run never stands in
all: $(TASKS)

$(FORMAL_BUILD)/bridge_%.v: mutant.py ../rtl/txs_bridge_core.v
	mkdir -p $(FORMAL_BUILD)
	python3 mutant.py bridge_$* ../rtl/txs_bridge_core.v $@

word1_ack word1_always: $(FORMAL_BUILD)/bridge_word1.v
	sby -f -d $(FORMAL_BUILD)/bridge_core_$@ bridge_core.sby $@

port: $(FORMAL_BUILD)/bridge_port.v
	sby -f -d $(FORMAL_BUILD)/bridge_core_$@ bridge_core.sby $@

clean:
	rm -rf $(FORMAL_BUILD)

.PHONY: all clean $(TASKS)
