# ohio-daq concentrator build and test targets

PYTHON ?= python3
STAGE := $(PYTHON) tools/stage.py
RTL := $(sort $(wildcard rtl/*.v))
SIM_MODELS := $(sort $(wildcard sim/ecp5/*.v))
DEVICE := --85k --package CABGA381 --speed 8
SEED ?= 1
CASES ?= basic gaps alias faults master_loss master_slow_lock overload resets registers reset_regs

.PHONY: ci lint pinplan model-test unit cosim sim sim-full synth pack pnr pnr-seeds hold crossings hold-case crossing-case model ooc mutate results clean

SUITE := $(PYTHON) tools/run_suite.py
UNITS ?= rx spill net sensor align

ci: pinplan lint model-test unit cosim sim synth pack mutate

# constraints
pinplan:
	$(PYTHON) constraints/pinplan.py --check

# lint
lint:
	verilator --lint-only -Wall -Wno-MULTITOP --top-module concentrator_top \
		$(RTL) $(SIM_MODELS) lint/ecp5_blackbox.v

# reference model
model-test:
	$(PYTHON) -m pytest -q model/tests

# unit testbenches, side by side
unit:
	@mkdir -p build; pids=""; for unit in $(UNITS); do \
		$(SUITE) $$unit -- bash tests/unit/$$unit/run.sh > build/unit-$$unit.log 2>&1 & \
		pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for unit in $(UNITS); do tail -1 build/unit-$$unit.log; done; exit $$status

# receive RTL against the model, bit for bit
cosim:
	$(SUITE) cosim -- bash tests/cosim/run.sh

# top-level testbench, short frames
sim:
	$(MAKE) -C tests/tb build
	PYTHON=$(PYTHON) $(SUITE) cases -- bash tests/run_cases.sh $(CASES)

sim-full:
	$(MAKE) -C tests/tb build-full
	PYTHON=$(PYTHON) bash tests/run_cases.sh full_basic

# synthesis and packing
build/synth/concentrator.json: $(RTL) flow/synth.ys
	@mkdir -p build/synth
	$(STAGE) synth --inputs $(RTL) flow/synth.ys --outputs $@ -- \
		sh -c 'yosys -q -l build/synth/yosys.log -s flow/synth.ys && \
		$(PYTHON) tools/check_synth_log.py build/synth/yosys.log'

synth: build/synth/concentrator.json

pack: build/synth/concentrator.json
	@mkdir -p build/pack
	nextpnr-ecp5 $(DEVICE) --json $< --lpf constraints/concentrator.lpf \
		--pack-only --report build/pack/report.json -l build/pack/nextpnr.log
	$(PYTHON) tools/utilization.py build/pack/report.json

# place and route of the whole device. The heap placer: the static placer
# does not legalize this many block RAMs (runs/pnr-first.md). Timing misses
# are allowed through nextpnr so that every run leaves its report and
# bitstream; timing_report.py then fails the target on a missed clock.
PNR_DIR = build/pnr/seed$(SEED)
pnr: build/synth/concentrator.json
	@mkdir -p $(PNR_DIR)
	$(STAGE) pnr-seed$(SEED) --inputs build/synth/concentrator.json constraints/concentrator.lpf \
		--outputs $(PNR_DIR)/concentrator.config $(PNR_DIR)/report.json $(PNR_DIR)/routed.json \
		$(PNR_DIR)/routed.sdf -- \
		nextpnr-ecp5 $(DEVICE) --json build/synth/concentrator.json \
		--lpf constraints/concentrator.lpf \
		--placer heap --router router2 --seed $(SEED) --timing-allow-fail \
		--report $(PNR_DIR)/report.json --detailed-timing-report \
		--write $(PNR_DIR)/routed.json --sdf $(PNR_DIR)/routed.sdf \
		--textcfg $(PNR_DIR)/concentrator.config \
		-l $(PNR_DIR)/nextpnr.log
	ecppack --compress $(PNR_DIR)/concentrator.config $(PNR_DIR)/concentrator.bit
	$(PYTHON) tools/placement_png.py $(PNR_DIR)/routed.json $(PNR_DIR)/placement.png
	$(PYTHON) tools/timing_report.py $(PNR_DIR)/report.json

# four seeds side by side; a seed that misses a clock fails its own target, and
# the release bitstream is the one with the largest worst margin among those
# that meet every clock
pnr-seeds: build/synth/concentrator.json
	-$(MAKE) -k -j4 pnr-seed-1 pnr-seed-2 pnr-seed-3 pnr-seed-4
	$(PYTHON) tools/pick_seed.py --out build/pnr/concentrator.bit \
		build/pnr/seed1 build/pnr/seed2 build/pnr/seed3 build/pnr/seed4

pnr-seed-%: build/synth/concentrator.json
	$(MAKE) pnr SEED=$*

# hold and clock crossings from the routed delays of one run (after make pnr).
# nextpnr-ecp5 prints no hold check and does not time the crossings.
SEED_DIR ?= build/pnr/seed$(SEED)
# The gearbox writes its held register only on the clk_sample edge between
# two clk_sensor edges, so its hold edge is one clk_sample period later.
HOLD_RELATED := --related clk_sample:clk_sensor --related clk_sdram_read:clk_sdram \
	--offset clk_sample:clk_sensor:u_gearbox.held=6.25
hold:
	$(PYTHON) tools/hold_report.py $(SEED_DIR) $(HOLD_RELATED)

crossings:
	$(PYTHON) tools/crossing_report.py $(SEED_DIR)

# the hold and crossing checks on cases built to fail them
hold-case:
	bash flow/hold_case.sh

crossing-case:
	bash flow/crossing_case.sh

# every unit alone at a third above its clocks, outside CI
ooc:
	bash flow/ooc.sh

# protocol models, outside CI
model:
	bash formal/murphi/run.sh

# planted faults
mutate:
	$(PYTHON) tools/mutate.py run

# every result from committed files
results: pinplan lint model-test unit cosim sim sim-full synth pack pnr-seeds model ooc

clean:
	rm -rf build/*
