# Protocol models, run with rumur

MODEL_MAKEFILE := $(lastword $(MAKEFILE_LIST))
MODEL_SOURCE := $(patsubst %/,%,$(dir $(MODEL_MAKEFILE)))
MODEL_BUILD ?= build/protocol
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

# each run is a model file and the constants that set its size or variant
MODEL_RUNS := snapshot:snapshot: \
              slice_pipeline:slice_pipeline: \
              slice_two_walks:slice_pipeline:EVENTS=3,SNAPSHOTS=2

# every safeguard switched off alone must be caught
MODEL_MUTANTS := snapshot:MGMT_WAITS_FOR_BUSY=false \
                 snapshot:MGMT_WATCHES_READY=false \
                 snapshot:MGMT_WAITS_FOR_FILL=false \
                 snapshot:RESPONSE_KEPT=false \
                 snapshot:HEADER_TAKES_CREDIT=false \
                 snapshot:RECEIVER_SEES_TUSER=false \
                 snapshot:CONTROLLER_WAITS_FOR_SWEEP=false \
                 slice_pipeline:FORWARD_DEPTH=2 \
                 slice_pipeline:MATCH_ON_MACRO=false \
                 slice_pipeline:MATCH_ON_ROW=false \
                 slice_pipeline:MATCH_ON_COPY=false \
                 slice_pipeline:NEWEST_FIRST=false \
                 slice_pipeline:EPOCH_IN_S1=false

# build and run one model: name, source model, constants (NAME=VALUE,...)
# The verifier's exit code and its closing status must both say no error,
# so a crash, a time-out or an unread log fails the run.
define model_check
mkdir -p $(MODEL_BUILD); \
sed -e '' $(foreach c,$(subst $(comma), ,$(3)),-e 's/^\(  $(word 1,$(subst =, ,$(c))) :\).*;/\1 $(word 2,$(subst =, ,$(c)));/') \
  $(MODEL_SOURCE)/$(2).m > $(MODEL_BUILD)/$(1).m; \
$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck \
  --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m > $(MODEL_BUILD)/$(1).rumur.log 2>&1 || { cat $(MODEL_BUILD)/$(1).rumur.log; exit 2; }; \
$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread || exit 2; \
timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; rc=$$?; \
grep -h -A2 'error trace for' $(MODEL_BUILD)/$(1).log | grep -v '^\s*$$' | grep -v 'error trace for'; \
grep -h 'not hit' $(MODEL_BUILD)/$(1).log; \
grep -h -A1 'violated' $(MODEL_BUILD)/$(1).log; \
states=$$(grep -h 'states, .* rules fired' $(MODEL_BUILD)/$(1).log | tail -1 | sed 's/^\s*//'); \
if [ $$rc -eq 124 ]; then verdict=TIMEOUT; \
elif [ $$rc -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log \
     && grep -q ' hit [0-9]* times' $(MODEL_BUILD)/$(1).log; then verdict=PASS; \
elif [ $$rc -eq 1 ] && grep -q 'error(s) found' $(MODEL_BUILD)/$(1).log; then verdict=FAIL; \
else verdict=BROKEN; fi
endef

comma := ,

.PHONY: model model-mutants model-tool

model-tool:
	@command -v $(RUMUR) > /dev/null || { echo "rumur is not installed (apt-get install rumur)"; exit 1; }

model: model-tool
	@failed=0; \
	for run in $(MODEL_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; source=$${rest%%:*}; constants=$${rest#*:}; \
	  $(MAKE) -s -f $(MODEL_MAKEFILE) model-one MODEL_NAME=$$name MODEL_FROM=$$source MODEL_CONSTANTS=$$constants || failed=1; \
	done; \
	exit $$failed

model-mutants: model-tool
	@failed=0; \
	for mutant in $(MODEL_MUTANTS); do \
	  source=$${mutant%%:*}; constant=$${mutant#*:}; name=mutant_$${source}_$${constant%%=*}; \
	  if $(MAKE) -s -f $(MODEL_MAKEFILE) model-one MODEL_NAME=$$name MODEL_FROM=$$source MODEL_CONSTANTS=$$constant MODEL_EXPECT=FAIL; \
	  then :; else failed=1; fi; \
	done; \
	exit $$failed

MODEL_EXPECT ?= PASS

.PHONY: model-one
model-one:
	@$(call model_check,$(MODEL_NAME),$(MODEL_FROM),$(MODEL_CONSTANTS)); \
	echo "$(MODEL_NAME): $$verdict, expected $(MODEL_EXPECT) ($$states)"; \
	[ "$$verdict" = "$(MODEL_EXPECT)" ]
