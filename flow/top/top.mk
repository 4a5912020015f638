TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)

include $(PROJECT_ROOT)/tools/tools.mk

TOP_BUILD = $(PROJECT_ROOT)/build/flow/top
TOP_RESULTS = $(TOP_BUILD)/results/asap7/ispm_top/base
TOP_SDC = $(PROJECT_ROOT)/constraints/ispm_top.sdc
TOP_RTL = $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
TOP_NETLIST = $(TOP_BUILD)/synth/ispm_top.v

PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/flow/partition/views
# The top is always built from the frozen partition's views. The checks of
# the ECO database set PARTITION_VIEWS to the ECO partition's, which have no
# budget view, and must not send make to rebuild the top from them.
TOP_PARTITION_VIEWS := $(PROJECT_ROOT)/build/flow/partition/views
PARTITION_LEF = $(TOP_PARTITION_VIEWS)/ispm_partition.lef
PARTITION_LIB_WC = $(TOP_PARTITION_VIEWS)/ispm_partition_WC.budget.lib

# Synthesis maps to the slow corner's LVT and RVT cells. The partition is a
# cell of its slow budget view, as in layout.
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_SYNTH_LIBS = \
  $(foreach vt,LVT RVT,$(sort $(wildcard $(foreach kind,AO INVBUF OA SEQ SIMPLE,$(ASAP7_LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*.lib*)))) \
  $(PARTITION_LIB_WC)
TOP_SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFL* DFFASRHQN* DHL* DLL*

# The flow reads the netlist that synthesis copies into its results, and -o
# keeps it from rebuilding that netlist with its own synthesis.
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(abspath $(TOP_FLOW_DIR)/config.mk) \
  WORK_HOME=$(TOP_BUILD) PARTITION_VIEWS=$(TOP_PARTITION_VIEWS) TOOL_SETTINGS_TCL=$(PNR_TOP_SETTINGS) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-synth top-floorplan top-place top-early top-cts top-route top-final

top-synth: $(TOP_RESULTS)/1_2_yosys.v

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_RTL) $(TOP_SDC) $(TOOLS_DIR)/synth.tcl $(PARTITION_LIB_WC)
	mkdir -p $(TOP_BUILD)/synth $(TOP_RESULTS)
	cd $(TOP_BUILD)/synth && \
	  SYNTH_TOP=ispm_top SYNTH_OUT=$(TOP_BUILD)/synth \
	  SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_LIBS="$(TOP_SYNTH_LIBS)" SYNTH_DONT_USE="$(TOP_SYNTH_DONT_USE)" SYNTH_THREADS=$(TOOL_THREADS) \
	  $(SYNTH) > $(TOP_BUILD)/synth/synth.log 2>&1 || (tail -20 $(TOP_BUILD)/synth/synth.log; exit 1)
	grep -h -e 'FLOW-040' -e 'PROOF-001' $(TOP_BUILD)/synth/synth.log
	rm -rf $(TOP_RESULTS)/[1-6]_* $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	cp $(TOP_NETLIST) $@

# A change of the netlist, the partition's views or a script redoes every
# stage after it, since the flow's own make does not follow its scripts.
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_2_yosys.v $(PARTITION_LEF) $(TOP_FLOW_DIR)/config.mk \
    $(addprefix $(TOP_FLOW_DIR)/,outline.tcl partitions.tcl pins.tcl pdn.tcl) \
    $(PROJECT_ROOT)/flow/partition/scan_swap.tcl $(PNR_TOP_SETTINGS)
	rm -f $(TOP_RESULTS)/[2-6]_*
	$(TOP_ORFS) floorplan

# global placement with the stations fenced, the scan segments, repair and
# detailed placement; the placed timing lands in reports/, the DEF beside
# the database
top-place: $(TOP_RESULTS)/3_place.def

$(TOP_RESULTS)/3_place.def: $(TOP_RESULTS)/2_floorplan.odb \
    $(addprefix $(TOP_FLOW_DIR)/,stations.tcl scan_chains.tcl repair_timing.tcl placed_timing.tcl)
	rm -f $(TOP_RESULTS)/[3-6]_*
	$(TOP_ORFS) place
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW_DIR)/write_def.tcl) RUN_LOG_NAME_STEM=3_write_def \
	  LAYOUT_ODB=$(TOP_RESULTS)/3_place.odb LAYOUT_DEF=$@ > /dev/null
	test -s $@

# clock tree from the west clk pin, then timing repair in the hook
top-cts: $(TOP_RESULTS)/4_cts.odb

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.def \
    $(addprefix $(TOP_FLOW_DIR)/,clock_prepare.tcl clock_finish.tcl report_clock.tcl)
	rm -f $(TOP_RESULTS)/[4-6]_*
	$(TOP_ORFS) cts

# global route with repair, detailed route, antennas and filler cells
top-route: $(TOP_RESULTS)/5_route.odb

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_FLOW_DIR)/route_prepare.tcl
	rm -f $(TOP_RESULTS)/[5-6]_*
	$(TOP_ORFS) route

# final database, DEF, netlist, parasitics, and the GDS with the partition's
# layout merged in
top-final: $(TOP_RESULTS)/6_final.gds

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb $(TOP_PARTITION_VIEWS)/ispm_partition.gds
	rm -f $(TOP_RESULTS)/6_*
	$(TOP_ORFS) finish
	test -s $(TOP_RESULTS)/6_final.def

top-early: top-place
	signoff run signoff/ispm_top.toml -j $(TOOL_THREADS) --early $(TOP_RESULTS)/3_place.def \
	  --out build/signoff/ispm_top.early

# floorplan and scan targets of both levels, on the placed layouts
ASAP7_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
FLOORPLAN_LEFS = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(sort $(wildcard $(ASAP7_LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef)) \
  $(ASAP7_LEF_DIR)/fakeram_256x128.lef $(PARTITION_LEF)
PARTITION_PLACED = $(PROJECT_ROOT)/build/flow/partition/results/asap7/ispm_partition/base

.PHONY: check-floorplan check-floorplan-bad

check-floorplan:
	rm -f $(TOP_BUILD)/partition_floorplan.def
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath $(TOP_FLOW_DIR)/write_def.tcl) RUN_LOG_NAME_STEM=partition_floorplan_def \
	  LAYOUT_ODB=$(PARTITION_PLACED)/2_floorplan.odb LAYOUT_DEF=$(TOP_BUILD)/partition_floorplan.def > /dev/null
	python3 $(PROJECT_ROOT)/scripts/check_floorplan.py $(addprefix --lef ,$(FLOORPLAN_LEFS)) \
	  --partition-def $(PARTITION_PLACED)/3_place.def \
	  --partition-floorplan-def $(TOP_BUILD)/partition_floorplan.def \
	  --partition-config $(PROJECT_ROOT)/flow/partition/config.mk \
	  --top-def $(TOP_RESULTS)/3_place.def --top-config $(TOP_FLOW_DIR)/config.mk

# A fetch pin on the spine edge must be reported.
check-floorplan-bad:
	mkdir -p $(TOP_BUILD)
	! python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --only partition_pins \
	  --partition-def $(PROJECT_ROOT)/tests/cases/floorplan_pin_side.def > $(TOP_BUILD)/check_floorplan_bad.log 2>&1
	grep "partition pin fetch_bundle_valid is on the south edge" $(TOP_BUILD)/check_floorplan_bad.log
