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
