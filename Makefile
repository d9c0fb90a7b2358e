# Jinjali-AMQ top-level targets
SHELL := /bin/bash
JOBS ?= 8

.PHONY: ci function early latency grt-overflow long-bench scan-check x-check model place views signoff targets flat clean signoff-slice signoff-top clock-check headroom eco signoff-slice-eco signoff-top-eco eco-count flat-eco targets-eco

# the CI test command
ci: function latency x-check grt-overflow
	$(MAKE) -C flow ci
	$(MAKE) early

# bench, mutants and the lock at both levels
function:
	signoff run signoff/amq_slice.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/ci/amq_slice
	signoff run signoff/amq.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/ci/amq

# constraints and taps before routing
early:
	signoff run signoff/amq_slice.toml --early build/amq_slice/3_2_scan.odb --out build/ci/amq_slice.early
	$(MAKE) -C flow top-synth
	signoff run signoff/amq.toml --early build/amq/1_synth.v --out build/ci/amq.early

latency:
	tests/latency/run

# the global-route stage's overflow count on good and bad routes
grt-overflow:
	tests/grt_overflow/run

# bench runs beyond the sign-off bench's budget of a run (the age counter's wrap)
long-bench:
	tests/long/run

# scan shift through the placed netlists, and unknowns after reset in the RTL
scan-check:
	tests/scan/run

x-check:
	tests/xcheck/run

# SLVT share, slice utilization, channels and the IR split, on the routed databases
targets:
	tests/targets/run

model:
	$(MAKE) -C model model

# The top is placed against views of the placed slice until the slice routes.
VIEW_CHECKPOINT ?= 3_place.odb
place:
	$(MAKE) -C flow slice-place top-place VIEW_CHECKPOINT=$(VIEW_CHECKPOINT)

# hand-off views of both levels, the base at 925.9 ps and the ECO at 888.9 ps
views:
	$(MAKE) -C flow views
	$(MAKE) -C eco views

# flat timing across the slice hierarchy, from the sign-off runs' netlists and parasitics
flat:
	tests/flat/run

# Both levels from the checkout to GDS and views, then the timing ECO on their routed databases,
# sign-off of the four configurations and the own checks. Steps whose inputs are ready run side by
# side, at most SIGNOFF_JOBS at once, each OpenROAD step at THREADS threads: the ECO slice and the
# slice's sign-off beside the top's build, the top's sign-off beside the top's ECO. Run one after
# the other, the steps took longer than a working session. A build step that fails stops the steps
# that read its databases; a check that fails stops nothing. Each step's start, end and exit status
# go to build/status, and make fails at the end if any step failed or did not run.
THREADS ?= 8
SIGNOFF_JOBS ?= 2
STATUS := build/status
BUILD_STEPS := slice top eco-slice eco-top
CHECK_STEPS := signoff-slice signoff-top signoff-slice-eco signoff-top-eco eco-count scan-check x-check latency clock-check flat flat-eco targets targets-eco headroom
signoff:
	rm -rf $(STATUS)
	mkdir -p $(STATUS)
	-$(MAKE) -k -j $(SIGNOFF_JOBS) $(addprefix step-,$(BUILD_STEPS) $(CHECK_STEPS))
	@failed=0; for step in $(BUILD_STEPS) $(CHECK_STEPS); do \
	  if [ ! -f $(STATUS)/$$step ]; then echo "signoff step $$step: did not run"; failed=1; \
	  elif [ "$$(cat $(STATUS)/$$step)" != 0 ]; then echo "signoff step $$step: failed, status $$(cat $(STATUS)/$$step)"; failed=1; \
	  else echo "signoff step $$step: passed"; fi; done; exit $$failed

# $(1) the step's command; a build step ($(2) = build) passes its failure on to make
define signoff_step
	@mkdir -p $(STATUS); echo "signoff step $(@:step-%=%) started $$(date -u +%FT%TZ)" | tee $(STATUS)/$(@:step-%=%).log
	$(1); status=$$?; echo $$status > $(STATUS)/$(@:step-%=%); \
	  echo "signoff step $(@:step-%=%) ended $$(date -u +%FT%TZ), status $$status" | tee -a $(STATUS)/$(@:step-%=%).log; \
	  $(if $(2),exit $$status,true)
endef

.PHONY: $(addprefix step-,$(BUILD_STEPS) $(CHECK_STEPS))
step-slice:
	$(call signoff_step,$(MAKE) -C flow slice-route slice-views THREADS=$(THREADS),build)
step-top: step-slice
	$(call signoff_step,$(MAKE) -C flow route views THREADS=$(THREADS),build)
step-eco-slice: step-slice
	$(call signoff_step,$(MAKE) -C eco slice THREADS=$(THREADS),build)
step-eco-top: step-top step-eco-slice
	$(call signoff_step,$(MAKE) -C eco top THREADS=$(THREADS),build)
step-signoff-slice: step-slice
	$(call signoff_step,$(MAKE) signoff-slice)
step-signoff-top: step-top step-signoff-slice
	$(call signoff_step,$(MAKE) signoff-top)
step-signoff-slice-eco: step-eco-slice
	$(call signoff_step,$(MAKE) signoff-slice-eco)
step-signoff-top-eco: step-eco-top step-signoff-slice-eco
	$(call signoff_step,$(MAKE) signoff-top-eco)
step-eco-count: step-signoff-slice-eco step-signoff-top-eco
	$(call signoff_step,$(MAKE) eco-count)
step-scan-check: step-top
	$(call signoff_step,$(MAKE) scan-check)
step-x-check:
	$(call signoff_step,$(MAKE) x-check)
step-latency:
	$(call signoff_step,$(MAKE) latency)
step-clock-check: step-top
	$(call signoff_step,$(MAKE) clock-check)
step-flat: step-signoff-slice step-signoff-top
	$(call signoff_step,$(MAKE) flat)
# flat and flat-eco share the self-test's folder
step-flat-eco: step-signoff-slice-eco step-signoff-top-eco step-flat
	$(call signoff_step,$(MAKE) flat-eco)
step-targets: step-signoff-slice step-signoff-top
	$(call signoff_step,$(MAKE) targets)
step-targets-eco: step-signoff-slice-eco step-signoff-top-eco
	$(call signoff_step,$(MAKE) targets-eco)
step-headroom: step-top
	$(call signoff_step,$(MAKE) headroom)

# the 888.9 ps ECO of both levels, from their routed base databases
eco:
	$(MAKE) -C eco all THREADS=$(THREADS)

signoff-slice:
	signoff run signoff/amq_slice.toml -j $(JOBS)

signoff-top:
	signoff run signoff/amq.toml -j $(JOBS)

signoff-slice-eco:
	signoff run signoff/amq_slice_eco.toml -j $(JOBS)

signoff-top-eco:
	signoff run signoff/amq_eco.toml -j $(JOBS)

# cells that each ECO round changed, against 4% of the level's instances
eco-count:
	tests/eco_count/run build/signoff/amq_slice_eco/report.json
	tests/eco_count/run build/signoff/amq_eco/report.json

flat-eco:
	CLK_PERIOD=888.9 FLAT_OUT=build/flat_eco SLICE_NETLIST=build/signoff/amq_slice_eco/layout/final.v \
	  TOP_NETLIST=build/signoff/amq_eco/layout/final.v SLICE_SPEF_DIR=build/signoff/amq_slice_eco/parasitics \
	  TOP_SPEF_DIR=build/signoff/amq_eco/parasitics tests/flat/run

targets-eco:
	SLICE_DB=build/eco/build/amq_slice/6_final.odb TOP_DB=build/eco/build/amq/6_final.odb \
	  SLICE_REPORT=build/signoff/amq_slice_eco/report.json TOP_REPORT=build/signoff/amq_eco/report.json \
	  TARGETS_OUT=build/targets_eco tests/targets/run

# both levels' clock trees; the top's check runs when the slice's fails
clock-check:
	$(MAKE) -k -C flow check-clock-amq_slice check-clock-amq

# setup of both routed levels at the ECO's period (a report, not a check)
headroom:
	$(MAKE) -C flow headroom-amq_slice headroom-amq

clean:
	rm -rf build/*
