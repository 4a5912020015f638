PARTITION_FLOW := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(PARTITION_FLOW)/../..)

include $(PROJECT_ROOT)/tools/tools.mk

PARTITION_BUILD = $(PROJECT_ROOT)/build/flow/partition
PARTITION_RESULTS = $(PARTITION_BUILD)/results/asap7/ispm_partition/base
PARTITION_REPORTS = $(PARTITION_BUILD)/reports/asap7/ispm_partition/base
PARTITION_SDC = $(PROJECT_ROOT)/constraints/ispm_partition.sdc
PARTITION_RTL = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(PROJECT_ROOT)/rtl/partition/*.sv))
PARTITION_NETLIST = $(PARTITION_BUILD)/synth/ispm_partition.v

# synthesis maps to the slow corner's LVT and RVT cells and leaves SLVT to
# timing repair in layout, to keep it well under a quarter of the cells
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
PARTITION_SYNTH_LIBS = \
  $(foreach vt,LVT RVT,$(sort $(wildcard $(foreach kind,AO INVBUF OA SEQ SIMPLE,$(ASAP7_LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*.lib*)))) \
  $(ASAP7_LIB_DIR)/fakeram_256x128.lib
PARTITION_SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFL* DFFASRHQN* DHL* DLL*

# LB_DEPTH=N on the command line overrides the loop-buffer depth of the RTL
PARTITION_PARAMS = $(if $(LB_DEPTH),LB_DEPTH=$(LB_DEPTH))

# the flow reads the netlist that synthesis copies into its results, and -o
# keeps it from building that netlist again with its own synthesis
PARTITION_ORFS = $(ORFS) DESIGN_CONFIG=$(abspath $(PARTITION_FLOW)/config.mk) \
  WORK_HOME=$(PARTITION_BUILD) \
  -o $(PARTITION_RESULTS)/1_2_yosys.v -o $(PARTITION_RESULTS)/1_2_yosys.sdc

.PHONY: partition-synth partition-floorplan partition-place partition-early partition-equiv
.PHONY: partition-cts partition-route partition-final partition-abstract

partition-synth: $(PARTITION_RESULTS)/1_2_yosys.v

$(PARTITION_RESULTS)/1_2_yosys.v: $(PARTITION_RTL) $(PARTITION_SDC) $(TOOLS_DIR)/synth.tcl
	mkdir -p $(PARTITION_BUILD)/synth $(PARTITION_RESULTS)
	cd $(PARTITION_BUILD)/synth && \
	  SYNTH_TOP=ispm_partition SYNTH_OUT=$(PARTITION_BUILD)/synth \
	  SYNTH_FILES="$(PARTITION_RTL)" SYNTH_SDC=$(PARTITION_SDC) \
	  SYNTH_LIBS="$(PARTITION_SYNTH_LIBS)" SYNTH_DONT_USE="$(PARTITION_SYNTH_DONT_USE)" \
	  SYNTH_PARAMS="$(PARTITION_PARAMS)" SYNTH_THREADS=$(TOOL_THREADS) \
	  $(SYNTH) > $(PARTITION_BUILD)/synth/synth.log 2>&1 || (tail -20 $(PARTITION_BUILD)/synth/synth.log; exit 1)
	grep -h -e 'FLOW-040' -e 'PROOF-001' $(PARTITION_BUILD)/synth/synth.log
	rm -rf $(PARTITION_RESULTS)/[1-6]_* $(PARTITION_BUILD)/logs $(PARTITION_BUILD)/reports $(PARTITION_BUILD)/objects
	cp $(PARTITION_SDC) $(PARTITION_RESULTS)/1_2_yosys.sdc
	cp $(PARTITION_NETLIST) $@

# a change of the netlist or of a script redoes every stage after it, since
# the flow's own make does not follow its scripts
partition-floorplan: $(PARTITION_RESULTS)/2_floorplan.odb

$(PARTITION_RESULTS)/2_floorplan.odb: $(PARTITION_RESULTS)/1_2_yosys.v $(PARTITION_FLOW)/config.mk \
    $(addprefix $(PARTITION_FLOW)/,outline.tcl floorplan.tcl pins.tcl scan_swap.tcl macros.tcl eco_room.tcl pdn.tcl)
	rm -f $(PARTITION_RESULTS)/[2-6]_*
	$(PARTITION_ORFS) floorplan

# global placement, its repair and detailed placement, then the reports at
# the slow corner and the DEF for the early sign-off run
partition-place: $(PARTITION_RESULTS)/3_place.def

$(PARTITION_RESULTS)/3_place.def: $(PARTITION_RESULTS)/2_floorplan.odb \
    $(addprefix $(PARTITION_FLOW)/,scan_chains.tcl report_place.tcl)
	rm -f $(PARTITION_RESULTS)/[3-6]_*
	$(PARTITION_ORFS) place
	for stage in 3_3_place_gp 3_place; do \
	  $(PARTITION_ORFS) run RUN_SCRIPT=$(abspath $(PARTITION_FLOW)/report_place.tcl) \
	    PLACE_STAGE=$$stage RUN_LOG_NAME_STEM=report_$$stage || exit 1; \
	done
	test -s $@

partition-early: partition-place
	cd $(PROJECT_ROOT) && signoff run signoff/ispm_partition.toml -j $(TOOL_THREADS) \
	  --early $(PARTITION_RESULTS)/3_place.def --out build/signoff/ispm_partition.early

# the placed netlist may hold SLVT cells from repair
PARTITION_EQUIV_LIBS = \
  $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(foreach kind,AO INVBUF OA SEQ SIMPLE,$(ASAP7_LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*.lib*)))) \
  $(ASAP7_LIB_DIR)/fakeram_256x128.lib

partition-equiv: partition-place
	$(EQUIV) ispm_partition $(PARTITION_BUILD)/equiv $(PARTITION_RESULTS)/3_place.equiv.v \
	  $(PARTITION_BUILD)/synth/stages "$(PARTITION_EQUIV_LIBS)" "$(PARTITION_PARAMS)" $(PARTITION_RTL)

# clock tree, with timing repair in the hook once the tree is built
partition-cts: $(PARTITION_RESULTS)/4_cts.odb

$(PARTITION_RESULTS)/4_cts.odb: $(PARTITION_RESULTS)/3_place.def \
    $(addprefix $(PARTITION_FLOW)/,clock_prepare.tcl clock_finish.tcl report_clock.tcl)
	rm -f $(PARTITION_RESULTS)/[4-6]_*
	$(PARTITION_ORFS) cts

# global route with repair, detailed route, antennas and filler cells
partition-route: $(PARTITION_RESULTS)/5_route.odb

$(PARTITION_RESULTS)/5_route.odb: $(PARTITION_RESULTS)/4_cts.odb
	rm -f $(PARTITION_RESULTS)/[5-6]_*
	$(PARTITION_ORFS) route

# final database, DEF, netlist, parasitics and GDS
partition-final: $(PARTITION_RESULTS)/6_final.gds

$(PARTITION_RESULTS)/6_final.gds: $(PARTITION_RESULTS)/5_route.odb
	rm -f $(PARTITION_RESULTS)/6_*
	$(PARTITION_ORFS) finish
	test -s $(PARTITION_RESULTS)/6_final.def

# views for the top, one session for each corner, and the budget views that
# the top is synthesized and laid out against: the slow and fast views with
# each port's arcs moved by the partition's slack there (scripts/budget_view.py).
# Every output keeps its early clock-to-output, so that the top holds the
# outputs as the partition really drives them, and make budgets holds the top
# to the -min promise of each. Moved, the fetch outputs took the top from
# about 1,100 hold buffers to 2,200 and more (R21), and the crossbar and
# credit outputs cost the request stations about 190 hold buffers that sign-off
# does not need (R29, trial E9).
PARTITION_VIEWS = $(PARTITION_BUILD)/views
BUDGET_VIEW_OPTIONS = --hold-guard 0 --keep-early 'fetch_*' --keep-early 'rsp_out_*' --keep-early 'req_out_*' \
  --keep-early fill_credit_return

partition-abstract: partition-final
	grep -v set_driving_cell $(PARTITION_SDC) > $(PARTITION_BUILD)/abstract.sdc
	mkdir -p $(PARTITION_VIEWS)
	rm -f $(PARTITION_VIEWS)/*
	for corner in WC TC BC; do \
	  $(PARTITION_ORFS) run RUN_SCRIPT=$(abspath $(PARTITION_FLOW)/abstract.tcl) \
	    CORNERS=$$corner ABSTRACT_STAGE=6_final ABSTRACT_SDC=$(PARTITION_BUILD)/abstract.sdc \
	    VIEWS_DIR=$(PARTITION_VIEWS) RUN_LOG_NAME_STEM=abstract_$$corner \
	    PORT_SLACKS=$(PARTITION_VIEWS)/ispm_partition_$$corner.slacks PORT_SLACKS_SDC=$(PARTITION_BUILD)/abstract.sdc || exit 1; \
	done
	for corner in WC BC; do \
	  python3 -B $(PROJECT_ROOT)/scripts/budget_view.py --lib $(PARTITION_VIEWS)/ispm_partition_$$corner.lib \
	    --slacks $(PARTITION_VIEWS)/ispm_partition_$$corner.slacks $(BUDGET_VIEW_OPTIONS) \
	    --out $(PARTITION_VIEWS)/ispm_partition_$$corner.budget.lib || exit 1; \
	done
	cp $(PARTITION_RESULTS)/6_final.gds $(PARTITION_VIEWS)/ispm_partition.gds
	for view in ispm_partition.lef ispm_partition.gds ispm_partition_WC.lib ispm_partition_TC.lib ispm_partition_BC.lib \
	    ispm_partition_WC.budget.lib ispm_partition_BC.budget.lib; do \
	  test -s $(PARTITION_VIEWS)/$$view || exit 1; \
	done
