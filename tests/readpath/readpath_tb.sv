`timescale 1ps/10fs
module readpath_tb;
  parameter int DEPTH = 6;
  localparam real T = 952.0;

  // options
  int seed = 1;
  int test = 0;            // 0 clean, 1 stalls within tolerance, 2 overrun, 3 resets, 4 tolerance probe, 5 train,
                           // 6 review streams, 7 review drains
  int spread_ps = 1900;    // lane launch spread
  int wander_ps = 0;       // rck phase wander amplitude
  int same_phase = 0;
  int probe_stall = 0;     // ready-low cycles in the tolerance probe
  int offset_mode = 0;     // 0 zero, 1 random, 2 all three
  int latency_cycles = 20;
  int run_cycles = 20000;
  int drain_value = 64;
  int extra_budget = 0;
  int flat = 0;

  // review cases
  int geometry = 0;        // phases from arrival times at the sampling edges
  int arrive_ps = 450;     // pointer arrival after the sampling edge, every lane not named below
  int bus_ps = 0;          // write pointer bus delay, every lane but the binding one
  int read_bus_ps = 0;     // read pointer bus delay, every lane
  int bind_lane = -1;
  int bind_ps = 0;
  int bind_bus_ps = 150;
  int jitter_ps = 0;       // binding lane rck jitter, each way
  int skew_ps = 0;         // extra delay of pointer bit 1 on the binding lane
  int burst_beats = 64;
  int burst_gap = 0;
  int burst_stall = 0;     // ready-low cycles inside every burst
  int tolerance_stall = 0; // set both stalls to D - 4
  int stall_from = -1;     // one stall, cycles after the stream starts
  int stall_cycles = 0;
  int train_beats = 0;     // first burst for training, then the stream
  int late_lanes = 0;      // masks of lanes that drift later and earlier through their sampling edges
  int early_lanes = 0;
  int drift_from = 100;
  int drift_spacing = 20;
  int drain_event = 0;     // 1 rst_phy_n, 2 rst_core_n, 3 stall beyond the tolerance
  int event_from = 600;
  int step_ps = 40;
  int lag_ps = 0;          // launch of the other lanes beyond two cycles

  // review of the fix
  int move_earlier = 0;    // masks of lanes whose phase moves earlier and later
  int move_later = 0;
  int move_ps = 1;         // phase change in each moving cycle
  int move_cycles = 1;     // moving cycles in every period
  int move_period = 1;
  int move_total = 0;      // 0 moves to the end of the run
  int move_from = 100;
  int bus_spread_ps = 0;   // pointer bits from bus to bus + spread, every lane
  int setup_ps = 0;        // first stage window in which a bit resolves either way
  int hold_ps = 0;
  int offset_lane = -1;
  int offset_value = 0;
  int overrun_allowed = 0; // outside the preconditions: overruns and flushes may be declared
  int latency_check = 0;   // every beat against the window, grown after a crossing earlier
  int latency_growth = 1;
  int overrun_stall = 0;   // the one stall lasts D + overrun_stall cycles, and its drain must end inside the gap
  int reset_check = 0;     // the read path's state after the reset of the drain case
  int reset_idle = 0;      // that reset with no read in flight

  logic ck = 0;
  logic [19:0] rck = '0;
  logic rst_core_n = 0;
  logic rst_phy_n = 1;
  logic core_rst_n;
  logic phy_rst_core_n;

  logic [31:0] lane_dq [20];
  logic [19:0] lane_vld = '0;
  logic [19:0] word_valid;
  logic [639:0] word_data;
  logic [19:0] word_pop;
  logic [19:0] second_valid;
  logic [639:0] second_data;
  logic [19:0] second_pop;
  logic [19:0] lane_overrun;
  logic [19:0] lane_lap;
  logic [39:0] lane_offset = '0;
  logic [15:0] drain_cycles;
  logic ctl_rd_valid;
  logic [1:0] ctl_rd_sub;
  logic [639:0] ctl_rd_data;
  logic ctl_rd_ready = 1;
  logic ctl_ready;
  logic [1:0] drain_active;
  logic [19:0] slip_set;
  logic [19:0] overflow_set;
  logic [1:0] flush_set;
  logic [39:0] arrival;

  int errors = 0;
  int cycle = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%d", test));
    void'($value$plusargs("spread=%d", spread_ps));
    void'($value$plusargs("wander=%d", wander_ps));
    void'($value$plusargs("same_phase=%d", same_phase));
    void'($value$plusargs("stall=%d", probe_stall));
    void'($value$plusargs("offsets=%d", offset_mode));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("drain=%d", drain_value));
    void'($value$plusargs("extra=%d", extra_budget));
    void'($value$plusargs("flat=%d", flat));
    void'($value$plusargs("geometry=%d", geometry));
    void'($value$plusargs("arrive=%d", arrive_ps));
    void'($value$plusargs("bus=%d", bus_ps));
    void'($value$plusargs("read_bus=%d", read_bus_ps));
    void'($value$plusargs("bind_lane=%d", bind_lane));
    void'($value$plusargs("bind=%d", bind_ps));
    void'($value$plusargs("bind_bus=%d", bind_bus_ps));
    void'($value$plusargs("jitter=%d", jitter_ps));
    void'($value$plusargs("skew=%d", skew_ps));
    void'($value$plusargs("burst=%d", burst_beats));
    void'($value$plusargs("gap=%d", burst_gap));
    void'($value$plusargs("burst_stall=%d", burst_stall));
    void'($value$plusargs("tolerance_stall=%d", tolerance_stall));
    void'($value$plusargs("stall_from=%d", stall_from));
    void'($value$plusargs("stall_cycles=%d", stall_cycles));
    void'($value$plusargs("train_beats=%d", train_beats));
    void'($value$plusargs("late=%d", late_lanes));
    void'($value$plusargs("early=%d", early_lanes));
    void'($value$plusargs("drift_from=%d", drift_from));
    void'($value$plusargs("drift_spacing=%d", drift_spacing));
    void'($value$plusargs("event=%d", drain_event));
    void'($value$plusargs("event_from=%d", event_from));
    void'($value$plusargs("step=%d", step_ps));
    void'($value$plusargs("lag=%d", lag_ps));
    void'($value$plusargs("move_earlier=%d", move_earlier));
    void'($value$plusargs("move_later=%d", move_later));
    void'($value$plusargs("move=%d", move_ps));
    void'($value$plusargs("move_cycles=%d", move_cycles));
    void'($value$plusargs("move_period=%d", move_period));
    void'($value$plusargs("move_total=%d", move_total));
    void'($value$plusargs("move_from=%d", move_from));
    void'($value$plusargs("bus_spread=%d", bus_spread_ps));
    void'($value$plusargs("setup=%d", setup_ps));
    void'($value$plusargs("hold=%d", hold_ps));
    void'($value$plusargs("offset_lane=%d", offset_lane));
    void'($value$plusargs("offset_value=%d", offset_value));
    void'($value$plusargs("overrun_allowed=%d", overrun_allowed));
    void'($value$plusargs("latency_check=%d", latency_check));
    void'($value$plusargs("latency_growth=%d", latency_growth));
    void'($value$plusargs("overrun_stall=%d", overrun_stall));
    void'($value$plusargs("reset_check=%d", reset_check));
    void'($value$plusargs("reset_idle=%d", reset_idle));
    if (tolerance_stall != 0) begin
      if (burst_stall != 0) burst_stall = DEPTH - 4;
      if (stall_cycles != 0) stall_cycles = DEPTH - 4;
    end
    if (overrun_stall > 0) stall_cycles = DEPTH + overrun_stall;
    void'($urandom(seed));
  end

  assign drain_cycles = 16'(drain_value);

  always #476 ck = ~ck;
  always @(posedge ck) cycle++;

  reset_sync u_core_reset_sync (.clk(ck), .rst_in_n(rst_core_n), .bypass(1'b0), .rst_out_n(core_rst_n));
  reset_sync u_phy_reset_sync (.clk(ck), .rst_in_n(rst_phy_n), .bypass(1'b0), .rst_out_n(phy_rst_core_n));

  // lane clocks, each with its own phase and a slow wander

  real lane_phase [20];
  int lane_edges [20];
  real lane_time [20];
  real lane_shift [20];

  // drifting lanes cross in turn: later ones first, then earlier ones from the highest lane down
  function automatic int drift_distance(int lane);
    int order;
    order = 0;
    if (late_lanes[lane]) return -drift_spacing;
    for (int other = 19; other > lane; other--) if (early_lanes[other]) order++;
    return drift_spacing * (order + 2);
  endfunction

  function automatic real arrival_of(int lane);
    if (lane == bind_lane) return real'(bind_ps);
    if (late_lanes[lane] || early_lanes[lane]) return real'(drift_distance(lane));
    return real'(arrive_ps);
  endfunction

  function automatic real bus_of(int lane);
    return real'(lane == bind_lane ? bind_bus_ps : bus_ps);
  endfunction

  function automatic real phase_of(int lane);
    int h;
    real phase;
    h = (seed * 7919 + lane * 104729 + 13) % 9973;
    if (same_phase != 0) h = (seed * 7919 + 13) % 9973;
    if (geometry == 0) return 1.5 + real'(h % 950);

    // first stage samples at 476 ps plus whole periods
    phase = 476.0 + arrival_of(lane) - bus_of(lane);
    while (phase <= 1.0) phase += T;
    while (phase > T + 1.0) phase -= T;
    return phase;
  endfunction

  for (genvar lane = 0; lane < 20; lane++) begin : g_clock
    initial begin
      real rise;
      real period_cycles;
      int n;
      #1;
      lane_phase[lane] = phase_of(lane);
      period_cycles = 3000.0 + 211.0 * lane;
      n = 0;
      forever begin
        rise = n * T + lane_phase[lane] + $floor(wander_ps * $sin(6.2831853 * n / period_cycles)) + lane_shift[lane];
        if (lane == bind_lane && jitter_ps > 0) rise += real'($urandom_range(0, 200 * jitter_ps)) / 100.0 - jitter_ps;
        if (rise > $realtime) #(rise - $realtime);
        rck[lane] = 1;
        #476;
        rck[lane] = 0;
        n++;
      end
    end
  end

  // phy: each lane launches scheduled words at its own edges

  localparam int RING = 4096;
  int sched_edge [20][RING];
  int sched_tag [20][RING];
  int sched_head [20];
  int sched_tail [20];
  real launch_time [20][int];
  int launch_edge [20][int];
  int phy_continue = 1;

  for (genvar lane = 0; lane < 20; lane++) begin : g_phy
    always @(posedge rck[lane]) begin
      lane_edges[lane]++;
      lane_time[lane] = $realtime;
      #200;
      if (sched_head[lane] != sched_tail[lane] && sched_edge[lane][sched_head[lane]] <= lane_edges[lane]) begin
        lane_vld[lane] = 1;
        lane_dq[lane] = {5'(lane), 27'(sched_tag[lane][sched_head[lane]])};
        launch_time[lane][sched_tag[lane][sched_head[lane]]] = lane_time[lane];
        launch_edge[lane][sched_tag[lane][sched_head[lane]]] = lane_edges[lane];
        sched_head[lane] = (sched_head[lane] + 1) % RING;
      end else begin
        lane_vld[lane] = 0;
        lane_dq[lane] = $urandom;
      end
    end
  end

  // pointer bus delays of the review cases
`ifdef BUS_MODEL
  localparam int POINTER_WIDTH = $clog2(2 * DEPTH);

  for (genvar lane = 0; lane < 20; lane++) begin : g_bus
    initial begin
      #1;
      for (int index = 0; index < POINTER_WIDTH; index++) begin
        real delay;
        delay = bus_of(lane);
        if (POINTER_WIDTH > 1) delay += real'(bus_spread_ps) * index / (POINTER_WIDTH - 1);
        if (lane == bind_lane && index == 1) delay += skew_ps;
        if (delay < 0.0) begin
          $display("ERROR lane %0d bit %0d bus delay %f below zero", lane, index, delay);
          errors++;
        end
        g_lane[lane].u_lane_receiver.u_write_sync.bit_delay[index] = delay;
        g_lane[lane].u_lane_receiver.u_read_sync.bit_delay[index] = real'(read_bus_ps);
      end
      g_lane[lane].u_lane_receiver.u_write_sync.setup_window = real'(setup_ps);
      g_lane[lane].u_lane_receiver.u_write_sync.hold_window = real'(hold_ps);
    end
  end
`else
  initial begin
    #1;
    if (bus_ps != 0 || read_bus_ps != 0 || skew_ps != 0 || bus_spread_ps != 0 || setup_ps != 0 || hold_ps != 0
        || (geometry != 0 && bind_lane >= 0)) begin
      $display("ERROR bus delays asked for without the bus model");
      errors++;
    end
  end
`endif

  always @(negedge rst_phy_n) begin
    if (!phy_continue) begin
      for (int lane = 0; lane < 20; lane++) sched_head[lane] = sched_tail[lane];
    end
  end

  // design under test

  for (genvar lane = 0; lane < 20; lane++) begin : g_lane
    lane_receiver #(.DEPTH(DEPTH)) u_lane_receiver (
      .rck          (rck[lane]),
      .rst_core_n   (rst_core_n),
      .rst_phy_n    (rst_phy_n),
      .scan_mode    (1'b0),
      .scan_en      (1'b0),
      .dq           (lane_dq[lane]),
      .vld          (lane_vld[lane]),
      .ck_core      (ck),
      .core_rst_n   (core_rst_n),
      .word_valid   (word_valid[lane]),
      .word_data    (word_data[32*lane +: 32]),
      .second_valid (second_valid[lane]),
      .second_data  (second_data[32*lane +: 32]),
      .pop          (word_pop[lane]),
      .pop_second   (second_pop[lane]),
`ifdef LANE_DRAINING
      .draining     (drain_active[lane / 10]),
`endif
      .overrun      (lane_overrun[lane]),
      .lap          (lane_lap[lane])
    );
  end

  deskew u_deskew (
    .ck_core      (ck),
    .rst_n        (core_rst_n),
    .phy_rst_n    (phy_rst_core_n),
    .scan_en      (1'b0),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .second_valid (second_valid),
    .second_data  (second_data),
    .pop          (word_pop),
    .pop_second   (second_pop),
    .overrun      (lane_overrun),
    .lane_offset  (lane_offset),
    .drain_cycles (drain_cycles),
    .ctl_rd_valid (ctl_rd_valid),
    .ctl_rd_sub   (ctl_rd_sub),
    .ctl_rd_data  (ctl_rd_data),
    .ctl_rd_ready (ctl_rd_ready),
    .ctl_ready    (ctl_ready),
    .drain_active (drain_active),
    .slip_set     (slip_set),
    .overflow_set (overflow_set),
    .flush_set    (flush_set),
    .arrival      (arrival)
  );

  // controller: read bursts while ctl_ready is high

  real lane_spread [20];
  int seq_next [2] = '{0, 0};
  int next_issue [2] = '{0, 0};
  int busy_until [2] = '{0, 0};
  int budget [2];
  int stall_total = 0;
  int last_stall_cycle = -1000;
  int probe_cycle = -1;
  int issue_enable = 1;
  int full_rate = 0;
  int burst_stall_at = -1;
  int stream_start = -1;
  int forced_stall_at = -1;
  int trained = 0;
  int last_issue_cycle = -1;

  function automatic int offset_of(int lane);
    return int'(lane_offset[2*lane +: 2]);
  endfunction

  task automatic issue_burst(int sub, int beats);
    for (int index = 0; index < 10; index++) begin
      int lane;
      real target;
      int edge_number;
      lane = 10 * sub + index;
      target = $realtime + latency_cycles * T + lane_spread[lane];
      edge_number = lane_edges[lane] + int'($ceil((target - lane_time[lane]) / T));
      for (int beat = 0; beat < beats; beat++) begin
        sched_edge[lane][sched_tail[lane]] = edge_number + beat;
        sched_tag[lane][sched_tail[lane]] = seq_next[sub] + beat;
        sched_tail[lane] = (sched_tail[lane] + 1) % RING;
      end
    end
    seq_next[sub] += beats;
    busy_until[sub] = cycle + latency_cycles + beats + 3;
  endtask

  initial begin
    #2;
    for (int lane = 0; lane < 20; lane++) begin
      if (test == 4 || geometry != 0) lane_spread[lane] = (lane % 10 == 0 || flat != 0) ? 0.0 : 2.0 * T + lag_ps;
      else lane_spread[lane] = real'($urandom_range(0, spread_ps));
    end
    for (int lane = 0; lane < 20; lane++) begin
      case (offset_mode)
        1: lane_offset[2*lane +: 2] = 2'($urandom_range(0, 3));
        2: lane_offset[2*lane +: 2] = 2'd3;
        default: lane_offset[2*lane +: 2] = 2'd0;
      endcase
    end
    if (offset_lane >= 0) lane_offset[2*offset_lane +: 2] = 2'(offset_value);
    budget[0] = DEPTH - 4 + extra_budget;
    budget[1] = DEPTH - 4 + extra_budget;
    full_rate = (test == 4) || (test == 2) || (test >= 6);
  end

  // ready-low pattern
  always @(posedge ck) begin
    #100;
    ctl_rd_ready = 1;
    for (int sub = 0; sub < 2; sub++) begin
      if (cycle >= busy_until[sub] && budget[sub] < DEPTH - 4 + extra_budget) budget[sub]++;
    end
    case (test)
      1: begin
        if (budget[0] > 0 && budget[1] > 0 && $urandom_range(0, 9) == 0) begin
          ctl_rd_ready = 0;
          budget[0]--;
          budget[1]--;
        end
      end
      2: begin
        if (cycle > 2000 && $urandom_range(0, 499) == 0 && probe_cycle < 0) probe_cycle = cycle;
        if (probe_cycle >= 0 && cycle < probe_cycle + DEPTH + 2 + probe_stall) ctl_rd_ready = 0;
        else if (probe_cycle >= 0 && cycle >= probe_cycle + DEPTH + 2 + probe_stall) probe_cycle = -1;
      end
      4: begin
        if (cycle >= 1500 && cycle < 1500 + probe_stall) ctl_rd_ready = 0;
      end
      6, 7: begin
        if (burst_stall_at >= 0 && cycle >= burst_stall_at && cycle < burst_stall_at + burst_stall) ctl_rd_ready = 0;
        if (stall_from >= 0 && stream_start >= 0 && cycle >= stream_start + stall_from
            && cycle < stream_start + stall_from + stall_cycles) ctl_rd_ready = 0;
        if (forced_stall_at >= 0 && cycle >= forced_stall_at && cycle < forced_stall_at + DEPTH + 4) ctl_rd_ready = 0;
      end
      default: ;
    endcase
    if (!ctl_rd_ready) begin
      stall_total++;
      last_stall_cycle = cycle;
    end
  end

  // read issue, sampled after the edge
  always @(posedge ck) begin
    #150;
    if (ctl_ready && !ctl_ready_last) begin
      floor_tag[0] = seq_next[0];
      floor_tag[1] = seq_next[1];
      disrupted = 0;
    end
    if (!ctl_ready && ctl_ready_last) disrupted = 1;
    ctl_ready_last = ctl_ready;
    for (int sub = 0; sub < 2; sub++) begin
      if (ctl_ready && issue_enable && cycle >= next_issue[sub]) begin
        int beats;
        beats = full_rate ? 64 : $urandom_range(1, 24);
        if (test >= 6) beats = (train_beats > 0 && !trained) ? train_beats : burst_beats;
        issue_burst(sub, beats);
        next_issue[sub] = cycle + beats + (full_rate ? 0 : $urandom_range(0, 12));
        if (test >= 6) next_issue[sub] += burst_gap;
        if (sub == 0) last_issue_cycle = cycle;

        // the stall lands where the burst is leaving the output, away from its ends
        if (sub == 0 && burst_stall > 0 && beats > burst_stall + 16)
          burst_stall_at = cycle + latency_cycles + 12 + $urandom_range(0, beats - burst_stall - 16);
      end
    end
  end

  // scoreboard

  int expected [2] = '{0, 0};
  int floor_tag [2] = '{0, 0};
  int disrupted = 1;
  int beats_seen [2] = '{0, 0};
  int dropped [2] = '{0, 0};
  int declared_bad = 0;
  int last_overflow_cycle = -1000;
  int overflow_count = 0;
  int flush_count = 0;
  int slip_count = 0;
  real latency_least = 1.0e9;
  real latency_most = 0.0;
  int latency_checked = 0;
  int latency_hist [16];
  logic ctl_ready_last = 0;
  int reset_edge_cycle = -1000;
  int phy_reset_cycle = -1000;
  int core_reset_cycle = -1000;
  int beats_after_phy_reset = 0;
  int lap_seen = 0;

  always @(posedge ck) begin
    if (|overflow_set) begin
      last_overflow_cycle = cycle;
      overflow_count++;
    end
    if (|flush_set) flush_count++;
    if (|slip_set) slip_count++;
    if (|lane_lap) lap_seen = 1;
  end

  always @(posedge ck) begin
    if (ctl_rd_valid && ctl_rd_ready) begin
      for (int sub = 0; sub < 2; sub++) begin
        if (ctl_rd_sub[sub]) begin
          int tag;
          logic bad;
          real last_launch;
          bad = 0;
          tag = int'(ctl_rd_data[320*sub +: 27]);
          last_launch = 0.0;
          for (int index = 0; index < 10; index++) begin
            int lane;
            lane = 10 * sub + index;
            if (ctl_rd_data[32*lane + 27 +: 5] != 5'(lane) || int'(ctl_rd_data[32*lane +: 27]) != tag) bad = 1;
            else if (launch_time[lane].exists(tag) && launch_time[lane][tag] + offset_of(lane) * T > last_launch)
              last_launch = launch_time[lane][tag] + offset_of(lane) * T;
          end
          if (!bad && tag < expected[sub]) bad = 1;
          if (bad) begin
            begin
              $display("ERROR %0d: sub %0d misaligned or old beat tag %0d expected %0d", cycle, sub, tag, expected[sub]);
              errors++;
            end
          end else begin
            if (tag > expected[sub]) begin
              if (tag > floor_tag[sub] && !disrupted) begin
                $display("ERROR %0d: sub %0d lost beats %0d to %0d", cycle, sub, expected[sub], tag - 1);
                errors++;
              end
              dropped[sub] += tag - expected[sub];
            end
            if (tag < floor_tag[sub] && !disrupted && cycle > phy_reset_cycle + 4) begin
              $display("ERROR %0d: sub %0d stale beat %0d after drain, floor %0d", cycle, sub, tag, floor_tag[sub]);
              errors++;
            end
            expected[sub] = tag + 1;
            beats_seen[sub]++;
            if ((test == 0 || test == 5) && offset_mode == 0 && !disrupted && cycle - last_stall_cycle > 40 && last_launch > 0.0) begin
              real latency;
              latency = ($realtime - T - last_launch) / T;
              if (latency < latency_least) latency_least = latency;
              if (latency > latency_most) latency_most = latency;
              latency_hist[int'($floor(latency))]++;
              latency_checked++;
              if (latency <= 6.0 - 10.0 / T || latency > 7.0 + 650.0 / T) begin
                $display("ERROR %0d: latency %f cycles out of window", cycle, latency);
                errors++;
              end
            end
          end
        end
      end
      if (cycle > phy_reset_cycle + 1 && !rst_phy_n) begin
        beats_after_phy_reset++;
        if (beats_after_phy_reset > 3) begin
          $display("ERROR %0d: beat %0d delivered during rst_phy_n", cycle, beats_after_phy_reset);
          errors++;
        end
      end
    end
  end

  // reset rules at the ports
  always @(posedge ck) begin
    if (!rst_core_n && core_reset_cycle >= 0 && cycle >= core_reset_cycle + 2) begin
      if (ctl_ready !== 1'b0 || ctl_rd_valid !== 1'b0) begin
        $display("ERROR %0d: ctl_ready %b ctl_rd_valid %b two cycles into rst_core_n", cycle, ctl_ready, ctl_rd_valid);
        errors++;
      end
    end
    if (!rst_phy_n && cycle >= phy_reset_cycle + 2 && ctl_ready !== 1'b0) begin
      $display("ERROR %0d: ctl_ready high two cycles into rst_phy_n", cycle);
      errors++;
    end
    if (core_rst_n && $isunknown({ctl_ready, ctl_rd_valid, ctl_rd_sub, word_pop, second_pop, slip_set, overflow_set, flush_set, arrival})) begin
      $display("ERROR %0d: unknown control output", cycle);
      errors++;
    end
  end

  task automatic phy_reset(int length);
    @(posedge ck);
    #($urandom_range(1, 950));
    phy_continue = test == 7 ? 1 : $urandom_range(0, 1);
    rst_phy_n = 0;
    phy_reset_cycle = cycle;
    beats_after_phy_reset = 0;
    repeat (length) @(posedge ck);
    #($urandom_range(1, 950));
    rst_phy_n = 1;
  endtask

  task automatic core_reset(int length);
    @(posedge ck);
    #($urandom_range(1, 950));
    rst_core_n = 0;
    core_reset_cycle = cycle;
    repeat (length) @(posedge ck);
    #($urandom_range(1, 950));
    rst_core_n = 1;
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (!ctl_ready && waited < limit) begin
      @(posedge ck);
      waited++;
    end
    if (!ctl_ready) begin
      $display("ERROR %0d: ctl_ready did not rise within %0d cycles", cycle, limit);
      errors++;
    end
  endtask

  task automatic wait_delivered(int limit);
    int waited;
    waited = 0;
    while ((expected[0] != seq_next[0] || expected[1] != seq_next[1]) && waited < limit) begin
      @(posedge ck);
      waited++;
    end
    if (waited >= limit) begin
      $display("ERROR %0d: training burst not delivered within %0d cycles", cycle, limit);
      errors++;
    end
  endtask

  // training: take the measured arrivals into the offsets
  task automatic train;
    logic [39:0] measured;
    measured = arrival;
    for (int lane = 0; lane < 20; lane++) begin
      int value;
      value = int'(lane_offset[2*lane +: 2]) + int'(measured[2*lane +: 2]);
      lane_offset[2*lane +: 2] = 2'(value > 3 ? 3 : value);
    end
    $display("trained offsets %h from arrival %h", lane_offset, measured);
  endtask

  initial begin
    #3;
    repeat (10) @(posedge ck);
    #300;
    rst_core_n = 1;
    wait_ready(drain_value + 100);
    case (test)
      3: begin
        repeat (400) @(posedge ck);
        for (int round = 0; round < 12; round++) begin
          int kind;
          kind = $urandom_range(0, 2);
          if (kind == 0) phy_reset($urandom_range(8, 20));
          else if (kind == 1) core_reset($urandom_range(8, 20));
          else begin
            fork
              phy_reset($urandom_range(8, 20));
              core_reset($urandom_range(8, 20));
            join
          end
          wait_ready(drain_value + 200);
          repeat ($urandom_range(50, 600)) @(posedge ck);
        end
      end
      5: begin
        repeat (2000) @(posedge ck);
        issue_enable = 0;
        repeat (100) @(posedge ck);
        train;
        slip_count = 0;
        issue_enable = 1;
        repeat (2000) @(posedge ck);
        if (wander_ps == 0 && (arrival != '0 || slip_count != 0)) begin
          $display("ERROR arrival %h slips %0d after training", arrival, slip_count);
          errors++;
        end
      end
      6: begin
        if (train_beats > 0) begin
          wait (seq_next[0] > 0);
          issue_enable = 0;
          wait_delivered(train_beats + 200);
          repeat (20) @(posedge ck);
          train;
          trained = 1;
          issue_enable = 1;
        end
        stream_start = cycle;
        repeat (run_cycles) @(posedge ck);
      end
      7: begin
        stream_start = cycle;
        repeat (event_from) @(posedge ck);

        // start just after a burst is issued, so that its reads return during the drain, or once
        // every read has been delivered
        if (reset_idle != 0) begin
          issue_enable = 0;
          repeat (latency_cycles + burst_beats + 40) @(posedge ck);
          if (expected[0] != seq_next[0] || expected[1] != seq_next[1]) begin
            $display("ERROR %0d: reads still in flight before the idle reset, delivered %0d/%0d of %0d/%0d", cycle,
                     expected[0], expected[1], seq_next[0], seq_next[1]);
            errors++;
          end
        end else begin
          while (cycle != last_issue_cycle + 1) @(posedge ck);
        end
        event_cycle = cycle;
        case (drain_event)
          1: phy_reset(12);
          2: core_reset(12);
          default: forced_stall_at = cycle + 28;
        endcase
        repeat (DEPTH + 6) @(posedge ck);
        wait_ready(drain_value + 400);
        issue_enable = 1;
        repeat (300) @(posedge ck);
      end
      default: repeat (run_cycles) @(posedge ck);
    endcase
    issue_enable = 0;
    repeat (200) @(posedge ck);
    for (int sub = 0; sub < 2; sub++) begin
      if (expected[sub] != seq_next[sub] && test != 3 && test != 2 && test != 7 && overflow_count == 0) begin
        $display("ERROR sub %0d delivered up to %0d of %0d", sub, expected[sub], seq_next[sub]);
        errors++;
      end
    end
    if ((test == 0 || test == 1 || test == 5) && overflow_count != 0) begin
      $display("ERROR overrun inside the tolerance: %0d", overflow_count);
      errors++;
    end
    if (test == 2 && overflow_count == 0) begin
      $display("ERROR no overrun beyond the tolerance");
      errors++;
    end
    $display("SUMMARY depth %0d test %0d seed %0d stall %0d: beats %0d/%0d dropped %0d/%0d overflow %0d flush %0d declared_bad %0d slips %0d lap %0d arrival %h",
             DEPTH, test, seed, probe_stall, beats_seen[0], beats_seen[1], dropped[0], dropped[1], overflow_count, flush_count,
             declared_bad, slip_count, lap_seen, arrival);
    if (latency_checked > 0) begin
      $display("LATENCY %0d beats, %f to %f cycles", latency_checked, latency_least, latency_most);
    end
    if (test == 4) $display("TOLERANCE depth %0d stall %0d overrun %0d seed %0d", DEPTH, probe_stall, overflow_count != 0, seed);
    if (test >= 6) review_verdict();
    if (errors == 0) $display("READPATH PASS");
    else $display("READPATH FAIL %0d errors", errors);
    $finish;
  end

  // drift of the named lanes, 1 ps a cycle, through their sampling edges and as far beyond
  always @(posedge ck) begin
    if (stream_start >= 0 && cycle >= stream_start + drift_from) begin
      for (int lane = 0; lane < 20; lane++) begin
        if ((late_lanes[lane] || early_lanes[lane]) && (lane_shift[lane] < 0.0 ? -lane_shift[lane] : lane_shift[lane]) < 2.0 * (drift_distance(lane) < 0 ? -drift_distance(lane) : drift_distance(lane)))
          lane_shift[lane] += late_lanes[lane] ? 1.0 : -1.0;
      end
    end
  end

  // phase movement of the named lanes, move_ps in each of the first move_cycles cycles of every period
  int moved_ps = 0;

  always @(posedge ck) begin
    if ((move_earlier | move_later) != 0 && stream_start >= 0 && cycle >= stream_start + move_from
        && (move_total == 0 || moved_ps < move_total)
        && (cycle - stream_start - move_from) % move_period < move_cycles) begin
      int amount;
      amount = move_total == 0 || move_total - moved_ps > move_ps ? move_ps : move_total - moved_ps;
      for (int lane = 0; lane < 20; lane++) begin
        if (move_earlier[lane]) lane_shift[lane] -= real'(amount);
        if (move_later[lane]) lane_shift[lane] += real'(amount);
      end
      moved_ps += amount;
    end
  end

  // step of the binding lane across its sampling edge during a drain, once it pops each word as it shows
  int event_cycle = -1;
  int step_cycle = -1;
  int step_streak = 0;

  always @(posedge ck) begin
    if (test == 7 && bind_lane >= 0 && event_cycle >= 0 && step_cycle < 0) begin
      if (drain_active[bind_lane / 10] && word_valid[bind_lane] && !second_valid[bind_lane] && cycle > event_cycle + 2
          && rst_phy_n && rst_core_n && core_rst_n && ctl_rd_ready)
        step_streak++;
      else
        step_streak = 0;
      if (step_streak >= 4) begin
        lane_shift[bind_lane] -= step_ps;
        step_cycle = cycle;
        $display("STEP cycle %0d lane %0d moved %0d ps earlier during the drain", cycle, bind_lane, step_ps);
      end
    end
  end

  // true overruns: a lane write into an entry whose word the core has not popped yet. Words are
  // counted without the pointers' modulus, because a drain behind a long stall can leave 2D words
  // unread, which the pointers show as none
  real rewrite_time [20];
  real rewritten_at [20][longint];
  bit drained_tag [20][int];
  longint written_words [20];
  int last_write_cycle [20];
  longint popped_words [20];
  int lapped [20];
  int true_rewrites = 0;
  int drained_rewrites = 0;
  int unbacked = 0;
  int missed = 0;
  int delivered_rewrites = 0;
  int false_laps = 0;
  logic [19:0] lap_last = '0;

  initial begin
    for (int lane = 0; lane < 20; lane++) begin
      rewrite_time[lane] = -1.0e12;
      written_words[lane] = 0;
      popped_words[lane] = 0;
    end
  end

  for (genvar lane = 0; lane < 20; lane++) begin : g_truth
    always @(posedge rck[lane]) begin
      if (!g_lane[lane].u_lane_receiver.lane_core_rst_n) begin
        written_words[lane] = 0;
      end else if (g_lane[lane].u_lane_receiver.write_enable) begin
        if (test >= 6 && core_rst_n && written_words[lane] - popped_words[lane] >= DEPTH) begin
          rewrite_time[lane] = $realtime;
          if (!rewritten_at[lane].exists(written_words[lane] - DEPTH))
            rewritten_at[lane][written_words[lane] - DEPTH] = $realtime;
          lapped[lane] = 1;
          true_rewrites++;
        end
        written_words[lane]++;
        last_write_cycle[lane] = cycle;
      end
    end
  end

  function automatic real oldest_rewrite(int lane);
    real oldest;
    oldest = -1.0;
    foreach (rewritten_at[lane][word]) begin
      if (oldest < 0.0 || rewritten_at[lane][word] < oldest) oldest = rewritten_at[lane][word];
    end
    return oldest;
  endfunction

  always @(posedge ck) begin
    for (int lane = 0; lane < 20; lane++) begin
      real oldest;
      if (!core_rst_n) begin
        popped_words[lane] = 0;
        rewritten_at[lane].delete();
        continue;
      end
      if (test >= 6) begin
        if (overflow_set[lane]) begin
          if ($realtime - rewrite_time[lane] > 8.0 * T) begin
            unbacked++;
            if (unbacked <= 5)
              $display("%s %0d: lane %0d overrun declared with no rewrite before a pop in the last 8 cycles",
                       overrun_allowed != 0 ? "NOTE" : "ERROR", cycle, lane);
          end
          rewritten_at[lane].delete();
        end

        // a rewritten word that is popped during a drain is discarded, so its rewrite may go undeclared
        if (word_pop[lane] && drain_active[lane / 10] && rewritten_at[lane].exists(popped_words[lane])) begin
          drained_rewrites++;
          drained_tag[lane][int'(word_data[32*lane +: 27])] = 1;
          rewritten_at[lane].delete(popped_words[lane]);
        end

        oldest = oldest_rewrite(lane);
        if (oldest >= 0.0 && $realtime - oldest > 8.0 * T) begin
          missed++;
          $display("ERROR %0d: lane %0d entry rewritten before its pop and not declared", cycle, lane);
          rewritten_at[lane].delete();
        end
        if (lane_lap[lane] && !lap_last[lane] && !lapped[lane]) begin
          false_laps++;
          $display("ERROR %0d: lane %0d LANE_LAP with at most D words unread", cycle, lane);
        end
      end
      popped_words[lane] += longint'(word_pop[lane]) + longint'(word_pop[lane] && second_pop[lane]);
    end
    if (test >= 6) lap_last = lane_lap;
  end

  always @(posedge ck) begin
    if (test >= 6 && ctl_rd_valid && ctl_rd_ready) begin
      for (int lane = 0; lane < 20; lane++) begin
        if (ctl_rd_sub[lane / 10] && drained_tag[lane].exists(int'(ctl_rd_data[32*lane +: 27]))) begin
          delivered_rewrites++;
          $display("ERROR %0d: lane %0d delivered the rewritten word %0d popped during a drain", cycle, lane,
                   int'(ctl_rd_data[32*lane +: 27]));
        end
      end
    end
  end

  // latency of every beat from the launch of its last eligible lane. A lane's bound grows by the phase
  // that it has moved earlier since its own last gap, from the latest phase it held since then. After a
  // crossing several lanes tie as last eligible, and the beat must meet the bound of one of them
  int popped_at [20][int];
  int stream_first [20];
  real phase_latest [20];
  int latency_beats = 0;
  int latency_grown = 0;
  int latency_failures = 0;
  int latency_ties_over = 0;
  real latency_low = 1.0e9;
  real latency_high = 0.0;
  real growth_high = 0.0;

  always @(posedge ck) begin
    for (int lane = 0; lane < 20; lane++) begin
      if (word_pop[lane]) popped_at[lane][int'(word_data[32*lane +: 27])] = cycle;
      if (word_pop[lane] && second_pop[lane]) popped_at[lane][int'(second_data[32*lane +: 27])] = cycle;
    end
  end

  // pops of each lane: waited ones, which the overrun check judges, double ones, and the fullest alignment FIFO
  int waited_pops [20];
  int double_pops [20];
  int occupancy_high [20];

  for (genvar lane = 0; lane < 20; lane++) begin : g_pops
    always @(posedge ck) begin
      if (core_rst_n && !drain_active[lane / 10]) begin
        if (word_pop[lane] && g_lane[lane].u_lane_receiver.write_pointer_core != g_lane[lane].u_lane_receiver.read_pointer)
          waited_pops[lane]++;
        if (word_pop[lane] && second_pop[lane]) double_pops[lane]++;
        if (int'(u_deskew.g_lane[lane].occupancy) > occupancy_high[lane]) occupancy_high[lane] = int'(u_deskew.g_lane[lane].occupancy);
      end
    end
  end

  function automatic real launch_phase(int lane, int tag);
    return launch_time[lane][tag] - real'(launch_edge[lane][tag]) * T;
  endfunction

  always @(posedge ck) begin
    if (latency_check != 0 && ctl_rd_valid && ctl_rd_ready) begin
      for (int sub = 0; sub < 2; sub++) begin
        int tag;
        int last_eligible;
        int best_lane;
        int over;
        logic known;
        real best_latency;
        real best_bound;
        real best_growth;
        if (!ctl_rd_sub[sub]) continue;
        tag = int'(ctl_rd_data[320*sub +: 27]);
        known = !disrupted;
        last_eligible = -1;
        for (int index = 0; index < 10; index++) begin
          int lane;
          lane = 10 * sub + index;
          if (!launch_time[lane].exists(tag) || !popped_at[lane].exists(tag) || int'(ctl_rd_data[32*lane +: 27]) != tag) known = 0;
          else if (popped_at[lane][tag] + offset_of(lane) > last_eligible) last_eligible = popped_at[lane][tag] + offset_of(lane);
        end
        if (!known) continue;
        best_lane = -1;
        best_latency = 0.0;
        best_bound = 0.0;
        best_growth = 0.0;
        over = 0;
        for (int index = 0; index < 10; index++) begin
          int lane;
          real latency;
          real growth;
          real bound;
          lane = 10 * sub + index;
          if (!launch_edge[lane].exists(tag - 1) || launch_edge[lane][tag] - launch_edge[lane][tag - 1] != 1) begin
            stream_first[lane] = tag;
            phase_latest[lane] = launch_phase(lane, tag);
          end else if (launch_phase(lane, tag) > phase_latest[lane]) begin
            phase_latest[lane] = launch_phase(lane, tag);
          end
          latency = $realtime - T - launch_time[lane][tag] - offset_of(lane) * T;
          if (latency <= 6.0 * T) begin
            latency_failures++;
            $display("ERROR %0d: lane %0d beat %0d latency %0.1f ps, not later than 6T", cycle, lane, tag, latency);
          end
          if (popped_at[lane][tag] + offset_of(lane) != last_eligible) continue;
          growth = latency_growth != 0 ? phase_latest[lane] - launch_phase(lane, tag) : 0.0;
          bound = 7.0 * T + 650.0 + growth;
          if (bound > 8.0 * T + 450.0) bound = 8.0 * T + 450.0;
          if (latency > bound) over = 1;
          if (best_lane < 0 || latency - bound < best_latency - best_bound) begin
            best_lane = lane;
            best_latency = latency;
            best_bound = bound;
            best_growth = growth;
          end
        end
        latency_beats++;
        if (best_growth > 0.5) latency_grown++;
        if (best_growth > growth_high) growth_high = best_growth;
        if (best_latency < latency_low) latency_low = best_latency;
        if (best_latency > latency_high) latency_high = best_latency;
        if (best_latency > best_bound) begin
          latency_failures++;
          if (latency_failures <= 5)
            $display("ERROR %0d: lane %0d beat %0d latency %0.1f ps beyond %0.1f ps (moved earlier %0.1f ps since beat %0d)",
                     cycle, best_lane, tag, best_latency, best_bound, best_growth, stream_first[best_lane]);
        end else if (over != 0) begin
          latency_ties_over++;
        end
      end
    end
  end

  // drain of an overrun that overlaps the end of a stream, and the stream after it
  logic [7:0] shown_code [20];
  logic [7:0] code_last [20];
  int drain_from [2] = '{-1, -1};
  int drain_end [2] = '{-1, -1};
  int later_first [2] = '{-1, -1};
  int last_written [2] = '{-1, -1};
  int last_shown [2] = '{-1, -1};
  int held_least [2] = '{0, 0};
  int held_most [2] = '{0, 0};
  int ready_rise = -1;
  int later_beats [2] = '{0, 0};
  int earlier_after [2] = '{0, 0};

  for (genvar lane = 0; lane < 20; lane++) begin : g_shown
    assign shown_code[lane] = 8'(g_lane[lane].u_lane_receiver.write_gray_core);
  end

  // sampled late in the cycle, after the pops and the lane writes of the edge have been counted
  always @(posedge ck) begin
    #300;
    if (overrun_stall > 0) begin
      for (int sub = 0; sub < 2; sub++) begin
        if (overflow_count == 0 || drain_end[sub] >= 0) continue;
        if (drain_active[sub]) begin
          logic shown_new;
          if (drain_from[sub] < 0) drain_from[sub] = cycle;
          shown_new = 0;
          for (int lane = 10 * sub; lane < 10 * sub + 10; lane++) if (shown_code[lane] != code_last[lane]) shown_new = 1;
          if (shown_new) begin
            last_shown[sub] = cycle;
            held_least[sub] = 1 << 30;
            held_most[sub] = 0;
            for (int lane = 10 * sub; lane < 10 * sub + 10; lane++) begin
              int held;
              held = int'(written_words[lane] - popped_words[lane]);
              if (held < held_least[sub]) held_least[sub] = held;
              if (held > held_most[sub]) held_most[sub] = held;
            end
          end
        end else if (drain_from[sub] >= 0) begin
          drain_end[sub] = cycle;
          later_first[sub] = seq_next[sub];
          for (int lane = 10 * sub; lane < 10 * sub + 10; lane++)
            if (last_write_cycle[lane] > last_written[sub]) last_written[sub] = last_write_cycle[lane];
        end
      end
      if (ready_rise < 0 && drain_end[0] >= 0 && drain_end[1] >= 0 && ctl_ready) ready_rise = cycle;
    end
    code_last = shown_code;
  end

  always @(posedge ck) begin
    if (overrun_stall > 0 && ctl_rd_valid && ctl_rd_ready) begin
      for (int sub = 0; sub < 2; sub++) begin
        int tag;
        if (!ctl_rd_sub[sub] || drain_end[sub] < 0) continue;
        tag = int'(ctl_rd_data[320*sub +: 27]);
        if (tag < later_first[sub]) begin
          earlier_after[sub]++;
          $display("ERROR %0d: sub %0d delivered beat %0d of the earlier stream after its drain ended at %0d", cycle, sub,
                   tag, drain_end[sub]);
        end else begin
          later_beats[sub]++;
        end
      end
    end
  end

  // state of the read path after the reset of a drain case alone, as the second table of Interface,
  // Resets gives it. Pointers are compared as positions from zero, because the design keeps them biased
  localparam int POINTER_SPAN = 2 * DEPTH;
  localparam int POINTER_BITS = $clog2(POINTER_SPAN);
  localparam int POINTER_ZERO = ((1 << POINTER_BITS) - POINTER_SPAN) / 2;
  localparam real LOW_TIME = 8.0 * T;

  logic [7:0] seen_read [20];
  logic [7:0] seen_shown [20];
  logic [7:0] seen_read_gray [20];
  logic [7:0] seen_write [20];
  logic [7:0] seen_write_gray [20];
  logic [7:0] seen_write_core [20];
  logic [7:0] seen_write_gray_core [20];
  logic [7:0] seen_write_late [20];
  logic [7:0] seen_read_lane [20];
  logic [7:0] seen_read_gray_lane [20];

  for (genvar lane = 0; lane < 20; lane++) begin : g_pointers
    assign seen_read[lane] = 8'(g_lane[lane].u_lane_receiver.read_pointer);
    assign seen_shown[lane] = 8'(g_lane[lane].u_lane_receiver.shown_pointer);
    assign seen_read_gray[lane] = 8'(g_lane[lane].u_lane_receiver.read_gray);
    assign seen_write[lane] = 8'(g_lane[lane].u_lane_receiver.write_pointer);
    assign seen_write_gray[lane] = 8'(g_lane[lane].u_lane_receiver.write_gray);
    assign seen_write_core[lane] = 8'(g_lane[lane].u_lane_receiver.write_pointer_core);
    assign seen_write_gray_core[lane] = 8'(g_lane[lane].u_lane_receiver.write_gray_core);
    assign seen_write_late[lane] = 8'(g_lane[lane].u_lane_receiver.write_pointer_late);
    assign seen_read_lane[lane] = 8'(g_lane[lane].u_lane_receiver.read_pointer_lane);
    assign seen_read_gray_lane[lane] = 8'(g_lane[lane].u_lane_receiver.read_gray_lane);
  end

  function automatic int position(logic [7:0] pointer);
    return int'(pointer) - POINTER_ZERO;
  endfunction

  function automatic int steps(logic [7:0] ahead, logic [7:0] behind);
    return (position(ahead) - position(behind) + POINTER_SPAN) % POINTER_SPAN;
  endfunction

  function automatic logic [7:0] gray(logic [7:0] pointer);
    return pointer ^ (pointer >> 1);
  endfunction

  localparam logic [7:0] ZERO_POINTER = 8'(POINTER_ZERO);

  logic event_reset_n;
  real reset_low_at = -1.0;
  real reset_high_at = -1.0;
  int reset_low_cycle = -1;
  int reset_high_cycle = -1;
  int writes_off_zero = 0;
  int reads_off_zero = 0;
  logic [1:0] sub_writes_off = '0;
  logic [1:0] sub_reads_off = '0;
  int zero_at_release = 0;
  int row_errors = 0;
  int shown_during_idle = 0;

  logic [7:0] write_before [20];
  logic [7:0] write_last [20];
  logic [7:0] write_late_last [20];
  logic [7:0] read_lane_last [20];
  logic [7:0] read_last [20];
  logic [7:0] shown_last [20];
  logic [7:0] write_core_last [20];
  int words_in_reset [20];
  real lane_copies_zero_at [20];
  real core_copies_zero_at [20];
  bit copies_late [20];
  real copies_cycles = -1.0;

  int reset_drain_seen [2] = '{0, 0};
  int reset_drain_end [2] = '{-1, -1};
  int brought_up = 0;
  int lane0_at_drain_end = -1;
  int edges_after = 0;
  int ready_edge = -1;
  logic [19:0] lap_after = '0;
  int alarm_lead [20];
  int alarm_write [20];
  int alarm_read [20];

  assign event_reset_n = drain_event == 1 ? rst_phy_n : rst_core_n;

  function automatic string reset_name();
    if (drain_event == 1) return "rst_phy_n";
    return "rst_core_n";
  endfunction

  task automatic row_error(string row, string text);
    row_errors++;
    errors++;
    if (row_errors <= 12) $display("ERROR %0d: reset row \"%s\" after %s alone: %s", cycle, row, reset_name(), text);
  endtask

  // a copy that is still off zero after the minimum low time fails, and so does one that leaves zero
  // again before the reset ends
  task automatic copies_at_zero(int lane, logic zero, int core_side);
    real zero_at;
    string side;
    zero_at = core_side != 0 ? core_copies_zero_at[lane] : lane_copies_zero_at[lane];
    side = core_side != 0 ? "core-side" : "lane-side";
    if (zero && zero_at < 0.0) begin
      zero_at = $realtime;
    end else if (!zero && zero_at >= 0.0) begin
      row_error("lane's copies of both pointers", $sformatf("lane %0d %s copy left zero before the reset ended", lane, side));
    end else if (!zero && $realtime - reset_low_at > LOW_TIME && !copies_late[lane]) begin
      copies_late[lane] = 1;
      row_error("lane's copies of both pointers", $sformatf("lane %0d %s copy off zero %0.1f cycles after the reset asserted",
                lane, side, ($realtime - reset_low_at) / T));
    end
    if (core_side != 0) core_copies_zero_at[lane] = zero_at;
    else lane_copies_zero_at[lane] = zero_at;
  endtask

  always @(negedge event_reset_n) begin
    if (reset_check != 0 && stream_start >= 0 && reset_low_at < 0.0) begin
      reset_low_at = $realtime;
      reset_low_cycle = cycle;
      for (int lane = 0; lane < 20; lane++) begin
        if (position(seen_write[lane]) != 0) begin
          writes_off_zero++;
          sub_writes_off[lane / 10] = 1;
        end
        if (position(seen_read[lane]) != 0) begin
          reads_off_zero++;
          sub_reads_off[lane / 10] = 1;
        end
        write_before[lane] = seen_write[lane];
        write_last[lane] = seen_write[lane];
        write_late_last[lane] = seen_write_late[lane];
        read_lane_last[lane] = seen_read_lane[lane];
        read_last[lane] = seen_read[lane];
        shown_last[lane] = seen_shown[lane];
        write_core_last[lane] = seen_write_core[lane];
        lane_copies_zero_at[lane] = -1.0;
        core_copies_zero_at[lane] = -1.0;
      end
    end
  end

  always @(posedge event_reset_n) begin
    if (reset_low_at >= 0.0 && reset_high_at < 0.0) begin
      reset_high_at = $realtime;
      reset_high_cycle = cycle;

      // every pointer and copy at zero when rst_core_n ends
      if (drain_event == 2) begin
        for (int lane = 0; lane < 20; lane++) begin
          logic zero;
          if (position(seen_read[lane]) != 0 || position(seen_shown[lane]) != 0 || seen_read_gray[lane] != gray(ZERO_POINTER))
            row_error("core read pointer and shown pointer", $sformatf("lane %0d read %0d shown %0d at the release", lane,
                      position(seen_read[lane]), position(seen_shown[lane])));
          if (position(seen_write[lane]) != 0 || seen_write_gray[lane] != gray(ZERO_POINTER))
            row_error("lane write pointer", $sformatf("lane %0d at %0d at the release", lane, position(seen_write[lane])));
          zero = position(seen_write_core[lane]) == 0 && position(seen_write_late[lane]) == 0 && position(seen_read_lane[lane]) == 0
                 && seen_write_gray_core[lane] == gray(ZERO_POINTER) && seen_read_gray_lane[lane] == gray(ZERO_POINTER);
          if (!zero || lane_copies_zero_at[lane] < 0.0 || core_copies_zero_at[lane] < 0.0)
            row_error("lane's copies of both pointers", $sformatf("lane %0d write copies %0d and %0d, read copy %0d at the release",
                      lane, position(seen_write_core[lane]), position(seen_write_late[lane]), position(seen_read_lane[lane])));
          else zero_at_release++;
          if (lane_copies_zero_at[lane] >= 0.0 && (lane_copies_zero_at[lane] - reset_low_at) / T > copies_cycles)
            copies_cycles = (lane_copies_zero_at[lane] - reset_low_at) / T;
          if (core_copies_zero_at[lane] >= 0.0 && (core_copies_zero_at[lane] - reset_low_at) / T > copies_cycles)
            copies_cycles = (core_copies_zero_at[lane] - reset_low_at) / T;
        end
      end
    end
  end

  // lane side, just after each rck edge
  for (genvar lane = 0; lane < 20; lane++) begin : g_reset_lane
    logic alarm_last = 0;

    always @(posedge rck[lane]) begin
      real edge_at;
      #1;
      edge_at = $realtime - 1.0;
      if (reset_check != 0 && reset_low_at >= 0.0 && edge_at > reset_low_at) begin
        // the lead that set the lap alarm, from the copies of the previous edge
        if (g_lane[lane].u_lane_receiver.lap_alarm && !alarm_last) begin
          alarm_lead[lane] = steps(write_late_last[lane], read_lane_last[lane]);
          alarm_write[lane] = position(write_late_last[lane]);
          alarm_read[lane] = position(read_lane_last[lane]);
        end
        alarm_last = g_lane[lane].u_lane_receiver.lap_alarm;
        if (drain_event == 2 && reset_high_at < 0.0) begin
          if (position(seen_write[lane]) != 0 || seen_write_gray[lane] != gray(ZERO_POINTER))
            row_error("lane write pointer", $sformatf("lane %0d at %0d during the reset", lane, position(seen_write[lane])));
          copies_at_zero(lane, position(seen_write_late[lane]) == 0 && position(seen_read_lane[lane]) == 0
                         && seen_read_gray_lane[lane] == gray(ZERO_POINTER), 0);
        end
        if (drain_event == 1 && reset_drain_end[lane / 10] < 0) begin
          int moved;
          moved = steps(seen_write[lane], write_last[lane]);
          if (moved > 1)
            row_error("lane write pointer", $sformatf("lane %0d moved from %0d to %0d in one rck cycle", lane,
                      position(write_last[lane]), position(seen_write[lane])));
          if (moved == 1 && (reset_high_at < 0.0 || edge_at < reset_high_at)) begin
            words_in_reset[lane]++;
            if (words_in_reset[lane] == 2)
              row_error("lane write pointer", $sformatf("lane %0d wrote a second word while rst_phy_n was low, %0d to %0d", lane,
                        position(write_before[lane]), position(seen_write[lane])));
          end
          if (steps(seen_write_late[lane], write_late_last[lane]) > 2 || steps(seen_read_lane[lane], read_lane_last[lane]) > 2)
            row_error("lane's copies of both pointers", $sformatf("lane %0d write copy %0d to %0d, read copy %0d to %0d in one rck cycle",
                      lane, position(write_late_last[lane]), position(seen_write_late[lane]), position(read_lane_last[lane]),
                      position(seen_read_lane[lane])));
        end
        write_last[lane] = seen_write[lane];
        write_late_last[lane] = seen_write_late[lane];
        read_lane_last[lane] = seen_read_lane[lane];
      end
    end
  end

  // core side, late in each cycle
  always @(posedge ck) begin
    real edge_at;
    #300;
    edge_at = $realtime - 300.0;
    if (reset_check != 0 && reset_low_at >= 0.0 && edge_at > reset_low_at) begin
      for (int lane = 0; lane < 20; lane++) begin
        int sub;
        sub = lane / 10;
        if (drain_event == 2 && reset_high_at < 0.0) begin
          if (position(seen_read[lane]) != 0 || position(seen_shown[lane]) != 0 || seen_read_gray[lane] != gray(ZERO_POINTER))
            row_error("core read pointer and shown pointer", $sformatf("lane %0d read %0d shown %0d during the reset", lane,
                      position(seen_read[lane]), position(seen_shown[lane])));
          copies_at_zero(lane, position(seen_write_core[lane]) == 0 && seen_write_gray_core[lane] == gray(ZERO_POINTER), 1);
        end

        // kept, the shown pointer one step a cycle while it trails, and the copy of the write pointer following
        if (drain_event == 1 && reset_drain_end[sub] < 0) begin
          int shown_moved;
          shown_moved = steps(seen_shown[lane], shown_last[lane]);
          if (steps(seen_read[lane], read_last[lane]) > 2)
            row_error("core read pointer and shown pointer", $sformatf("lane %0d read pointer moved from %0d to %0d in one cycle",
                      lane, position(read_last[lane]), position(seen_read[lane])));
          if (shown_moved > 1 || (shown_last[lane] != read_last[lane] && shown_moved != 1))
            row_error("core read pointer and shown pointer", $sformatf("lane %0d shown pointer moved %0d steps from %0d with the read pointer at %0d",
                      lane, shown_moved, position(shown_last[lane]), position(read_last[lane])));
          if (steps(seen_write_core[lane], write_core_last[lane]) > 2)
            row_error("lane's copies of both pointers", $sformatf("lane %0d core-side write copy moved from %0d to %0d in one cycle",
                      lane, position(write_core_last[lane]), position(seen_write_core[lane])));
        end
        if (reset_idle != 0 && reset_high_at >= 0.0 && edge_at > reset_high_at && reset_drain_end[sub] < 0 && word_valid[lane])
          shown_during_idle++;
        read_last[lane] = seen_read[lane];
        shown_last[lane] = seen_shown[lane];
        write_core_last[lane] = seen_write_core[lane];
      end

      // end of each subchannel's drain, with every lane quiet for DRAIN cycles
      for (int sub = 0; sub < 2; sub++) begin
        if (drain_active[sub]) reset_drain_seen[sub] = 1;
        if (reset_drain_seen[sub] != 0 && !drain_active[sub] && reset_drain_end[sub] < 0 && reset_high_at >= 0.0) begin
          reset_drain_end[sub] = cycle;
          for (int lane = 10 * sub; lane < 10 * sub + 10; lane++) begin
            logic equal;
            logic copies_equal;
            equal = seen_read[lane] == seen_write[lane] && seen_shown[lane] == seen_write[lane];
            copies_equal = seen_write_core[lane] == seen_write[lane] && seen_write_late[lane] == seen_write[lane]
                           && seen_write_gray_core[lane] == seen_write_gray[lane] && seen_read_lane[lane] == seen_shown[lane]
                           && seen_read_gray_lane[lane] == seen_read_gray[lane];
            if (equal && copies_equal) brought_up++;
            if (lane == 0) lane0_at_drain_end = position(seen_write[lane]);
            if (drain_event == 1 && !equal)
              row_error("core read pointer and shown pointer", $sformatf("lane %0d read %0d shown %0d at the drain end, lane write pointer %0d",
                        lane, position(seen_read[lane]), position(seen_shown[lane]), position(seen_write[lane])));
            if (drain_event == 2 && reset_idle != 0 && (position(seen_write[lane]) != 0 || !equal || !copies_equal))
              row_error("core read pointer and shown pointer", $sformatf("lane %0d read %0d shown %0d write %0d, not zero at the end of the idle drain",
                        lane, position(seen_read[lane]), position(seen_shown[lane]), position(seen_write[lane])));
            if (drain_event == 1 && !copies_equal)
              row_error("lane's copies of both pointers", $sformatf("lane %0d write copies %0d and %0d of %0d, read copy %0d of %0d at the drain end",
                        lane, position(seen_write_core[lane]), position(seen_write_late[lane]), position(seen_write[lane]),
                        position(seen_read_lane[lane]), position(seen_shown[lane])));
          end
        end
      end
    end

    // edge 0 is the first ck_core edge after the reset pin rises, so the first that samples it high, and
    // ctl_ready rises at edge N when edge N loads it high
    if (reset_check != 0 && reset_high_at >= 0.0 && edge_at > reset_high_at) begin
      if (ready_edge < 0 && ctl_ready) ready_edge = edges_after;
      edges_after++;
      for (int lane = 0; lane < 20; lane++) begin
        if (lane_lap[lane] && !lap_after[lane])
          row_error("LANE_LAP", $sformatf("lane %0d set %0d cycles after the release, its alarm set by a lead of %0d (write copy %0d, read copy %0d)",
                    lane, cycle - reset_high_cycle, alarm_lead[lane], alarm_write[lane], alarm_read[lane]));
      end
      lap_after |= lane_lap;
    end
  end

  task automatic reset_verdict;
    int ready_expected;
    int words_most;
    string traffic;
    string during;
    ready_expected = drain_value + (drain_event == 1 ? 4 : 3);
    words_most = 0;
    for (int lane = 0; lane < 20; lane++) if (words_in_reset[lane] > words_most) words_most = words_in_reset[lane];
    if (test != 7 || (drain_event != 1 && drain_event != 2)) begin
      $display("ERROR the reset check needs test 7 with event 1 or 2");
      errors++;
    end
    if (reset_low_at < 0.0 || reset_high_at < 0.0) begin
      $display("ERROR the reset was not seen to assert and end");
      errors++;
    end

    // the case must move the pointers off zero, or zeroed and held look alike. With reads returning, the
    // nine later lanes of a subchannel can all sit at a multiple of 2D when the reset asserts
    if (sub_writes_off != 2'b11 || sub_reads_off != 2'b11) begin
      $display("ERROR write pointers off zero in subchannels %b and read pointers in %b when the reset asserted, not in both",
               sub_writes_off, sub_reads_off);
      errors++;
    end
    if (shown_during_idle != 0) begin
      $display("ERROR %0d lane cycles showed a word during the idle reset", shown_during_idle);
      errors++;
    end
    for (int sub = 0; sub < 2; sub++) begin
      if (reset_drain_end[sub] < 0) begin
        $display("ERROR sub %0d: no drain seen to end after the reset", sub);
        errors++;
      end
    end
    if (ready_edge < 0) begin
      row_error("ctl_ready with no traffic", "did not rise after the reset");
    end else if (reset_idle != 0 && ready_edge != ready_expected) begin
      row_error("ctl_ready with no traffic", $sformatf("rose at edge %0d, not DRAIN + %0d = %0d", ready_edge, ready_expected - drain_value,
                ready_expected));
    end else if (ready_edge < ready_expected) begin
      row_error("ctl_ready with no traffic", $sformatf("rose at edge %0d with reads returning, before the %0d of no traffic",
                ready_edge, ready_expected));
    end
    traffic = "reads returning";
    if (reset_idle != 0) traffic = "idle";
    during = $sformatf("all at zero at release on %0d lanes, copies at zero within %0.1f cycles", zero_at_release, copies_cycles);
    if (drain_event == 1) during = $sformatf("write pointer moved by up to %0d words while low", words_most);
    $display("REVIEW reset: %s %s, low from cycle %0d to %0d, pointers off zero at assertion write %0d read %0d lanes, %s, drains ended %0d and %0d with pointers and copies equal on %0d lanes (lane 0 at %0d), ctl_ready rose at edge %0d (DRAIN + %0d = %0d), lap after release %0d, row errors %0d",
             reset_name(), traffic, reset_low_cycle, reset_high_cycle, writes_off_zero, reads_off_zero, during,
             reset_drain_end[0], reset_drain_end[1], brought_up, lane0_at_drain_end, ready_edge, ready_expected - drain_value,
             ready_expected, lap_after != '0, row_errors);
  endtask

  task automatic drain_verdict;
    if (overflow_count == 0) begin
      $display("ERROR no overrun beyond the tolerance");
      errors++;
    end
    for (int sub = 0; sub < 2; sub++) begin
      errors += earlier_after[sub];
      if (drain_from[sub] < 0 || drain_end[sub] < 0) begin
        $display("ERROR sub %0d: no drain after the overrun, or it did not end (from %0d to %0d)", sub, drain_from[sub],
                 drain_end[sub]);
        errors++;
        continue;
      end

      // the case must reach the condition that it is written for
      if (last_written[sub] < drain_from[sub] || held_most[sub] <= drain_value + 1) begin
        $display("ERROR sub %0d: last beat written at %0d, drain from %0d, at most %0d words held at the last new word, so the drain does not cover the end of the stream with a backlog",
                 sub, last_written[sub], drain_from[sub], held_most[sub]);
        errors++;
      end
      if (seq_next[sub] <= later_first[sub] || later_beats[sub] != seq_next[sub] - later_first[sub]) begin
        $display("ERROR sub %0d: %0d beats of the later stream delivered, %0d issued", sub, later_beats[sub],
                 seq_next[sub] - later_first[sub]);
        errors++;
      end
      $display("REVIEW drain: sub %0d drain from %0d, last beat written %0d, last new word shown %0d with %0d to %0d words held per lane, drain ended %0d, later beats %0d from %0d, earlier beats after the drain %0d",
               sub, drain_from[sub], last_written[sub], last_shown[sub], held_least[sub], held_most[sub], drain_end[sub],
               later_beats[sub], later_first[sub], earlier_after[sub]);
    end
    if (ready_rise < 0) begin
      $display("ERROR ctl_ready did not rise after the drains");
      errors++;
    end
    $display("REVIEW drain: ctl_ready rose %0d", ready_rise);
  endtask

  task automatic review_verdict;
    errors += (overrun_allowed != 0 ? 0 : unbacked) + missed + false_laps + delivered_rewrites;
    for (int lane = 0; lane < 20; lane++) begin
      if (move_earlier[lane] || move_later[lane] || lane == bind_lane || lane == offset_lane || lane == 0)
        $display("LANE %0d: waited pops %0d, double pops %0d, alignment FIFO up to %0d", lane, waited_pops[lane],
                 double_pops[lane], occupancy_high[lane]);
    end
    if (latency_check != 0) begin
      errors += latency_failures;
      $display("LATENCY last eligible %0d beats, %0.1f to %0.1f ps, %0d with the bound grown by up to %0.1f ps, %0d beyond, %0d beyond a tied lane's own bound",
               latency_beats, latency_low, latency_high, latency_grown, growth_high, latency_failures, latency_ties_over);
      if (latency_beats == 0) begin
        $display("ERROR no beat checked for latency");
        errors++;
      end
    end
    if (test == 6 && overrun_allowed == 0) begin
      for (int sub = 0; sub < 2; sub++) begin
        if (expected[sub] != seq_next[sub]) begin
          $display("ERROR sub %0d delivered up to %0d of %0d", sub, expected[sub], seq_next[sub]);
          errors++;
        end
      end
      if (overrun_stall == 0 && (overflow_count != 0 || flush_count != 0)) begin
        $display("ERROR overflow %0d flush %0d inside the tolerance", overflow_count, flush_count);
        errors++;
      end
      if (overrun_stall > 0) drain_verdict();
    end
    if (test == 7) begin
      if (step_cycle < 0 && reset_idle == 0) begin
        $display("ERROR lane %0d was not stepped during a drain", bind_lane);
        errors++;
      end
      if (drain_event == 3 && overflow_count == 0) begin
        $display("ERROR no overrun beyond the tolerance");
        errors++;
      end
      if (drain_event != 3 && overflow_count != 0) begin
        $display("ERROR overflow %0d after a reset", overflow_count);
        errors++;
      end
    end
    if (reset_check != 0) reset_verdict();
    $display("REVIEW depth %0d test %0d seed %0d: beats %0d/%0d of %0d/%0d overflow %0d flush %0d rewrites %0d unbacked %0d missed %0d drained %0d delivered %0d lap %0d false_lap %0d step %0d moved %0d",
             DEPTH, test, seed, expected[0], expected[1], seq_next[0], seq_next[1], overflow_count, flush_count,
             true_rewrites, unbacked, missed, drained_rewrites, delivered_rewrites, lap_seen, false_laps, step_cycle, moved_ps);
  endtask

  initial begin
    #(2000000000);
    $display("READPATH FAIL watchdog");
    $finish;
  end
`ifdef TRACE
`include "trace_body.svh"
`endif
endmodule
