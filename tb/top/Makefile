# Top-level testbench of d2db_chip: build, test sets, coverage, netlist and
# four-state runs. Run from anywhere as make -C tb/top <target>.

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HERE      := $(ROOT)/tb/top
BUILD     ?= $(ROOT)/build/tb
JOBS      ?= 15
VJOBS     ?= 8
PYTHON    ?= python3

MODEL_BUILD ?= $(ROOT)/build/model
MODEL_LIB := $(MODEL_BUILD)/libd2db_model.a
MODEL_INC := $(ROOT)/model/cpp/include

# RTL_DIR builds the testbench from another copy of the RTL
RTL_DIR   ?= $(ROOT)/rtl
RTL_PKGS  := $(RTL_DIR)/common/d2db_pkg.sv $(filter-out $(RTL_DIR)/common/d2db_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*/*_pkg.sv)))
RTL_SRC   := $(RTL_PKGS) $(filter-out $(RTL_PKGS) $(RTL_DIR)/top/d2db_top.sv $(RTL_DIR)/top/ecp5_cells.sv,$(sort $(wildcard $(RTL_DIR)/*/*.sv)))
PRIMS     := $(ROOT)/tb/prims/ecp5_prims.sv

TB_MODELS := $(HERE)/host.cpp $(HERE)/sram.cpp $(HERE)/link.cpp $(HERE)/flash.cpp $(HERE)/mdio.cpp $(HERE)/stimulus.cpp
TB_SRC    := $(HERE)/main.cpp $(HERE)/bench.cpp $(HERE)/tests.cpp $(TB_MODELS)
TB_HDR    := $(wildcard $(HERE)/*.hpp)

CXXFLAGS  := -std=c++17 -O2 -Wall -Wextra -I$(HERE) -I$(MODEL_INC)
VERILATOR := verilator
VFLAGS    := --cc --exe --build -j $(VJOBS) --top-module d2db_chip --prefix Vd2db_chip \
             -O3 --x-assign fast --x-initial unique --no-timing -Wno-fatal -Wno-lint -Wno-style \
             -CFLAGS "-std=c++17 -I$(HERE) -I$(MODEL_INC)" -LDFLAGS "$(MODEL_LIB)" \
             -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"

SIM       := $(BUILD)/rtl/d2db_tb
SIM_COV   := $(BUILD)/cov/d2db_tb
SIM_NET   := $(BUILD)/netlist/d2db_tb
SELFTEST  := $(BUILD)/selftest/d2db_tb_selftest

.PHONY: all build binaries selftest ci long coverage netlist reset4 abort-mutant clean

all: build selftest

build: $(SIM)
binaries: $(SIM) $(SELFTEST)
selftest: $(SELFTEST)
	$(SELFTEST)

$(MODEL_LIB): $(wildcard $(ROOT)/model/cpp/src/*.cpp) $(wildcard $(MODEL_INC)/d2db/*.hpp)
	$(MAKE) -C $(ROOT)/model/cpp BUILD=$(MODEL_BUILD) $(MODEL_LIB)

$(SIM): $(RTL_SRC) $(PRIMS) $(HERE)/checks.sv $(TB_SRC) $(TB_HDR) $(MODEL_LIB)
	@mkdir -p $(BUILD)/rtl
	$(VERILATOR) $(VFLAGS) --Mdir $(BUILD)/rtl/obj -o $@ $(RTL_SRC) $(PRIMS) $(HERE)/checks.sv $(TB_SRC) > $(BUILD)/rtl/build.log 2>&1 \
	  || { tail -40 $(BUILD)/rtl/build.log; exit 1; }

$(SELFTEST): $(HERE)/selftest.cpp $(TB_MODELS) $(TB_HDR) $(MODEL_LIB)
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) $(HERE)/selftest.cpp $(TB_MODELS) $(MODEL_LIB) -o $@

# CI set: the model checks and every short test, in parallel
ci: $(SIM) $(SELFTEST)
	$(PYTHON) $(HERE)/run_tests.py --set ci --jobs $(JOBS) --sim $(SIM) --selftest $(SELFTEST) --logs $(BUILD)/logs

long: $(SIM) $(SELFTEST)
	$(PYTHON) $(HERE)/run_tests.py --set long --jobs $(JOBS) --sim $(SIM) --selftest $(SELFTEST) --logs $(BUILD)/logs

# the scheduler's abort made to close only the layer unit; tritone_fault_between must fail on it
abort-mutant: $(MODEL_LIB)
	$(PYTHON) $(HERE)/abort_mutant.py --out $(BUILD)/abort_mutant --model-build $(MODEL_BUILD) --jobs $(VJOBS)

# line coverage of the RTL over the CI set
$(SIM_COV): $(RTL_SRC) $(PRIMS) $(HERE)/checks.sv $(TB_SRC) $(TB_HDR) $(MODEL_LIB)
	@mkdir -p $(BUILD)/cov
	$(VERILATOR) $(VFLAGS) --coverage-line --Mdir $(BUILD)/cov/obj -o $@ $(RTL_SRC) $(PRIMS) $(HERE)/checks.sv $(TB_SRC) \
	  > $(BUILD)/cov/build.log 2>&1 || { tail -40 $(BUILD)/cov/build.log; exit 1; }

coverage: $(SIM_COV) $(SELFTEST)
	rm -rf $(BUILD)/cov/data && mkdir -p $(BUILD)/cov/data
	-$(PYTHON) $(HERE)/run_tests.py --set ci --with-moved --jobs $(JOBS) --sim $(SIM_COV) --selftest $(SELFTEST) --logs $(BUILD)/cov/logs \
	  --coverage-dir $(BUILD)/cov/data
	$(PYTHON) $(HERE)/coverage.py --data $(BUILD)/cov/data --root $(ROOT) --out $(BUILD)/cov/annotated

# smoke test on the synthesized netlist
# The cells that the RTL instantiates with parameters are declared for
# synthesis in ecp5_cells.sv, as in the chip's synthesis.
$(BUILD)/netlist/d2db_chip_netlist.v: $(RTL_SRC) $(RTL_DIR)/top/ecp5_cells.sv $(HERE)/netlist.ys
	@mkdir -p $(BUILD)/netlist
	cd $(ROOT) && yosys -q -l $(BUILD)/netlist/yosys.log -p "read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; \
	  read_slang $(RTL_SRC) $(RTL_DIR)/top/ecp5_cells.sv --top d2db_chip; \
	  script $(HERE)/netlist.ys; write_verilog -noattr $@" > /dev/null

YOSYS_ECP5 := $(shell yosys-config --datdir 2>/dev/null)/ecp5

# LUTs and flip-flops from the yosys library, every other cell from the
# primitive models, each module defined once
$(BUILD)/netlist/cells_sim.v: $(YOSYS_ECP5)/cells_sim.v $(PRIMS) $(ROOT)/tb/prims/netlist_cells.py
	@mkdir -p $(BUILD)/netlist
	$(PYTHON) $(ROOT)/tb/prims/netlist_cells.py $< $(PRIMS) $@

$(SIM_NET): $(BUILD)/netlist/d2db_chip_netlist.v $(BUILD)/netlist/cells_sim.v $(PRIMS) $(TB_SRC) \
            $(TB_HDR) $(MODEL_LIB)
	$(VERILATOR) $(VFLAGS) -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" -j $(JOBS) \
	  -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-SPECIFYIGN --Mdir $(BUILD)/netlist/obj -o $@ \
	  $(BUILD)/netlist/d2db_chip_netlist.v $(BUILD)/netlist/cells_sim.v $(PRIMS) \
	  $(TB_SRC) > $(BUILD)/netlist/build.log 2>&1 || { tail -40 $(BUILD)/netlist/build.log; exit 1; }

netlist: $(SIM_NET)
	$(PYTHON) $(HERE)/run_tests.py --set netlist --jobs $(JOBS) --sim $(SIM_NET) --logs $(BUILD)/netlist/logs

# Four-state reset run. Icarus reads the RTL directly where it can; where it
# cannot parse a construct, yosys first writes the elaborated RTL (after proc,
# no optimisation) as plain Verilog, and the build log says which path ran.
# The rendition keeps the primitives as black boxes and Icarus takes their
# models, because yosys would otherwise elaborate every block RAM's array.
PRIM_NAMES := $(shell sed -n 's/^module \([A-Z0-9_]*\).*/\1/p' $(PRIMS))

reset4: $(RTL_SRC) $(PRIMS) $(HERE)/tb_reset.sv
	@mkdir -p $(BUILD)/reset4
	@if iverilog -g2012 -o $(BUILD)/reset4/tb_reset.vvp -s tb_reset $(RTL_SRC) $(PRIMS) $(HERE)/tb_reset.sv \
	    > $(BUILD)/reset4/build.log 2>&1; then \
	  echo "reset4: Icarus compiled the RTL directly"; \
	else \
	  echo "reset4: Icarus cannot read the RTL as written:"; grep -i "error\|assert" $(BUILD)/reset4/build.log | head -10; \
	  echo "reset4: using the yosys rendition of the RTL"; \
	  test -n "$(PRIM_NAMES)" || { echo "reset4: no primitive models found in $(PRIMS)"; exit 1; }; \
	  cd $(ROOT) && yosys -q -l $(BUILD)/reset4/yosys.log -p "read_slang $(addprefix --blackboxed-module ,$(PRIM_NAMES)) \
	    $(RTL_SRC) $(PRIMS) --top d2db_chip; hierarchy -top d2db_chip; proc; bwmuxmap; opt_clean; \
	    write_verilog -noattr $(BUILD)/reset4/d2db_chip_rtl.v" > /dev/null || exit 1; \
	  iverilog -g2012 -o $(BUILD)/reset4/tb_reset.vvp -s tb_reset $(BUILD)/reset4/d2db_chip_rtl.v $(PRIMS) \
	    $(HERE)/tb_reset.sv > $(BUILD)/reset4/build.log 2>&1 || { tail -20 $(BUILD)/reset4/build.log; exit 1; }; \
	fi
	vvp -n $(BUILD)/reset4/tb_reset.vvp | tee $(BUILD)/reset4/run.log
	@grep -q "^PASS" $(BUILD)/reset4/run.log

# testbench with port recorders bound into the RTL tree TRACE_RTL
# (scripts/port_trace.py generates TRACE_SV)
TRACE_RTL  ?= $(ROOT)/rtl
TRACE_PKGS := $(TRACE_RTL)/common/d2db_pkg.sv $(filter-out $(TRACE_RTL)/common/d2db_pkg.sv,$(sort $(wildcard $(TRACE_RTL)/*/*_pkg.sv)))
TRACE_SRC  := $(TRACE_PKGS) $(filter-out $(TRACE_PKGS) $(TRACE_RTL)/top/d2db_top.sv $(TRACE_RTL)/top/ecp5_cells.sv,$(sort $(wildcard $(TRACE_RTL)/*/*.sv)))

trace: $(MODEL_LIB)
	@test -n "$(TRACE_SV)" || { echo "trace: TRACE_SV not set"; exit 1; }
	@mkdir -p $(BUILD)/trace
	$(VERILATOR) $(VFLAGS) --Mdir $(BUILD)/trace/obj -o $(BUILD)/trace/d2db_tb $(TRACE_SRC) $(PRIMS) $(HERE)/checks.sv \
	  $(TRACE_SV) $(TB_SRC) > $(BUILD)/trace/build.log 2>&1 || { tail -40 $(BUILD)/trace/build.log; exit 1; }

clean:
	rm -rf $(BUILD)
