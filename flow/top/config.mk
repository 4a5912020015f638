TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)

export PLATFORM = asap7
export DESIGN_NAME = ispm_top
export NUM_CORES = 4

# netlist and constraints
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/ispm_top.v
export SDC_FILE = $(PROJECT_DIR)/constraints/ispm_top.sdc

# libraries: flops and clock buffers take the first threshold voltage
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* SDFL* DFFL*

# partition views: the layout reads the budget views, whose port arcs are
# moved by the partition's own slack, so that the top's share of each
# crossing keeps to the partition's port budgets (specification, section
# Port budgets). Sign-off and flat timing read the real views.
PARTITION_VIEWS ?= $(PROJECT_DIR)/build/flow/partition/views
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/ispm_partition.lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/ispm_partition_WC.budget.lib
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/ispm_partition_WC.budget.lib
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/ispm_partition_BC.budget.lib

# floorplan
# The spine carries about 1,370 horizontal wires on M4 and M6 at 70% use
# (54 um), and the top's cells take the rest of its 60 um.
export TOP_CHANNEL_WIDTH = 10
export TOP_SPINE_HEIGHT = 60
export TOP_MARGIN_X = 2
export TOP_MARGIN_Y = 3
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/partition/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/partitions.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/pins.tcl

# Rows stop 1 um above and below a partition, which leaves rows for the port
# buffers in the 3 um margins along the north and south edges, and 2 um beside
# it, which leaves 6 um of rows in each channel. The channel rows are the only
# ones that join the margins to the spine, and OpenROAD's check_placement,
# which sign-off runs, stops with a range error on rows that leave a band of
# the core's height empty.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1

# The stations are fenced into the rows along each partition's spine edge,
# where a placement halo around the partitions would leave them no room.
export MACRO_PLACE_HALO = 0 0

# power grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl

# routing layers; M8 and M9 carry the supplies alone
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement, with the scan segments stitched once the flops have places
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/stations.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_chains.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/repair_timing.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/placed_timing.tcl

# clock tree
# The tree builder balances each partition's clk pin by the insertion delay
# that the partition's view gives, so the pins are clocked about 250 ps ahead
# of the top's registers and the registers inside see the same edge as these.
# Timing repair waits for the hook, which reads the constraints again once the
# tree is built. The flow has dropped SDC_FILE by then.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_prepare.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/clock_finish.tcl
export TOP_SDC_FILE = $(SDC_FILE)
export CTS_ARGS = -repair_clock_nets -max_skew 30

# Hold is repaired after the tree with 10 ps in hand, which covers the move
# from the placement's wire estimate to the final wires. At global route the
# repair mends only the ends that miss by more than 30 ps. On the global
# routes the timer reads the clock tree's deeper branches 20 to 30% slower
# than the final wires (R34: a register ten levels down clocked at 385.3 ps
# at FF there and at 323.0 ps extracted), so the smaller misses there are the
# estimate's: with -0.1 ps the repair added 133 buffers at global route that
# no sign-off check needs (trial E14), and with -30 none, while flat timing
# and the top's sign-off slack passed (trial E15). With a margin of 0 or more
# it also pads every port and partition path that meets hold by less than
# about 50 ps (R13: about 2,570 of the 2,740 buffers it added there).
export TOP_CTS_HOLD_MARGIN = 10
export HOLD_SLACK_MARGIN = -30

# Hold repair spends setup slack down to this margin. With none, it stacked
# the fill port's hold buffers ahead of the input buffers, which the decode
# paths to the fence and tready registers share.
export SETUP_SLACK_MARGIN = 50

# global route, with the port budgets picked again on its wires
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_prepare.tcl

# Rows are filled after detailed routing. Decap cells carry M1 shapes of their
# own, so they are left out to keep clear of the wires. The platform adds its
# decap cells for every further threshold voltage, hence the override.
override export FILL_CELLS = $(foreach vt,L R,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# the partition's layout is merged into the final GDS
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/ispm_partition.gds
