# firecrest-d2db build and test

SHELL       := /bin/bash
PYTHON      ?= python3
BUILD       := build
FLOW        := $(BUILD)/flow
# The committed seed, which the bitstream is packed from: the seed with the
# highest core clock of the last chip run on the release RTL (runs/pnr).
SEED        ?= 1
SEEDS       ?= 1 2 3 4
STAGE       := $(PYTHON) scripts/stage.py

RTL_PKG     := rtl/common/d2db_pkg.sv $(filter-out rtl/common/d2db_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv)))
RTL_SRC     := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/*/*.sv)))
RTL_CHIP    := $(filter-out rtl/top/d2db_top.sv rtl/top/ecp5_cells.sv,$(RTL_SRC))
PRIMS       := tb/prims/ecp5_prims.sv

# the cell library first, so the I/O primitives are known to the front end
YOSYS_READ  := read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; read_slang $(RTL_SRC)

DEVICE      := --85k --package CABGA554 --speed 8
LPF         := constraints/d2db.lpf

# Compiler cache. The planted-fault copies differ from the tree in one line,
# so their builds take almost every object from the cache of the tree's own
# build. The copies inherit the cache and its base folder from here.
CCACHE      := $(shell command -v ccache 2>/dev/null)
ifneq ($(CCACHE),)
export OBJCACHE       ?= $(CCACHE)
export CCACHE_DIR     ?= $(abspath $(BUILD))/ccache
export CCACHE_BASEDIR ?= $(CURDIR)
ifeq ($(origin CXX),default)
export CXX            := $(CCACHE) g++
endif
endif

.PHONY: accuracy release all ci test lint pins model-test model-gate py-test tb-ci unit-skid unit-tx-fifo unit-link-return faults fault-build fault-smoke fault-test io-smoke timing-plan synth pack route pnr pnr-seeds reroute pnr-reroute bit flash-image release model clean

all: ci

# The test command of the README. Its stages run side by side, each with its
# own log in build/ci, and it fails when any stage fails or cannot run.
STAGE_FLAGS ?=

test ci:
	$(PYTHON) scripts/release.py ci --out $(BUILD)/ci --print-logs $(STAGE_FLAGS)

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --timing --top-module d2db_chip flow/lint.vlt $(RTL_CHIP) $(PRIMS)

model-test:
	$(MAKE) -C model/cpp test

# worst-density rate gate of the model, outside CI
model-gate:
	$(MAKE) -C model/cpp gate

io-smoke:
	OUT=$(BUILD)/io/smoke rtl/io/smoke/run.sh

py-test:
	$(MAKE) -C model/cpp
	$(PYTHON) -m pytest -q tests/python

# top-level testbench, short set
tb-ci:
	$(MAKE) -C tb/top ci

unit-skid:
	BUILD=$(BUILD) tb/unit/skid/run.sh

unit-tx-fifo:
	BUILD=$(BUILD) tb/unit/tx_fifo/run.sh

unit-link-return:
	BUILD=$(BUILD) tb/unit/link_return/run.sh

# planted faults: each row of tests/faults/table.tsv and of
# tests/faults/reported.tsv must make its check fail
faults:
	$(PYTHON) scripts/plant_faults.py run

fault-build: lint

fault-smoke:
	$(MAKE) -C tb/top build
	$(BUILD)/tb/rtl/d2db_tb --test smoke --seed 1

# every CI run of one top-level test, TEST=name
fault-test:
	$(MAKE) -C tb/top build
	$(PYTHON) tb/top/run_tests.py --set ci --only $(TEST) --jobs 4 --sim $(BUILD)/tb/rtl/d2db_tb --logs $(BUILD)/tb/logs

pins:
	$(PYTHON) scripts/check_pins.py --lpf $(LPF) --top rtl/top/d2db_top.sv

# crossing bounds of the clock plan against the periods
timing-plan:
	$(PYTHON) scripts/report_timing.py --plan-only

# synthesis of the whole design for the device
synth: $(FLOW)/d2db.json
$(FLOW)/d2db.json: $(RTL_SRC) flow/synth.ys
	@mkdir -p $(FLOW)
	$(STAGE) synth --in $(RTL_SRC) flow/synth.ys --out $@ -- \
	  bash -c 'yosys -l $(FLOW)/synth.log -p "$(YOSYS_READ) --top d2db_top; script flow/synth.ys; \
	    tee -o $(FLOW)/util.txt stat; write_json $@" > /dev/null'
	$(PYTHON) scripts/report_util.py $(FLOW)/synth.log

pack: $(FLOW)/d2db.json
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only --log $(FLOW)/pack.log > /dev/null 2>&1 \
	  || { tail -30 $(FLOW)/pack.log; exit 1; }
	@echo "pack: ok"

# full place and route, outside CI
FLOORPLAN   := flow/floorplan.py

# nextpnr exits with an error when a clock misses, after it has routed and
# written the configuration; scripts/route_check.py passes such a run and
# fails any other error, and make pnr gives the timing verdict. Router2
# runs with timing-driven rip-up, because without it the core clock's
# critical nets were left on detours round the congestion in the middle
# of the device (runs/pnr, twelfth run).
SPEED_GRADE := $(lastword $(DEVICE))

route: $(FLOW)/d2db.json
	$(STAGE) pnr-$(SEED) --in $(FLOW)/d2db.json $(LPF) $(FLOORPLAN) flow/placement_cells.py flow/route_delays.py scripts/route_check.py \
	  --out $(FLOW)/seed$(SEED)/d2db.config $(FLOW)/seed$(SEED)/reset_delays.json -- \
	  bash -c 'mkdir -p $(FLOW)/seed$(SEED) && rm -f $(FLOW)/seed$(SEED)/d2db.config $(FLOW)/seed$(SEED)/pnr.log $(FLOW)/seed$(SEED)/reset_delays.json && \
	    PLACED_CELLS=$(FLOW)/seed$(SEED)/placed_cells.json RESET_DELAYS=$(FLOW)/seed$(SEED)/reset_delays.json SPEED_GRADE=$(SPEED_GRADE) \
	    nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) \
	    --seed $(SEED) --placer static --router router2 --tmg-ripup --pre-place $(FLOORPLAN) --pre-route flow/placement_cells.py \
	    --post-route flow/route_delays.py \
	    --textcfg $(FLOW)/seed$(SEED)/d2db.config \
	    --report $(FLOW)/seed$(SEED)/report.json --detailed-timing-report \
	    --placed-svg $(FLOW)/seed$(SEED)/placement.svg \
	    --log $(FLOW)/seed$(SEED)/pnr.log > /dev/null 2>&1; \
	    $(PYTHON) scripts/route_check.py $(FLOW)/seed$(SEED) $$?'

# the timing verdict of a routed seed
pnr: route
	$(PYTHON) scripts/placement_units_png.py $(FLOW)/seed$(SEED)/placed_cells.json $(FLOW)/seed$(SEED)/placement_units.png
	$(PYTHON) scripts/report_timing.py $(FLOW)/seed$(SEED)

pnr-seeds:
	$(MAKE) -j4 $(addprefix pnr-seed-,$(SEEDS))
pnr-seed-%:
	$(MAKE) pnr SEED=$*

# The same placement routed in a second run. A run that stops before routing
# writes the placed design, and a run of its own routes it with the same
# options. Router2 on the tri-tone netlist can settle at a few hundred
# overused wires and then diverge, and whether it does depends on the order
# in which it meets the nets, which differs between the two runs (runs/pnr,
# twentieth run). The derived clocks of both runs must agree.
REROUTE     = $(FLOW)/reroute$(SEED)

reroute: $(FLOW)/d2db.json
	$(STAGE) reroute-$(SEED) --in $(FLOW)/d2db.json $(LPF) flow/route_clocks.lpf $(FLOORPLAN) flow/placement_cells.py flow/route_delays.py \
	    scripts/route_input.py scripts/route_check.py \
	  --out $(REROUTE)/d2db.config $(REROUTE)/reset_delays.json -- \
	  bash -c 'mkdir -p $(REROUTE) && rm -f $(REROUTE)/*.json $(REROUTE)/*.log $(REROUTE)/d2db.config && \
	    nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) \
	    --seed $(SEED) --placer static --router router2 --pre-place $(FLOORPLAN) --no-route \
	    --placed-svg $(REROUTE)/placement.svg --write $(REROUTE)/placed.json \
	    --log $(REROUTE)/place.log > /dev/null 2>&1 && \
	    $(PYTHON) scripts/route_input.py $(REROUTE)/placed.json $(REROUTE)/route_input.json && \
	    PLACED_CELLS=$(REROUTE)/placed_cells.json RESET_DELAYS=$(REROUTE)/reset_delays.json SPEED_GRADE=$(SPEED_GRADE) \
	    nextpnr-ecp5 $(DEVICE) --json $(REROUTE)/route_input.json --lpf $(LPF) --lpf flow/route_clocks.lpf \
	    --no-place --router router2 --tmg-ripup --pre-route flow/placement_cells.py \
	    --post-route flow/route_delays.py \
	    --textcfg $(REROUTE)/d2db.config \
	    --report $(REROUTE)/report.json --detailed-timing-report \
	    --log $(REROUTE)/pnr.log > /dev/null 2>&1; \
	    $(PYTHON) scripts/route_check.py $(REROUTE) $$? --placed $(REROUTE)/place.log'

pnr-reroute: reroute
	$(PYTHON) scripts/placement_units_png.py $(REROUTE)/placed_cells.json $(REROUTE)/placement_units.png
	$(PYTHON) scripts/report_timing.py $(REROUTE)

# Packs the routed seed whatever its timing verdict, which pnr gives.
bit: route
	ecppack --compress --input $(FLOW)/seed$(SEED)/d2db.config --bit $(FLOW)/d2db.bit
	@echo "bit: $(FLOW)/d2db.bit"

# Whole flash image with its layout file, then its check. A first field image
# carries the routed bitstream as update and golden image both.
FLASH       := $(BUILD)/flash
UPDATE_BIT  ?= $(FLOW)/d2db.bit
GOLDEN_BIT  ?= $(FLOW)/d2db.bit

flash-image:
	@test -f $(UPDATE_BIT) -a -f $(GOLDEN_BIT) || { echo "flash-image: $(UPDATE_BIT) or $(GOLDEN_BIT) is missing"; exit 1; }
	$(PYTHON) scripts/flash_image.py build --update $(UPDATE_BIT) --golden $(GOLDEN_BIT) --out $(FLASH)/d2db_flash.bin
	$(PYTHON) scripts/check_flash_image.py $(FLASH)/d2db_flash.bin

# Golden image: release 1.2's bitstream, rebuilt from its own commit with its
# own Makefile and flow, and accepted only with the length and CRC-32 of the
# release record. A release passes GOLDEN_BIT=$(GOLDEN_IMAGE) to flash-image.
GOLDEN_COMMIT := ca8d14a
GOLDEN_SEED   := 1
GOLDEN_LENGTH := 1687346
GOLDEN_CRC    := 0xf3e38f0d
GOLDEN        := $(abspath $(BUILD))/golden
GOLDEN_TREE   := $(GOLDEN)/tree
GOLDEN_IMAGE  := $(GOLDEN)/d2db.bit

.PHONY: golden
golden:
	rm -f $(GOLDEN_IMAGE) $(GOLDEN)/check.txt
	@mkdir -p $(GOLDEN)
	git worktree remove --force $(GOLDEN_TREE) 2> /dev/null || rm -rf $(GOLDEN_TREE)
	git worktree prune
	git worktree add --detach $(GOLDEN_TREE) $(GOLDEN_COMMIT)
	$(PYTHON) scripts/release.py tools | tee $(GOLDEN)/tools.tsv
	TMPDIR=/tmp $(MAKE) -C $(GOLDEN_TREE) bit SEED=$(GOLDEN_SEED) BUILD=$(GOLDEN)/build; \
	  status=$$?; git worktree remove --force $(GOLDEN_TREE); exit $$status
	set -o pipefail; $(PYTHON) scripts/check_flash_image.py --bitstream $(GOLDEN)/build/flow/d2db.bit \
	  --length $(GOLDEN_LENGTH) --crc $(GOLDEN_CRC) | tee $(GOLDEN)/check.txt
	cp $(GOLDEN)/build/flow/d2db.bit $(GOLDEN_IMAGE)

# Growth of lanes and combiner since release 1.2, each unit synthesized alone
# in both trees. The tri-tone upgrade may grow them by a tenth at most.
GROWTH := $(abspath $(BUILD))/growth

.PHONY: growth
growth:
	rm -rf $(GROWTH) && mkdir -p $(GROWTH)/before
	git archive $(GOLDEN_COMMIT) rtl | tar -x -C $(GROWTH)/before
	$(PYTHON) scripts/growth.py --before $(GROWTH)/before --after . --out $(GROWTH)/out --jobs 4

# Murphi models, outside CI (Debian package rumur)
model:
	$(MAKE) -C formal/murphi

# accuracy gate of the model against the double-precision reference
accuracy:
	$(MAKE) -C model/cpp
	PYTHONPATH=model/optics $(PYTHON) -m d2db_optics.gate $(ACCURACY_FLAGS)

# Full-size runs for a release, from a clean checkout. Every stage runs
# unless a stage it needs has failed, and build/release/summary.tsv lists
# each one with its result.
release:
	$(PYTHON) scripts/release.py release --out $(BUILD)/release $(STAGE_FLAGS)

clean:
	rm -rf $(BUILD)/*
