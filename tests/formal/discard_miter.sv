// index 0 is the original sequencer, index 1 the mutated copy; each drives its own comparator
module discard_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         phy_rst_n,
  input  logic [1:0]   flush_set,
  input  logic         sweep_start,
  input  logic         sweep_next,
  input  logic         sweep_stop,
  input  logic         sweep_abort,
  input  logic [5:0]   vref_first,
  input  logic [5:0]   vref_last,
  input  logic [7:0]   delay_first,
  input  logic [7:0]   delay_last,
  input  logic [1:0]   train_rank,
  input  logic [15:0]  step_beats,
  input  logic [7:0]   settle_cycles,
  input  logic [7:0]   vref_mr_addr,
  input  logic [7:0]   dfe_mr_addr,
  input  logic [7:0]   dfe_value,
  input  logic [7:0]   dfe_step,
  input  logic [15:0]  trefi,
  input  logic [11:0]  trfc,
  input  logic [7:0]   tmrd,
  input  logic [3:0]   rank_mask,
  input  logic [33:0]  train_addr,
  input  logic [15:0]  step_timeout,
  input  logic         ctl_cmd_ready,
  input  logic         pkt_dly_valid,
  input  logic         pkt_dly_all,
  input  logic [6:0]   pkt_dly_bit,
  input  logic [7:0]   pkt_dly_value,
  input  logic         edge_done,
  input  logic [7:0]   seed0,
  input  logic [7:0]   seed1,
  input  logic [79:0]  dq_select,
  input  logic [79:0]  dq_invert,
  input  logic         beat_valid,
  input  logic [1:0]   beat_sub,
  input  logic [639:0] beat_data
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RUN  = 2'd1;
  localparam logic [1:0] DONE = 2'd2;

  localparam logic [3:0] PH_READ = 4'd6;
  localparam logic [3:0] PH_WAIT = 4'd7;
  localparam logic [3:0] PH_END  = 4'd11;

  logic [1:0]    seq_state [2];
  logic [3:0]    seq_error [2];
  logic [5:0]    vref_step [2];
  logic [7:0]    delay_step [2];
  logic          ctl_cmd_valid [2];
  logic [63:0]   ctl_cmd_data [2];
  logic          phy_dly_valid [2];
  logic          phy_dly_all [2];
  logic [6:0]    phy_dly_bit [2];
  logic [7:0]    phy_dly_value [2];
  logic          pattern_reload [2];
  logic          pattern_enable [2];
  logic          compare_enable [2];
  logic [1:0]    beats_compared [2];
  logic          counts_store [2];
  logic          counts_discard [2];
  logic          edge_start [2];
  logic          map_write [2];
  logic [7:0]    map_addr [2];
  logic [1279:0] map_wdata [2];

  sequencer original_sequencer (
    .ck_core        (clk),
    .rst_n          (rst_n),
    .phy_rst_n      (phy_rst_n),
    .flush_set      (flush_set),
    .sweep_start    (sweep_start),
    .sweep_next     (sweep_next),
    .sweep_stop     (sweep_stop),
    .sweep_abort    (sweep_abort),
    .vref_first     (vref_first),
    .vref_last      (vref_last),
    .delay_first    (delay_first),
    .delay_last     (delay_last),
    .train_rank     (train_rank),
    .step_beats     (step_beats),
    .settle_cycles  (settle_cycles),
    .vref_mr_addr   (vref_mr_addr),
    .dfe_mr_addr    (dfe_mr_addr),
    .dfe_value      (dfe_value),
    .dfe_step       (dfe_step),
    .trefi          (trefi),
    .trfc           (trfc),
    .tmrd           (tmrd),
    .rank_mask      (rank_mask),
    .train_addr     (train_addr),
    .step_timeout   (step_timeout),
    .seq_state      (seq_state[0]),
    .seq_error      (seq_error[0]),
    .vref_step      (vref_step[0]),
    .delay_step     (delay_step[0]),
    .ctl_cmd_valid  (ctl_cmd_valid[0]),
    .ctl_cmd_data   (ctl_cmd_data[0]),
    .ctl_cmd_ready  (ctl_cmd_ready),
    .pkt_dly_valid  (pkt_dly_valid),
    .pkt_dly_all    (pkt_dly_all),
    .pkt_dly_bit    (pkt_dly_bit),
    .pkt_dly_value  (pkt_dly_value),
    .phy_dly_valid  (phy_dly_valid[0]),
    .phy_dly_all    (phy_dly_all[0]),
    .phy_dly_bit    (phy_dly_bit[0]),
    .phy_dly_value  (phy_dly_value[0]),
    .pattern_reload (pattern_reload[0]),
    .pattern_enable (pattern_enable[0]),
    .compare_enable (compare_enable[0]),
    .beats_compared (beats_compared[0]),
    .counts_store   (counts_store[0]),
    .counts_discard (counts_discard[0]),
    .edge_start     (edge_start[0]),
    .edge_done      (edge_done)
  );

  comparator original_comparator (
    .ck_core        (clk),
    .rst_n          (rst_n),
    .reload         (pattern_reload[0]),
    .seed0          (seed0),
    .seed1          (seed1),
    .dq_select      (dq_select),
    .dq_invert      (dq_invert),
    .compare_enable (compare_enable[0]),
    .beat_valid     (beat_valid),
    .beat_sub       (beat_sub),
    .beat_data      (beat_data),
    .beats_compared (beats_compared[0]),
    .store          (counts_store[0]),
    .store_addr     (delay_step[0]),
    .discard        (counts_discard[0]),
    .map_write      (map_write[0]),
    .map_addr       (map_addr[0]),
    .map_wdata      (map_wdata[0])
  );

  sequencer_mutant mutant_sequencer (
    .ck_core        (clk),
    .rst_n          (rst_n),
    .phy_rst_n      (phy_rst_n),
    .flush_set      (flush_set),
    .sweep_start    (sweep_start),
    .sweep_next     (sweep_next),
    .sweep_stop     (sweep_stop),
    .sweep_abort    (sweep_abort),
    .vref_first     (vref_first),
    .vref_last      (vref_last),
    .delay_first    (delay_first),
    .delay_last     (delay_last),
    .train_rank     (train_rank),
    .step_beats     (step_beats),
    .settle_cycles  (settle_cycles),
    .vref_mr_addr   (vref_mr_addr),
    .dfe_mr_addr    (dfe_mr_addr),
    .dfe_value      (dfe_value),
    .dfe_step       (dfe_step),
    .trefi          (trefi),
    .trfc           (trfc),
    .tmrd           (tmrd),
    .rank_mask      (rank_mask),
    .train_addr     (train_addr),
    .step_timeout   (step_timeout),
    .seq_state      (seq_state[1]),
    .seq_error      (seq_error[1]),
    .vref_step      (vref_step[1]),
    .delay_step     (delay_step[1]),
    .ctl_cmd_valid  (ctl_cmd_valid[1]),
    .ctl_cmd_data   (ctl_cmd_data[1]),
    .ctl_cmd_ready  (ctl_cmd_ready),
    .pkt_dly_valid  (pkt_dly_valid),
    .pkt_dly_all    (pkt_dly_all),
    .pkt_dly_bit    (pkt_dly_bit),
    .pkt_dly_value  (pkt_dly_value),
    .phy_dly_valid  (phy_dly_valid[1]),
    .phy_dly_all    (phy_dly_all[1]),
    .phy_dly_bit    (phy_dly_bit[1]),
    .phy_dly_value  (phy_dly_value[1]),
    .pattern_reload (pattern_reload[1]),
    .pattern_enable (pattern_enable[1]),
    .compare_enable (compare_enable[1]),
    .beats_compared (beats_compared[1]),
    .counts_store   (counts_store[1]),
    .counts_discard (counts_discard[1]),
    .edge_start     (edge_start[1]),
    .edge_done      (edge_done)
  );

  comparator mutant_comparator (
    .ck_core        (clk),
    .rst_n          (rst_n),
    .reload         (pattern_reload[1]),
    .seed0          (seed0),
    .seed1          (seed1),
    .dq_select      (dq_select),
    .dq_invert      (dq_invert),
    .compare_enable (compare_enable[1]),
    .beat_valid     (beat_valid),
    .beat_sub       (beat_sub),
    .beat_data      (beat_data),
    .beats_compared (beats_compared[1]),
    .store          (counts_store[1]),
    .store_addr     (delay_step[1]),
    .discard        (counts_discard[1]),
    .map_write      (map_write[1]),
    .map_addr       (map_addr[1]),
    .map_wdata      (map_wdata[1])
  );

  // outputs of the pair

  always_comb begin
    assert (seq_state[0] == seq_state[1]);
    assert (seq_error[0] == seq_error[1]);
    assert (vref_step[0] == vref_step[1]);
    assert (delay_step[0] == delay_step[1]);
    assert (ctl_cmd_valid[0] == ctl_cmd_valid[1]);
    assert (ctl_cmd_data[0] == ctl_cmd_data[1]);
    assert (phy_dly_valid[0] == phy_dly_valid[1]);
    assert (phy_dly_all[0] == phy_dly_all[1]);
    assert (phy_dly_bit[0] == phy_dly_bit[1]);
    assert (phy_dly_value[0] == phy_dly_value[1]);
    assert (pattern_reload[0] == pattern_reload[1]);
    assert (pattern_enable[0] == pattern_enable[1]);
    assert (compare_enable[0] == compare_enable[1]);
    assert (counts_store[0] == counts_store[1]);
    assert (edge_start[0] == edge_start[1]);
    assert (beats_compared[0] == beats_compared[1]);
    assert (map_write[0] == map_write[1]);
    assert (map_addr[0] == map_addr[1]);
    assert (map_wdata[0] == map_wdata[1]);
  end

  // registers of both copies

  logic sequencer_same;
  logic comparator_same;
  logic [79:0] slice_same;

  assign sequencer_same = (original_sequencer.accepted == mutant_sequencer.accepted)
                        & (original_sequencer.accepted_opcode == mutant_sequencer.accepted_opcode)
                        & (original_sequencer.accepted_rank == mutant_sequencer.accepted_rank)
                        & (original_sequencer.interval == mutant_sequencer.interval)
                        & (original_sequencer.tick == mutant_sequencer.tick)
                        & (original_sequencer.owed[0] == mutant_sequencer.owed[0])
                        & (original_sequencer.owed[1] == mutant_sequencer.owed[1])
                        & (original_sequencer.owed[2] == mutant_sequencer.owed[2])
                        & (original_sequencer.owed[3] == mutant_sequencer.owed[3])
                        & (original_sequencer.g_rank[0].timer == mutant_sequencer.g_rank[0].timer)
                        & (original_sequencer.g_rank[1].timer == mutant_sequencer.g_rank[1].timer)
                        & (original_sequencer.g_rank[2].timer == mutant_sequencer.g_rank[2].timer)
                        & (original_sequencer.g_rank[3].timer == mutant_sequencer.g_rank[3].timer)
                        & (original_sequencer.rank_free == mutant_sequencer.rank_free)
                        & (original_sequencer.ctl_cmd_valid == mutant_sequencer.ctl_cmd_valid)
                        & (original_sequencer.ctl_cmd_data == mutant_sequencer.ctl_cmd_data)
                        & (original_sequencer.spare_valid == mutant_sequencer.spare_valid)
                        & (original_sequencer.spare_data == mutant_sequencer.spare_data)
                        & (original_sequencer.reads_accepted == mutant_sequencer.reads_accepted)
                        & (original_sequencer.step_accepted == mutant_sequencer.step_accepted)
                        & (original_sequencer.compared_a == mutant_sequencer.compared_a)
                        & (original_sequencer.compared_b == mutant_sequencer.compared_b)
                        & (original_sequencer.wait_count == mutant_sequencer.wait_count)
                        & (original_sequencer.timed_out == mutant_sequencer.timed_out)
                        & (original_sequencer.state == mutant_sequencer.state)
                        & (original_sequencer.phase == mutant_sequencer.phase)
                        & (original_sequencer.seq_error == mutant_sequencer.seq_error)
                        & (original_sequencer.vref_step == mutant_sequencer.vref_step)
                        & (original_sequencer.delay_step == mutant_sequencer.delay_step)
                        & (original_sequencer.end_to_idle == mutant_sequencer.end_to_idle)
                        & (original_sequencer.edge_busy == mutant_sequencer.edge_busy)
                        & (original_sequencer.vref_next == mutant_sequencer.vref_next)
                        & (original_sequencer.pattern_reload == mutant_sequencer.pattern_reload)
                        & (original_sequencer.pattern_enable == mutant_sequencer.pattern_enable)
                        & (original_sequencer.compare_enable == mutant_sequencer.compare_enable)
                        & (original_sequencer.counts_store == mutant_sequencer.counts_store)
                        & (original_sequencer.edge_start == mutant_sequencer.edge_start)
                        & (original_sequencer.settle_count == mutant_sequencer.settle_count)
                        & (original_sequencer.remaining == mutant_sequencer.remaining)
                        & (original_sequencer.column == mutant_sequencer.column)
                        & (original_sequencer.phy_dly_valid == mutant_sequencer.phy_dly_valid)
                        & (original_sequencer.phy_dly_all == mutant_sequencer.phy_dly_all)
                        & (original_sequencer.phy_dly_bit == mutant_sequencer.phy_dly_bit)
                        & (original_sequencer.phy_dly_value == mutant_sequencer.phy_dly_value)
                        & (original_sequencer.dfe_current == mutant_sequencer.dfe_current);

  for (genvar dq = 0; dq < 80; dq++) begin : g_dq
    assign slice_same[dq] = (original_comparator.g_dq[dq].state == mutant_comparator.g_dq[dq].state)
                          & (original_comparator.g_dq[dq].errors == mutant_comparator.g_dq[dq].errors)
                          & (original_comparator.g_dq[dq].count == mutant_comparator.g_dq[dq].count);
  end

  assign comparator_same = (original_comparator.in_valid == mutant_comparator.in_valid)
                         & (original_comparator.map_write == mutant_comparator.map_write)
                         & (original_comparator.map_addr == mutant_comparator.map_addr)
                         & (original_comparator.slice_rst_n == mutant_comparator.slice_rst_n)
                         & (slice_same == '1);

  // the copies power up alike and start in reset

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (sequencer_same);
      assume (comparator_same);
      assume (counts_discard[0] == counts_discard[1]);
      assume (original_comparator.clear == mutant_comparator.clear);
    end
  end

  // induction helpers, on the original copy where both agree

  logic [1:0] state;
  logic [3:0] phase;
  logic counts_zero;
  logic extra_discard;
  logic extra_clear;

  assign state = original_sequencer.state;
  assign phase = original_sequencer.phase;
  assign counts_zero = map_wdata[0] == '0;
  assign extra_discard = counts_discard[1] & !counts_discard[0];
  assign extra_clear = mutant_comparator.clear & !original_comparator.clear;

  always_comb begin
    if (!first) begin
      assert (sequencer_same);
      assert (comparator_same);
      assert (state != 2'd3);
      assert (!compare_enable[0] | ((state == RUN) & ((phase == PH_READ) | (phase == PH_WAIT) | (phase == PH_END))));
      assert (!(((state == IDLE) | (state == DONE)) & (phase == PH_END) & !counts_discard[0])
              | ((beats_compared[0] == 2'd0) & (counts_zero | original_comparator.clear)));
      assert (!counts_discard[0] | counts_discard[1]);
      assert (!original_comparator.clear | mutant_comparator.clear);
      assert (!extra_discard
              | (!compare_enable[0] & !counts_store[0] & (beats_compared[0] == 2'd0)
                 & (counts_zero | original_comparator.clear)));
      assert (!extra_clear | ((beats_compared[0] == 2'd0) & counts_zero));
    end
  end

endmodule
