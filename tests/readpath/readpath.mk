# read path alone (twenty lanes and deskew) at every accepted depth, with drifting lane phases
READPATH_DIR ?= build/readpath
READPATH_DEPTHS ?= 4 6 8 10
READPATH_SEEDS ?= 11 12
READPATH_RTL := rtl/sync_cell.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/lane_receiver.sv rtl/deskew.sv tb/models/ICGx1_ASAP7_75t_R.sv

.PHONY: readpath readpath_trace

$(READPATH_DIR)/obj%/readpath: tests/readpath/readpath_tb.sv $(READPATH_RTL)
	mkdir -p $(READPATH_DIR)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -GDEPTH=$* --top-module readpath_tb \
	  -Mdir $(READPATH_DIR)/obj$* -o readpath tests/readpath/readpath_tb.sv $(READPATH_RTL) > $(READPATH_DIR)/build$*.log 2>&1

readpath: $(foreach depth,$(READPATH_DEPTHS),$(READPATH_DIR)/obj$(depth)/readpath)
	@rm -f $(READPATH_DIR)/results.txt
	@for depth in $(READPATH_DEPTHS); do for seed in $(READPATH_SEEDS); do for test in 0 1 2 3 5; do for wander in 0 450; do \
	  result=$$(timeout 300 $(READPATH_DIR)/obj$$depth/readpath +seed=$$seed +test=$$test +wander=$$wander +cycles=6000 | grep -E "READPATH|ERROR" | head -n 3 | tr '\n' ' '); \
	  echo "D=$$depth seed=$$seed test=$$test wander=$$wander $$result" | tee -a $(READPATH_DIR)/results.txt; \
	done; done; done; done
	@grep -c "READPATH PASS" $(READPATH_DIR)/results.txt | sed 's/^/passed runs: /'
	@! grep -q "READPATH FAIL\|^D=[0-9]* seed=[0-9]* test=[0-9]* wander=[0-9]* $$" $(READPATH_DIR)/results.txt

# one traced run at depth 4: make readpath_trace TRACE_ARGS="+seed=11 +test=0 +wander=450 +trace_lane=1 +trace_from=1590 +trace_to=1600"
TRACE_ARGS ?= +seed=11 +test=0 +wander=450
readpath_trace: tests/readpath/readpath_tb.sv tests/readpath/trace_body.svh $(READPATH_RTL)
	mkdir -p $(READPATH_DIR)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -GDEPTH=4 -DTRACE -Itests/readpath --top-module readpath_tb \
	  -Mdir $(READPATH_DIR)/trace4 -o readpath tests/readpath/readpath_tb.sv $(READPATH_RTL) > $(READPATH_DIR)/trace4.log 2>&1
	$(READPATH_DIR)/trace4/readpath $(TRACE_ARGS) +cycles=6000 | grep -E "TRACE|OVERFLOW|READPATH" | head -n 60
