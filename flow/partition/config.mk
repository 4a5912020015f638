PARTITION_DIR := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(PARTITION_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = ispm_partition
export NUM_CORES = 4

# netlist and constraints
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/ispm_partition.v
export SDC_FILE = $(PROJECT_DIR)/constraints/ispm_partition.sdc

# libraries: flops and clock buffers take the first threshold voltage
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 has no scan twin. The platform sets this list after the design's
# own, so it needs override here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* SDFL* DFFL*

# floorplan
export PARTITION_UTILIZATION = 54
# frozen with the RTL: 1848 sites make the core 99.792 um wide, 54.0% of it
# taken by the frozen netlist's scan cells and macros
export PARTITION_CORE_SITES = 1848
export PRE_FLOORPLAN_TCL = $(PARTITION_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(PARTITION_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PARTITION_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export POST_TAPCELL_TCL = $(PARTITION_DIR)/eco_room.tcl
export PDN_TCL = $(PARTITION_DIR)/pdn.tcl

# routing layers below the top's M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PARTITION_DIR)/scan_chains.tcl

# clock tree
# timing repair waits for the hook, which reads the constraints again once the
# tree is built. The flow has dropped SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PARTITION_DIR)/clock_prepare.tcl
export POST_CTS_TCL = $(PARTITION_DIR)/clock_finish.tcl
export PARTITION_SDC_FILE = $(SDC_FILE)

# the tree builder spends skew on timing unless it is bounded. 30 ps keeps the
# port registers well inside the 5% of the period allowed from the mean.
export CTS_ARGS = -repair_clock_nets -max_skew 30

# hold is repaired 10 ps clear, because flat timing across both levels reads
# it a few ps worse than the partition alone
export HOLD_SLACK_MARGIN = 10

# fill
# Rows are filled after detailed routing, so the decap cells, which carry M1
# shapes of their own, are left out to keep clear of the wires. The platform
# adds its own list for each further threshold voltage, hence the override.
override export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
