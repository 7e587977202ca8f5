# ============================================================================
# Makefile : build rules of Hendaye-VBA
# ============================================================================

BUILD ?= build

.PHONY: all synth-slice place-slice cts-slice route-slice final-slice gds-slice \
        abstract-slice synth-top model ci signoff

all: gds-slice abstract-slice gds-top handoff

include tools/flow.mk
include tools/top.mk
include tools/checks.mk
include tools/equivalence.mk

# ----------------------------------------------------------------------------
# Slice partition
# ----------------------------------------------------------------------------
synth-slice:    $(SLICE_NETLIST)
place-slice:    $(SLICE_BUILD)/place/vba_slice.def
cts-slice:      $(SLICE_BUILD)/cts/vba_slice.def
route-slice:    $(SLICE_BUILD)/route/vba_slice.def
final-slice:    $(SLICE_BUILD)/final/vba_slice.def
gds-slice:      $(SLICE_BUILD)/final/vba_slice.gds
abstract-slice: $(SLICE_BUILD)/abstract/vba_slice.lef

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
synth-top: $(TOP_NETLIST)

# ----------------------------------------------------------------------------
# Picture of the routed top
# ----------------------------------------------------------------------------
# Drawn from the final DEFs of both levels; a DEF that exists is not rebuilt.
PICTURE_TOP_DEF   ?= $(TOP_BUILD)/final/vba_top.def
PICTURE_SLICE_DEF ?= $(SLICE_BUILD)/final/vba_slice.def
PICTURE_DIR       ?= $(abspath $(BUILD))/picture

.PHONY: picture
picture: | $(PICTURE_TOP_DEF) $(PICTURE_SLICE_DEF)
	mkdir -p $(PICTURE_DIR)
	$(PYTHON_EXE) $(TOP_FLOW)/picture.py $(PICTURE_TOP_DEF) $(PICTURE_DIR)/vba_top $(TOP_LEFS) \
	    --slice-def $(PICTURE_SLICE_DEF) --views routing
	cp $(PICTURE_DIR)/vba_top.routing.png doc/figures/vba_top_routing.png

# ----------------------------------------------------------------------------
# Spare cells of both levels
# ----------------------------------------------------------------------------
SPARE_CHECK = python3 scripts/check_spares.py --mix $(SLICE_FLOW)/spares.tcl

.PHONY: check-spares check-spares-slice check-spares-top
check-spares: check-spares-slice check-spares-top

check-spares-slice: $(SLICE_BUILD)/final/vba_slice.def
	$(SPARE_CHECK) --def $< --regions $(SLICE_FLOW)/spare_regions.txt --out $(SLICE_BUILD)/final/spares.txt

check-spares-top: $(TOP_BUILD)/final/vba_top.def
	$(SPARE_CHECK) --def $< --regions $(TOP_FLOW)/spare_regions.txt --out $(TOP_BUILD)/final/spares.txt

# ----------------------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------------------
ci:
	bash scripts/ci.sh

signoff:
	bash scripts/signoff_all.sh

# ----------------------------------------------------------------------------
# Protocol models
# ----------------------------------------------------------------------------
ifneq ($(wildcard model/murphi/model.mk),)
include model/murphi/model.mk
else
model:
	@echo "model: model/murphi/model.mk is missing" >&2
	@exit 1
endif
