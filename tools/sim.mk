SIM_BUILD ?= build/sim
SIM_THREADS ?= 2
SIM_PERIOD_NS ?= 1.176
SIM_SEED ?= 1

SIM_RTL = $(wildcard rtl/common/*.sv rtl/partition/*.sv rtl/top/*.sv)
SIM_FILES = $(filter %_pkg.sv,$(SIM_RTL)) $(filter-out %_pkg.sv,$(SIM_RTL)) \
            $(wildcard tb/models/*.sv) tb/ispm_ref_model.sv tb/ispm_tb.sv

# run names are test or test.seed
SIM_RUNS = workload loop latency conflict fill reset range ready redirect lbdisable random.1 random.2

sim_test = $(word 1,$(subst ., ,$(1)))
sim_seed = $(word 2,$(subst ., ,$(1)))
sim_args = +test=$(call sim_test,$(1))$(if $(call sim_seed,$(1)), +seed=$(call sim_seed,$(1))) +period_ns=$(SIM_PERIOD_NS)

# a run passes on BENCH PASS as its last line, not counting the closing
# lines that verilator starts with a dash
sim_judge = grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' || { tail -n 20 $(1); exit 1; }

# simulator, two-state
$(SIM_BUILD)/verilator/Vispm_tb: $(SIM_FILES)
	@mkdir -p $(@D)
	verilator --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps -Wno-fatal \
	  --top-module ispm_tb -Mdir $(@D) -o Vispm_tb $(SIM_FILES) > $(@D)/build.log 2>&1 \
	  || { tail -n 40 $(@D)/build.log; exit 1; }

$(SIM_BUILD)/verilator/%.log: $(SIM_BUILD)/verilator/Vispm_tb
	$< $(call sim_args,$*) > $@ 2>&1; $(call sim_judge,$@)

# simulator, four-state
$(SIM_BUILD)/poppy/files.f: $(SIM_FILES)
	@mkdir -p $(@D)
	printf '%s\n' $(SIM_FILES) > $@

$(SIM_BUILD)/poppy/%.log: $(SIM_BUILD)/poppy/files.f
	poppy sim -f $< --top ispm_tb --timescale 1ns/1ps --threads 1 --build-threads $(SIM_THREADS) \
	  --cache $(SIM_BUILD)/poppy/cache --seed $(SIM_SEED) $(call sim_args,$*) > $@ 2>&1; $(call sim_judge,$@)

.PHONY: sim sim-four-state
sim: $(addprefix $(SIM_BUILD)/verilator/,$(addsuffix .log,$(SIM_RUNS)))
sim-four-state: $(addprefix $(SIM_BUILD)/poppy/,$(addsuffix .log,$(SIM_RUNS)))
