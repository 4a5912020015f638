CHECK_THREADS ?= 2

# $(call check_sim,FILE_LIST,TOP,RUN_DIR[,PLUSARGS])
# Four-state from an unknown start. Timing paths and checks of the cell
# models are off, so the netlists run at zero delay.
check_sim = poppy sim -f $(1) --top $(2) --timescale 1ns/1ps -nospecify \
  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --cache $(3)/cache --seed 1 \
  $(4) > $(3)/sim.log 2>&1
