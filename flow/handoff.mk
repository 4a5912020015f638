HANDOFF_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))handoff)
PROJECT_ROOT := $(abspath $(HANDOFF_FLOW)/../..)

include $(PROJECT_ROOT)/tools/tools.mk

# Source databases and the targets that build them. An ECO points these at
# its own databases, views, merged GDS and sign-off run.
HANDOFF_PARTITION_RESULTS ?= $(PROJECT_ROOT)/build/flow/partition/results/asap7/ispm_partition/base
HANDOFF_TOP_RESULTS ?= $(PROJECT_ROOT)/build/flow/top/results/asap7/ispm_top/base
HANDOFF_TOP_GDS ?= $(HANDOFF_TOP_RESULTS)/6_final.gds
HANDOFF_PARTITION_VIEWS ?= $(PROJECT_ROOT)/build/flow/partition/views
HANDOFF_SIGNOFF_TOP ?= $(PROJECT_ROOT)/build/signoff/ispm_top
HANDOFF_SOURCES ?= partition-abstract top-final
HANDOFF_RECORDS ?=

HANDOFF ?= $(PROJECT_ROOT)/build/handoff
HANDOFF_WORK ?= $(PROJECT_ROOT)/build/handoff_work
HANDOFF_CORNERS = WC TC BC
HANDOFF_MODES = func shift

# Kit corner of each flow corner, and its libraries as the own checks read
# them (timing_libs of scripts/checks.mk)
handoff_kit = $(if $(filter WC,$(1)),SS,$(if $(filter TC,$(1)),TT,FF))
handoff_libs = $(call timing_libs,$(1),$(call handoff_kit,$(1)))

# The platform has one set of extraction rules, so every corner takes the
# same file unless it is given its own here.
HANDOFF_RCX_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_RCX_RULES_WC ?= $(HANDOFF_RCX_RULES)
HANDOFF_RCX_RULES_TC ?= $(HANDOFF_RCX_RULES)
HANDOFF_RCX_RULES_BC ?= $(HANDOFF_RCX_RULES)

handoff_results = $(if $(filter ispm_top,$(1)),$(HANDOFF_TOP_RESULTS),$(HANDOFF_PARTITION_RESULTS))
handoff_partition_lib = $(HANDOFF_PARTITION_VIEWS)/ispm_partition_$(1).lib
handoff_session = $(PNR_EXE) -threads $(TOOL_THREADS) -no_init -exit

HANDOFF_INPUTS = $(foreach level,ispm_partition ispm_top,$(addprefix $(call handoff_results,$(level))/,6_final.odb 6_final.v)) \
  $(HANDOFF_TOP_GDS) $(HANDOFF_PARTITION_VIEWS)/ispm_partition.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_partition_lib,$(corner)))

.PHONY: handoff handoff-inputs handoff-spef handoff-sdc handoff-top-views handoff-compare handoff-budgets

# The databases are only read here, and never rebuilt through the flow's own
# rules, so that a checkout newer than them leaves them alone.
handoff-inputs:
	for file in $(HANDOFF_INPUTS); do \
	  test -s $$file || { echo "$$file is missing"; exit 1; }; \
	done

# parasitics of each level at each corner
HANDOFF_SPEF_DIR = $(HANDOFF_WORK)/spef

handoff-spef: handoff-inputs
	rm -rf $(HANDOFF_SPEF_DIR)
	mkdir -p $(HANDOFF_SPEF_DIR)
	$(foreach level,ispm_partition ispm_top,$(foreach corner,$(HANDOFF_CORNERS), \
	  HANDOFF_ODB=$(call handoff_results,$(level))/6_final.odb HANDOFF_CORNER=$(corner) \
	    HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES_$(corner)) HANDOFF_SPEF=$(HANDOFF_SPEF_DIR)/$(level)_$(corner).spef \
	    $(handoff_session) $(HANDOFF_FLOW)/extract.tcl > $(HANDOFF_SPEF_DIR)/$(level)_$(corner).log 2>&1 && \
	  test -s $(HANDOFF_SPEF_DIR)/$(level)_$(corner).spef &&)) true

# Constraints of each level and mode, with every corner loaded and the
# budgets' reference register named, so that they need no sign-off script.
# Driving cells name no library, so each corner takes its own.
HANDOFF_SDC_DIR = $(HANDOFF_WORK)/sdc

handoff-sdc: handoff-spef
	rm -rf $(HANDOFF_SDC_DIR)
	mkdir -p $(HANDOFF_SDC_DIR)
	$(foreach level,ispm_partition ispm_top,$(foreach mode,$(HANDOFF_MODES), \
	  SIGNOFF_MODE=$(mode) HANDOFF_ODB=$(call handoff_results,$(level))/6_final.odb \
	    HANDOFF_SDC=$(PROJECT_ROOT)/constraints/$(level).sdc HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	    $(foreach corner,$(HANDOFF_CORNERS), \
	      HANDOFF_SPEF_$(corner)=$(HANDOFF_SPEF_DIR)/$(level)_$(corner).spef \
	      HANDOFF_LIBS_$(corner)="$(call handoff_libs,$(corner)) $(if $(filter ispm_top,$(level)),$(call handoff_partition_lib,$(corner)))") \
	    HANDOFF_OUT=$(HANDOFF_SDC_DIR)/$(level)_$(mode).sdc \
	    $(handoff_session) $(HANDOFF_FLOW)/mode_sdc.tcl > $(HANDOFF_SDC_DIR)/$(level)_$(mode).log 2>&1 && \
	  test -s $(HANDOFF_SDC_DIR)/$(level)_$(mode).sdc &&)) true

# The block's abstract and timing models, one corner a session, from
# constraints without driving cells and with the partitions' views of the
# same corner.
HANDOFF_VIEWS = $(HANDOFF_WORK)/views

handoff-top-views: handoff-spef
	rm -rf $(HANDOFF_VIEWS)
	mkdir -p $(HANDOFF_VIEWS)
	grep -v set_driving_cell $(PROJECT_ROOT)/constraints/ispm_top.sdc > $(HANDOFF_VIEWS)/ispm_top.abstract.sdc
	$(foreach corner,$(HANDOFF_CORNERS), \
	  HANDOFF_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb HANDOFF_CORNER=$(corner) \
	    HANDOFF_LIBS="$(call handoff_libs,$(corner)) $(call handoff_partition_lib,$(corner))" \
	    HANDOFF_SPEF=$(HANDOFF_SPEF_DIR)/ispm_top_$(corner).spef HANDOFF_SDC=$(HANDOFF_VIEWS)/ispm_top.abstract.sdc \
	    HANDOFF_VIEWS=$(HANDOFF_VIEWS) \
	    $(handoff_session) $(PROJECT_ROOT)/flow/top/abstract.tcl > $(HANDOFF_VIEWS)/abstract_$(corner).log 2>&1 &&) true
	for view in ispm_top.lef $(foreach corner,$(HANDOFF_CORNERS),ispm_top_$(corner).lib); do \
	  test -s $(HANDOFF_VIEWS)/$$view || { echo "$$view is missing"; exit 1; }; \
	done

# The block's timing model against the top's sign-off at a few ports, in
# functional mode at each corner. OpenROAD serves here, as it does in
# sign-off: the place-and-route tool's timer, given sign-off's parasitics
# and constraints, was seen 5 to 19 ps off sign-off's slack at the fill port.
HANDOFF_COMPARE = $(HANDOFF_WORK)/compare
HANDOFF_COMPARE_PORTS ?= fetch0_redirect_valid fetch0_bundle_ready fetch4_redirect_valid \
  fetch0_bundle_valid fetch4_bundle_valid fill_tvalid fill_tuser fill_tready
HANDOFF_DRIVER = BUFx2_ASAP7_75t_R
HANDOFF_LOAD = 4
HANDOFF_DERATE = 0.05
HANDOFF_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

handoff-compare: handoff-top-views
	rm -rf $(HANDOFF_COMPARE)
	mkdir -p $(HANDOFF_COMPARE)
	$(foreach corner,$(HANDOFF_CORNERS), \
	  HANDOFF_LEFS="$(HANDOFF_LEFS) $(HANDOFF_PARTITION_VIEWS)/ispm_partition.lef" \
	    HANDOFF_LIBS="$(call handoff_libs,$(corner)) $(call handoff_partition_lib,$(corner))" \
	    HANDOFF_NETLIST=$(HANDOFF_TOP_RESULTS)/6_final.v \
	    HANDOFF_SPEF=$(HANDOFF_SIGNOFF_TOP)/parasitics/$(call handoff_kit,$(corner)).spef \
	    HANDOFF_SDC=$(HANDOFF_SIGNOFF_TOP)/timing/func/$(call handoff_kit,$(corner))/effective.sdc \
	    HANDOFF_PORTS="$(HANDOFF_COMPARE_PORTS)" HANDOFF_OUT=$(HANDOFF_COMPARE)/signoff_$(corner).txt \
	    openroad -threads $(TOOL_THREADS) -no_init -exit $(HANDOFF_FLOW)/signoff_ports.tcl \
	    > $(HANDOFF_COMPARE)/signoff_$(corner).log 2>&1 && \
	  HANDOFF_LEFS="$(firstword $(HANDOFF_LEFS)) $(HANDOFF_VIEWS)/ispm_top.lef" \
	    HANDOFF_LIBS="$(call handoff_libs,$(corner))" HANDOFF_MODEL=$(HANDOFF_VIEWS)/ispm_top_$(corner).lib \
	    HANDOFF_FRAME=$(HANDOFF_COMPARE)/signoff_$(corner).txt HANDOFF_DRIVER=$(HANDOFF_DRIVER) HANDOFF_LOAD=$(HANDOFF_LOAD) HANDOFF_DERATE=$(HANDOFF_DERATE) \
	    HANDOFF_WORK=$(HANDOFF_COMPARE) HANDOFF_CORNER=$(corner) HANDOFF_OUT=$(HANDOFF_COMPARE)/ports_$(corner).txt \
	    openroad -threads $(TOOL_THREADS) -no_init -exit $(HANDOFF_FLOW)/model_ports.tcl \
	    > $(HANDOFF_COMPARE)/model_$(corner).log 2>&1 &&) true
	{ printf "corner\tport\tdirection\tcheck\tsign-off slack (ps)\tmodel slack (ps)\tmodel - sign-off (ps)\n"; \
	  cat $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_COMPARE)/ports_$(corner).txt); } > $(HANDOFF_COMPARE)/ports.txt
	cat $(HANDOFF_COMPARE)/ports.txt

# the partition's budgets against the top's shares, measured on these databases
handoff-budgets: handoff-inputs
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) budgets CHECKS_BUILD=$(HANDOFF_WORK)/checks CHECKS_THREADS=$(TOOL_THREADS) \
	  PARTITION_RESULTS=$(HANDOFF_PARTITION_RESULTS) TOP_RESULTS=$(HANDOFF_TOP_RESULTS) \
	  PARTITION_VIEWS=$(HANDOFF_PARTITION_VIEWS)

# Views of both levels under one folder. The block's GDS holds the eight
# partitions' layouts; the SRAM macros stand in it as the platform's empty
# cells.
handoff: $(HANDOFF_SOURCES)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-sdc handoff-compare handoff-budgets
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_TOP_GDS) $(HANDOFF)/ispm_top.gds
	cp $(HANDOFF_VIEWS)/ispm_top.lef $(HANDOFF_VIEWS)/ispm_top_*.lib $(HANDOFF)/
	cp $(HANDOFF_PARTITION_VIEWS)/ispm_partition.lef $(foreach corner,WC TC BC,$(HANDOFF_PARTITION_VIEWS)/ispm_partition_$(corner).lib) $(HANDOFF)/
	cp $(HANDOFF_TOP_RESULTS)/6_final.v $(HANDOFF)/ispm_top.v
	cp $(HANDOFF_PARTITION_RESULTS)/6_final.v $(HANDOFF)/ispm_partition.v
	cp $(HANDOFF_SPEF_DIR)/*.spef $(HANDOFF_SDC_DIR)/*.sdc $(HANDOFF)/
	cp $(HANDOFF_WORK)/checks/budgets.txt $(HANDOFF)/ispm_partition_budgets.txt
	cp $(HANDOFF_COMPARE)/ports.txt $(HANDOFF)/ispm_top_ports.txt
	$(if $(HANDOFF_RECORDS),cp $(addprefix $(PROJECT_ROOT)/,$(HANDOFF_RECORDS)) $(HANDOFF)/)
	ls -l $(HANDOFF)
