TESTS_DIR := $(abspath $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(TESTS_DIR)/..)

include $(PROJECT_ROOT)/tools/tools.mk
include $(PROJECT_ROOT)/tools/checks.mk

CHECKS_BUILD = $(PROJECT_ROOT)/build/checks
PARTITION_RESULTS ?= $(PROJECT_ROOT)/build/flow/partition/results/asap7/ispm_partition/base
TOP_RESULTS ?= $(PROJECT_ROOT)/build/flow/top/results/asap7/ispm_top/base

CELL_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
MACRO_MODEL = $(PROJECT_ROOT)/tb/models/fakeram_256x128.sv
TB_MODELS = $(sort $(wildcard $(PROJECT_ROOT)/tb/models/*.sv))
CHECK_RTL = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/partition/*.sv)) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
CHECK_TOP_RTL = $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))

.PHONY: scan-shift scan-shift-partition scan-shift-top scan-shift-bad
.PHONY: reset-check reset-check-rtl reset-check-netlist reset-check-routed reset-check-bad

# netlists
# The kit models only its RVT cells. LVT and SLVT cells have the same
# function and pins, so the simulation copies name the RVT cells instead.
CHECK_NETLISTS = $(CHECKS_BUILD)/netlists
rvt_copy = mkdir -p $(@D) && sed -E 's/^( *[A-Za-z0-9_]+_ASAP7_75t_)(L|SL) /\1R /' $(1) > $@

$(CHECK_NETLISTS)/partition_synth.v: $(PARTITION_RESULTS)/1_2_yosys.v
	$(call rvt_copy,$<)

$(CHECK_NETLISTS)/partition_routed.v: $(PARTITION_RESULTS)/6_final.v
	$(call rvt_copy,$<)

$(CHECK_NETLISTS)/top_routed.v: $(TOP_RESULTS)/6_final.v
	$(call rvt_copy,$<)

# scan chains traced in the routed netlists
SCAN_BUILD = $(CHECKS_BUILD)/scan
SCAN_TRACE = python3 $(TESTS_DIR)/scan/trace_chains.py $(addprefix --models ,$(CELL_MODELS) $(MACRO_MODEL))

$(SCAN_BUILD)/partition/chains.txt: $(CHECK_NETLISTS)/partition_routed.v $(TESTS_DIR)/scan/trace_chains.py
	mkdir -p $(@D)
	$(SCAN_TRACE) --top ispm_partition --chains 2 --netlist $< --out $@ --flops $(@D)/flops.txt \
	  > $(@D)/trace.log 2>&1 || { cat $(@D)/trace.log; exit 1; }
	cat $(@D)/trace.log

$(SCAN_BUILD)/top/chains.txt: $(CHECK_NETLISTS)/partition_routed.v $(CHECK_NETLISTS)/top_routed.v $(TESTS_DIR)/scan/trace_chains.py
	mkdir -p $(@D)
	$(SCAN_TRACE) --top ispm_top --chains 16 --netlist $(CHECK_NETLISTS)/partition_routed.v --netlist $(CHECK_NETLISTS)/top_routed.v \
	  --out $@ --flops $(@D)/flops.txt > $(@D)/trace.log 2>&1 || { cat $(@D)/trace.log; exit 1; }
	cat $(@D)/trace.log

SCAN_CHECKER = $(TESTS_DIR)/scan/ispm_scan_checker.sv

$(SCAN_BUILD)/partition/files.f: $(CHECK_NETLISTS)/partition_routed.v $(SCAN_CHECKER) $(TESTS_DIR)/scan/ispm_scan_partition_tb.sv
	mkdir -p $(@D)
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODEL) $^ > $@

$(SCAN_BUILD)/top/files.f: $(CHECK_NETLISTS)/partition_routed.v $(CHECK_NETLISTS)/top_routed.v $(SCAN_CHECKER) \
    $(TESTS_DIR)/scan/ispm_scan_top_tb.sv
	mkdir -p $(@D)
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODEL) $^ > $@

# scan shift through every chain
scan-shift: scan-shift-partition scan-shift-top

scan-shift-partition: $(SCAN_BUILD)/partition/files.f $(SCAN_BUILD)/partition/chains.txt
	$(call check_sim,$<,ispm_scan_partition_tb,$(SCAN_BUILD)/partition,+chains=$(SCAN_BUILD)/partition/chains.txt) \
	  || { tail -n 30 $(SCAN_BUILD)/partition/sim.log; exit 1; }
	grep -e '^chain' -e '^SCAN SHIFT PASS' $(SCAN_BUILD)/partition/sim.log
	grep -qx 'SCAN SHIFT PASS' $(SCAN_BUILD)/partition/sim.log

scan-shift-top: $(SCAN_BUILD)/top/files.f $(SCAN_BUILD)/top/chains.txt
	$(call check_sim,$<,ispm_scan_top_tb,$(SCAN_BUILD)/top,+chains=$(SCAN_BUILD)/top/chains.txt) \
	  || { tail -n 30 $(SCAN_BUILD)/top/sim.log; exit 1; }
	grep -e '^chain' -e '^SCAN SHIFT PASS' $(SCAN_BUILD)/top/sim.log
	grep -qx 'SCAN SHIFT PASS' $(SCAN_BUILD)/top/sim.log

# Both checks must fail on a broken partition: one flop of chain 0 with its
# scan enable tied low fails the shift, and chain 1 cut at one flop fails the
# trace.
SCAN_BAD = $(SCAN_BUILD)/bad

scan-shift-bad: $(SCAN_BUILD)/partition/chains.txt
	rm -rf $(SCAN_BAD)
	mkdir -p $(SCAN_BAD)/enable $(SCAN_BAD)/cut
	python3 $(TESTS_DIR)/scan/tie_scan_pin.py --netlist $(CHECK_NETLISTS)/partition_routed.v \
	  --flops $(SCAN_BUILD)/partition/flops.txt --chain 0 --position 1000 --pin SE \
	  --out $(SCAN_BAD)/enable/ispm_partition.v
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODEL) $(SCAN_BAD)/enable/ispm_partition.v $(SCAN_CHECKER) \
	  $(TESTS_DIR)/scan/ispm_scan_partition_tb.sv > $(SCAN_BAD)/enable/files.f
	! $(call check_sim,$(SCAN_BAD)/enable/files.f,ispm_scan_partition_tb,$(SCAN_BAD)/enable,+chains=$(SCAN_BUILD)/partition/chains.txt)
	grep -x 'SCAN SHIFT FAIL 1 of 2 chains' $(SCAN_BAD)/enable/sim.log
	grep -E '^chain  0: .* [1-9][0-9]* mismatches$$' $(SCAN_BAD)/enable/sim.log
	python3 $(TESTS_DIR)/scan/tie_scan_pin.py --netlist $(CHECK_NETLISTS)/partition_routed.v \
	  --flops $(SCAN_BUILD)/partition/flops.txt --chain 1 --position 1000 --pin SI \
	  --out $(SCAN_BAD)/cut/ispm_partition.v
	! $(SCAN_TRACE) --top ispm_partition --chains 2 --netlist $(SCAN_BAD)/cut/ispm_partition.v \
	  --out $(SCAN_BAD)/cut/chains.txt > $(SCAN_BAD)/cut/trace.log 2>&1
	grep -x "error: chain 1 is tied to 1'b0" $(SCAN_BAD)/cut/trace.log
	test ! -e $(SCAN_BAD)/cut/chains.txt

# four-state reset of the top from an unknown start
RESET_BUILD = $(CHECKS_BUILD)/reset
RESET_TB = $(TESTS_DIR)/reset/ispm_reset_tb.sv

reset-check: reset-check-rtl reset-check-netlist

$(RESET_BUILD)/rtl/files.f: $(CHECK_RTL) $(TB_MODELS) $(RESET_TB)
	mkdir -p $(@D)
	printf '%s\n' $^ > $@

$(RESET_BUILD)/netlist/files.f: $(CHECK_NETLISTS)/partition_synth.v $(CHECK_TOP_RTL) $(RESET_TB)
	mkdir -p $(@D)
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODEL) $^ > $@

$(RESET_BUILD)/routed/files.f: $(CHECK_NETLISTS)/partition_routed.v $(CHECK_NETLISTS)/top_routed.v $(RESET_TB)
	mkdir -p $(@D)
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODEL) $^ > $@

reset_check = $(call check_sim,$(RESET_BUILD)/$(1)/files.f,ispm_reset_tb,$(RESET_BUILD)/$(1)) \
  || { tail -n 30 $(RESET_BUILD)/$(1)/sim.log; exit 1; }; \
  grep -x 'RESET CHECK PASS.*' $(RESET_BUILD)/$(1)/sim.log

reset-check-rtl: $(RESET_BUILD)/rtl/files.f
	$(call reset_check,rtl)

# the top's RTL with the synthesized partition in all eight places
reset-check-netlist: $(RESET_BUILD)/netlist/files.f
	$(call reset_check,netlist)

# both routed netlists, so it runs after the layout of both levels
reset-check-routed: $(RESET_BUILD)/routed/files.f
	$(call reset_check,routed)

# The RTL copy keeps the fill buffer's head entry out of reset, which leaves
# fill_credit_return of every partition unknown.
RESET_BAD = $(RESET_BUILD)/bad

reset-check-bad: $(CHECK_RTL) $(TB_MODELS) $(RESET_TB)
	rm -rf $(RESET_BAD)
	mkdir -p $(RESET_BAD)/rtl
	cp $(CHECK_RTL) $(RESET_BAD)/rtl/
	sed -i "s/head_valid <= 1'b0;/head_valid <= head_valid;/" $(RESET_BAD)/rtl/ispm_fill_buffer.sv
	! cmp -s $(PROJECT_ROOT)/rtl/partition/ispm_fill_buffer.sv $(RESET_BAD)/rtl/ispm_fill_buffer.sv
	printf '%s\n' $(addprefix $(RESET_BAD)/rtl/,$(notdir $(CHECK_RTL))) $(TB_MODELS) $(RESET_TB) > $(RESET_BAD)/files.f
	! $(call check_sim,$(RESET_BAD)/files.f,ispm_reset_tb,$(RESET_BAD))
	grep -m 1 -E '^RESET UNKNOWN cycle [0-9]+: partition fill_credit_return' $(RESET_BAD)/sim.log
	grep -E '^RESET CHECK FAIL' $(RESET_BAD)/sim.log
