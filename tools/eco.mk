# ============================================================================
# eco.mk : functional ECO 1 on release 1.1's routed databases
# ============================================================================
# Included after the other rule files, whose variables it uses. The frozen RTL
# and the layout rules stay as they are: the ECO patches a copy of the RTL and
# works in $(ECO_BUILD).

ECO_BUILD        := $(abspath $(BUILD))/eco
ECO_RTL          := $(BUILD)/eco/rtl
ECO_DESIGNS      := $(ECO_BUILD)/designs
ECO_PATCHES      := $(sort $(wildcard eco/*.patch))
ECO_SLICE        := $(ECO_BUILD)/vba_slice
ECO_TOP          := $(ECO_BUILD)/vba_top
ECO_HANDOFF      := $(ECO_BUILD)/handoff
ECO_HANDOFF_WORK := $(ECO_BUILD)/handoff_work

.PHONY: eco eco-rtl eco-synth eco-layout eco-handoff check-handoff-eco equivalence-eco \
        eco-same-layout fourstate-traffic fourstate-gates

eco: eco-layout eco-handoff

# ----------------------------------------------------------------------------
# Patched copy of the RTL
# ----------------------------------------------------------------------------
# --forward refuses a patch that is already in, so a patch that no longer
# fits the frozen RTL stops the build.
$(ECO_BUILD)/patched.txt: $(RTL_FILES) $(ECO_PATCHES) scripts/eco_design.py designs/vba_slice.json designs/vba_top.json
	rm -rf $(ECO_BUILD)/rtl $(ECO_DESIGNS) $@
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_BUILD)/rtl
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -d $(ECO_BUILD) -i $(CURDIR)/$$patch || exit 1; \
	  echo "$$patch" >> $@.part; done
	for level in slice top; do \
	  python3 scripts/eco_design.py designs/vba_$$level.json $(ECO_RTL) \
	      $(ECO_DESIGNS)/vba_$${level}_eco.json || exit 1; done
	mv $@.part $@

eco-rtl: $(ECO_BUILD)/patched.txt

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------
# The netlists are the reference of sign-off's equiv check. The layout keeps
# release 1.1's netlist.
ECO_SYNTH = mkdir -p $(@D) && rm -f $@ && \
    SYNTH_THREADS=$(THREADS) $(GATESYN) tools/synth.tcl $(1) $(@D) $(ECO_RTL) > $(@D)/synth.log 2>&1 \
    || (cat $(@D)/synth.log; exit 1)

$(ECO_SLICE)/synth/vba_slice.v: $(ECO_BUILD)/patched.txt constraints/vba_slice.func.sdc tools/synth.tcl
	$(call ECO_SYNTH,vba_slice)

$(ECO_TOP)/synth/vba_top.v: $(ECO_BUILD)/patched.txt constraints/vba_top.func.sdc tools/synth.tcl
	$(call ECO_SYNTH,vba_top)

eco-synth: $(ECO_SLICE)/synth/vba_slice.v $(ECO_TOP)/synth/vba_top.v

# ----------------------------------------------------------------------------
# Routed netlists of release 1.1 against the patched RTL
# ----------------------------------------------------------------------------
ECO_PROOF = EQ_DESIGN=$(ECO_DESIGNS)/$(1)_eco.json EQ_LIBERTY='$(strip $(EQ_LIBERTY))' \
    EQ_HINTS=$(EQ_STAGES)/$(1) EQ_SYNTH_NETLIST=$(2) REF_OPTIONS="$(3)" COPY_OPTIONS="$(4)" \
    EQ_THREADS=$(EQ_THREADS) EQ_WALL_S=$(EQ_WALL_S) EQ_RSS_GB=$(EQ_RSS_GB) \
    tools/eqcheck_run.sh $(1) $(5) $(ECO_BUILD)/eqcheck/$(1) && touch $@

# The routed netlists are written with the final DEFs, which have the rules.
$(ECO_BUILD)/eqcheck/vba_slice.proved: $(EQ_STAGES)/vba_slice/stages/hints.lec $(ECO_SLICE)/synth/vba_slice.v \
                                       $(SLICE_BUILD)/final/vba_slice.def
	$(call ECO_PROOF,vba_slice,$(ECO_SLICE)/synth/vba_slice.v,,$(EQ_PHYSICAL),$(EQ_SLICE_FINAL_NETLIST))

$(ECO_BUILD)/eqcheck/vba_top.proved: $(EQ_STAGES)/vba_top/stages/hints.lec $(ECO_TOP)/synth/vba_top.v \
                                     $(TOP_BUILD)/final/vba_top.def
	$(call ECO_PROOF,vba_top,$(ECO_TOP)/synth/vba_top.v,--blackbox vba_slice,$(EQ_PHYSICAL) --tie-input vba_slice/scan_in=4,$(EQ_TOP_FINAL_NETLIST))

equivalence-eco: $(ECO_BUILD)/eqcheck/vba_slice.proved $(ECO_BUILD)/eqcheck/vba_top.proved

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Both routed netlists are proved equal to the patched RTL, so the ECO adds,
# removes and moves nothing: its databases are release 1.1's, copied.
ECO_SLICE_FILES = vba_slice.def vba_slice.v vba_slice.gds vba_slice_slow.spef vba_slice_fast.spef
ECO_TOP_FILES   = vba_top.def vba_top.v vba_top.gds vba_top_slow.spef vba_top_fast.spef

$(ECO_SLICE)/final/vba_slice.def: $(ECO_BUILD)/eqcheck/vba_slice.proved \
                                  $(SLICE_BUILD)/final/vba_slice.def $(SLICE_BUILD)/final/vba_slice.gds
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(addprefix $(SLICE_BUILD)/final/,$(ECO_SLICE_FILES)) $(@D)/

$(ECO_TOP)/final/vba_top.def: $(ECO_BUILD)/eqcheck/vba_top.proved \
                              $(TOP_BUILD)/final/vba_top.def $(TOP_BUILD)/final/vba_top.gds
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(addprefix $(TOP_BUILD)/final/,$(ECO_TOP_FILES)) $(@D)/

eco-layout: $(ECO_SLICE)/final/vba_slice.def $(ECO_TOP)/final/vba_top.def

# The check that stands in for sign-off's frozen check, which refuses a
# final layout equal to its start.
eco-same-layout: eco-layout
	python3 scripts/same_files.py --start $(SLICE_BUILD)/final --final $(ECO_SLICE)/final $(ECO_SLICE_FILES)
	python3 scripts/same_files.py --start $(TOP_BUILD)/final --final $(ECO_TOP)/final $(ECO_TOP_FILES)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The views of release 1.1's layout, which is the ECO's, with the patched RTL
# that integration takes. same_as_release.txt says which file equals which.
# The check's own make call points the hand-off rules at these views, so it
# leaves this rule out.
ifndef ECO_HANDOFF_CHECK
$(ECO_HANDOFF)/vba_top/vba_top.lef: $(ECO_BUILD)/patched.txt $(ECO_SLICE)/final/vba_slice.def \
                                    $(ECO_TOP)/final/vba_top.def $(SLICE_HANDOFF)/vba_slice.lef \
                                    $(TOP_HANDOFF)/vba_top.lef
	rm -rf $(ECO_HANDOFF)
	mkdir -p $(ECO_HANDOFF)/rtl
	cp -r $(SLICE_HANDOFF) $(TOP_HANDOFF) $(ECO_HANDOFF)/
	cp $(ECO_BUILD)/rtl/*.sv $(ECO_PATCHES) $(ECO_HANDOFF)/rtl/
	cd $(HANDOFF) && python3 $(CURDIR)/scripts/same_files.py --start $(HANDOFF) --final $(ECO_HANDOFF) --list \
	    vba_slice/* vba_top/* > $(ECO_HANDOFF)/same_as_release.txt
	cd $(ECO_HANDOFF)/rtl && for file in *.sv; do \
	  if cmp -s $$file $(CURDIR)/rtl/$$file; then echo "rtl/$$file  equal"; else echo "rtl/$$file  patched"; fi; \
	done >> $(ECO_HANDOFF)/same_as_release.txt
	cat $(ECO_HANDOFF)/same_as_release.txt
endif

eco-handoff: $(ECO_HANDOFF)/vba_top/vba_top.lef

check-handoff-eco: eco-handoff
	$(MAKE) --no-print-directory check-handoff-slice check-handoff-top \
	    HANDOFF=$(ECO_HANDOFF) HANDOFF_WORK=$(ECO_HANDOFF_WORK) ECO_HANDOFF_CHECK=1

check-handoff: check-handoff-eco

# ----------------------------------------------------------------------------
# Benches in four states from an unknown start
# ----------------------------------------------------------------------------
# RTL: the frozen top stalls and the frozen slice fails its key-read
# assertion in the reset run, and the patched copy passes both benches.
# Gates: the ECO's netlists pass both benches.
TRAFFIC_BUILD = $(CHECKS_BUILD)/fourstate_traffic
GATES_BUILD   = $(CHECKS_BUILD)/fourstate_gates
ASAP7_MODELS  = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Writes the design's RTL list of description $(1), package first, to $(2).
RTL_LIST = python3 -c "import json, sys; files = json.load(open(sys.argv[1]))['files']; \
    print('\n'.join(sorted(files, key=lambda path: not path.endswith('_pkg.sv'))))" $(1) > $(2) \
    && ls tb/models/*.sv >> $(2)

fourstate-traffic: $(ECO_BUILD)/patched.txt
	rm -rf $(TRAFFIC_BUILD)
	mkdir -p $(TRAFFIC_BUILD)
	$(call RTL_LIST,designs/vba_top.json,$(TRAFFIC_BUILD)/top_frozen.f)
	$(call RTL_LIST,$(ECO_DESIGNS)/vba_top_eco.json,$(TRAFFIC_BUILD)/top_eco.f)
	$(call RTL_LIST,designs/vba_slice.json,$(TRAFFIC_BUILD)/slice_frozen.f)
	$(call RTL_LIST,$(ECO_DESIGNS)/vba_slice_eco.json,$(TRAFFIC_BUILD)/slice_eco.f)
	@status=0; export THREADS=$(CHECK_THREADS); \
	tools/run_fourstate_traffic.sh $(TRAFFIC_BUILD)/top_frozen top $(TRAFFIC_BUILD)/top_frozen.f stall || status=1; \
	tools/run_fourstate_traffic.sh $(TRAFFIC_BUILD)/top_eco top $(TRAFFIC_BUILD)/top_eco.f pass || status=1; \
	RUNS=test=reset tools/run_fourstate_traffic.sh $(TRAFFIC_BUILD)/slice_frozen slice \
	    $(TRAFFIC_BUILD)/slice_frozen.f assert:a_key_read || status=1; \
	tools/run_fourstate_traffic.sh $(TRAFFIC_BUILD)/slice_eco slice $(TRAFFIC_BUILD)/slice_eco.f pass || status=1; \
	exit $$status

# The kit has Verilog models of its RVT cells only, so the netlists are
# simulated as RVT copies, as in the scan shift check.
GATE_MODELS = $(foreach model,SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 \
    AO_RVT_TT_201020 OA_RVT_TT_201020,$(ASAP7_MODELS)/asap7sc7p5t_$(model).v) $(ASAP7_MODELS)/empty.v

fourstate-gates: $(ECO_BUILD)/patched.txt $(ECO_SLICE)/final/vba_slice.def $(ECO_TOP)/final/vba_top.def
	rm -rf $(GATES_BUILD)
	mkdir -p $(GATES_BUILD)
	for netlist in $(ECO_SLICE)/final/vba_slice.v $(ECO_TOP)/final/vba_top.v; do \
	  sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $$netlist > $(GATES_BUILD)/rvt_$$(basename $$netlist) || exit 1; done
	(echo $(ECO_RTL)/vba_pkg.sv; printf '%s\n' $(GATE_MODELS); ls tb/models/fakeram_*.sv; echo -nospecify; \
	 echo $(GATES_BUILD)/rvt_vba_slice.v) > $(GATES_BUILD)/slice.f
	(cat $(GATES_BUILD)/slice.f; echo $(GATES_BUILD)/rvt_vba_top.v) > $(GATES_BUILD)/top.f
	@status=0; export THREADS=$(CHECK_THREADS); \
	tools/run_fourstate_traffic.sh $(GATES_BUILD)/top top $(GATES_BUILD)/top.f pass || status=1; \
	tools/run_fourstate_traffic.sh $(GATES_BUILD)/slice slice $(GATES_BUILD)/slice.f pass || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# The project's own layout checks on the ECO's layout
# ----------------------------------------------------------------------------
ECO_SUBMAKE = $(MAKE) --no-print-directory

flat-timing-eco: eco-layout
	$(ECO_SUBMAKE) flat-timing skew-check TOP_BUILD=$(ECO_TOP) \
	    FLAT_SLICE_NETLIST=$(ECO_SLICE)/final/vba_slice.v FLAT_SLICE_SPEF=$(ECO_SLICE)/final/vba_slice

vt-share-eco: eco-layout
	$(ECO_SUBMAKE) vt-share VT_SLICE_INPUT=$(ECO_SLICE)/final/vba_slice.def VT_TOP_INPUT=$(ECO_TOP)/final/vba_top.def

scan-sim-eco: eco-layout
	$(ECO_SUBMAKE) scan-sim CHECKS_BUILD=$(ECO_BUILD)/checks \
	    SCAN_SLICE_INPUT=$(ECO_SLICE)/final/vba_slice.def SCAN_TOP_INPUT=$(ECO_TOP)/final/vba_top.def

check-floorplan-eco: eco-layout
	SLICE_LEF=$(SLICE_VIEWS)/vba_slice.lef python3 scripts/check_floorplan.py --level top \
	    --def $(ECO_TOP)/final/vba_top.def --config $(TOP_FLOW)/config.mk

.PHONY: flat-timing-eco vt-share-eco scan-sim-eco check-floorplan-eco
