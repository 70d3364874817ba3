ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/solver
KIT := $(FLOW_HOME)/platforms/asap7
RTL := $(ROOT)/rtl/solver.sv $(ROOT)/rtl/solver_mul.sv $(ROOT)/rtl/recip_seed.sv $(ROOT)/rtl/clock_gate.sv
CELLS := $(KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SEED ?= 1
TURNS ?= 3000

.PHONY: test test-icarus synth

test: $(BUILD)/obj/Vsolver_tb
	python3 solver_vectors.py --seed $(SEED) --turns $(TURNS) --commands $(BUILD)/commands.txt --expected $(BUILD)/expected.hex
	$(BUILD)/obj/Vsolver_tb +commands=$(BUILD)/commands.txt +expected=$(BUILD)/expected.hex | tee $(BUILD)/test.log
	grep -q '^PASS' $(BUILD)/test.log

$(BUILD)/obj/Vsolver_tb: $(RTL) solver_tb.sv
	mkdir -p $(BUILD)/obj
	verilator --binary --timing --timescale 1ns/1ns -j 2 -Wno-WIDTHEXPAND -Wno-SPECIFYIGN --top-module solver_tb \
		--Mdir $(BUILD)/obj $(RTL) $(CELLS) solver_tb.sv

test-icarus: $(RTL) solver_tb.sv
	mkdir -p $(BUILD)/icarus
	python3 solver_vectors.py --seed $(SEED) --turns 300 --commands $(BUILD)/icarus/commands.txt --expected $(BUILD)/icarus/expected.hex
	iverilog -g2012 -o $(BUILD)/icarus/solver_tb.vvp -s solver_tb $(RTL) $(CELLS) solver_tb.sv
	vvp -n $(BUILD)/icarus/solver_tb.vvp +commands=$(BUILD)/icarus/commands.txt +expected=$(BUILD)/icarus/expected.hex | tee $(BUILD)/icarus/test.log
	grep -q '^PASS' $(BUILD)/icarus/test.log

synth: $(RTL)
	mkdir -p $(BUILD)
	yosys -p "read_liberty -lib $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; read_slang $(RTL) --top solver; synth -top solver; stat" > $(BUILD)/synth.log
	sed -n '/^[0-9]*\. Printing statistics/,$$p' $(BUILD)/synth.log
