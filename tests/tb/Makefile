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

.PHONY: all build build-full build-coverage run ci full_basic coverage selftest clean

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

# line coverage of the RTL over the short cases
$(BUILD)/tb_cov/Vtb_top: $(SOURCES) $(HARNESS) $(TB)/Makefile
	mkdir -p $(BUILD)/tb_cov
	verilator $(VERILATOR_FLAGS) --coverage-line -Mdir $(BUILD)/tb_cov -GSLOT_CYCLES=1024 -GMAX_LEN=58 -GSPILL_RING_BITS=14 -GPHY_RESET_CYCLES=4000 \
		-CFLAGS "-O2 -I$(TB) -DTB_SLOT_CYCLES=1024 -DTB_MAX_LEN=58" \
		$(SOURCES) $(filter %.cpp,$(HARNESS)) -o Vtb_top

build-coverage: $(BUILD)/tb_cov/Vtb_top

SHORT_CASES := $(filter-out full_%,$(basename $(notdir $(wildcard $(ROOT)/tests/cases/*.json))))

coverage: build-coverage
	-TB_BINARY=$(BUILD)/tb_cov/Vtb_top $(ROOT)/tests/run_cases.sh $(SHORT_CASES)
	verilator_coverage --annotate $(BUILD)/coverage --annotate-min 1 \
		$(foreach name,$(SHORT_CASES),$(BUILD)/$(name)/coverage.dat)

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
	rm -rf $(BUILD)/tb $(BUILD)/tb_full $(BUILD)/tb_cov $(BUILD)/selftest
