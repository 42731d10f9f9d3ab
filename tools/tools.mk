# tool commands and their options, included by the project Makefile

THREADS ?= 8

SYNTH_TOOL = gatesyn
LAYOUT_TOOL = laypnr
SIM_TOOL = poppy
EQUIV_TOOL = eqcheck

# synthesis: the script reads its settings from the environment
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH_TOOL) --run-record $(SYNTH_RECORD) $(SYNTH_SCRIPT)
SYNTH_SDC_DIR = /opt/signoff
SYNTH_EFFORT ?= high

# layout: each flow stage is one session that ends when its script does,
# and the tool's own commands stand in the hooks that the stages source
LAYOUT_RUN = $(LAYOUT_TOOL) -threads $(THREADS) -exit
LAYOUT_HOOKS = tools/layout_hooks.tcl
# and the ECO step's own, which only it sources
ECO_HOOKS = tools/eco_hooks.tcl

# simulation and equivalence, for the testbench and the proofs
SIM_RUN = $(SIM_TOOL) sim
EQUIV_RUN = $(EQUIV_TOOL) --config

# scan shift: the routed netlists start from X and run without their cells' timing
SCAN_SIM_RUN = $(SIM_RUN) --threads 4 --timescale 1ns/1ps -nospecify --top scan_shift_tb

# gate-level runs of the top-level testbench: the netlists run without their
# cells' timing, from a random start of the top's registers
GATE_SIM_RUN = $(SIM_RUN) -nospecify --timescale 1ns/1ps --two-state=random:1 --two-state-module burnet_txs --top burnet_txs_tb

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) --version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version

# one gate-level run that dumps its switching activity for power and IR analysis
GATE_SIM_DUMP = -vcd
GATE_SIM_DUMP_RUN = $(GATE_SIM_RUN) --threads 4
