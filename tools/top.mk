# ============================================================================
# top.mk : laypnr rules of the top level
# ============================================================================
# Included after tools/flow.mk, whose variables it uses.

PYTHON_EXE ?= $(firstword $(wildcard /opt/eda/bin/python3) python3)

TOP_WORK      := $(TOP_BUILD)/orfs
TOP_RESULTS   := $(TOP_WORK)/results/asap7/vba_top/base
TOP_FLOW      := flow/vba_top
TOP_SDC       := constraints/vba_top.func.sdc

# Hooks by the stage that first runs them
TOP_FLOORPLAN_HOOKS := $(addprefix $(TOP_FLOW)/,config.mk outline.tcl floorplan.tcl tracks.tcl pins.tcl \
                       macros.tcl pdn.tcl stacks.tcl) $(SLICE_FLOW)/scan_swap.tcl
TOP_PLACE_HOOKS     := $(addprefix $(TOP_FLOW)/,scan_stitch.tcl place_repair.tcl)
TOP_CTS_HOOKS       := $(addprefix $(TOP_FLOW)/,cts_pre.tcl cts_post.tcl)
TOP_ECO_HOOKS       := $(TOP_FLOW)/eco.tcl $(TOP_SDC)

# ----------------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------------
# The top reads the slice as a macro, by default through the views of the
# final slice (abstract-slice). Until the slice is routed, early views from
# its placed database stand in: SLICE_VIEWS=$(SLICE_EARLY_VIEWS). Each corner
# is written in a session of its own. SLICE_EARLY_TREE = 1 for a database that
# has its clock tree.
SLICE_VIEWS       ?= $(SLICE_ABSTRACT)
SLICE_EARLY_VIEWS := $(SLICE_BUILD)/early_views
SLICE_EARLY_DB    ?= $(SLICE_RESULTS)/3_place.odb
SLICE_EARLY_TREE  ?= 0
SLICE_VIEW_FILES   = $(SLICE_VIEWS)/vba_slice.lef $(SLICE_VIEWS)/vba_slice_slow.lib \
                     $(SLICE_VIEWS)/vba_slice_fast.lib

SLICE_EARLY_VIEW = cd $(SLICE_EARLY_VIEWS) && SLICE_DB=$(SLICE_EARLY_DB) \
    SLICE_SDC=$(CURDIR)/constraints/vba_slice.func.sdc CORNER=$(1) VIEW_DIR=$(SLICE_EARLY_VIEWS) \
    CLOCK_TREE_BUILT=$(SLICE_EARLY_TREE) FLOW_HOME=$(FLOW_HOME) \
    $(LAYPNR) -exit -threads $(THREADS) $(CURDIR)/$(TOP_FLOW)/early_views.tcl > early_views_$(1).log 2>&1

$(SLICE_EARLY_VIEWS)/vba_slice.lef: $(SLICE_EARLY_DB) constraints/vba_slice.func.sdc $(TOP_FLOW)/early_views.tcl
	mkdir -p $(SLICE_EARLY_VIEWS)
	$(call SLICE_EARLY_VIEW,slow)
	$(call SLICE_EARLY_VIEW,fast)
	test -s $(@D)/vba_slice_slow.lib -a -s $(@D)/vba_slice_fast.lib -a -s $@

$(SLICE_EARLY_VIEWS)/vba_slice_slow.lib $(SLICE_EARLY_VIEWS)/vba_slice_fast.lib: $(SLICE_EARLY_VIEWS)/vba_slice.lef

# ----------------------------------------------------------------------------
# Top layout
# ----------------------------------------------------------------------------
# As for the slice, make calls each stage by its do- target, and the gatesyn
# netlist enters as the flow's 1_2_yosys.v.
TOP_ORFS = SCAN_ENABLE_FREE=1 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk \
    WORK_HOME=$(TOP_WORK) \
    OPENROAD_EXE=$(LAYPNR) \
    NUM_CORES=$(THREADS) \
    SYNTH_NETLIST_FILES=$(TOP_NETLIST) \
    DONT_USE_CELLS='$(SLICE_DONT_USE)' \
    SLICE_LEF=$(SLICE_VIEWS)/vba_slice.lef \
    SLICE_SLOW_LIB=$(SLICE_VIEWS)/vba_slice_slow.lib \
    SLICE_FAST_LIB=$(SLICE_VIEWS)/vba_slice_fast.lib \
    -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

$(TOP_RESULTS)/1_synth.odb: $(TOP_NETLIST) $(TOP_SDC) $(TOP_FLOW)/config.mk $(SLICE_VIEW_FILES)
	mkdir -p $(@D)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_FLOORPLAN_HOOKS)
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_PLACE_HOOKS)
	$(TOP_ORFS) do-place

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_CTS_HOOKS) $(TOP_SDC)
	$(TOP_ORFS) do-cts

# Global routing is a stage of its own, so that overflow and timing can be
# judged before the detailed router runs.
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb
	$(TOP_ORFS) do-5_1_grt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The post-route repair writes the flow's 6_1_fill.odb, from which the flow's
# own final report and GDS merge go on.
$(TOP_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/5_route.odb $(TOP_ECO_HOOKS)
	rm -f $@
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -s $@

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/6_1_fill.odb $(TOP_FLOW)/final_report.tcl
	$(TOP_ORFS) do-6_final.sdc do-6_report
	test -s $(TOP_RESULTS)/6_final.def -a -s $(TOP_RESULTS)/6_final.v -a -s $(TOP_RESULTS)/6_final.spef

# The slices' GDS is merged in where it exists; without it the slice cells
# stay empty, which the merge is told to allow. It is no prerequisite: its
# rule would take the slice's whole flow along, which runs on its own.
SLICE_GDS ?= $(SLICE_BUILD)/final/vba_slice.gds
TOP_GDS_MERGE = ADDITIONAL_GDS='$(wildcard $(SLICE_GDS))' \
    GDS_ALLOW_EMPTY='fakeram_.*$(if $(wildcard $(SLICE_GDS)),,|vba_slice)'

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb
	$(TOP_ORFS) $(TOP_GDS_MERGE) do-gds

# ----------------------------------------------------------------------------
# Top reports, pictures and floorplan check
# ----------------------------------------------------------------------------
TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
    $(SLICE_VIEWS)/vba_slice.lef

TOP_REPORT = cd $(TOP_BUILD) && STAGE=$(1) RESULTS=$(TOP_RESULTS) SLICE_VIEWS=$(SLICE_VIEWS) \
    SDC=$(CURDIR)/constraints/vba_top.func.sdc FLOW_HOME=$(FLOW_HOME) \
    $(LAYPNR) -exit -threads $(THREADS) $(CURDIR)/$(TOP_FLOW)/report.tcl > $(TOP_BUILD)/$(1)/report.log 2>&1 \
    || (cat $(TOP_BUILD)/$(1)/report.log; exit 1); cat $(TOP_BUILD)/$(1)/summary.txt

TOP_PICTURE = $(PYTHON_EXE) $(TOP_FLOW)/picture.py $(TOP_BUILD)/$(1)/vba_top.def $(TOP_BUILD)/$(1)/vba_top $(TOP_LEFS)

TOP_CHECK = SLICE_LEF=$(SLICE_VIEWS)/vba_slice.lef python3 scripts/check_floorplan.py --level top \
    --def $(TOP_BUILD)/$(1)/vba_top.def --config $(TOP_FLOW)/config.mk $(2) > $(TOP_BUILD)/$(1)/check.txt; \
    status=$$?; cat $(TOP_BUILD)/$(1)/check.txt; exit $$status

$(TOP_BUILD)/floorplan/vba_top.def: $(TOP_RESULTS)/2_floorplan.odb $(TOP_FLOW)/report.tcl $(TOP_FLOW)/picture.py
	mkdir -p $(@D)
	$(call TOP_REPORT,floorplan)
	$(call TOP_PICTURE,floorplan)

$(TOP_BUILD)/place/vba_top.def: $(TOP_RESULTS)/3_place.odb $(TOP_FLOW)/report.tcl $(TOP_FLOW)/picture.py
	mkdir -p $(@D)
	$(call TOP_REPORT,place)
	$(call TOP_PICTURE,place)

$(TOP_BUILD)/cts/vba_top.def: $(TOP_RESULTS)/4_cts.odb $(TOP_FLOW)/report.tcl
	mkdir -p $(@D)
	$(call TOP_REPORT,cts)

$(TOP_BUILD)/grt/vba_top.def: $(TOP_RESULTS)/5_1_grt.odb $(TOP_FLOW)/report.tcl
	mkdir -p $(@D)
	$(call TOP_REPORT,grt)

$(TOP_BUILD)/route/vba_top.def: $(TOP_RESULTS)/5_route.odb $(TOP_FLOW)/report.tcl $(TOP_FLOW)/picture.py
	mkdir -p $(@D)
	$(call TOP_REPORT,route)
	$(call TOP_PICTURE,route)

# The final folder holds what sign-off and flat timing read: DEF, routed
# netlist, GDS and one SPEF a corner. The platform has one set of extraction
# rules, so both corners' SPEF are the same extraction.
$(TOP_BUILD)/final/vba_top.def: $(TOP_RESULTS)/6_final.odb $(TOP_FLOW)/report.tcl $(TOP_FLOW)/picture.py
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.v $(@D)/vba_top.v
	cp $(TOP_RESULTS)/6_final.spef $(@D)/vba_top_slow.spef
	cp $(TOP_RESULTS)/6_final.spef $(@D)/vba_top_fast.spef
	$(call TOP_REPORT,final)
	$(call TOP_PICTURE,final)

$(TOP_BUILD)/final/vba_top.gds: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

.PHONY: floorplan-top place-top cts-top grt-top route-top final-top gds-top \
        check-floorplan-top check-place-top test-floorplan-check flat-timing

floorplan-top: $(TOP_BUILD)/floorplan/vba_top.def
place-top:     $(TOP_BUILD)/place/vba_top.def
cts-top:       $(TOP_BUILD)/cts/vba_top.def
grt-top:       $(TOP_BUILD)/grt/vba_top.def
route-top:     $(TOP_BUILD)/route/vba_top.def
final-top:     $(TOP_BUILD)/final/vba_top.def
gds-top:       $(TOP_BUILD)/final/vba_top.gds

check-floorplan-top: $(TOP_BUILD)/floorplan/vba_top.def
	$(call TOP_CHECK,floorplan,--unstitched)

check-place-top: $(TOP_BUILD)/place/vba_top.def
	$(call TOP_CHECK,place)

test-floorplan-check:
	python3 -m unittest tests/test_check_floorplan.py

# ----------------------------------------------------------------------------
# Flat timing across both levels
# ----------------------------------------------------------------------------
# Needs both levels routed and extracted: each level's netlist and one SPEF a
# corner (STEM_slow.spef, STEM_fast.spef), the slice's read once for each
# instance. The slice's are written by final-slice, the top's by final-top.
FLAT_TOP_NETLIST   ?= $(TOP_BUILD)/final/vba_top.v
FLAT_SLICE_NETLIST ?= $(SLICE_BUILD)/final/vba_slice.v
FLAT_TOP_SPEF      ?= $(TOP_BUILD)/final/vba_top
FLAT_SLICE_SPEF    ?= $(SLICE_BUILD)/final/vba_slice

FLAT_TIMING = cd $(TOP_BUILD) && mkdir -p flat && MODE=$(1) FLOW_HOME=$(FLOW_HOME) \
    TOP_NETLIST=$(FLAT_TOP_NETLIST) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
    TOP_SPEF=$(FLAT_TOP_SPEF) SLICE_SPEF=$(FLAT_SLICE_SPEF) \
    SDC=$(CURDIR)/constraints/vba_top.$(1).sdc OUT=flat/$(1) \
    $(LAYPNR) -exit -threads $(THREADS) $(CURDIR)/$(TOP_FLOW)/flat_timing.tcl > flat/$(1).log 2>&1 \
    || (tail -40 flat/$(1).log; exit 1); cat flat/$(1).summary.txt

flat-timing:
	$(call FLAT_TIMING,func)
	$(call FLAT_TIMING,shift)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# GDS, LEF, Liberty for each corner, routed netlist, SPEF and resolved SDC of
# both levels, in one folder for chip integration.
HANDOFF := $(abspath $(BUILD))/handoff

TOP_VIEW = cd $(HANDOFF) && CORNER=$(1) VIEW_DIR=$(HANDOFF) SLICE_VIEWS=$(SLICE_VIEWS) \
    TOP_DB=$(TOP_RESULTS)/6_final.odb TOP_SPEF=$(TOP_BUILD)/final/vba_top_slow.spef \
    TOP_SDC=$(CURDIR)/constraints/vba_top.func.sdc FLOW_HOME=$(FLOW_HOME) \
    $(LAYPNR) -exit -threads $(THREADS) $(CURDIR)/$(TOP_FLOW)/abstract.tcl > $(HANDOFF)/abstract_$(1).log 2>&1 \
    || (tail -40 $(HANDOFF)/abstract_$(1).log; exit 1)

.PHONY: handoff
handoff: $(TOP_BUILD)/final/vba_top.gds $(TOP_BUILD)/final/vba_top.def $(SLICE_VIEWS)/vba_slice.lef
	mkdir -p $(HANDOFF)
	$(call TOP_VIEW,slow)
	$(call TOP_VIEW,fast)
	$(call TOP_VIEW,typical)
	cp $(TOP_BUILD)/final/vba_top.gds $(TOP_BUILD)/final/vba_top.v $(HANDOFF)/
	cp $(TOP_BUILD)/final/vba_top_slow.spef $(HANDOFF)/vba_top.spef
	cp $(SLICE_BUILD)/final/vba_slice.gds $(SLICE_BUILD)/final/vba_slice.v $(HANDOFF)/
	cp $(SLICE_BUILD)/final/vba_slice_slow.spef $(HANDOFF)/vba_slice.spef
	cp $(SLICE_VIEWS)/vba_slice.lef $(SLICE_VIEWS)/vba_slice_slow.lib $(SLICE_VIEWS)/vba_slice_fast.lib \
	    $(SLICE_VIEWS)/vba_slice_typical.lib $(HANDOFF)/
	cp constraints/vba_slice.func.sdc $(HANDOFF)/vba_slice.sdc
	ls -l $(HANDOFF)
