# ispm: instruction scratchpad, prefetchers and loop buffers of one cluster

.DEFAULT_GOAL := help
SHELL := /bin/bash
export TMPDIR := /tmp

include tools/tools.mk

# The hand-off is built from the ECO database: the partition after the ECO,
# the top's unchanged database with the ECO partition's GDS merged in.
HANDOFF_SOURCES = eco-abstract eco-top
HANDOFF_PARTITION_RESULTS = $(ECO_RESULTS)
HANDOFF_PARTITION_VIEWS = $(ECO_VIEWS)
HANDOFF_TOP_GDS = $(TOP_ECO_BUILD)/6_final.gds
HANDOFF_SIGNOFF_TOP = $(PROJECT_ROOT)/build/signoff/ispm_top_eco
HANDOFF_RECORDS = runs/r17-eco.rst
include tools/sim.mk
include model/model.mk
include flow/partition/partition.mk
include flow/top/top.mk
include tests/tests.mk
include scripts/checks.mk
include flow/handoff.mk
include flow/eco/eco.mk

SIGNOFF_THREADS ?= 4
SIGNOFF_OUT = build/signoff

.PHONY: help test ci function-partition function-top function-eco signoff signoff-partition signoff-top own-checks handoff
.PHONY: signoff-partition-eco signoff-top-eco release

help:
	@echo "make test       continuous integration (what .ci/run calls)"
	@echo "make sim        every bench run in the simulator, two-state (sim-four-state: four-state)"
	@echo "make model      protocol models, outside CI"
	@echo "make signoff    every level from a clean checkout to GDS, the ECO on it, sign-off and the own checks of both"
	@echo "make release    the release bars on the ECO database, after make signoff"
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

# the ECO's function on the patched copy, both levels' configurations
function-eco: eco-source
	signoff run signoff/ispm_partition_eco.toml -j $(SIGNOFF_THREADS) --only lock,design,bench \
	  --out $(SIGNOFF_OUT)/ci/ispm_partition_eco
	signoff run signoff/ispm_top_eco.toml -j $(SIGNOFF_THREADS) --only lock,design \
	  --out $(SIGNOFF_OUT)/ci/ispm_top_eco

# The top is synthesized against the partition's views, which come from the
# routed partition, so CI takes the partition to GDS and the top to placement.
# Every step runs, and one that needs a failed step fails with it. The ECO's
# function checks run beside the others, their output kept apart.
CI_STEPS = function-partition function-top partition-place partition-equiv partition-early \
  partition-abstract budget-view-bad top-early check-floorplan check-floorplan-bad reset-check reset-check-bad

ci:
	mkdir -p build
	passed=0; failed=0; \
	$(MAKE) function-eco > build/function_eco.log 2>&1 & eco=$$!; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) $$step; then passed=$$((passed + 1)); \
	  else echo "FAILED: $$step"; failed=$$((failed + 1)); fi; \
	done; \
	if wait $$eco; then passed=$$((passed + 1)); \
	else echo "FAILED: function-eco"; failed=$$((failed + 1)); fi; \
	cat build/function_eco.log; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Every level to GDS and the ECO on the partition's database, then the whole
# sign-off of each. The partitions' sign-off runs go beside the top's layout,
# and the top's after them, because its levels check reads the partition's
# verdict. The own checks run beside the top's sign-off, and the
# measurements, which read the IR drop of every run, at the end. A failing
# step does not stop the others; the target fails at the end.
signoff-partition:
	signoff run signoff/ispm_partition.toml -j $(SIGNOFF_THREADS) --record --out $(SIGNOFF_OUT)/ispm_partition

signoff-top:
	signoff run signoff/ispm_top.toml -j $(SIGNOFF_THREADS) --record --out $(SIGNOFF_OUT)/ispm_top

signoff-partition-eco:
	signoff run signoff/ispm_partition_eco.toml -j $(SIGNOFF_THREADS) --record --out $(SIGNOFF_OUT)/ispm_partition_eco

signoff-top-eco:
	signoff run signoff/ispm_top_eco.toml -j $(SIGNOFF_THREADS) --record --out $(SIGNOFF_OUT)/ispm_top_eco

# The ECO database is what is released. A release run compares its figures
# with those that the recording runs of make signoff wrote, so it follows
# them, each level in a run of its own.
release:
	signoff run signoff/ispm_partition_eco.toml -j $(SIGNOFF_THREADS) --release --out $(SIGNOFF_OUT)/release/ispm_partition_eco
	signoff run signoff/ispm_top_eco.toml -j $(SIGNOFF_THREADS) --release --out $(SIGNOFF_OUT)/release/ispm_top_eco

OWN_CHECKS = scan-shift scan-shift-bad reset-check reset-check-routed reset-check-bad \
  flat-timing flat-timing-bad budgets budgets-bad budget-view-bad check-floorplan check-floorplan-bad

own-checks:
	status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check || { echo "FAILED: $$check"; status=1; }; \
	done; \
	exit $$status

signoff:
	$(MAKE) partition-final partition-abstract partition-equiv
	$(MAKE) eco-partition eco-equiv eco-abstract
	status=0; \
	$(MAKE) signoff-partition > build/signoff_partition.log 2>&1 & partition=$$!; \
	$(MAKE) signoff-partition-eco > build/signoff_partition_eco.log 2>&1 & partition_eco=$$!; \
	$(MAKE) top-final eco-top || { echo "FAILED: top-final or eco-top"; status=1; }; \
	wait $$partition || { echo "FAILED: signoff-partition"; status=1; }; \
	wait $$partition_eco || { echo "FAILED: signoff-partition-eco"; status=1; }; \
	$(MAKE) signoff-top > build/signoff_top.log 2>&1 & top=$$!; \
	$(MAKE) signoff-top-eco > build/signoff_top_eco.log 2>&1 & top_eco=$$!; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) own-checks-eco || status=1; \
	wait $$top || { echo "FAILED: signoff-top"; status=1; }; \
	wait $$top_eco || { echo "FAILED: signoff-top-eco"; status=1; }; \
	$(MAKE) measure || { echo "FAILED: measure"; status=1; }; \
	$(MAKE) eco-measure || { echo "FAILED: measure (ECO)"; status=1; }; \
	for log in partition partition_eco top top_eco; do tail -n 1 build/signoff_$$log.log; done; \
	exit $$status

