# read path alone (twenty lanes and deskew) at every accepted depth, with drifting lane phases
READPATH_DIR ?= build/readpath
READPATH_DEPTHS ?= 4 6 8 10
READPATH_SEEDS ?= 11 12
READPATH_RTL := rtl/sync_cell.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/lane_receiver.sv rtl/deskew.sv tb/models/ICGx1_ASAP7_75t_R.sv

# the release 1.1 lane receiver takes its subchannel's drain state, which release 1.0's lacks, so the
# testbench connects that port only where the lane receiver being built declares it
lane_drain_port = $(if $(shell grep -lE '^\s*input\s+logic\s+draining\b' $(1)),-DLANE_DRAINING)

.PHONY: readpath readpath_trace

$(READPATH_DIR)/obj%/readpath: tests/readpath/readpath_tb.sv $(READPATH_RTL)
	mkdir -p $(READPATH_DIR)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -GDEPTH=$* \
	  $(call lane_drain_port,$(filter %lane_receiver.sv,$(READPATH_RTL))) --top-module readpath_tb \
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
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -GDEPTH=4 -DTRACE -Itests/readpath \
	  $(call lane_drain_port,$(filter %lane_receiver.sv,$(READPATH_RTL))) --top-module readpath_tb \
	  -Mdir $(READPATH_DIR)/trace4 -o readpath tests/readpath/readpath_tb.sv $(READPATH_RTL) > $(READPATH_DIR)/trace4.log 2>&1
	$(READPATH_DIR)/trace4/readpath $(TRACE_ARGS) +cycles=6000 | grep -E "TRACE|OVERFLOW|READPATH" | head -n 60

# review cases of the two-word pop, every case at every depth that it names, against one source folder:
# make readpath_review READPATH_SOURCE=rtl
READPATH_SOURCE ?= rtl
REVIEW_DIR = $(READPATH_DIR)/review/$(subst /,_,$(READPATH_SOURCE))
REVIEW_RTL = tests/readpath/sync_cell_delay.sv $(addprefix $(READPATH_SOURCE)/,reset_sync.sv clock_gate.sv lane_receiver.sv deskew.sv) \
  tb/models/ICGx1_ASAP7_75t_R.sv
REVIEW_SEEDS ?= 21

# binding lane 0 at its sampling edge with 5 ps of jitter on a 150 ps bus; the other lanes launch 2.4 cycles
# later on 550 ps buses, so that lane 0 waits 3 cycles also when its pointer lands just after the edge
REVIEW_BIND := +test=6 +geometry=1 +bind_lane=0 +bind=0 +jitter=5 +bus=550 +arrive=100 +lag=400 +burst=40 +gap=12 \
  +burst_stall=1 +tolerance_stall=1 +cycles=3000
# trained offsets, then lane 5 drifts later and lanes 9 and 0 earlier through their sampling edges in one stream
REVIEW_DRIFT := +test=6 +geometry=1 +train_beats=200 +burst=1000 +late=32 +early=513 +drift_from=100 +cycles=900
REVIEW_DRAIN := +test=7 +geometry=1 +bind_lane=3 +bind=20 +event_from=600 +step=40

review.P1-equal      := $(REVIEW_BIND)
review.P1-fast       := $(REVIEW_BIND) +skew=-100
review.P1-slow       := $(REVIEW_BIND) +skew=100
review.P2-ready      := $(REVIEW_DRIFT)
review.P2-stall      := $(REVIEW_DRIFT) +stall_from=300 +stall_cycles=1 +tolerance_stall=1
review.P3-drift      := +test=6 +geometry=1 +early=1 +drift_from=100 +burst=1000 +cycles=900 \
  +stall_from=200 +stall_cycles=1 +tolerance_stall=1
review.P3-stall      := +test=6 +geometry=1 +bus=550 +arrive=100 +lag=400 +burst=40 +gap=12 \
  +burst_stall=1 +tolerance_stall=1 +cycles=3000
review.P3-bus600     := +test=6 +bus=600 +read_bus=600 +wander=450 +burst=64 +cycles=3000
review.P4-phy-reset  := $(REVIEW_DRAIN) +burst=48 +gap=8 +event=1
review.P4-core-reset := $(REVIEW_DRAIN) +burst=48 +gap=8 +event=2
review.P4-overrun    := $(REVIEW_DRAIN) +burst=24 +gap=8 +event=3

# review of the fix. A last eligible lane with 600 ps bits steps 99 ps in every ten cycles, as 33 ps in
# three cycles to keep the rck low time; the binding lane of P1 does the same with its stalls
REVIEW_STEP := +test=6 +geometry=1 +flat=1 +bind_lane=3 +bind=30 +arrive=850 +burst=64 +gap=12 +cycles=3000 \
  +move=33 +move_cycles=3 +move_period=10
REVIEW_BIND_STEP := +test=6 +geometry=1 +bind_lane=0 +bind=0 +bus=550 +arrive=100 +lag=400 +burst=40 +gap=12 \
  +burst_stall=1 +tolerance_stall=1 +cycles=3000 +move_earlier=1 +move=33 +move_cycles=3 +move_period=10
review.F1-earlier    := $(REVIEW_STEP) +bind_bus=600 +bus=600 +move_earlier=8
review.F1-later      := $(REVIEW_STEP) +bind_bus=600 +bus=600 +move_later=8
review.F1-step       := +test=6 +geometry=1 +flat=1 +bind_lane=3 +bind=30 +arrive=850 +burst=64 +gap=12 +cycles=3000 \
  +bind_bus=600 +bus=600 +move_earlier=8 +move=99 +move_cycles=1 +move_period=10
review.F1-bus0       := $(REVIEW_STEP) +bind_bus=0 +bus=0 +move_earlier=8
review.F1-stall      := $(REVIEW_STEP) +bind_bus=600 +bus=600 +move_earlier=8 +burst_stall=1 +tolerance_stall=1
review.F1-bind150    := $(REVIEW_BIND_STEP) +bind_bus=150
review.F1-bind600    := $(REVIEW_BIND_STEP) +bind_bus=600
review.F1-bind-skew  := $(REVIEW_BIND_STEP) +bind_bus=0 +skew=600

# the same lane drifts 1 ps a cycle earlier through its sampling edge in the first of two streams
REVIEW_LATE := +test=6 +geometry=1 +flat=1 +bind_lane=3 +bind=30 +bind_bus=600 +arrive=850 +bus=600 +latency_check=1
review.F2-steady     := $(REVIEW_LATE) +burst=400 +gap=12 +cycles=1200
review.F2-drift      := $(REVIEW_LATE) +move_earlier=8 +move_total=400 +burst=400 +gap=12 +cycles=1200
review.F2-range      := $(REVIEW_LATE) +move_earlier=8 +move_total=740 +burst=800 +gap=40 +cycles=1600

# offset 3 on lane 2, whose arrival is 0, with lanes 0 and 2 crossing their sampling edges 500 ps apart;
# overruns and flushes may be declared, rewritten or lost words may not be delivered unreported
REVIEW_OFFSET := +test=6 +geometry=1 +flat=1 +arrive=740 +bind_lane=0 +bind=100 +bind_bus=600 +bus=600 \
  +offset_lane=2 +offset_value=3 +overrun_allowed=1 +move_earlier=1 +move_later=4 +move_total=250 +burst=700 +gap=12 \
  +cycles=1400
review.F6-ready      := $(REVIEW_OFFSET)
review.F6-stall      := $(REVIEW_OFFSET) +burst_stall=1 +tolerance_stall=1

# pointer bits 450 to 600 ps with a 20 ps setup and 10 ps hold window, the binding lane moving 740 ps
# earlier in one stream and then the stall of the tolerance
review.F7-window     := +test=6 +geometry=1 +bind_lane=0 +bind=370 +bind_bus=450 +bus=450 +bus_spread=150 +setup=20 +hold=10 \
  +arrive=100 +lag=400 +burst=1200 +cycles=1100 +stall_from=900 +stall_cycles=1 +tolerance_stall=1 \
  +move_earlier=1 +move_total=740

# one stream of 120 beats with D + 6 ready-low cycles near its end, so that the overrun's drain covers the
# last beats with a backlog in the elastic buffers and must end in the gap before the next stream. The lead
# test restarts the drain until about D - 2 words are shown, so only a DRAIN below D - 3 exposes a quiet count
# that ignores shown words, and the second case takes DRAIN at 2 for depth 6
review.F8-quiet        := +test=6 +geometry=1 +burst=120 +gap=12 +stall_from=100 +overrun_stall=6 +cycles=600 +drain=4
review.F8-quiet-drain2 := +test=6 +geometry=1 +burst=120 +gap=12 +stall_from=100 +overrun_stall=6 +cycles=600 +drain=2

# each reset alone against the second table of Interface, Resets, once with reads returning during the drain and once with
# none in flight. Bursts of 47 leave every pointer off zero before the idle reset at depths 4 to 10
review.F4-core-reset      := $(REVIEW_DRAIN) +burst=48 +gap=8 +event=2 +reset_check=1
review.F4-core-reset/idle := $(REVIEW_DRAIN) +burst=47 +gap=8 +event=2 +reset_check=1 +reset_idle=1
review.F4-phy-reset       := $(REVIEW_DRAIN) +burst=48 +gap=8 +event=1 +reset_check=1
review.F4-phy-reset/idle  := $(REVIEW_DRAIN) +burst=47 +gap=8 +event=1 +reset_check=1 +reset_idle=1
runs.F4-core-reset := F4-core-reset F4-core-reset/idle
runs.F4-phy-reset := F4-phy-reset F4-phy-reset/idle

depths.P2-stall := $(filter 6 8 10,$(READPATH_DEPTHS))
# at depth 4 ten ready-low cycles leave 2D words unread in some lanes, which the pointers show as none and the
# bench counts as missed rewrites, and after a shorter stall the lead test leaves too few words for the quiet count to matter
depths.F8-quiet := $(filter 6 8 10,$(READPATH_DEPTHS))
depths.F8-quiet-drain2 := $(filter 6 8 10,$(READPATH_DEPTHS))
# at depth 10 no drain shows lane 3 one word at a time for the four cycles that the step waits for, so the case makes no step
depths.P4-overrun := $(filter 4 6 8,$(READPATH_DEPTHS))
REVIEW_CASES := P1-equal P1-fast P1-slow P2-ready P2-stall P3-drift P3-stall P3-bus600 P4-phy-reset P4-core-reset P4-overrun \
  F1-earlier F1-later F1-step F1-bus0 F1-stall F1-bind150 F1-bind600 F1-bind-skew F2-steady F2-drift F2-range \
  F6-ready F6-stall F7-window F8-quiet F8-quiet-drain2 F4-core-reset F4-phy-reset

REVIEW_BINS = $(foreach depth,$(READPATH_DEPTHS),$(REVIEW_DIR)/obj$(depth)/readpath)

.PHONY: readpath_review readpath_review_trace readpath_review_case readpath_review_quiet_case readpath_review_outside \
  readpath_latency_case readpath_review_reset_case

$(REVIEW_BINS): $(REVIEW_DIR)/obj%/readpath: tests/readpath/readpath_tb.sv $(REVIEW_RTL)
	mkdir -p $(REVIEW_DIR)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -GDEPTH=$* -DBUS_MODEL \
	  $(call lane_drain_port,$(READPATH_SOURCE)/lane_receiver.sv) --top-module readpath_tb \
	  -Mdir $(REVIEW_DIR)/obj$* -o readpath tests/readpath/readpath_tb.sv $(REVIEW_RTL) > $(REVIEW_DIR)/build$*.log 2>&1

# one line per run; a run without its verdict line fails. A case with runs.CASE makes each of those runs
readpath_review: $(REVIEW_BINS)
	@rm -f $(REVIEW_DIR)/results.txt
	@$(foreach case,$(REVIEW_CASES),$(foreach run,$(or $(runs.$(case)),$(case)),\
	  $(foreach depth,$(or $(depths.$(case)),$(READPATH_DEPTHS)),$(foreach seed,$(REVIEW_SEEDS),\
	  log=$(REVIEW_DIR)/$(subst /,.,$(run)).D$(depth).s$(seed).log; \
	  timeout 120 $(REVIEW_DIR)/obj$(depth)/readpath $(review.$(run)) +seed=$(seed) > $$log 2>&1; \
	  verdict=$$(grep -E "^READPATH (PASS|FAIL)" $$log | tail -n 1); \
	  summary=$$(grep -E "^(REVIEW|LATENCY last|WINDOW)" $$log | sed 's/^REVIEW [^:]*: //' | tr '\n' ' '); \
	  echo "$(run) D=$(depth) seed=$(seed) $${verdict:-READPATH FAIL no verdict} $$summary" | tee -a $(REVIEW_DIR)/results.txt;))))
	@echo "source $(READPATH_SOURCE): $$(grep -c 'READPATH PASS' $(REVIEW_DIR)/results.txt) of $$(wc -l < $(REVIEW_DIR)/results.txt) runs pass"
	@! grep -qv "READPATH PASS" $(REVIEW_DIR)/results.txt

# one review case traced: make readpath_review_trace CASE=P1-fast REVIEW_DEPTH=6 TRACE_ARGS="+trace_lane=0 +trace_from=400 +trace_to=460"
REVIEW_DEPTH ?= 6
CASE ?= P1-equal
readpath_review_trace: tests/readpath/readpath_tb.sv tests/readpath/trace_body.svh $(REVIEW_RTL)
	mkdir -p $(REVIEW_DIR)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -GDEPTH=$(REVIEW_DEPTH) -DBUS_MODEL -DTRACE -Itests/readpath \
	  $(call lane_drain_port,$(READPATH_SOURCE)/lane_receiver.sv) --top-module readpath_tb -Mdir $(REVIEW_DIR)/trace$(REVIEW_DEPTH) -o readpath tests/readpath/readpath_tb.sv $(REVIEW_RTL) \
	  > $(REVIEW_DIR)/trace$(REVIEW_DEPTH).log 2>&1
	$(REVIEW_DIR)/trace$(REVIEW_DEPTH)/readpath $(review.$(CASE)) +seed=$(firstword $(REVIEW_SEEDS)) $(TRACE_ARGS) \
	  | grep -E "TRACE|OVERFLOW|STEP|ERROR|READPATH" | head -n 80

# the review checks seen to fail: a lane receiver that never declares an overrun, and a drain that keeps its
# words, must each fail the forced overrun case
REVIEW_CASE_SOURCE := $(READPATH_DIR)/review_case/rtl
REVIEW_DRAIN_SOURCE := $(READPATH_DIR)/review_drain/rtl
readpath_review_case:
	rm -rf $(REVIEW_CASE_SOURCE)
	mkdir -p $(REVIEW_CASE_SOURCE)
	cp rtl/*.sv $(REVIEW_CASE_SOURCE)/
	sed -i -f tests/cases/readpath_overrun_never_declared.sed $(REVIEW_CASE_SOURCE)/lane_receiver.sv
	! grep -q "read_overrun | popped_overrun" $(REVIEW_CASE_SOURCE)/lane_receiver.sv
	$(MAKE) --no-print-directory readpath_review READPATH_SOURCE=$(REVIEW_CASE_SOURCE) READPATH_DEPTHS=4 REVIEW_CASES=P4-overrun \
	  > $(READPATH_DIR)/review_case.log 2>&1; test $$? -ne 0
	grep -q "missed [1-9]" $(READPATH_DIR)/review_case.log
	@echo "review case: a lane that never declares an overrun fails P4-overrun with missed rewrites"
	rm -rf $(REVIEW_DRAIN_SOURCE)
	mkdir -p $(REVIEW_DRAIN_SOURCE)
	cp rtl/*.sv $(REVIEW_DRAIN_SOURCE)/
	sed -i -f tests/cases/readpath_drain_delivers.sed $(REVIEW_DRAIN_SOURCE)/deskew.sv
	! grep -q "assign flushing = draining" $(REVIEW_DRAIN_SOURCE)/deskew.sv
	$(MAKE) --no-print-directory readpath_review READPATH_SOURCE=$(REVIEW_DRAIN_SOURCE) READPATH_DEPTHS=4 REVIEW_CASES=P4-overrun \
	  > $(READPATH_DIR)/review_drain.log 2>&1; test $$? -ne 0
	grep -q "delivered [1-9]" $(READPATH_DIR)/review_drain.log
	@echo "review case: a drain that keeps its words fails P4-overrun with rewritten words delivered"

# the quiet count seen to fail: a drain that counts a cycle quiet when no lane shows a new word ends with
# part of the backlog still shown, and its words reach the output ahead of the next stream. With DRAIN at 4
# the lead test hides this at depth 6, so F8-quiet may pass there and every other run must fail
REVIEW_QUIET_SOURCE := $(READPATH_DIR)/review_quiet/rtl
REVIEW_QUIET_LOGS = $(READPATH_DIR)/review/$(subst /,_,$(REVIEW_QUIET_SOURCE))
readpath_review_quiet_case:
	rm -rf $(REVIEW_QUIET_SOURCE)
	rm -f $(REVIEW_QUIET_LOGS)/F8-quiet*.log
	mkdir -p $(REVIEW_QUIET_SOURCE)
	cp rtl/*.sv $(REVIEW_QUIET_SOURCE)/
	sed -i -f tests/cases/readpath_drain_ends_early.sed $(REVIEW_QUIET_SOURCE)/deskew.sv $(REVIEW_QUIET_SOURCE)/lane_receiver.sv
	! cmp -s rtl/deskew.sv $(REVIEW_QUIET_SOURCE)/deskew.sv
	! cmp -s rtl/lane_receiver.sv $(REVIEW_QUIET_SOURCE)/lane_receiver.sv
	$(MAKE) --no-print-directory readpath_review READPATH_SOURCE=$(REVIEW_QUIET_SOURCE) READPATH_DEPTHS="6 8 10" \
	  REVIEW_SEEDS=$(firstword $(REVIEW_SEEDS)) REVIEW_CASES="F8-quiet F8-quiet-drain2" > $(READPATH_DIR)/review_quiet.log 2>&1; \
	  test $$? -ne 0
	grep -E "^F8-quiet" $(READPATH_DIR)/review_quiet.log | cut -d ' ' -f 1-6
	test $$(grep -cE "^F8-quiet(-drain2)? D=(6|8|10) seed=[0-9]+ READPATH (PASS|FAIL)" $(READPATH_DIR)/review_quiet.log) -eq 6
	! grep -E "^F8-quiet.* READPATH PASS" $(READPATH_DIR)/review_quiet.log | grep -qv "^F8-quiet D=6 "
	test $$(grep -l "delivered beat [0-9]* of the earlier stream after its drain" $(REVIEW_QUIET_LOGS)/F8-quiet*.log | wc -l) -ge 5
	@echo "quiet case: a drain that waits only for new words fails F8-quiet at depths 8 and 10 and F8-quiet-drain2 at 6 to 10"

# the reviewer's step of 450 ps over four beats, outside the rate bound, recorded and not judged
review.F1-outside := +test=6 +geometry=1 +flat=1 +bind_lane=3 +bind=30 +arrive=850 +bind_bus=600 +bus=600 +burst=64 +gap=12 \
  +cycles=600 +move_earlier=8 +move=113 +move_cycles=4 +move_period=1000 +move_total=450 +move_from=71
readpath_review_outside: $(REVIEW_DIR)/obj4/readpath
	timeout 120 $(REVIEW_DIR)/obj4/readpath $(review.F1-outside) +seed=$(firstword $(REVIEW_SEEDS)) > $(REVIEW_DIR)/F1-outside.D4.log 2>&1
	grep -E "^(ERROR|REVIEW|READPATH)" $(REVIEW_DIR)/F1-outside.D4.log | head -n 12
	grep -qE "^READPATH (PASS|FAIL)" $(REVIEW_DIR)/F1-outside.D4.log

# the latency check seen to fail: the window alone through the drift of F2-range, and a deskew unit that
# makes every word eligible a cycle late in F2-steady
LATENCY_CASE_SOURCE := $(READPATH_DIR)/latency_case/rtl
readpath_latency_case: $(REVIEW_DIR)/obj6/readpath
	timeout 120 $(REVIEW_DIR)/obj6/readpath $(review.F2-range) +latency_growth=0 +seed=$(firstword $(REVIEW_SEEDS)) \
	  > $(READPATH_DIR)/latency_window.log 2>&1; test $$? -eq 0
	grep -q "^READPATH FAIL" $(READPATH_DIR)/latency_window.log
	grep -q "latency .* beyond" $(READPATH_DIR)/latency_window.log
	@echo "latency case: the window alone fails through the drift of F2-range"
	rm -rf $(LATENCY_CASE_SOURCE)
	mkdir -p $(LATENCY_CASE_SOURCE)
	cp $(READPATH_SOURCE)/*.sv $(LATENCY_CASE_SOURCE)/
	sed -i -f tests/cases/readpath_eligible_late.sed $(LATENCY_CASE_SOURCE)/deskew.sv
	! cmp -s $(READPATH_SOURCE)/deskew.sv $(LATENCY_CASE_SOURCE)/deskew.sv
	$(MAKE) --no-print-directory readpath_review READPATH_SOURCE=$(LATENCY_CASE_SOURCE) READPATH_DEPTHS=6 REVIEW_CASES=F2-steady \
	  > $(READPATH_DIR)/latency_case.log 2>&1; test $$? -ne 0
	grep -q "latency .* beyond" $(READPATH_DIR)/review/$(subst /,_,$(LATENCY_CASE_SOURCE))/F2-steady.D6.s$(firstword $(REVIEW_SEEDS)).log
	@echo "latency case: words eligible a cycle late fail F2-steady on latency"

# the reset check seen to fail: a write pointer that rst_phy_n zeroes must fail both runs of F4-phy-reset at
# every depth, on the row of the lane write pointer. Neither reset reaches that register in F4-core-reset
REVIEW_RESET_SOURCE := $(READPATH_DIR)/review_reset/rtl
REVIEW_RESET_LOGS = $(READPATH_DIR)/review/$(subst /,_,$(REVIEW_RESET_SOURCE))
readpath_review_reset_case:
	rm -rf $(REVIEW_RESET_SOURCE)
	rm -f $(REVIEW_RESET_LOGS)/F4-*.log
	mkdir -p $(REVIEW_RESET_SOURCE)
	cp rtl/*.sv $(REVIEW_RESET_SOURCE)/
	sed -i -f tests/cases/readpath_phy_reset_zeroes_pointer.sed $(REVIEW_RESET_SOURCE)/lane_receiver.sv
	! cmp -s rtl/lane_receiver.sv $(REVIEW_RESET_SOURCE)/lane_receiver.sv
	$(MAKE) --no-print-directory readpath_review READPATH_SOURCE=$(REVIEW_RESET_SOURCE) REVIEW_SEEDS=$(firstword $(REVIEW_SEEDS)) \
	  REVIEW_CASES=F4-phy-reset > $(READPATH_DIR)/review_reset.log 2>&1; test $$? -ne 0
	grep -E "^F4-phy-reset" $(READPATH_DIR)/review_reset.log | cut -d ' ' -f 1-6
	test $$(grep -cE "^F4-phy-reset(/idle)? D=[0-9]+ seed=[0-9]+ READPATH FAIL" $(READPATH_DIR)/review_reset.log) \
	  -eq $$(( 2 * $(words $(READPATH_DEPTHS)) ))
	test $$(grep -l 'reset row "lane write pointer"' $(REVIEW_RESET_LOGS)/F4-phy-reset*.log | wc -l) \
	  -eq $$(( 2 * $(words $(READPATH_DEPTHS)) ))
	@echo "reset case: a write pointer that rst_phy_n zeroes fails both runs of F4-phy-reset at every depth on the lane write pointer row"
