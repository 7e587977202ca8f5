# ============================================================================
# equivalence.mk : equivalence of the netlists against the RTL
# ============================================================================
# Included after tools/flow.mk, whose variables it uses. A proof whose netlist
# does not exist yet fails; none of them builds its netlist.

EQ_BUILD   ?= $(abspath $(BUILD))/eqcheck
EQ_THREADS ?= 4
EQ_WALL_S  ?= 3600
EQ_RSS_GB  ?= 24

EQ_SLICE_SYNTH_NETLIST ?= $(SLICE_NETLIST)
EQ_TOP_SYNTH_NETLIST   ?= $(TOP_NETLIST)
EQ_SLICE_FINAL_NETLIST ?= $(SLICE_BUILD)/final/vba_slice.v
EQ_TOP_FINAL_NETLIST   ?= $(TOP_BUILD)/final/vba_top.v

# The libraries that synthesis reads
ASAP7_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBERTY = $(foreach vt,RVT LVT SLVT, \
               $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
               $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
               $(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
               $(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
             $(ASAP7_NLDM)/fakeram_256x128.lib $(ASAP7_NLDM)/fakeram_256x64.lib

# Tap, filler and decap cells have no Liberty view and no signal pins.
EQ_PHYSICAL = --drop-cells 'TAPCELL*' --drop-cells 'FILLER*' --drop-cells 'DECAP*'

# ----------------------------------------------------------------------------
# Stage dumps of synthesis
# ----------------------------------------------------------------------------
# Without them the slice's routed netlist stays unproved (exit 2), because
# buffers, sizing and scan flip-flops hide which registers pair up. synth.tcl
# writes none, so synthesis is run again here with -stages.
EQ_STAGES = $(EQ_BUILD)/stages

$(EQ_STAGES)/%/stages/hints.lec: $(RTL_FILES) constraints/%.func.sdc $(CLOCK_SDC) tools/synth.tcl tools/eqcheck_stages.tcl
	rm -rf $(EQ_STAGES)/$*
	mkdir -p $(EQ_STAGES)/$*
	SYNTH_THREADS=$(EQ_THREADS) $(GATESYN) tools/eqcheck_stages.tcl $* $(EQ_STAGES)/$*/synth \
	    $(EQ_STAGES)/$*/stages > $(EQ_STAGES)/$*/synth.log 2>&1 || (tail -20 $(EQ_STAGES)/$*/synth.log; exit 1)
	test -s $@

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# At the top each slice is a black box, compared at its pins. In the layout
# the top chains enter the slices' scan_in pins, which the RTL ties low; the
# copy of the routed top ties them low again, so the chains are left out.
.PHONY: equivalence equivalence-slice-synth equivalence-top-synth equivalence-slice-final equivalence-top-final

equivalence: equivalence-slice-synth equivalence-top-synth equivalence-slice-final equivalence-top-final

equivalence-slice-synth equivalence-slice-final: EQ_TOP = vba_slice
equivalence-slice-synth equivalence-slice-final: EQ_SYNTH = $(SLICE_NETLIST)
equivalence-top-synth equivalence-top-final:     EQ_TOP = vba_top
equivalence-top-synth equivalence-top-final:     EQ_SYNTH = $(TOP_NETLIST)
equivalence-top-synth equivalence-top-final:     EQ_REF_OPTIONS = --blackbox vba_slice
equivalence-slice-final:                         EQ_COPY_OPTIONS = $(EQ_PHYSICAL)
equivalence-top-final:                           EQ_COPY_OPTIONS = $(EQ_PHYSICAL) --tie-input vba_slice/scan_in=4

EQ_RUN = EQ_LIBERTY='$(strip $(EQ_LIBERTY))' EQ_HINTS=$(EQ_STAGES)/$(EQ_TOP) EQ_SYNTH_NETLIST=$(EQ_SYNTH) \
    REF_OPTIONS="$(EQ_REF_OPTIONS)" COPY_OPTIONS="$(EQ_COPY_OPTIONS)" \
    EQ_THREADS=$(EQ_THREADS) EQ_WALL_S=$(EQ_WALL_S) EQ_RSS_GB=$(EQ_RSS_GB) \
    tools/eqcheck_run.sh $(EQ_TOP) $(1) $(EQ_BUILD)/$(2)

equivalence-slice-synth: $(EQ_STAGES)/vba_slice/stages/hints.lec
	@$(call EQ_RUN,$(EQ_SLICE_SYNTH_NETLIST),slice_synth)

equivalence-slice-final: $(EQ_STAGES)/vba_slice/stages/hints.lec
	@$(call EQ_RUN,$(EQ_SLICE_FINAL_NETLIST),slice_final)

equivalence-top-synth: $(EQ_STAGES)/vba_top/stages/hints.lec
	@$(call EQ_RUN,$(EQ_TOP_SYNTH_NETLIST),top_synth)

equivalence-top-final: $(EQ_STAGES)/vba_top/stages/hints.lec
	@$(call EQ_RUN,$(EQ_TOP_FINAL_NETLIST),top_final)
