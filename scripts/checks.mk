CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(CHECKS_DIR)/..)

include $(PROJECT_ROOT)/tools/tools.mk

CHECKS_BUILD = $(PROJECT_ROOT)/build/checks
MEASURE_RUN_SUFFIX ?=
PARTITION_RESULTS ?= $(PROJECT_ROOT)/build/flow/partition/results/asap7/ispm_partition/base
TOP_RESULTS ?= $(PROJECT_ROOT)/build/flow/top/results/asap7/ispm_top/base
PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/flow/partition/views
CHECKS_THREADS = 4

# Liberty of one corner, WC at SS and BC at FF. The platform's own release of
# each library is named, because a later SIMPLE_RVT_FF lies beside it.
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
kit_corner = $(if $(filter BC,$(1)),FF,SS)
timing_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_$(2)_nldm_211120.lib.gz INVBUF_$(vt)_$(2)_nldm_220122.lib.gz OA_$(vt)_$(2)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(2)_nldm_220123.lib SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz)) \
  $(ASAP7_LIB_DIR)/fakeram_256x128.lib

# A level read as its netlist holds SRAMs, which take the derates of the
# partition's constraints (scripts/read_levels.tcl).
sram_derates = TIMING_SRAM_SDC=$(PROJECT_ROOT)/constraints/ispm_partition.sdc

# the top with all eight partitions as their routed netlists
flat_levels = $(sram_derates) TIMING_NETLISTS="$(PARTITION_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.v" TIMING_TOP=ispm_top \
  TIMING_SPEF=$(TOP_RESULTS)/6_final.spef TIMING_BLOCK=ispm_partition TIMING_BLOCK_SPEF=$(PARTITION_RESULTS)/6_final.spef \
  TIMING_SDC=$(PROJECT_ROOT)/constraints/ispm_top.sdc

partition_level = $(sram_derates) TIMING_NETLISTS=$(PARTITION_RESULTS)/6_final.v TIMING_TOP=ispm_partition \
  TIMING_SPEF=$(PARTITION_RESULTS)/6_final.spef TIMING_SDC=$(PROJECT_ROOT)/constraints/ispm_partition.sdc

# one session: mode, corner, level, script, log, further variables
timing_session = SIGNOFF_MODE=$(1) TIMING_CORNER=$(2) TIMING_LIBS="$(call timing_libs,$(2),$(call kit_corner,$(2)))" \
  $(3) $(6) $(PNR_EXE) -threads $(CHECKS_THREADS) -no_init -exit $(CHECKS_DIR)/$(4) > $(5) 2>&1

FLAT_OUT = $(CHECKS_BUILD)/flat
FLAT_INPUTS = $(PARTITION_RESULTS)/6_final.v $(PARTITION_RESULTS)/6_final.spef \
  $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef

.PHONY: flat-timing flat-timing-bad measure

# every mode at both corners; a failing session leaves the others to run
flat-timing: $(FLAT_INPUTS)
	rm -rf $(FLAT_OUT)
	mkdir -p $(FLAT_OUT)
	status=0; \
	$(foreach mode,func shift,$(foreach corner,WC BC, \
	  $(call timing_session,$(mode),$(corner),$(flat_levels),flat_timing.tcl,$(FLAT_OUT)/$(mode)_$(corner).log, \
	    FLAT_OUT=$(FLAT_OUT)/$(mode)_$(corner)) || status=1; \
	  cat $(FLAT_OUT)/$(mode)_$(corner)/summary.txt >> $(FLAT_OUT)/summary.txt 2>/dev/null || \
	    { echo "flat timing $(mode) $(corner): no summary, see $(FLAT_OUT)/$(mode)_$(corner).log" >> $(FLAT_OUT)/summary.txt; status=1; }; \
	  echo >> $(FLAT_OUT)/summary.txt;)) \
	cat $(FLAT_OUT)/summary.txt; \
	exit $$status

# At 900 ps the worst functional path must be reported as a setup failure.
FLAT_BAD_OUT = $(CHECKS_BUILD)/flat_bad

flat-timing-bad: $(FLAT_INPUTS)
	rm -rf $(FLAT_BAD_OUT)
	mkdir -p $(FLAT_BAD_OUT)
	! $(call timing_session,func,WC,$(flat_levels),flat_timing.tcl,$(FLAT_BAD_OUT)/session.log, \
	  FLAT_OUT=$(FLAT_BAD_OUT) FLAT_PERIOD=900)
	grep "^FAIL setup WNS" $(FLAT_BAD_OUT)/summary.txt

# clock arrivals at the port registers of each level, the floorplans as DEF,
# then the table
MEASURE_OUT = $(CHECKS_BUILD)/measure
ASAP7_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
MEASURE_LEFS = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(sort $(wildcard $(ASAP7_LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef)) \
  $(ASAP7_LEF_DIR)/fakeram_256x128.lef $(PARTITION_VIEWS)/ispm_partition.lef
MEASURE_INPUTS = $(FLAT_INPUTS) $(PARTITION_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.def \
  $(PARTITION_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.odb $(PARTITION_VIEWS)/ispm_partition.lef

measure: $(MEASURE_INPUTS)
	rm -rf $(MEASURE_OUT)
	mkdir -p $(MEASURE_OUT)
	LAYOUT_ODB=$(PARTITION_RESULTS)/2_floorplan.odb LAYOUT_DEF=$(MEASURE_OUT)/partition_floorplan.def \
	  $(PNR_EXE) -threads $(CHECKS_THREADS) -no_init -exit $(PROJECT_ROOT)/flow/top/write_def.tcl \
	  > $(MEASURE_OUT)/partition_floorplan.log 2>&1
	LAYOUT_ODB=$(TOP_RESULTS)/2_floorplan.odb LAYOUT_DEF=$(MEASURE_OUT)/top_floorplan.def \
	  $(PNR_EXE) -threads $(CHECKS_THREADS) -no_init -exit $(PROJECT_ROOT)/flow/top/write_def.tcl \
	  > $(MEASURE_OUT)/top_floorplan.log 2>&1
	$(foreach corner,WC BC, \
	  $(call timing_session,func,$(corner),$(partition_level),port_clocks.tcl,$(MEASURE_OUT)/clocks_partition_$(corner).log, \
	    CLOCKS_OUT=$(MEASURE_OUT)/clocks_partition_$(corner).txt) && \
	  $(call timing_session,func,$(corner),$(flat_levels),port_clocks.tcl,$(MEASURE_OUT)/clocks_top_$(corner).log, \
	    CLOCKS_OUT=$(MEASURE_OUT)/clocks_top_$(corner).txt) &&) true
	python3 -B $(CHECKS_DIR)/measure.py $(addprefix --lef ,$(MEASURE_LEFS)) \
	  --partition-def $(PARTITION_RESULTS)/6_final.def --partition-floorplan-def $(MEASURE_OUT)/partition_floorplan.def \
	  --partition-config $(PROJECT_ROOT)/flow/partition/config.mk \
	  --top-def $(TOP_RESULTS)/6_final.def --top-floorplan-def $(MEASURE_OUT)/top_floorplan.def \
	  --top-config $(PROJECT_ROOT)/flow/top/config.mk \
	  $(addprefix --clocks ,$(foreach level,partition top,$(foreach corner,WC BC,$(MEASURE_OUT)/clocks_$(level)_$(corner).txt))) \
	  --signoff $(PROJECT_ROOT)/build/signoff --run-suffix "$(MEASURE_RUN_SUFFIX)" --out $(CHECKS_BUILD)/measure.txt

# layout pictures for the README, drawn by OpenROAD from the routed DEFs
IMAGE_PARTITION_DEF = build/flow/partition/results/asap7/ispm_partition/base/6_final.def
IMAGE_TOP_DEF = build/flow/top/results/asap7/ispm_top/base/6_final.def
IMAGE_FAKERAM_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

.PHONY: pictures
pictures:
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(IMAGE_PARTITION_DEF) IMAGE_LEFS="$(IMAGE_FAKERAM_LEF)" \
	  IMAGE_WIDTH=450 IMAGE_PNG=doc/images/ispm_partition.png \
	  openroad -no_init -exit scripts/layout_image.tcl > build/checks/pictures_partition.log 2>&1
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(IMAGE_TOP_DEF) \
	  IMAGE_LEFS="$(IMAGE_FAKERAM_LEF) build/flow/partition/views/ispm_partition.lef" \
	  IMAGE_WIDTH=700 IMAGE_PNG=doc/images/ispm_top.png \
	  openroad -no_init -exit scripts/layout_image.tcl > build/checks/pictures_top.log 2>&1

# Each level's hold buffers by the endpoint that they delay, after the tree
# and at global route: a report for the run records, not a check. It fails on
# a buffer that it cannot group.
HOLD_GROUPS_OUT = $(CHECKS_BUILD)/hold_groups
hold_groups_session = HOLD_TREE_DB=$(1)/4_1_cts.odb HOLD_NAMES_OUT=$(HOLD_GROUPS_OUT)/$(2)_tree.txt \
	  $(PNR_EXE) -threads $(CHECKS_THREADS) -no_init -exit $(CHECKS_DIR)/hold_buffer_groups.tcl \
	  > $(HOLD_GROUPS_OUT)/$(2)_tree.log 2>&1 || { tail -n 20 $(HOLD_GROUPS_OUT)/$(2)_tree.log; exit 1; }; \
	HOLD_TREE_NAMES=$(HOLD_GROUPS_OUT)/$(2)_tree.txt HOLD_FINAL_DB=$(1)/6_final.odb \
	  HOLD_GROUPS_OUT=$(HOLD_GROUPS_OUT)/$(2).txt \
	  $(PNR_EXE) -threads $(CHECKS_THREADS) -no_init -exit $(CHECKS_DIR)/hold_buffer_groups.tcl \
	  > $(HOLD_GROUPS_OUT)/$(2).log 2>&1 || { tail -n 20 $(HOLD_GROUPS_OUT)/$(2).log; exit 1; }; \
	sed -n '/^group /,$$p' $(HOLD_GROUPS_OUT)/$(2).log

.PHONY: hold-groups
hold-groups: $(PARTITION_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb
	mkdir -p $(HOLD_GROUPS_OUT)
	$(call hold_groups_session,$(PARTITION_RESULTS),ispm_partition)
	$(call hold_groups_session,$(TOP_RESULTS),ispm_top)

# How many of each level's hold buffers the sign-off hold checks need, in
# both modes at FF, the top with the partition's real view: an estimate from
# each buffer's worst path (scripts/hold_need.tcl), with no slack in hand and
# with the 10 ps that the layout keeps. The top's buffers are read once more
# in flat timing, whose budgets count from the mean clock arrival over both
# levels.
HOLD_NEED_OUT = $(CHECKS_BUILD)/hold_need
hold_need_session = SIGNOFF_MODE=func TIMING_CORNER=BC HOLD_NEED_MARGIN=$(3) \
  HOLD_GROUPS_FILE=$(HOLD_GROUPS_OUT)/$(1).txt HOLD_NEED_OUT=$(HOLD_NEED_OUT)/$(4)_$(3).txt $(2) \
  $(PNR_EXE) -threads $(CHECKS_THREADS) -no_init -exit $(CHECKS_DIR)/hold_need.tcl > $(HOLD_NEED_OUT)/$(4)_$(3).log 2>&1 \
  || { tail -n 20 $(HOLD_NEED_OUT)/$(4)_$(3).log; exit 1; }; echo $(4):; cat $(HOLD_NEED_OUT)/$(4)_$(3).txt

.PHONY: hold-need
hold-need: hold-groups
	mkdir -p $(HOLD_NEED_OUT)
	$(foreach margin,0 10, \
	  $(call hold_need_session,ispm_partition,TIMING_LIBS="$(call timing_libs,BC,FF)" $(partition_level),$(margin),partition) && \
	  $(call hold_need_session,ispm_top,TIMING_LIBS="$(call timing_libs,BC,FF) $(PARTITION_VIEWS)/ispm_partition_BC.lib" $(top_with_views),$(margin),top) && \
	  $(call hold_need_session,ispm_top,TIMING_LIBS="$(call timing_libs,BC,FF)" $(flat_levels),$(margin),top_flat) &&) true

# The top's share of each crossing at the partition's pins, against the
# budgets in the partition's constraints, at both corners. The partition's
# own session gives its mean insertion delay first, and the early arrival at
# the register from which its constraints count the budgets, from which the
# early shares count.
BUDGETS_OUT = $(CHECKS_BUILD)/budgets
top_with_views = TIMING_NETLISTS=$(TOP_RESULTS)/6_final.v TIMING_TOP=ispm_top TIMING_SPEF=$(TOP_RESULTS)/6_final.spef \
  TIMING_SDC=$(PROJECT_ROOT)/constraints/ispm_top.sdc

.PHONY: budgets budgets-bad

budgets: $(FLAT_INPUTS) $(PARTITION_VIEWS)/ispm_partition_WC.lib $(PARTITION_VIEWS)/ispm_partition_BC.lib
	rm -rf $(BUDGETS_OUT)
	mkdir -p $(BUDGETS_OUT)
	$(foreach corner,WC BC, \
	  $(call timing_session,func,$(corner),$(partition_level),port_clocks.tcl,$(BUDGETS_OUT)/clocks_partition_$(corner).log, \
	    CLOCKS_OUT=$(BUDGETS_OUT)/clocks_partition_$(corner).txt) && \
	  SIGNOFF_MODE=func TIMING_CORNER=$(corner) \
	    TIMING_LIBS="$(call timing_libs,$(corner),$(call kit_corner,$(corner))) $(PARTITION_VIEWS)/ispm_partition_$(corner).lib" \
	    $(top_with_views) BUDGET_INSERTION="$$(sed -n 's/^mean_all //p' $(BUDGETS_OUT)/clocks_partition_$(corner).txt)" \
	    BUDGET_INSERTION_EARLY="$$(sed -n 's/^reference_early //p' $(BUDGETS_OUT)/clocks_partition_$(corner).txt)" \
	    BUDGET_OUT=$(BUDGETS_OUT)/shares_$(corner).txt \
	    $(PNR_EXE) -threads $(CHECKS_THREADS) -no_init -exit $(CHECKS_DIR)/crossbar_budgets.tcl \
	    > $(BUDGETS_OUT)/shares_$(corner).log 2>&1 &&) true
	python3 -B $(CHECKS_DIR)/budgets.py --sdc $(PROJECT_ROOT)/constraints/ispm_partition.sdc \
	  --shares $(BUDGETS_OUT)/shares_WC.txt --shares $(BUDGETS_OUT)/shares_BC.txt --out $(CHECKS_BUILD)/budgets.txt

# A request crossbar budget of 100 ps, far under the top's share, must fail.
budgets-bad:
	test -s $(BUDGETS_OUT)/shares_WC.txt && test -s $(BUDGETS_OUT)/shares_BC.txt
	sed 's/^set share_max_req_out .*/set share_max_req_out 100/' $(PROJECT_ROOT)/constraints/ispm_partition.sdc \
	  > $(BUDGETS_OUT)/bad.sdc
	! python3 -B $(CHECKS_DIR)/budgets.py --sdc $(BUDGETS_OUT)/bad.sdc \
	  --shares $(BUDGETS_OUT)/shares_WC.txt --shares $(BUDGETS_OUT)/shares_BC.txt --out $(BUDGETS_OUT)/bad.txt
	grep -q "^req_out .*fail: late share over the budget" $(BUDGETS_OUT)/bad.txt
	grep -q "^FAIL budgets" $(BUDGETS_OUT)/bad.txt

# The budget view must refuse a slack table that lacks an edge of a port
# whose arcs it moves, here the rising setup slack of fetch_bundle_valid.
.PHONY: budget-view-bad
budget-view-bad:
	test -s $(PARTITION_VIEWS)/ispm_partition_WC.slacks && test -s $(PARTITION_VIEWS)/ispm_partition_WC.lib
	mkdir -p $(CHECKS_BUILD)/budget_view
	sed 's/^fetch_bundle_valid [^ ]*/fetch_bundle_valid -/' $(PARTITION_VIEWS)/ispm_partition_WC.slacks \
	  > $(CHECKS_BUILD)/budget_view/bad.slacks
	! python3 -B $(CHECKS_DIR)/budget_view.py --lib $(PARTITION_VIEWS)/ispm_partition_WC.lib \
	  --slacks $(CHECKS_BUILD)/budget_view/bad.slacks --out $(CHECKS_BUILD)/budget_view/bad.lib \
	  2> $(CHECKS_BUILD)/budget_view/bad.log
	grep -q "fetch_bundle_valid: no max slack for the rise edge" $(CHECKS_BUILD)/budget_view/bad.log
	test ! -e $(CHECKS_BUILD)/budget_view/bad.lib
