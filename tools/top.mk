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
TOP_PLACE_HOOKS     := $(addprefix $(TOP_FLOW)/,fifo_columns.tcl scan_stitch.tcl place_repair.tcl spare_regions.txt) \
                       $(SLICE_FLOW)/spares.tcl
TOP_CTS_HOOKS       := $(addprefix $(TOP_FLOW)/,cts_pre.tcl cts_post.tcl)
TOP_ECO_HOOKS       := $(TOP_FLOW)/eco.tcl $(TOP_SDC) $(CLOCK_SDC)

# ----------------------------------------------------------------------------
# Release 1.5's RTL and netlist, the base of ECO 2
# ----------------------------------------------------------------------------
# The layout is release 1.5's, built from release 1.5's RTL: a copy of rtl/
# with ECO 2 taken out by its reverse patch. The netlist of rtl/ itself is
# the reference of the equivalence checks.
ECO2_PATCH         := eco2/release_1_5_rtl.patch
TOP_BASE_RTL       := $(TOP_BUILD)/base_rtl
TOP_LAYOUT_NETLIST := $(TOP_BUILD)/base_synth/vba_top.v

$(TOP_BASE_RTL)/patched.txt: $(RTL_FILES) $(ECO2_PATCH)
	rm -rf $(TOP_BASE_RTL)
	mkdir -p $(TOP_BASE_RTL)
	cp -r rtl $(TOP_BASE_RTL)/rtl
	patch -p1 --forward --no-backup-if-mismatch -d $(TOP_BASE_RTL) -i $(CURDIR)/$(ECO2_PATCH)
	echo "$(ECO2_PATCH)" > $@

$(TOP_LAYOUT_NETLIST): $(TOP_BASE_RTL)/patched.txt constraints/vba_top.func.sdc $(CLOCK_SDC) tools/synth.tcl
	mkdir -p $(@D)
	rm -f $@
	SYNTH_THREADS=$(THREADS) $(GATESYN) tools/synth.tcl vba_top $(@D) $(TOP_BASE_RTL)/rtl > $(@D)/synth.log 2>&1 \
	    || (cat $(@D)/synth.log; exit 1)
	grep -h "FLOW-04[0-2]" $(@D)/synth.log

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

$(SLICE_EARLY_VIEWS)/vba_slice.lef: $(SLICE_EARLY_DB) constraints/vba_slice.func.sdc $(CLOCK_SDC) $(TOP_FLOW)/early_views.tcl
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
    SYNTH_NETLIST_FILES=$(TOP_LAYOUT_NETLIST) \
    DONT_USE_CELLS='$(SLICE_DONT_USE)' \
    SLICE_LEF=$(SLICE_VIEWS)/vba_slice.lef \
    SLICE_SLOW_LIB=$(SLICE_VIEWS)/vba_slice_slow.lib \
    SLICE_FAST_LIB=$(SLICE_VIEWS)/vba_slice_fast.lib \
    -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

$(TOP_RESULTS)/1_synth.odb: $(TOP_LAYOUT_NETLIST) $(TOP_SDC) $(CLOCK_SDC) $(TOP_FLOW)/config.mk $(SLICE_VIEW_FILES)
	mkdir -p $(@D)
	cp $(TOP_LAYOUT_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	cp $(CLOCK_SDC) $(TOP_RESULTS)/
	$(TOP_ORFS) do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_FLOORPLAN_HOOKS)
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_PLACE_HOOKS)
	$(TOP_ORFS) do-place

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_CTS_HOOKS) $(TOP_SDC) $(CLOCK_SDC)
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
# ECO 2 on release 1.5's routed top
# ----------------------------------------------------------------------------
# The ECO stage writes the flow's 6_1_fill.odb of its own variant, from which
# the flow's final report and GDS merge go on as for the base. Its start, the
# base's final DEF, is kept for the frozen check.
ECO2_RESULTS      := $(TOP_WORK)/results/asap7/vba_top/eco2
TOP_FINAL_RESULTS := $(ECO2_RESULTS)
ECO2_START        := $(TOP_BUILD)/eco2_start

$(ECO2_START)/vba_top.def: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.def $(@D)/vba_top.def
	cp $(TOP_RESULTS)/6_final.gds $(@D)/vba_top.gds
	cp $(TOP_RESULTS)/6_final.v $(@D)/vba_top.v
	cp $(TOP_RESULTS)/6_final.spef $(@D)/vba_top_slow.spef
	cp $(TOP_RESULTS)/6_final.spef $(@D)/vba_top_fast.spef

# Flat timing of release 1.5's top with the final slices, each mode in a
# session of its own. The ECO stage reads each output's hold from it.
ECO2_FLAT_PORTS := $(ECO2_START)/flat/func.ports.txt $(ECO2_START)/flat/shift.ports.txt
ECO2_FLAT = cd $(ECO2_START) && mkdir -p flat && MODE=$(1) FLOW_HOME=$(FLOW_HOME) \
    TOP_NETLIST=$(ECO2_START)/vba_top.v SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
    TOP_SPEF=$(ECO2_START)/vba_top SLICE_SPEF=$(FLAT_SLICE_SPEF) \
    SDC=$(CURDIR)/constraints/vba_top.$(1).sdc OUT=flat/$(1) \
    $(LAYPNR) -exit -threads $(THREADS) $(CURDIR)/$(TOP_FLOW)/flat_timing.tcl > flat/$(1).log 2>&1 \
    || (tail -40 flat/$(1).log; exit 1); cat flat/$(1).summary.txt

$(ECO2_START)/flat/func.ports.txt: $(ECO2_START)/vba_top.def $(TOP_FLOW)/flat_timing.tcl \
    $(SLICE_BUILD)/final/vba_slice.def constraints/vba_top.func.sdc constraints/vba_top.shift.sdc $(CLOCK_SDC)
	$(call ECO2_FLAT,func)
	$(call ECO2_FLAT,shift)
	test -s $@ -a -s $(ECO2_START)/flat/shift.ports.txt

$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2_START)/vba_top.def $(ECO2_START)/flat/func.ports.txt $(TOP_FLOW)/eco2.tcl
	rm -f $@
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/vba_clock.sdc $(@D)/
	$(TOP_ORFS) FLOW_VARIANT=eco2 ECO_START_DB=../base/6_final.odb ECO_START_SDC=../base/6_final.sdc \
	    ECO_FLAT_PORTS="$(ECO2_FLAT_PORTS)" \
	    run RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW)/eco2.tcl RUN_LOG_NAME_STEM=6_eco2
	test -s $@

$(ECO2_RESULTS)/6_final.odb: $(ECO2_RESULTS)/6_1_fill.odb $(TOP_FLOW)/final_report.tcl
	$(TOP_ORFS) FLOW_VARIANT=eco2 do-6_final.sdc do-6_report
	test -s $(ECO2_RESULTS)/6_final.def -a -s $(ECO2_RESULTS)/6_final.v -a -s $(ECO2_RESULTS)/6_final.spef

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_final.odb
	$(TOP_ORFS) FLOW_VARIANT=eco2 $(TOP_GDS_MERGE) do-gds

# Mask layers of the two GDS, which may differ in metal and vias only
.PHONY: check-masks
check-masks: $(TOP_BUILD)/final/vba_top.gds $(ECO2_START)/vba_top.def
	$(PYTHON_EXE) scripts/compare_masks.py --before $(ECO2_START)/vba_top.gds --after $(TOP_BUILD)/final/vba_top.gds \
	    --marker 31/0=PLACEMENT_BLK --marker 32/0=REGIONS --out $(TOP_BUILD)/final/masks.txt

# ----------------------------------------------------------------------------
# Top reports, pictures and floorplan check
# ----------------------------------------------------------------------------
TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
    $(SLICE_VIEWS)/vba_slice.lef

TOP_REPORT = cd $(TOP_BUILD) && STAGE=$(1) RESULTS=$(if $(filter final,$(1)),$(TOP_FINAL_RESULTS),$(TOP_RESULTS)) \
    SLICE_VIEWS=$(SLICE_VIEWS) \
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
$(TOP_BUILD)/final/vba_top.def: $(TOP_FINAL_RESULTS)/6_final.odb $(TOP_FLOW)/report.tcl $(TOP_FLOW)/picture.py
	mkdir -p $(@D)
	cp $(TOP_FINAL_RESULTS)/6_final.v $(@D)/vba_top.v
	cp $(TOP_FINAL_RESULTS)/6_final.spef $(@D)/vba_top_slow.spef
	cp $(TOP_FINAL_RESULTS)/6_final.spef $(@D)/vba_top_fast.spef
	$(call TOP_REPORT,final)
	$(call TOP_PICTURE,final)

$(TOP_BUILD)/final/vba_top.gds: $(TOP_FINAL_RESULTS)/6_final.gds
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
# Each level gets a folder of its own: GDS, LEF, Liberty and SPEF for each
# corner, routed netlist, and SDC for each mode and corner with the port
# budgets resolved. Logs and the check's timing go to handoff_work.
HANDOFF         := $(abspath $(BUILD))/handoff
HANDOFF_WORK    := $(abspath $(BUILD))/handoff_work
HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES   := func shift
SLICE_HANDOFF   := $(HANDOFF)/vba_slice
TOP_HANDOFF     := $(HANDOFF)/vba_top
TOP_ABSTRACT    := $(TOP_BUILD)/abstract

# The hand-off GDS holds the slice's layout, so the top's merge waits for the
# slice's GDS and is redone when it changes.
$(TOP_RESULTS)/6_final.gds $(ECO2_RESULTS)/6_final.gds: $(SLICE_GDS)

# Top LEF and one Liberty a corner, each corner in a session of its own.
# Scan enable stays free, as for the slice's views.
TOP_VIEW_CORNER = cd $(TOP_ABSTRACT) && SCAN_ENABLE_FREE=1 CORNER=$(1) VIEW_DIR=$(TOP_ABSTRACT) \
    SLICE_VIEWS=$(SLICE_VIEWS) TOP_DB=$(TOP_FINAL_RESULTS)/6_final.odb TOP_SPEF=$(TOP_FINAL_RESULTS)/6_final.spef \
    TOP_SDC=$(CURDIR)/$(TOP_SDC) FLOW_HOME=$(FLOW_HOME) \
    $(LAYPNR) -exit -threads $(THREADS) $(CURDIR)/$(TOP_FLOW)/abstract.tcl > $(TOP_ABSTRACT)/abstract_$(1).log 2>&1 \
    || (tail -40 $(TOP_ABSTRACT)/abstract_$(1).log; exit 1)

$(TOP_ABSTRACT)/vba_top.lef: $(TOP_FINAL_RESULTS)/6_final.odb $(TOP_SDC) $(CLOCK_SDC) $(TOP_FLOW)/abstract.tcl $(SLICE_VIEW_FILES)
	mkdir -p $(@D)
	rm -f $@ $(@D)/vba_top_*.lib
	$(call TOP_VIEW_CORNER,slow)
	$(call TOP_VIEW_CORNER,fast)
	$(call TOP_VIEW_CORNER,typical)
	test -s $(@D)/vba_top_slow.lib -a -s $(@D)/vba_top_fast.lib -a -s $(@D)/vba_top_typical.lib -a -s $@

# Resolved SDC: the project's SDC read on the final layout and written out,
# one mode and corner a session.
SLICE_HANDOFF_SDC = MODE=$$mode CORNER=$$corner VIEW_DIR=$(SLICE_HANDOFF) \
    SLICE_DB=$(SLICE_RESULTS)/6_final.odb SLICE_SPEF=$(SLICE_RESULTS)/6_final.spef \
    SLICE_SDC=$(CURDIR)/constraints/vba_slice.$$mode.sdc FLOW_HOME=$(FLOW_HOME) \
    $(LAYPNR) -exit -threads $(THREADS) $(CURDIR)/$(SLICE_FLOW)/handoff_sdc.tcl

TOP_HANDOFF_SDC = MODE=$$mode CORNER=$$corner VIEW_DIR=$(TOP_HANDOFF) SLICE_VIEWS=$(SLICE_VIEWS) \
    TOP_DB=$(TOP_FINAL_RESULTS)/6_final.odb TOP_SPEF=$(TOP_FINAL_RESULTS)/6_final.spef \
    TOP_SDC=$(CURDIR)/constraints/vba_top.$$mode.sdc FLOW_HOME=$(FLOW_HOME) \
    $(LAYPNR) -exit -threads $(THREADS) $(CURDIR)/$(TOP_FLOW)/handoff_sdc.tcl

# Runs SDC command $(2) once for each mode and corner, in log folder $(1).
HANDOFF_SDC_LOOP = for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
    (cd $(1) && $(2)) > $(1)/sdc_$${mode}_$${corner}.log 2>&1 \
    || { tail -40 $(1)/sdc_$${mode}_$${corner}.log; exit 1; }; done; done

$(SLICE_HANDOFF)/vba_slice.lef: $(SLICE_ABSTRACT)/vba_slice.lef $(SLICE_BUILD)/final/vba_slice.def \
                                $(SLICE_BUILD)/final/vba_slice.gds $(SLICE_FLOW)/handoff_sdc.tcl \
                                constraints/vba_slice.func.sdc constraints/vba_slice.shift.sdc $(CLOCK_SDC)
	rm -rf $(@D) $(HANDOFF_WORK)/vba_slice
	mkdir -p $(@D) $(HANDOFF_WORK)/vba_slice
	$(call HANDOFF_SDC_LOOP,$(HANDOFF_WORK)/vba_slice,$(SLICE_HANDOFF_SDC))
	cp $(SLICE_BUILD)/final/vba_slice.gds $(SLICE_BUILD)/final/vba_slice.v $(@D)/
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(SLICE_ABSTRACT)/vba_slice_$$corner.lib $(@D)/ && \
	  cp $(SLICE_RESULTS)/6_final.spef $(@D)/vba_slice_$$corner.spef || exit 1; done
	cp $(SLICE_ABSTRACT)/vba_slice.lef $@

$(TOP_HANDOFF)/vba_top.lef: $(TOP_ABSTRACT)/vba_top.lef $(TOP_BUILD)/final/vba_top.def \
                            $(TOP_BUILD)/final/vba_top.gds $(TOP_FLOW)/handoff_sdc.tcl \
                            constraints/vba_top.func.sdc constraints/vba_top.shift.sdc $(CLOCK_SDC)
	rm -rf $(@D) $(HANDOFF_WORK)/vba_top
	mkdir -p $(@D) $(HANDOFF_WORK)/vba_top
	$(call HANDOFF_SDC_LOOP,$(HANDOFF_WORK)/vba_top,$(TOP_HANDOFF_SDC))
	cp $(TOP_BUILD)/final/vba_top.gds $(TOP_BUILD)/final/vba_top.v $(@D)/
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(TOP_ABSTRACT)/vba_top_$$corner.lib $(@D)/ && \
	  cp $(TOP_FINAL_RESULTS)/6_final.spef $(@D)/vba_top_$$corner.spef || exit 1; done
	cp $(TOP_ABSTRACT)/vba_top.lef $@

.PHONY: handoff check-handoff check-handoff-slice check-handoff-top test-handoff-check

handoff: $(SLICE_HANDOFF)/vba_slice.lef $(TOP_HANDOFF)/vba_top.lef
	ls -l $(SLICE_HANDOFF) $(TOP_HANDOFF)

# ----------------------------------------------------------------------------
# Hand-off views against the layout
# ----------------------------------------------------------------------------
# The layout is timed afresh for the check: each resolved SDC beside the
# project's at its corner, and the ports against the clock pin at each
# corner, flat at the top.
SLICE_HANDOFF_TIMING = CHECK=$(1) CORNER=$(2) SDC=$(3) OUT=$(4) \
    SLICE_NETLIST=$(SLICE_BUILD)/final/vba_slice.v SLICE_SPEF=$(SLICE_RESULTS)/6_final.spef \
    FLOW_HOME=$(FLOW_HOME) $(LAYPNR) -exit -threads $(THREADS) $(CURDIR)/$(SLICE_FLOW)/handoff_check.tcl

TOP_HANDOFF_TIMING = CHECK=$(1) CORNER=$(2) SDC=$(3) OUT=$(4) SLICE_VIEWS=$(SLICE_VIEWS) \
    TOP_NETLIST=$(TOP_BUILD)/final/vba_top.v TOP_SPEF=$(TOP_FINAL_RESULTS)/6_final.spef \
    SLICE_NETLIST=$(SLICE_BUILD)/final/vba_slice.v SLICE_SPEF=$(SLICE_RESULTS)/6_final.spef \
    FLOW_HOME=$(FLOW_HOME) $(LAYPNR) -exit -threads $(THREADS) $(CURDIR)/$(TOP_FLOW)/handoff_check.tcl

# Times level $(1) with the command named $(2) into folder $(3), then checks
# its views against DEF $(5) with the further options $(4).
HANDOFF_CHECK = rm -rf $(3) && mkdir -p $(3) && cd $(3) && \
    for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
      for source in project handoff; do \
        if [ $$source = project ]; then sdc=$(CURDIR)/constraints/$(1).$$mode.sdc; \
        else sdc=$(HANDOFF)/$(1)/$(1).$$mode.$$corner.sdc; fi; \
        $(call $(2),sdc,$$corner,$$sdc,$(3)/sdc_$${mode}_$${corner}_$$source.txt) \
          > $(3)/sdc_$${mode}_$${corner}_$$source.log 2>&1 \
          || { tail -40 $(3)/sdc_$${mode}_$${corner}_$$source.log; exit 1; }; \
      done; done; done && \
    for corner in $(HANDOFF_CORNERS); do \
      $(call $(2),arcs,$$corner,$(HANDOFF)/$(1)/$(1).func.$$corner.sdc,$(3)/arcs_$$corner.txt) \
        > $(3)/arcs_$$corner.log 2>&1 || { tail -40 $(3)/arcs_$$corner.log; exit 1; }; \
    done && cd $(CURDIR) && \
    python3 scripts/check_handoff.py --name $(1) --views $(HANDOFF)/$(1) --def $(5) --timing $(3) $(4) \
      > $(3)/check.txt; status=$$?; cat $(3)/check.txt; exit $$status

check-handoff-slice: $(SLICE_HANDOFF)/vba_slice.lef
	$(call HANDOFF_CHECK,vba_slice,SLICE_HANDOFF_TIMING,$(HANDOFF_WORK)/check_slice,,$(SLICE_BUILD)/final/vba_slice.def)

check-handoff-top: $(TOP_HANDOFF)/vba_top.lef
	$(call HANDOFF_CHECK,vba_top,TOP_HANDOFF_TIMING,$(HANDOFF_WORK)/check_top,--child vba_slice --reserved-m7,$(TOP_BUILD)/final/vba_top.def)

check-handoff:
	@status=0; \
	$(MAKE) --no-print-directory check-handoff-slice || status=1; \
	$(MAKE) --no-print-directory check-handoff-top || status=1; \
	exit $$status

test-handoff-check:
	python3 -m unittest tests/test_check_handoff.py
