# ============================================================================
# model.mk : Murphi checks of the sub-bank protocol
# ============================================================================

MODEL_DIR     ?= model/murphi
MODEL_BUILD   ?= build/murphi
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 900
MODEL_NAMES   := subbank_messages subbank_pipeline

# Liveness replaces deadlock detection, because a drained frame has no
# successor state and would be reported as a deadlock.
RUMUR_FLAGS   := --threads $(MODEL_THREADS) --deadlock-detection off
MODEL_CFLAGS  := -O2 -mcx16

.PHONY: model model-faults model-tools

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
model-tools:
	@command -v rumur >/dev/null || apt-get install -y rumur
	@command -v rumur >/dev/null || { echo "model: rumur is not installed"; exit 1; }
	@command -v cc >/dev/null || { echo "model: no C compiler"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

# ----------------------------------------------------------------------------
# Models as written
# ----------------------------------------------------------------------------
model: model-tools
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  out=$(MODEL_BUILD)/$$name; \
	  rumur $(RUMUR_FLAGS) --output $$out.c $(MODEL_DIR)/$$name.m || { status=1; continue; }; \
	  cc $(MODEL_CFLAGS) -o $$out $$out.c -lpthread || { status=1; continue; }; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $$out > $$out.log 2>&1; rc=$$?; \
	  secs=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $$out.log); \
	  if [ $$rc -eq 0 ] && grep -q 'No error found' $$out.log; then \
	    echo "model $$name: pass ($$states, $$secs s)"; \
	  else \
	    echo "model $$name: FAIL (exit $$rc, log $$out.log)"; \
	    grep -A3 'error trace for the error\|violated\|not hit' $$out.log | head -12; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Broken variants, each of which must fail with the property named
# ----------------------------------------------------------------------------
define MODEL_FAULT_LIST
subbank_messages 1 key arrived without a credit
subbank_messages 2 release of a free lock
subbank_messages 3 new keys of one bucket inserted out of arrival order
subbank_messages 4 bucket written by a context that does not hold its lock
subbank_messages 5 pool entry allocated twice
subbank_messages 6 liveness property "every key of the frame leaves" violated
subbank_messages 7 credit returned that was never taken
subbank_pipeline 1 bucket written by a key that does not hold its lock
subbank_pipeline 2 key listed twice in one frame
subbank_pipeline 3 key dropped as a repeat but never listed
subbank_pipeline 4 pool arbiter granted out of arrival order
subbank_pipeline 5 new key skipped a free way
subbank_pipeline 6 pool entry allocated twice
subbank_pipeline 7 liveness property "every key of the frame leaves" violated
subbank_pipeline 8 key dropped as a repeat but never listed
subbank_pipeline 9 hit returns a slot other than the key's own
subbank_pipeline 10 way changed its key
subbank_pipeline 11 key inserted twice
endef
export MODEL_FAULT_LIST

model-faults: model-tools
	@mkdir -p $(MODEL_BUILD)/faults
	@echo "$$MODEL_FAULT_LIST" | { \
	  status=0; \
	  while read -r name fault expect; do \
	    out=$(MODEL_BUILD)/faults/$$name-$$fault; \
	    sed "s/^  FAULT    : 0;/  FAULT    : $$fault;/" $(MODEL_DIR)/$$name.m > $$out.m; \
	    if ! grep -q "^  FAULT    : $$fault;" $$out.m; then \
	      echo "fault $$name $$fault: FAIL (fault constant not found)"; status=1; continue; \
	    fi; \
	    rumur $(RUMUR_FLAGS) --output $$out.c $$out.m || { status=1; continue; }; \
	    cc $(MODEL_CFLAGS) -o $$out $$out.c -lpthread || { status=1; continue; }; \
	    timeout $(MODEL_TIMEOUT) $$out > $$out.log 2>&1; rc=$$?; \
	    if [ $$rc -ne 0 ] && [ $$rc -ne 124 ] && grep -qF "$$expect" $$out.log; then \
	      steps=$$(grep -c '^Rule .* fired\.$$' $$out.log); \
	      echo "fault $$name $$fault: caught, $$expect ($$steps steps)"; \
	    else \
	      echo "fault $$name $$fault: MISSED (exit $$rc, log $$out.log)"; status=1; \
	    fi; \
	  done; \
	  exit $$status; }
