# ============================================================================
# checks.mk : reset, Vt share, scan shift and skew checks
# ============================================================================
# Included after tools/flow.mk and tools/top.mk, whose variables it uses. A
# check whose input does not exist yet fails.

CHECKS_BUILD  ?= $(abspath $(BUILD))/checks
CHECK_THREADS ?= 4

ASAP7_LEF  = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS  = $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(ASAP7_LEF)/fakeram_256x128.lef $(ASAP7_LEF)/fakeram_256x64.lef

.PHONY: fourstate vt-share scan-sim skew-check checks-selftest

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------
# Runs the top and the slice from all-X, then one mutant of each with a reset
# removed, which must fail.
fourstate:
	THREADS=$(CHECK_THREADS) tools/run_fourstate.sh $(CHECKS_BUILD)/fourstate

# ----------------------------------------------------------------------------
# SLVT share at each level
# ----------------------------------------------------------------------------
VT_SLICE_INPUT ?= $(SLICE_BUILD)/final/vba_slice.def
VT_TOP_INPUT   ?= $(TOP_BUILD)/final/vba_top.def

vt-share:
	@status=0; \
	for file in $(VT_SLICE_INPUT) $(VT_TOP_INPUT); do \
	  python3 scripts/vt_share.py $$file || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------
# Routed DEFs by default; a Verilog netlist of the same level can be given
# instead. The top is simulated with the slice's netlist in each instance.
SCAN_SLICE_INPUT ?= $(SLICE_BUILD)/final/vba_slice.def
SCAN_TOP_INPUT   ?= $(TOP_BUILD)/final/vba_top.def
SCAN_LEFS         = $(CELL_LEFS) $(SLICE_VIEWS)/vba_slice.lef

scan-sim:
	@status=0; \
	export LEFS='$(SCAN_LEFS)' THREADS=$(CHECK_THREADS); \
	tools/scan_sim.sh $(CHECKS_BUILD)/scan/slice vba_slice 4 $(SCAN_SLICE_INPUT) || status=1; \
	tools/scan_sim.sh $(CHECKS_BUILD)/scan/top vba_top 16 $(SCAN_TOP_INPUT) $(SCAN_SLICE_INPUT) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Clock skew across both levels
# ----------------------------------------------------------------------------
# Reads what the flat-timing target wrote for each mode.
SKEW_STEMS ?= $(TOP_BUILD)/flat/func $(TOP_BUILD)/flat/shift

skew-check:
	@status=0; \
	for stem in $(SKEW_STEMS); do \
	  python3 scripts/skew_report.py $$stem || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# The checks on made-up inputs
# ----------------------------------------------------------------------------
checks-selftest:
	python3 -m unittest tests/test_vt_share.py tests/test_skew_report.py
	THREADS=$(CHECK_THREADS) tools/scan_selftest.sh $(CHECKS_BUILD)/scan_selftest
