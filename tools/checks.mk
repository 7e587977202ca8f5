# ============================================================================
# checks.mk : four-state, Vt share, scan shift and skew checks
# ============================================================================
# Included after tools/flow.mk and tools/top.mk, whose variables it uses. A
# check whose input does not exist yet fails.

CHECKS_BUILD  ?= $(abspath $(BUILD))/checks
CHECK_THREADS ?= 4

ASAP7_LEF  = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS  = $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(ASAP7_LEF)/fakeram_256x128.lef $(ASAP7_LEF)/fakeram_256x64.lef

.PHONY: fourstate fourstate-traffic fourstate-gates vt-share scan-sim skew-check checks-selftest

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------
# Runs the top and the slice from all-X, then one mutant of each with a reset
# removed, which must fail.
fourstate:
	THREADS=$(CHECK_THREADS) tools/run_fourstate.sh $(CHECKS_BUILD)/fourstate

# ----------------------------------------------------------------------------
# Benches in four states from an unknown start
# ----------------------------------------------------------------------------
# Both levels' benches must pass every run on rtl/. A copy of rtl/ with the
# reverse patches of tests/fourstate holds release 1.1's crossbar and key-read
# assertion, on which the top stalls in frame 0 and the slice's reset run
# fails a_key_read, so the check is seen to fail. The routed netlists must
# pass both benches too.
TRAFFIC_BUILD    = $(CHECKS_BUILD)/fourstate_traffic
GATES_BUILD      = $(CHECKS_BUILD)/fourstate_gates
RELEASE_PATCHES  = $(sort $(wildcard tests/fourstate/release_1_1_*.patch))
RELEASE_COPY     = $(TRAFFIC_BUILD)/release_1_1
ASAP7_MODELS     = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Writes the RTL list of design description $(1), package first, to $(2).
RTL_LIST = python3 -c "import json, sys; files = json.load(open(sys.argv[1]))['files']; \
    print('\n'.join(sorted(files, key=lambda path: not path.endswith('_pkg.sv'))))" $(1) > $(2) \
    && ls tb/models/*.sv >> $(2)

# --forward refuses a reverse patch that no longer fits rtl/, which stops the
# check rather than letting release 1.1's RTL pass unpatched.
fourstate-traffic:
	rm -rf $(TRAFFIC_BUILD)
	mkdir -p $(RELEASE_COPY)
	cp -r rtl $(RELEASE_COPY)/rtl
	for patch in $(RELEASE_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch --reject-file=- -d $(RELEASE_COPY) -i $(CURDIR)/$$patch || exit 1; done
	for level in top slice; do \
	  $(call RTL_LIST,designs/vba_$$level.json,$(TRAFFIC_BUILD)/$${level}.f) || exit 1; \
	  sed 's#^rtl/#$(RELEASE_COPY)/rtl/#' $(TRAFFIC_BUILD)/$${level}.f > $(TRAFFIC_BUILD)/$${level}_release_1_1.f || exit 1; done
	@status=0; export THREADS=$(CHECK_THREADS); \
	tools/run_fourstate_traffic.sh $(TRAFFIC_BUILD)/top top $(TRAFFIC_BUILD)/top.f pass || status=1; \
	tools/run_fourstate_traffic.sh $(TRAFFIC_BUILD)/top_release_1_1 top $(TRAFFIC_BUILD)/top_release_1_1.f stall || status=1; \
	tools/run_fourstate_traffic.sh $(TRAFFIC_BUILD)/slice slice $(TRAFFIC_BUILD)/slice.f pass || status=1; \
	RUNS=test=reset tools/run_fourstate_traffic.sh $(TRAFFIC_BUILD)/slice_release_1_1 slice \
	    $(TRAFFIC_BUILD)/slice_release_1_1.f assert:a_key_read || status=1; \
	exit $$status

# The kit has Verilog models of its RVT cells only, so the netlists are
# simulated as RVT copies, as in the scan shift check.
GATES_SLICE_NETLIST ?= $(SLICE_BUILD)/final/vba_slice.v
GATES_TOP_NETLIST   ?= $(TOP_BUILD)/final/vba_top.v
GATE_MODELS = $(foreach model,SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 \
    AO_RVT_TT_201020 OA_RVT_TT_201020,$(ASAP7_MODELS)/asap7sc7p5t_$(model).v) $(ASAP7_MODELS)/empty.v

fourstate-gates:
	for netlist in $(GATES_SLICE_NETLIST) $(GATES_TOP_NETLIST); do \
	  test -s $$netlist || { echo "fourstate-gates: FAIL: $$netlist does not exist" >&2; exit 1; }; done
	rm -rf $(GATES_BUILD)
	mkdir -p $(GATES_BUILD)
	for netlist in $(GATES_SLICE_NETLIST) $(GATES_TOP_NETLIST); do \
	  sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $$netlist > $(GATES_BUILD)/rvt_$$(basename $$netlist) || exit 1; done
	(echo rtl/vba_pkg.sv; printf '%s\n' $(GATE_MODELS); ls tb/models/fakeram_*.sv; echo -nospecify; \
	 echo $(GATES_BUILD)/rvt_vba_slice.v) > $(GATES_BUILD)/slice.f
	(cat $(GATES_BUILD)/slice.f; echo $(GATES_BUILD)/rvt_vba_top.v) > $(GATES_BUILD)/top.f
	@status=0; export THREADS=$(CHECK_THREADS); \
	tools/run_fourstate_traffic.sh $(GATES_BUILD)/top top $(GATES_BUILD)/top.f pass || status=1; \
	tools/run_fourstate_traffic.sh $(GATES_BUILD)/slice slice $(GATES_BUILD)/slice.f pass || status=1; \
	exit $$status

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

# ----------------------------------------------------------------------------
# ECO 2 bench in poppy, on rtl/ and on the routed netlists
# ----------------------------------------------------------------------------
ECO2_BUILD := $(abspath $(BUILD))/eco2

.PHONY: eco2-bench eco2-gates
eco2-bench:
	$(MAKE) -C tests/eco2 run BUILD=$(ECO2_BUILD)/verilator THREADS=$(CHECK_THREADS)

eco2-gates:
	$(MAKE) -C tests/eco2 files BUILD=$(ECO2_BUILD)/gates \
	    NETLIST=$(abspath $(GATES_TOP_NETLIST)) SLICE_NETLIST=$(abspath $(GATES_SLICE_NETLIST))
	cd $(ECO2_BUILD)/gates && poppy sim -f netlist.f --top tb_eco2 --timescale 1ns/1ps --seed 1 \
	    --threads $(CHECK_THREADS) +data=$(ECO2_BUILD)/gates/eco2_data.hex > run.log 2>&1; \
	    status=$$?; tail -3 run.log; grep -q "ECO2 PASS" run.log && exit $$status; exit 1
