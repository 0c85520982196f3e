# ohio-daq concentrator build and test targets

PYTHON ?= python3
STAGE := $(PYTHON) tools/stage.py
RTL := $(sort $(wildcard rtl/*.v))
SIM_MODELS := $(sort $(wildcard sim/ecp5/*.v))
DEVICE := --85k --package CABGA381 --speed 8
SEED ?= 1
CASES ?= basic gaps alias faults master_loss master_loss_low master_loss_high master_slow_lock switch_inflight reversal overload spill_full link_down resets registers reset_regs reset_first reset_lane mdio jtag chip_registers register_map run_restart mask_pixels mask_commit mask_worst histogram filter_resets filter_master_loss skew hist_clears

PLACED_SOURCE ?= the committed seed of the release run

.PHONY: ebr-sites-add ci lint pinplan model-test unit cosim sim sim-full rates four-state synth pack release-pnr explore-pnr explore-seeds hold crossings hold-case crossing-case io-report model ooc mutate coverage gate-level results clean

SUITE := $(PYTHON) tools/run_suite.py
UNITS ?= rx spill net sensor align mask histogram_smoke filter

ci: pinplan lint model-test unit cosim sim synth pack four-state mutate

# constraints, and the clock target checks on good and slowed targets
pinplan:
	$(PYTHON) constraints/pinplan.py --check
	$(PYTHON) -m pytest -q tests/clocks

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

# top-level testbench, short frames, and a power-up with arbitrary register
# values
sim:
	$(MAKE) -C tests/tb build
	PYTHON=$(PYTHON) $(SUITE) cases -- bash tests/run_cases.sh $(CASES)
	PYTHON=$(PYTHON) $(SUITE) power_up -- bash tests/power_up.sh

sim-full:
	$(MAKE) -C tests/tb build-full
	PYTHON=$(PYTHON) $(SUITE) cases -- bash tests/run_cases.sh full_basic full_skew full_switch full_reversal

# full-size runs at the stated rates, outside CI: 160 MB/s into the spill
# buffer and 100 MB/s out with the ring filling, and every lane full
rates:
	$(MAKE) -C tests/tb build-full
	PYTHON=$(PYTHON) bash tests/run_cases.sh full_rates full_peak
	$(PYTHON) tools/rates.py build/sim/full_rates --in-min 160 --out-min 100 --fill
	$(PYTHON) tools/rates.py build/sim/full_peak --in-min 300 --out-min 100 --fill

# release runs outside CI: line coverage of the RTL over the short and the
# full cases, at least 90%, and the basic case on the synthesized netlist
coverage:
	CASE_JOBS=3 $(MAKE) -C tests/tb coverage JOBS=3

gate-level:
	$(MAKE) -C tests/tb gate-level JOBS=3

# whole design in Icarus: no unknown control output after reset
four-state:
	PYTHON=$(PYTHON) bash tests/fourstate/run.sh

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

# release place and route: the committed seed and three others, without
# --timing-allow-fail, all four reported. The release fails when the committed
# seed misses a clock or when all three others do. The static placer cannot
# legalize this many block RAMs on its own, so flow/ebr_floorplan.py puts
# every DP16KD on its site first. The heap placer leaves rows 85 to 93 empty
# and its placements no longer route (runs/pnr-release.md).
RELEASE_SEED := 3
OTHER_SEEDS := 1 2 4
RELEASE_DIR ?= build/release
PNR_INPUTS := build/synth/concentrator.json constraints/concentrator.lpf flow/ebr_floorplan.py constraints/ebr_sites.txt
PNR_FLAGS = $(DEVICE) --json build/synth/concentrator.json --lpf constraints/concentrator.lpf \
	--pre-place flow/ebr_floorplan.py --placer static --router router2 --detailed-timing-report

release-pnr: build/synth/concentrator.json
	-$(MAKE) -k -j4 $(foreach seed,$(RELEASE_SEED) $(OTHER_SEEDS),release-seed-$(seed))
	$(PYTHON) tools/release_seeds.py --release $(RELEASE_SEED) \
		$(foreach seed,$(RELEASE_SEED) $(OTHER_SEEDS),$(RELEASE_DIR)/seed$(seed))
	ecppack --compress $(RELEASE_DIR)/seed$(RELEASE_SEED)/concentrator.config \
		$(RELEASE_DIR)/concentrator.bit
	$(PYTHON) tools/placement_png.py $(RELEASE_DIR)/seed$(RELEASE_SEED)/routed.json \
		$(RELEASE_DIR)/placement.png
	$(PYTHON) tools/timing_report.py $(RELEASE_DIR)/seed$(RELEASE_SEED)/report.json
	$(MAKE) hold crossings io-report SEED_DIR=$(RELEASE_DIR)/seed$(RELEASE_SEED)

release-seed-%: build/synth/concentrator.json flow/ebr_floorplan.py constraints/ebr_sites.txt
	@mkdir -p $(RELEASE_DIR)/seed$*
	$(STAGE) release-seed$* --inputs $(PNR_INPUTS) \
		--outputs $(RELEASE_DIR)/seed$*/nextpnr.log -- \
		nextpnr-ecp5 $(PNR_FLAGS) --seed $* \
		--report $(RELEASE_DIR)/seed$*/report.json --write $(RELEASE_DIR)/seed$*/routed.json \
		--sdf $(RELEASE_DIR)/seed$*/routed.sdf \
		--textcfg $(RELEASE_DIR)/seed$*/concentrator.config -l $(RELEASE_DIR)/seed$*/nextpnr.log

# New block RAMs get the free site nearest to their chip's decoder in the
# committed release placement; the sites already listed stay.
ebr-sites-add: build/synth/concentrator.json
	@mkdir -p build/ebr
	printf 'module ebr_probe(input clk, input d, output reg q);\nalways @(posedge clk) q <= d;\nendmodule\n' > build/ebr/probe.v
	yosys -q -p "synth_ecp5 -top ebr_probe -json build/ebr/probe.json" build/ebr/probe.v
	EBR_BELS_OUT=build/ebr/bels.txt nextpnr-ecp5 $(DEVICE) --json build/ebr/probe.json \
		--out-of-context --pre-place flow/ebr_bels.py --no-route -q
	$(PYTHON) tools/ebr_add_sites.py --sites constraints/ebr_sites.txt \
		--netlist build/synth/concentrator.json --placed $(RELEASE_DIR)/seed$(RELEASE_SEED)/routed.json \
		--bels build/ebr/bels.txt --source "$(PLACED_SOURCE)"

# exploratory place and route: timing misses are allowed through nextpnr so
# that a failed run still leaves its report, routed netlist and bitstream;
# timing_report.py then fails the target on a missed clock. Not a release run.
EXPLORE_DIR = build/explore/seed$(SEED)
explore-pnr: build/synth/concentrator.json flow/ebr_floorplan.py constraints/ebr_sites.txt
	@mkdir -p $(EXPLORE_DIR)
	$(STAGE) explore-seed$(SEED) --inputs $(PNR_INPUTS) \
		--outputs $(EXPLORE_DIR)/concentrator.config $(EXPLORE_DIR)/report.json $(EXPLORE_DIR)/routed.json -- \
		nextpnr-ecp5 $(PNR_FLAGS) --seed $(SEED) --timing-allow-fail \
		--report $(EXPLORE_DIR)/report.json --write $(EXPLORE_DIR)/routed.json \
		--sdf $(EXPLORE_DIR)/routed.sdf \
		--textcfg $(EXPLORE_DIR)/concentrator.config -l $(EXPLORE_DIR)/nextpnr.log
	ecppack --compress $(EXPLORE_DIR)/concentrator.config $(EXPLORE_DIR)/concentrator.bit
	$(PYTHON) tools/placement_png.py $(EXPLORE_DIR)/routed.json $(EXPLORE_DIR)/placement.png
	$(PYTHON) tools/timing_report.py $(EXPLORE_DIR)/report.json

# four exploratory seeds side by side, with the seed that did best
explore-seeds: build/synth/concentrator.json
	-$(MAKE) -k -j4 explore-seed-1 explore-seed-2 explore-seed-3 explore-seed-4
	$(PYTHON) tools/pick_seed.py --out build/explore/concentrator.bit \
		build/explore/seed1 build/explore/seed2 build/explore/seed3 build/explore/seed4

explore-seed-%: build/synth/concentrator.json
	$(MAKE) explore-pnr SEED=$*

# hold and clock crossings from the routed delays of one run (after
# make release-pnr). nextpnr-ecp5 prints no hold check and does not time the
# crossings.
SEED_DIR ?= $(RELEASE_DIR)/seed$(RELEASE_SEED)
# The gearbox writes its held register on the clk_sample edge between two
# clk_sensor edges, so its hold edge is one clk_sample period later. A lane
# that takes the clk_sensor toggle one edge early writes on the edge that
# coincides with clk_sensor instead, so gearbox_timing.py times each lane at
# every edge its toggle allows.
HOLD_RELATED := --related clk_sample:clk_sensor \
	--offset clk_sample:clk_sensor:u_gearbox.held=6.25
hold:
	$(PYTHON) tools/hold_report.py $(SEED_DIR) $(HOLD_RELATED); hold=$$?; \
	$(PYTHON) tools/gearbox_timing.py $(SEED_DIR) --lanes 32; gearbox=$$?; \
	[ $$hold -eq 0 ] && [ $$gearbox -eq 0 ]

crossings:
	$(PYTHON) tools/crossing_report.py $(SEED_DIR)

# the hold and crossing checks on cases built to fail them
hold-case:
	bash flow/hold_case.sh

crossing-case:
	bash flow/crossing_case.sh

# routed FPGA figures of the I/O budgets, from one routed run's folder
io-report:
	$(PYTHON) tools/io_report.py $(SEED_DIR)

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
results: pinplan lint model-test unit cosim sim sim-full rates coverage gate-level four-state synth pack release-pnr model ooc

clean:
	rm -rf build/*
