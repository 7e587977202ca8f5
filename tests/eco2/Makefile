# ============================================================================
# Makefile : ECO 2 bench (refused configuration packets) under Verilator
# ============================================================================
# make                          build and run every case on RTL_DIR
# make RTL_DIR=/path/rtl        the same on another copy of the RTL
# make CASE=eof_waits           one case
# make SEED=3                   other gaps and back-pressure
# make selftest                 every check of the bench seen to fail
# make files [NETLIST=top.v SLICE_NETLIST=slice.v]
#                               only write the file lists of a run in the
#                               other simulator, RTL or gates (see the README)
SHELL     := /bin/bash
ROOT      ?= $(abspath ../..)
RTL_DIR   ?= $(ROOT)/rtl
BUILD     ?= $(ROOT)/build/eco2
SEED      ?= 1
CASE      ?=
THREADS   ?= 4
PYTHON    ?= python3
VERILATOR ?= verilator
VFLAGS    := --binary --timing --assert --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY

MODELS    := $(ROOT)/tb/models
RTL_SRC   := $(RTL_DIR)/vba_pkg.sv $(sort $(filter-out $(RTL_DIR)/vba_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)))
MODEL_SRC := $(sort $(wildcard $(MODELS)/*.sv))
BENCH     := $(CURDIR)/tb_eco2.sv
DATA      := $(BUILD)/eco2_data.hex
PLUSARGS  := +data=$(DATA) +seed=$(SEED) $(if $(CASE),+case=$(CASE))

# Gate level: the netlists with the ASAP7 cell models and the SRAM models
ASAP7_MODELS  ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_MODELS    = $(foreach model,SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 \
                   AO_RVT_TT_201020 OA_RVT_TT_201020,$(ASAP7_MODELS)/asap7sc7p5t_$(model).v) \
                 $(ASAP7_MODELS)/empty.v
NETLIST       ?=
SLICE_NETLIST ?=

.PHONY: all run data selftest files clean FORCE

all: run

# Rebuild when RTL_DIR changes
$(BUILD)/rtl_dir: FORCE
	mkdir -p $(BUILD)
	echo "$(RTL_DIR)" | cmp -s - $@ || echo "$(RTL_DIR)" > $@

$(DATA): eco2_data.py $(ROOT)/model/vba_model.py
	$(PYTHON) eco2_data.py $@

data: $(DATA)

$(BUILD)/eco2_data_bad.hex: eco2_data.py $(ROOT)/model/vba_model.py
	$(PYTHON) eco2_data.py --drop-key 0 $@

# Every check seen to fail on a bad input (faults at the bench's view of the
# ports, and a data file that lacks one key)
selftest: $(BUILD)/obj/Vtb_eco2 $(DATA) $(BUILD)/eco2_data_bad.hex
	bash selftest.sh $(BUILD)/obj/Vtb_eco2 $(DATA) $(BUILD)/eco2_data_bad.hex $(BUILD)/selftest

$(BUILD)/obj/Vtb_eco2: $(RTL_SRC) $(MODEL_SRC) $(BENCH) $(BUILD)/rtl_dir
	test -s $(RTL_DIR)/vba_top.sv || { echo "ECO2 FAIL: no vba_top.sv in $(RTL_DIR)" >&2; exit 1; }
	$(VERILATOR) $(VFLAGS) --top-module tb_eco2 --Mdir $(BUILD)/obj -o Vtb_eco2 \
	  $(RTL_SRC) $(MODEL_SRC) $(BENCH) > $(BUILD)/build.log 2>&1 \
	  || { tail -30 $(BUILD)/build.log; exit 1; }

run: $(BUILD)/obj/Vtb_eco2 $(DATA)
	$(BUILD)/obj/Vtb_eco2 $(PLUSARGS) 2>&1 | tee $(BUILD)/run.log; exit $${PIPESTATUS[0]}

# File lists for the other simulator (see the README): $(BUILD)/rtl.f always,
# and $(BUILD)/netlist.f when NETLIST and SLICE_NETLIST are given. The gate
# list holds the package, the cell and SRAM models and the netlists with
# every cell taken as its RVT twin (the kit models RVT only), then the bench.
files: $(DATA)
	mkdir -p $(BUILD)
	printf '%s\n' $(RTL_SRC) $(MODEL_SRC) $(BENCH) > $(BUILD)/rtl.f
	@echo "wrote $(BUILD)/rtl.f"
	@if [ -n "$(NETLIST)$(SLICE_NETLIST)" ]; then \
	  test -s "$(NETLIST)" || { echo "files: NETLIST=$(NETLIST) does not exist" >&2; exit 1; }; \
	  test -s "$(SLICE_NETLIST)" || { echo "files: SLICE_NETLIST=$(SLICE_NETLIST) does not exist" >&2; exit 1; }; \
	  mkdir -p $(BUILD)/gates; \
	  sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(NETLIST) > $(BUILD)/gates/rvt_top.v || exit 1; \
	  sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(SLICE_NETLIST) > $(BUILD)/gates/rvt_slice.v || exit 1; \
	  (echo $(RTL_DIR)/vba_pkg.sv; printf '%s\n' $(GATE_MODELS); ls $(MODELS)/fakeram_*.sv; \
	   echo -nospecify; echo $(BUILD)/gates/rvt_slice.v; echo $(BUILD)/gates/rvt_top.v; \
	   echo $(BENCH)) > $(BUILD)/netlist.f || exit 1; \
	  echo "wrote $(BUILD)/netlist.f"; fi

clean:
	rm -rf $(BUILD)
