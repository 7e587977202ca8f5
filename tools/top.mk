# ============================================================================
# top.mk : laypnr rules of the top level
# ============================================================================
# Included after tools/flow.mk, whose variables it uses.

PYTHON_EXE ?= python3

TOP_WORK      := $(TOP_BUILD)/orfs
TOP_RESULTS   := $(TOP_WORK)/results/asap7/vba_top/base
TOP_FLOW      := flow/vba_top
TOP_HOOKS     := $(filter-out %/report.tcl %/flat_timing.tcl %/early_views.tcl,$(wildcard $(TOP_FLOW)/*.tcl)) \
                 $(TOP_FLOW)/config.mk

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

$(TOP_RESULTS)/1_synth.odb: $(TOP_NETLIST) constraints/vba_top.func.sdc $(TOP_FLOW)/config.mk $(SLICE_VIEW_FILES)
	mkdir -p $(@D)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/vba_top.func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_HOOKS) $(SLICE_FLOW)/scan_swap.tcl
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_HOOKS)
	$(TOP_ORFS) do-place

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

.PHONY: check-floorplan-top check-place-top test-floorplan-check flat-timing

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
# instance. The top's final stage, which must write them, has no rule yet.
FLAT_TOP_NETLIST   ?= $(TOP_BUILD)/final/vba_top.v
FLAT_SLICE_NETLIST ?= $(SLICE_BUILD)/final/vba_slice.v
FLAT_TOP_SPEF      ?= $(TOP_BUILD)/final/vba_top
FLAT_SLICE_SPEF    ?= $(SLICE_ABSTRACT)/vba_slice

FLAT_TIMING = cd $(TOP_BUILD) && mkdir -p flat && MODE=$(1) FLOW_HOME=$(FLOW_HOME) \
    TOP_NETLIST=$(FLAT_TOP_NETLIST) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
    TOP_SPEF=$(FLAT_TOP_SPEF) SLICE_SPEF=$(FLAT_SLICE_SPEF) \
    SDC=$(CURDIR)/constraints/vba_top.$(1).sdc OUT=flat/$(1) \
    $(LAYPNR) -exit -threads $(THREADS) $(CURDIR)/$(TOP_FLOW)/flat_timing.tcl > flat/$(1).log 2>&1 \
    || (tail -40 flat/$(1).log; exit 1); cat flat/$(1).summary.txt

flat-timing:
	$(call FLAT_TIMING,func)
	$(call FLAT_TIMING,shift)
