# ispm: instruction scratchpad, prefetchers and loop buffers of one cluster

.DEFAULT_GOAL := help
SHELL := /bin/bash
export TMPDIR := /tmp

include tools/tools.mk
include tools/sim.mk
include model/model.mk
include flow/partition/partition.mk
include flow/top/top.mk
include tests/tests.mk
include scripts/checks.mk
include flow/handoff.mk

SIGNOFF_THREADS ?= 4
SIGNOFF_OUT = build/signoff

.PHONY: help test ci function-partition function-top signoff signoff-partition signoff-top own-checks handoff

help:
	@echo "make test       continuous integration (what .ci/run calls)"
	@echo "make sim        every bench run in the simulator, two-state (sim-four-state: four-state)"
	@echo "make model      protocol models, outside CI"
	@echo "make signoff    every level from a clean checkout to GDS, sign-off and the own checks"
	@echo "make handoff    the hand-off views under build/handoff"

test: ci

# function on the sources. The top's mutants and coverage are drawn over
# every module, the partition's included, so the partition runs them only in
# its whole sign-off.
function-partition:
	signoff run signoff/ispm_partition.toml -j $(SIGNOFF_THREADS) --only lock,design,bench \
	  --out $(SIGNOFF_OUT)/ci/ispm_partition

function-top:
	signoff run signoff/ispm_top.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/ci/ispm_top

# The top is synthesized against the partition's views, which come from the
# routed partition, so CI takes the partition to GDS and the top to placement.
# Every step runs, and one that needs a failed step fails with it.
CI_STEPS = function-partition function-top partition-place partition-equiv partition-early \
  partition-abstract top-early check-floorplan check-floorplan-bad reset-check reset-check-bad

ci:
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) $$step; then passed=$$((passed + 1)); \
	  else echo "FAILED: $$step"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Every level to GDS, the whole sign-off of each, then the own checks. The
# partition's sign-off runs beside the top's layout, and the top's after
# both, because its levels check reads the partition's verdict. A failing
# step does not stop the others; the target fails at the end.
signoff-partition:
	signoff run signoff/ispm_partition.toml -j $(SIGNOFF_THREADS) --record --out $(SIGNOFF_OUT)/ispm_partition

signoff-top:
	signoff run signoff/ispm_top.toml -j $(SIGNOFF_THREADS) --record --out $(SIGNOFF_OUT)/ispm_top

OWN_CHECKS = scan-shift scan-shift-bad reset-check reset-check-routed reset-check-bad \
  flat-timing flat-timing-bad budgets budgets-bad measure check-floorplan check-floorplan-bad

own-checks:
	status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check || { echo "FAILED: $$check"; status=1; }; \
	done; \
	exit $$status

signoff:
	$(MAKE) partition-final partition-abstract partition-equiv
	status=0; \
	$(MAKE) signoff-partition > build/signoff_partition.log 2>&1 & partition=$$!; \
	$(MAKE) top-final || { echo "FAILED: top-final"; status=1; }; \
	wait $$partition || { echo "FAILED: signoff-partition"; status=1; }; \
	tail -n 1 build/signoff_partition.log; \
	$(MAKE) signoff-top || { echo "FAILED: signoff-top"; status=1; }; \
	$(MAKE) own-checks || status=1; \
	exit $$status
