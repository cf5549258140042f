# The testbench runs of tb/bench.mk in Poppy, the four-state simulator.
# make -f tools/sim.mk sim             every run, with a summary
# make -f tools/sim.mk sim-resets      one run

SIM_DIR     ?= build/sim
SIM_THREADS ?= 2

include tb/bench.mk

# the power-up runs start the design from a random two-state value
simargs.powerup-both := --two-state=random:3 --two-state-module balsamroot
simargs.powerup-core := --two-state=random:5 --two-state-module balsamroot

.PHONY: sim $(addprefix sim-,$(BENCH_RUNS))

$(addprefix sim-,$(BENCH_RUNS)): sim-%:
	@mkdir -p $(SIM_DIR)/logs $(SIM_DIR)/cache
	@start=$$(date +%s.%N); \
	poppy sim --top balsamroot_tb --timescale 1ns/1ps --threads 1 --build-threads $(SIM_THREADS) \
	  --cache $(SIM_DIR)/cache --seed 1 $(simargs.$*) $(BENCH_TB) $(BENCH_RTL) \
	  $(filter-out +verilator%,$(args.$*)) +period_ns=$(PERIOD_NS) > $(SIM_DIR)/logs/$*.log 2>&1; \
	status=$$?; end=$$(date +%s.%N); \
	last=$$(grep -v '^\s*$$' $(SIM_DIR)/logs/$*.log | grep -v '^- ' | tail -n 1); \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(SIM_DIR)/logs/$*.log && ! grep -q 'BENCH FAIL' $(SIM_DIR)/logs/$*.log; then verdict=PASS; else verdict=FAIL; fi; \
	printf '%-14s %s %6.1f s\n' $* $$verdict $$(echo "$$end - $$start" | bc) | tee $(SIM_DIR)/logs/$*.result

sim:
	@rm -f $(SIM_DIR)/logs/*.result
	@for run in $(BENCH_RUNS); do $(MAKE) --no-print-directory -f tools/sim.mk sim-$$run; done
	@cat $(SIM_DIR)/logs/*.result | awk '{ total += $$3 } END { printf "total %.1f s\n", total }'
	@! grep -q FAIL $(SIM_DIR)/logs/*.result
