MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off --deadlock-detection off
MODEL_CFLAGS := -O2 -mcx16

# $(1) run name, $(2) model source, $(3) constants as NAME=VALUE, $(4) pass or fail.
# The verifier exits nonzero on an error, and a pass must also print its
# summary, so a time-out, a crash or a missing tool never counts as a pass.
# The exit code is caught with || because the top Makefile runs recipes
# under bash -e, which would otherwise end the recipe at a variant's error.
define model_check
	@mkdir -p $(MODEL_BUILD)
	@sed $(foreach c,$(3),-e 's/^  $(word 1,$(subst =, ,$(c))): [0-9]*;/  $(word 1,$(subst =, ,$(c))): $(word 2,$(subst =, ,$(c)));/') \
	  $(2) > $(MODEL_BUILD)/$(1).m
	@for c in $(3); do \
	  grep -q "^  $$(echo $$c | sed 's/=/: /');" $(MODEL_BUILD)/$(1).m \
	    || { echo "$(1): constant $$c not set"; exit 1; }; \
	done
	@rumur $(RUMUR_FLAGS) -o $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@gcc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@start=$$(date +%s); \
	rc=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	summary=$$(grep -A2 '^State Space Explored' $(MODEL_BUILD)/$(1).log | tail -1 | sed 's/^[[:space:]]*//' || true); \
	if [ $$rc -eq 124 ]; then echo "$(1): FAIL, time-out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ "$(4)" = pass ]; then \
	  if [ $$rc -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	    echo "$(1): PASS, $$summary (wall $$seconds s)"; \
	  else \
	    echo "$(1): FAIL, exit $$rc"; grep -A2 'error trace for' $(MODEL_BUILD)/$(1).log | tail -1; exit 1; \
	  fi; \
	else \
	  if [ $$rc -ne 0 ] && grep -q 'error trace for' $(MODEL_BUILD)/$(1).log; then \
	    echo "$(1): counterexample as expected:$$(grep -A2 'error trace for' $(MODEL_BUILD)/$(1).log | tail -1)"; \
	  else \
	    echo "$(1): FAIL, the variant found no error (exit $$rc)"; exit 1; \
	  fi; \
	fi
endef

.PHONY: model model-bugs queue-model

model:
	$(call model_check,link,model/murphi/rcm_link.m,BUG=0,pass)
	$(call model_check,pipe_run0,model/murphi/rcm_pipe.m,RUN=0 BUG=0,pass)
	$(call model_check,pipe_run1,model/murphi/rcm_pipe.m,RUN=1 BUG=0,pass)

model-bugs:
	$(call model_check,link_bug1,model/murphi/rcm_link.m,BUG=1,fail)
	$(call model_check,link_bug2,model/murphi/rcm_link.m,BUG=2,fail)
	$(call model_check,link_bug3,model/murphi/rcm_link.m,BUG=3,fail)
	$(call model_check,pipe_bug1,model/murphi/rcm_pipe.m,RUN=0 BUG=1,fail)
	$(call model_check,pipe_bug2,model/murphi/rcm_pipe.m,RUN=0 BUG=2,fail)
	$(call model_check,pipe_bug3,model/murphi/rcm_pipe.m,RUN=1 BUG=3,fail)
	$(call model_check,pipe_bug4,model/murphi/rcm_pipe.m,RUN=0 BUG=4,fail)
	@if python3 model/queue/xbar_queue.py --cycles 5000 --single-register-rate 0.60 \
	    > $(MODEL_BUILD)/xbar_queue_bad.log; then \
	  echo "xbar_queue: FAIL, a wrong single-register rate was accepted"; exit 1; \
	else \
	  echo "xbar_queue: check fails as expected: $$(tail -1 $(MODEL_BUILD)/xbar_queue_bad.log)"; \
	fi

queue-model:
	@mkdir -p $(MODEL_BUILD)
	@rc=0; python3 model/queue/xbar_queue.py > $(MODEL_BUILD)/xbar_queue.log || rc=$$?; \
	cat $(MODEL_BUILD)/xbar_queue.log; exit $$rc
