ECO_FLOW := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(ECO_FLOW)/../..)

# included after the partition's and the top's makefiles, whose settings it
# takes, so that the ECO is built exactly as the frozen partition was
include $(PROJECT_ROOT)/tools/tools.mk

ECO_PATCH = $(PROJECT_ROOT)/eco/ispm_eco.patch
ECO_SOURCE = $(PROJECT_ROOT)/build/eco_src
ECO_SOURCE_DIRS = rtl tb tests doc
ECO_SOURCE_STAMP = $(ECO_SOURCE)/.patched

.PHONY: eco-source eco-synth eco-partition eco-equiv eco-abstract eco-top
.PHONY: own-checks-eco eco-measure eco-check-floorplan

# patched copy of the sources
eco-source: $(ECO_SOURCE_STAMP)

$(ECO_SOURCE_STAMP): $(ECO_PATCH) $(addprefix $(PROJECT_ROOT)/,$(shell cd $(PROJECT_ROOT) && git ls-files $(ECO_SOURCE_DIRS)))
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cd $(PROJECT_ROOT) && cp -r --parents $(ECO_SOURCE_DIRS) $(ECO_SOURCE)/
	patch -p1 --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(ECO_SOURCE) < $(ECO_PATCH)
	touch $@

ECO_RTL = $(patsubst $(PROJECT_ROOT)/%,$(ECO_SOURCE)/%,$(PARTITION_RTL))

# synthesis of the patched partition, with the frozen flow's libraries,
# cells and register policy
ECO_BUILD = $(PROJECT_ROOT)/build/flow/partition_eco
ECO_SYNTH = $(ECO_BUILD)/synth
ECO_NETLIST = $(ECO_SYNTH)/ispm_partition.v

eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_SOURCE_STAMP) $(PARTITION_SDC) $(TOOLS_DIR)/synth.tcl
	rm -rf $(ECO_SYNTH)
	mkdir -p $(ECO_SYNTH)
	cd $(ECO_SYNTH) && \
	  SYNTH_TOP=ispm_partition SYNTH_OUT=$(ECO_SYNTH) \
	  SYNTH_FILES="$(ECO_RTL)" SYNTH_SDC=$(PARTITION_SDC) \
	  SYNTH_LIBS="$(PARTITION_SYNTH_LIBS)" SYNTH_DONT_USE="$(PARTITION_SYNTH_DONT_USE)" \
	  SYNTH_PARAMS="$(PARTITION_PARAMS)" SYNTH_THREADS=$(TOOL_THREADS) \
	  $(SYNTH) > $(ECO_SYNTH)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH)/synth.log; exit 1)
	grep -h -e 'FLOW-040' -e 'PROOF-001' $(ECO_SYNTH)/synth.log
	test -s $@

# The ECO on a copy of the signed-off database, then the flow's own final
# stage: fill, final database, DEF, netlist, parasitics and GDS. -o keeps the
# flow from building the ECO's routed database again from earlier stages.
# The floorplan, which the ECO keeps, and the patched netlist join the
# results, so that the own checks read the ECO's folder as a partition's.
# The floorplan must be the newer of the two, or a check that names it
# makes the frozen flow's floorplan rule run on the ECO's folder.
ECO_RESULTS = $(ECO_BUILD)/results/asap7/ispm_partition/base
ECO_REPORTS = $(ECO_BUILD)/reports/asap7/ispm_partition/base
ECO_ORFS = $(ORFS) DESIGN_CONFIG=$(abspath $(PARTITION_FLOW)/config.mk) WORK_HOME=$(ECO_BUILD) \
  -o $(ECO_RESULTS)/1_2_yosys.v -o $(ECO_RESULTS)/1_2_yosys.sdc \
  -o $(ECO_RESULTS)/5_route.odb -o $(ECO_RESULTS)/5_route.sdc

eco-partition: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(PARTITION_RESULTS)/6_final.odb $(ECO_NETLIST) $(PARTITION_FLOW)/config.mk \
    $(addprefix $(ECO_FLOW)/,eco.tcl netlist_patch.tcl)
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_BUILD)/logs $(ECO_BUILD)/objects
	mkdir -p $(ECO_RESULTS)
	cp $(PARTITION_RESULTS)/6_final.odb $(ECO_RESULTS)/frozen.odb
	cp $(PARTITION_RESULTS)/6_final.sdc $(ECO_RESULTS)/frozen.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath $(ECO_FLOW)/eco.tcl) RUN_LOG_NAME_STEM=5_eco \
	  ECO_START=frozen ECO_NETLIST=$(ECO_NETLIST)
	$(ECO_ORFS) finish
	test -s $(ECO_RESULTS)/6_final.def
	cp $(ECO_NETLIST) $(ECO_RESULTS)/1_2_yosys.v
	cp $(PARTITION_RESULTS)/2_floorplan.odb $(ECO_RESULTS)/2_floorplan.odb
	touch $(ECO_RESULTS)/2_floorplan.odb

# equivalence of the ECO netlist with the patched RTL
eco-equiv: $(ECO_RESULTS)/6_final.gds
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath $(ECO_FLOW)/equiv_netlist.tcl) RUN_LOG_NAME_STEM=equiv_netlist > /dev/null
	$(EQUIV) ispm_partition $(ECO_BUILD)/equiv $(ECO_RESULTS)/6_final.equiv.v \
	  $(ECO_SYNTH)/stages "$(PARTITION_EQUIV_LIBS)" "$(PARTITION_PARAMS)" $(ECO_RTL)

# views for the top, one session for each corner; the LEF must equal the
# frozen partition's, since the top is not laid out again
ECO_VIEWS = $(ECO_BUILD)/views

eco-abstract: $(ECO_VIEWS)/ispm_partition.gds

$(ECO_VIEWS)/ispm_partition.gds: $(ECO_RESULTS)/6_final.gds $(PARTITION_VIEWS)/ispm_partition.lef \
    $(PARTITION_SDC) $(PARTITION_FLOW)/abstract.tcl
	grep -v set_driving_cell $(PARTITION_SDC) > $(ECO_BUILD)/abstract.sdc
	mkdir -p $(ECO_VIEWS)
	rm -f $(ECO_VIEWS)/*
	for corner in WC TC BC; do \
	  $(ECO_ORFS) run RUN_SCRIPT=$(abspath $(PARTITION_FLOW)/abstract.tcl) \
	    CORNERS=$$corner ABSTRACT_STAGE=6_final ABSTRACT_SDC=$(ECO_BUILD)/abstract.sdc \
	    VIEWS_DIR=$(ECO_VIEWS) RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done
	for view in ispm_partition.lef ispm_partition_WC.lib ispm_partition_TC.lib ispm_partition_BC.lib; do \
	  test -s $(ECO_VIEWS)/$$view || exit 1; \
	done
	diff $(PARTITION_VIEWS)/ispm_partition.lef $(ECO_VIEWS)/ispm_partition.lef
	cp $(ECO_RESULTS)/6_final.gds $@

# The top's database stays; its GDS is merged again with the ECO partition's
# by the flow's own merge step.
TOP_ECO_BUILD = $(PROJECT_ROOT)/build/flow/top_eco
TOP_ECO_RESULTS = $(TOP_ECO_BUILD)/results/asap7/ispm_top/base
TOP_ECO_LOGS = $(TOP_ECO_BUILD)/logs/asap7/ispm_top/base
TOP_ECO_ORFS = $(ORFS) DESIGN_CONFIG=$(abspath $(TOP_FLOW_DIR)/config.mk) \
  WORK_HOME=$(TOP_ECO_BUILD) PARTITION_VIEWS=$(abspath $(ECO_VIEWS)) TOOL_SETTINGS_TCL=$(PNR_TOP_SETTINGS)

eco-top: $(TOP_ECO_BUILD)/6_final.gds

$(TOP_ECO_BUILD)/6_final.gds: $(TOP_RESULTS)/6_final.def $(ECO_VIEWS)/ispm_partition.gds
	rm -rf $(TOP_ECO_BUILD)
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_LOGS)
	cp $(TOP_RESULTS)/6_final.def $(TOP_ECO_RESULTS)/6_final.def
	$(TOP_ECO_ORFS) do-gds
	cp $(TOP_ECO_RESULTS)/6_final.gds $@

ECO_CHECKS = $(PROJECT_ROOT)/build/checks_eco

# The own checks on the ECO database, the top's unchanged one around it. The
# checks of the checks themselves (the -bad targets) are not repeated.
ECO_CHECK_RTL = $(patsubst $(PROJECT_ROOT)/%,$(ECO_SOURCE)/%,$(CHECK_RTL))
ECO_CHECK_VARS = PARTITION_RESULTS=$(ECO_RESULTS) PARTITION_VIEWS=$(ECO_VIEWS) CHECKS_BUILD=$(ECO_CHECKS) \
  CHECK_RTL="$(ECO_CHECK_RTL)" MEASURE_RUN_SUFFIX=_eco
OWN_CHECKS_ECO = scan-shift reset-check reset-check-routed flat-timing budgets

own-checks-eco: eco-abstract
	status=0; \
	for check in $(OWN_CHECKS_ECO); do \
	  $(MAKE) $$check $(ECO_CHECK_VARS) || { echo "FAILED: $$check (ECO)"; status=1; }; \
	done; \
	$(MAKE) eco-check-floorplan || { echo "FAILED: check-floorplan (ECO)"; status=1; }; \
	exit $$status

# after both ECO sign-off runs, whose IR drop it reads
eco-measure: eco-abstract
	$(MAKE) measure $(ECO_CHECK_VARS)

# The ECO keeps the floorplan, so its routed cells are held to it.
eco-check-floorplan: eco-partition
	mkdir -p $(ECO_CHECKS)
	rm -f $(ECO_CHECKS)/partition_floorplan.def
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW_DIR)/write_def.tcl) RUN_LOG_NAME_STEM=eco_partition_floorplan_def \
	  LAYOUT_ODB=$(ECO_RESULTS)/2_floorplan.odb LAYOUT_DEF=$(ECO_CHECKS)/partition_floorplan.def > /dev/null
	python3 $(PROJECT_ROOT)/scripts/check_floorplan.py $(addprefix --lef ,$(FLOORPLAN_LEFS)) \
	  --partition-def $(ECO_RESULTS)/6_final.def \
	  --partition-floorplan-def $(ECO_CHECKS)/partition_floorplan.def \
	  --partition-config $(PROJECT_ROOT)/flow/partition/config.mk \
	  --top-def $(TOP_RESULTS)/3_place.def --top-config $(TOP_FLOW_DIR)/config.mk
