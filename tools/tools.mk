TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

TOOL_THREADS ?= 4

# synthesis
SYNTH_EXE ?= gatesyn
SYNTH = $(SYNTH_EXE) $(abspath $(TOOLS_DIR)/synth.tcl)

# place and route
PNR_EXE ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow
# the place-and-route tool's own settings for the top, in a hook of its own
PNR_TOP_SETTINGS = $(abspath $(TOOLS_DIR)/hooks/top_settings.tcl)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS)

# equivalence
EQUIV = $(abspath $(TOOLS_DIR)/eqcheck/equiv.sh)
