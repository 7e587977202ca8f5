# ============================================================================
# flow.mk : gatesyn and laypnr rules of the build
# ============================================================================

GATESYN   ?= gatesyn
LAYPNR    ?= /usr/local/bin/laypnr
OPENROAD  ?= openroad
FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 8

RTL_FILES := $(sort $(wildcard rtl/*.sv))

# The functional clock of both levels, which the functional SDCs source
CLOCK_SDC := constraints/vba_clock.sdc

# The slice's own sources, as its design description lists them, so that an
# edit of a top-level unit leaves the slice's layout alone.
SLICE_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/vba_slice.json'))['files']))")

SLICE_BUILD   := $(abspath $(BUILD))/vba_slice
SLICE_NETLIST := $(SLICE_BUILD)/synth/vba_slice.v
TOP_BUILD     := $(abspath $(BUILD))/vba_top
TOP_NETLIST   := $(TOP_BUILD)/synth/vba_top.v

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(SLICE_NETLIST): $(SLICE_RTL_FILES) constraints/vba_slice.func.sdc $(CLOCK_SDC) tools/synth.tcl
	mkdir -p $(@D)
	rm -f $@
	SYNTH_THREADS=$(THREADS) $(GATESYN) tools/synth.tcl vba_slice $(@D) > $(@D)/synth.log 2>&1 \
	    || (cat $(@D)/synth.log; exit 1)
	grep -h "FLOW-04[0-2]" $(@D)/synth.log; cat $(@D)/vt_share.txt

$(TOP_NETLIST): $(RTL_FILES) constraints/vba_top.func.sdc $(CLOCK_SDC) tools/synth.tcl
	mkdir -p $(@D)
	rm -f $@
	SYNTH_THREADS=$(THREADS) $(GATESYN) tools/synth.tcl vba_top $(@D) > $(@D)/synth.log 2>&1 \
	    || (cat $(@D)/synth.log; exit 1)
	grep -h "FLOW-04[0-2]" $(@D)/synth.log; cat $(@D)/vt_share.txt

# ----------------------------------------------------------------------------
# Slice layout
# ----------------------------------------------------------------------------
# Every stage is called by its do- target, so make here, not the flow's own
# dependencies, decides what is redone. The synthesized netlist enters as the
# flow's 1_2_yosys.v, which -o keeps the flow from building again.
SLICE_WORK    := $(SLICE_BUILD)/orfs
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/vba_slice/base
SLICE_FLOW    := flow/vba_slice
SLICE_HOOKS   := $(filter-out %/report.tcl %/picture.tcl %/eco.tcl %/abstract.tcl \
                 $(wildcard $(SLICE_FLOW)/handoff_*.tcl),$(wildcard $(SLICE_FLOW)/*.tcl)) $(SLICE_FLOW)/spare_regions.txt

# The platform overwrites DONT_USE_CELLS, so it goes on the command line. Scan
# flip-flops may be resized; DFFHQx4 has no scan twin.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*_ASAP7*

SLICE_ORFS = SCAN_ENABLE_FREE=1 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/$(SLICE_FLOW)/config.mk \
    WORK_HOME=$(SLICE_WORK) \
    OPENROAD_EXE=$(LAYPNR) \
    NUM_CORES=$(THREADS) \
    SYNTH_NETLIST_FILES=$(SLICE_NETLIST) \
    DONT_USE_CELLS='$(SLICE_DONT_USE)' \
    -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_NETLIST) constraints/vba_slice.func.sdc $(CLOCK_SDC) $(SLICE_FLOW)/config.mk
	mkdir -p $(@D)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp constraints/vba_slice.func.sdc $(SLICE_RESULTS)/1_2_yosys.sdc
	cp $(CLOCK_SDC) $(SLICE_RESULTS)/
	$(SLICE_ORFS) do-1_synth

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb $(SLICE_HOOKS)
	$(SLICE_ORFS) do-floorplan

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_HOOKS)
	$(SLICE_ORFS) do-place

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(SLICE_HOOKS)
	$(SLICE_ORFS) do-cts

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/4_cts.odb $(SLICE_HOOKS)
	$(SLICE_ORFS) do-route

# The post-route repair writes the flow's 6_1_fill.odb, from which the flow's
# own final report and GDS merge go on.
$(SLICE_RESULTS)/6_1_fill.odb: $(SLICE_RESULTS)/5_route.odb $(SLICE_FLOW)/eco.tcl $(SLICE_FLOW)/config.mk \
                               constraints/vba_slice.func.sdc $(CLOCK_SDC)
	rm -f $@
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/$(SLICE_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -s $@

$(SLICE_RESULTS)/6_final.odb: $(SLICE_RESULTS)/6_1_fill.odb
	$(SLICE_ORFS) do-6_final.sdc do-6_report
	test -s $(SLICE_RESULTS)/6_final.def -a -s $(SLICE_RESULTS)/6_final.v

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/6_final.odb
	$(SLICE_ORFS) do-gds

# ----------------------------------------------------------------------------
# Slice reports and pictures
# ----------------------------------------------------------------------------
# laypnr writes its database in a form of its own, so each stage is reported
# by laypnr and handed on as DEF; openroad draws the picture from the DEF.
SLICE_REPORT = cd $(SLICE_BUILD) && STAGE=$(1) RESULTS=$(SLICE_RESULTS) \
    SDC=$(CURDIR)/constraints/vba_slice.func.sdc FLOW_HOME=$(FLOW_HOME) \
    $(LAYPNR) -exit -threads $(THREADS) $(CURDIR)/$(SLICE_FLOW)/report.tcl > $(SLICE_BUILD)/$(1)/report.log 2>&1 \
    || (cat $(SLICE_BUILD)/$(1)/report.log; exit 1); cat $(SLICE_BUILD)/$(1)/summary.txt

SLICE_PICTURE = cd $(SLICE_BUILD) && STAGE=$(1) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
    $(OPENROAD) -exit -no_init $(CURDIR)/$(SLICE_FLOW)/picture.tcl > $(SLICE_BUILD)/$(1)/picture.log 2>&1 \
    || (cat $(SLICE_BUILD)/$(1)/picture.log; exit 1)

$(SLICE_BUILD)/place/vba_slice.def: $(SLICE_RESULTS)/3_place.odb $(SLICE_FLOW)/report.tcl $(SLICE_FLOW)/picture.tcl
	mkdir -p $(@D)
	rm -f $@
	$(call SLICE_REPORT,place)
	$(call SLICE_PICTURE,place)

$(SLICE_BUILD)/cts/vba_slice.def: $(SLICE_RESULTS)/4_cts.odb $(SLICE_FLOW)/report.tcl $(SLICE_FLOW)/picture.tcl
	mkdir -p $(@D)
	rm -f $@
	$(call SLICE_REPORT,cts)
	$(call SLICE_PICTURE,cts)

$(SLICE_BUILD)/route/vba_slice.def: $(SLICE_RESULTS)/5_route.odb $(SLICE_FLOW)/report.tcl $(SLICE_FLOW)/picture.tcl
	mkdir -p $(@D)
	rm -f $@
	$(call SLICE_REPORT,route)
	$(call SLICE_PICTURE,route)

# The final folder also holds one SPEF a corner for flat timing at the top.
# The platform has one set of extraction rules, so both are the same file.
$(SLICE_BUILD)/final/vba_slice.def: $(SLICE_RESULTS)/6_final.odb $(SLICE_FLOW)/report.tcl $(SLICE_FLOW)/picture.tcl
	mkdir -p $(@D)
	rm -f $@
	cp $(SLICE_RESULTS)/6_final.odb $(@D)/vba_slice.odb
	cp $(SLICE_RESULTS)/6_final.v $(@D)/vba_slice.v
	cp $(SLICE_RESULTS)/6_final.spef $(@D)/vba_slice_slow.spef
	cp $(SLICE_RESULTS)/6_final.spef $(@D)/vba_slice_fast.spef
	$(call SLICE_REPORT,final)
	$(call SLICE_PICTURE,final)

$(SLICE_BUILD)/final/vba_slice.gds: $(SLICE_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Slice views for the top
# ----------------------------------------------------------------------------
# LEF and Liberty of the final slice, each corner in a session of its own.
# Scan enable stays free, so the views keep the shift paths too.
SLICE_ABSTRACT := $(SLICE_BUILD)/abstract

SLICE_VIEW_CORNER = cd $(SLICE_ABSTRACT) && SCAN_ENABLE_FREE=1 CORNER=$(1) VIEW_DIR=$(SLICE_ABSTRACT) \
    SLICE_DB=$(SLICE_RESULTS)/6_final.odb SLICE_SPEF=$(SLICE_RESULTS)/6_final.spef \
    SLICE_SDC=$(CURDIR)/constraints/vba_slice.func.sdc FLOW_HOME=$(FLOW_HOME) \
    $(LAYPNR) -exit -threads $(THREADS) $(CURDIR)/$(SLICE_FLOW)/abstract.tcl > $(SLICE_ABSTRACT)/abstract_$(1).log 2>&1 \
    || (tail -40 $(SLICE_ABSTRACT)/abstract_$(1).log; exit 1)

$(SLICE_ABSTRACT)/vba_slice.lef: $(SLICE_RESULTS)/6_final.odb constraints/vba_slice.func.sdc $(CLOCK_SDC) $(SLICE_FLOW)/abstract.tcl
	mkdir -p $(@D)
	rm -f $@ $(@D)/vba_slice_*.lib
	$(call SLICE_VIEW_CORNER,slow)
	$(call SLICE_VIEW_CORNER,fast)
	$(call SLICE_VIEW_CORNER,typical)
	test -s $(@D)/vba_slice_slow.lib -a -s $(@D)/vba_slice_fast.lib -a -s $(@D)/vba_slice_typical.lib -a -s $@
