# Protocol models, run outside CI

MODEL_SOURCE := model
MODEL_BUILD := build/model
MODEL_RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_PYTHON ?= python3
BROKEN ?= 0

# model:depth runs for make model
MODEL_RUNS := msg:1 msg:2 msg:3 pipe:1 pipe:2

# model:depth:fault:expected message for make model-mutants
MODEL_MUTANTS := \
  msg:2:1:deferral.queue.overflow \
  msg:2:2:order: \
  msg:2:3:data: \
  msg:2:4:data: \
  msg:2:5:ownership: \
  msg:2:6:handle.for.a.row.that.is.not.in.flight \
  msg:2:7:liveness.property \
  pipe:2:1:deferral.queue.overflow \
  pipe:2:2:order: \
  pipe:2:3:accepted.cell.without.a.free.row \
  pipe:2:4:accepted.cell.on.a.group.its.port.does.not.own \
  pipe:2:5:data: \
  pipe:2:6:occupancy.model.equals.the.deferral.queue \
  pipe:1:7:liveness.property

# Build and run one verifier for the shell variables model, depth and fault.
# The constants are set in a copy under the build folder, and the copy is
# checked so that a missed substitution can't pass as a run of the default.
define model_verify
name=$(MODEL_BUILD)/pbuf_$${model}_d$${depth}_b$${fault}; \
status=0; \
sed -e "s/^  DEFER_DEPTH: .*;/  DEFER_DEPTH: $${depth};/" \
    -e "s/^  BROKEN: .*;/  BROKEN: $${fault};/" \
    $(MODEL_SOURCE)/pbuf_$${model}.m > $$name.m; \
if grep -q "^  DEFER_DEPTH: $${depth};" $$name.m \
   && grep -q "^  BROKEN: $${fault};" $$name.m \
   && $(MODEL_RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off --output $$name.c $$name.m \
   && $(MODEL_CC) $(MODEL_CFLAGS) -o $$name $$name.c -lpthread; then \
  start=$$(date +%s); \
  timeout $(MODEL_TIMEOUT) $$name > $$name.log 2>&1 || status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
else \
  echo "could not build $$name" > $$name.log; \
  status=2; \
  seconds=0; \
fi; \
states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $$name.log | tail -1)
endef

.PHONY: model model-mutants model-stall

model:
	@mkdir -p $(MODEL_BUILD)
	@failed=0; \
	for run in $(MODEL_RUNS); do \
	  model=$${run%%:*}; depth=$${run#*:}; fault=$(BROKEN); \
	  $(model_verify); \
	  if [ "$$status" = 0 ] && grep -q 'No error found' $$name.log; then \
	    result=pass; \
	  elif [ "$$status" = 124 ]; then \
	    result="FAIL (time-out)"; failed=1; \
	  else \
	    result=FAIL; failed=1; \
	    sed -n '/error trace for the error/,+2p;/liveness property/p' $$name.log; \
	  fi; \
	  echo "pbuf_$$model DEFER_DEPTH=$$depth BROKEN=$(BROKEN): $${states:-?} states, $$seconds s, $$result ($$name.log)"; \
	done; \
	exit $$failed

model-mutants:
	@mkdir -p $(MODEL_BUILD)
	@failed=0; \
	for mutant in $(MODEL_MUTANTS); do \
	  model=$${mutant%%:*}; rest=$${mutant#*:}; \
	  depth=$${rest%%:*}; rest=$${rest#*:}; \
	  fault=$${rest%%:*}; expected=$${rest#*:}; \
	  $(model_verify); \
	  if [ "$$status" = 1 ] && grep -q "$$expected" $$name.log; then \
	    result="fails as expected"; \
	  else \
	    result="NOT CAUGHT (status $$status)"; failed=1; \
	  fi; \
	  echo "pbuf_$$model DEFER_DEPTH=$$depth BROKEN=$$fault: $${states:-?} states, $$result ($$name.log)"; \
	done; \
	exit $$failed

model-stall:
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) $(MODEL_SOURCE)/pbuf_model.py --depths 1 2 3 --cycles 200000 --seed 1 --limit 1000 \
	    | tee $(MODEL_BUILD)/stall.txt
