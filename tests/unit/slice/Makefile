# ============================================================================
# Makefile : slice unit testbenches in Verilator
# ============================================================================
ROOT   := $(abspath ../../..)
RTL    := $(ROOT)/rtl
MODELS := $(ROOT)/tb/models
BUILD  ?= $(ROOT)/build/unit/slice
SEED   ?= 1

SOURCES := $(RTL)/vba_pkg.sv \
           $(RTL)/vba_hash.sv \
           $(RTL)/vba_clock_gate.sv \
           $(RTL)/vba_sram_256x128.sv \
           $(RTL)/vba_sram_256x64.sv \
           $(RTL)/vba_dda.sv \
           $(RTL)/vba_walker_beat.sv \
           $(RTL)/vba_walker_ray.sv \
           $(RTL)/vba_walker_band.sv \
           $(RTL)/vba_walker_filter.sv \
           $(RTL)/vba_walker.sv \
           $(RTL)/vba_subbank.sv \
           $(RTL)/vba_pool.sv \
           $(RTL)/vba_slice.sv \
           $(MODELS)/fakeram_256x128.sv \
           $(MODELS)/fakeram_256x64.sv \
           $(MODELS)/ICGx1_ASAP7_75t_R.sv \
           tb_slice.sv

GATE_SOURCES   := $(filter-out tb_slice.sv,$(SOURCES)) tb_lane_gate.sv
MUTANT_SOURCES := $(patsubst $(RTL)/vba_slice.sv,$(BUILD)/mutant/vba_slice.sv,$(GATE_SOURCES))

# Registers start from random values, so the reset path is exercised.
run: gate gate-mutant $(BUILD)/Vtb_slice
	$(BUILD)/Vtb_slice +verilator+rand+reset+2 +verilator+seed+$(SEED)

$(BUILD)/Vtb_slice: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
	  --x-assign unique --x-initial unique \
	  --top-module tb_slice -Mdir $(BUILD) -o Vtb_slice $(SOURCES)

# ============================================================================
# Lane clock gates
# ============================================================================
gate: $(BUILD)/gate/Vtb_lane_gate
	$(BUILD)/gate/Vtb_lane_gate +verilator+rand+reset+2 +verilator+seed+$(SEED)

$(BUILD)/gate/Vtb_lane_gate: $(GATE_SOURCES)
	mkdir -p $(BUILD)/gate
	verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
	  --x-assign unique --x-initial unique \
	  --top-module tb_lane_gate -Mdir $(BUILD)/gate -o Vtb_lane_gate $(GATE_SOURCES)

# The bench must fail on a slice whose lane_enable_q is inverted.
gate-mutant: $(GATE_SOURCES)
	mkdir -p $(BUILD)/mutant
	sed 's/lane_enable_q <= lane_enable;/lane_enable_q <= !lane_enable;/' \
	  $(RTL)/vba_slice.sv > $(BUILD)/mutant/vba_slice.sv
	@if cmp -s $(RTL)/vba_slice.sv $(BUILD)/mutant/vba_slice.sv; then \
	  echo "gate-mutant: the lane_enable_q assignment was not found in vba_slice.sv"; exit 1; fi
	verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
	  --x-assign unique --x-initial unique \
	  --top-module tb_lane_gate -Mdir $(BUILD)/mutant/obj -o Vtb_lane_gate $(MUTANT_SOURCES)
	@if $(BUILD)/mutant/obj/Vtb_lane_gate +verilator+rand+reset+2 +verilator+seed+$(SEED) \
	    > $(BUILD)/mutant/run.log 2>&1; then \
	  cat $(BUILD)/mutant/run.log; \
	  echo "gate-mutant: FAIL, the bench passed with lane_enable_q inverted"; exit 1; fi
	@cat $(BUILD)/mutant/run.log
	@grep -q '^LANE GATE FAIL' $(BUILD)/mutant/run.log || \
	  { echo "gate-mutant: FAIL, the bench stopped without its verdict"; exit 1; }
	@echo "gate-mutant: PASS, the bench failed with lane_enable_q inverted"

clean:
	rm -rf $(BUILD)

.PHONY: run gate gate-mutant clean
