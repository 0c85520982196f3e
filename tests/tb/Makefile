# Top-level testbench: build the harness and run cases

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TB := $(ROOT)/tests/tb
BUILD := $(ROOT)/build/sim
JOBS ?= 8

RTL := $(filter-out $(ROOT)/rtl/concentrator_top.v $(ROOT)/rtl/clock_gen.v,$(wildcard $(ROOT)/rtl/*.v))
PRIMITIVES := $(wildcard $(ROOT)/sim/ecp5/*.v)
HARNESS := $(wildcard $(TB)/*.cpp) $(wildcard $(TB)/*.h)
SOURCES := $(TB)/tb_top.v $(PRIMITIVES) $(RTL)

VERILATOR_FLAGS := --cc --exe --build -j $(JOBS) --top-module tb_top -Wno-fatal -MAKEFLAGS OPT_FAST=-O2

.PHONY: all build build-full build-coverage build-gate run ci full_basic coverage gate-level selftest clean

all build: $(BUILD)/tb/Vtb_top

build-full: $(BUILD)/tb_full/Vtb_top

$(BUILD)/tb/Vtb_top: $(SOURCES) $(HARNESS) $(TB)/Makefile
	mkdir -p $(BUILD)/tb
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/tb -GSLOT_CYCLES=1024 -GMAX_LEN=58 -GSPILL_RING_BITS=14 -GPHY_RESET_CYCLES=4000 \
		-CFLAGS "-O2 -I$(TB) -DTB_SLOT_CYCLES=1024 -DTB_MAX_LEN=58" \
		$(SOURCES) $(filter %.cpp,$(HARNESS)) -o Vtb_top

$(BUILD)/tb_full/Vtb_top: $(SOURCES) $(HARNESS) $(TB)/Makefile
	mkdir -p $(BUILD)/tb_full
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/tb_full -GSLOT_CYCLES=9216 -GMAX_LEN=570 \
		-CFLAGS "-O2 -I$(TB) -DTB_SLOT_CYCLES=9216 -DTB_MAX_LEN=570" \
		$(SOURCES) $(filter %.cpp,$(HARNESS)) -o Vtb_top

# line coverage of the RTL: the short cases on the short build, the full cases
# on a full-size build, merged into one result
COVERAGE := $(BUILD)/coverage
COVERAGE_FULL ?= full_basic full_rates full_peak

$(BUILD)/tb_cov/Vtb_top: $(SOURCES) $(HARNESS) $(TB)/Makefile
	mkdir -p $(BUILD)/tb_cov
	verilator $(VERILATOR_FLAGS) --coverage-line -Mdir $(BUILD)/tb_cov -GSLOT_CYCLES=1024 -GMAX_LEN=58 -GSPILL_RING_BITS=14 -GPHY_RESET_CYCLES=4000 \
		-CFLAGS "-O2 -I$(TB) -DTB_SLOT_CYCLES=1024 -DTB_MAX_LEN=58" \
		$(SOURCES) $(filter %.cpp,$(HARNESS)) -o Vtb_top

$(BUILD)/tb_full_cov/Vtb_top: $(SOURCES) $(HARNESS) $(TB)/Makefile
	mkdir -p $(BUILD)/tb_full_cov
	verilator $(VERILATOR_FLAGS) --coverage-line -Mdir $(BUILD)/tb_full_cov -GSLOT_CYCLES=9216 -GMAX_LEN=570 \
		-CFLAGS "-O2 -I$(TB) -DTB_SLOT_CYCLES=9216 -DTB_MAX_LEN=570" \
		$(SOURCES) $(filter %.cpp,$(HARNESS)) -o Vtb_top

build-coverage: $(BUILD)/tb_cov/Vtb_top $(BUILD)/tb_full_cov/Vtb_top

SHORT_CASES := $(filter-out full_%,$(basename $(notdir $(wildcard $(ROOT)/tests/cases/*.json))))
COVERAGE_CASES := $(SHORT_CASES) $(COVERAGE_FULL)

# A failing case still counts the lines it reached, so the case results are
# kept in the case list and only a missing coverage.dat stops the merge.
coverage: build-coverage
	rm -rf $(COVERAGE) && mkdir -p $(COVERAGE)
	-TB_BINARY=$(BUILD)/tb_cov/Vtb_top TB_FULL_BINARY=$(BUILD)/tb_full_cov/Vtb_top \
		$(ROOT)/tests/run_cases.sh $(COVERAGE_CASES) > $(COVERAGE)/cases.txt
	cat $(COVERAGE)/cases.txt
	verilator_coverage --write $(COVERAGE)/merged.dat --write-info $(COVERAGE)/merged.info \
		$(foreach name,$(COVERAGE_CASES),$(BUILD)/$(name)/coverage.dat)
	verilator_coverage --annotate $(COVERAGE)/annotated --annotate-min 1 $(COVERAGE)/merged.dat
	python3 $(ROOT)/tools/coverage_table.py --root $(ROOT) --min 90 $(COVERAGE)/merged.dat \
		--sources $(BUILD)/tb_cov/Vtb_top__verFiles.dat $(BUILD)/tb_full_cov/Vtb_top__verFiles.dat

# gate-level smoke test: the basic case on the short build's concentrator as
# synthesized by flow/gate.ys, with Yosys's ECP5 cell models in place and the
# project's models for the I/O primitives that synthesis keeps as black boxes.
# The cell models are read from common_sim.vh and ccu2c_sim.vh rather than
# cells_sim.v, because its DP16KD has no behaviour; sim/gate has ours.
NETLIST := $(ROOT)/build/gate/concentrator_gate.v
ECP5_CELLS := $(shell yosys-config --datdir)/ecp5
GATE_SOURCES := $(TB)/tb_top.v $(ROOT)/rtl/sensor_clock_switch.v $(NETLIST) \
	$(ECP5_CELLS)/common_sim.vh $(ECP5_CELLS)/ccu2c_sim.vh $(ROOT)/sim/gate/DP16KD.v $(PRIMITIVES)
GATE_CASE := $(BUILD)/gate_basic

$(NETLIST): $(RTL) $(ROOT)/flow/gate.ys
	mkdir -p $(ROOT)/build/gate
	cd $(ROOT) && yosys -q -l build/gate/yosys.log -s flow/gate.ys

$(BUILD)/tb_gate/Vtb_top: $(GATE_SOURCES) $(HARNESS) $(TB)/Makefile
	mkdir -p $(BUILD)/tb_gate
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/tb_gate -DTB_NETLIST -I$(ECP5_CELLS) \
		-GSLOT_CYCLES=1024 -GMAX_LEN=58 -GSPILL_RING_BITS=14 -GPHY_RESET_CYCLES=4000 \
		-CFLAGS "-O2 -I$(TB) -DTB_SLOT_CYCLES=1024 -DTB_MAX_LEN=58" \
		$(GATE_SOURCES) $(filter %.cpp,$(HARNESS)) -o Vtb_top

build-gate: $(BUILD)/tb_gate/Vtb_top

gate-level: build-gate
	rm -rf $(GATE_CASE) && mkdir -p $(GATE_CASE)
	cd $(ROOT) && python3 -m model.gen tests/cases/basic.json $(GATE_CASE) > $(GATE_CASE)/gen.log
	$(BUILD)/tb_gate/Vtb_top $(GATE_CASE) --no-probes --wall-limit 7200 > $(GATE_CASE)/harness.log 2>&1; \
		status=$$?; tail -n 15 $(GATE_CASE)/harness.log; exit $$status
	cd $(ROOT) && python3 -m model.check tests/cases/basic.json $(GATE_CASE) > $(GATE_CASE)/check.log 2>&1; \
		status=$$?; tail -n 15 $(GATE_CASE)/check.log; exit $$status

# one case: make -C tests/tb run CASE=basic
run: all
	$(ROOT)/tests/run_cases.sh $(CASE)

ci: all
	$(ROOT)/tests/run_cases.sh

full_basic: build-full
	$(ROOT)/tests/run_cases.sh full_basic

# the harness checks against a stand-in design with planted faults
selftest:
	bash $(TB)/selftest/run.sh

clean:
	rm -rf $(BUILD)/tb $(BUILD)/tb_full $(BUILD)/tb_cov $(BUILD)/tb_full_cov $(BUILD)/coverage $(BUILD)/tb_gate $(BUILD)/gate_basic $(BUILD)/selftest
