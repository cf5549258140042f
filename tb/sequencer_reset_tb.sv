module sequencer_reset_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int PERIOD = 952;
  localparam int HALF = PERIOD / 2;
  localparam int SPLIT = 100;
  localparam int READ_LATENCY = 24;
  localparam int EDGE_LATENCY = 8;
  localparam int END_CYCLES = 2000;
  localparam logic [10:0] FIRST_COLUMN = 11'd16;

  localparam logic [1:0] RUN = 2'd1;
  localparam logic [1:0] DONE = 2'd2;
  localparam logic [3:0] PH_WRITE = 4'd5;
  localparam logic [3:0] PH_WAIT = 4'd7;
  localparam logic [3:0] PH_STORE = 4'd8;
  localparam logic [3:0] PH_EDGE = 4'd10;
  localparam logic [3:0] PH_END = 4'd11;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] ERR_LANE = 4'd2;

  // shared inputs

  logic         ck_core = 1'b0;
  logic         rst_n = 1'b0;
  logic [1:0]   flush_set = '0;
  logic         sweep_start = 1'b0;
  logic         sweep_next = 1'b0;
  logic         sweep_stop = 1'b0;
  logic         sweep_abort = 1'b0;
  logic [5:0]   vref_first = 6'd0;
  logic [5:0]   vref_last = 6'd0;
  logic [7:0]   delay_first = 8'd0;
  logic [7:0]   delay_last = 8'd0;
  logic [1:0]   train_rank = 2'd0;
  logic [15:0]  step_beats = 16'd8;
  logic [7:0]   settle_cycles = 8'd2;
  logic [7:0]   vref_mr_addr = 8'h0a;
  logic [7:0]   dfe_mr_addr = 8'h70;
  logic [7:0]   dfe_value = 8'd0;
  logic [7:0]   dfe_step = 8'd1;
  logic [15:0]  trefi = 16'd60000;
  logic [11:0]  trfc = 12'd10;
  logic [7:0]   tmrd = 8'd4;
  logic [3:0]   rank_mask = 4'd1;
  logic [33:0]  train_addr = {FIRST_COLUMN, 23'd0};
  logic [15:0]  step_timeout = 16'd200;
  logic         ctl_cmd_ready = 1'b1;
  logic         pkt_dly_valid = 1'b0;
  logic         pkt_dly_all = 1'b0;
  logic [6:0]   pkt_dly_bit = '0;
  logic [7:0]   pkt_dly_value = '0;
  logic [1:0]   beats_compared;
  logic         edge_done;

  // the phy reset falls before edge E in the early copy and after it in the late copy
  // a register that the fall reaches after E gets, in the early copy, the late copy's value at E

  logic         phy_rst_early_n = 1'b1;
  logic         phy_rst_late_n = 1'b1;

  logic [1:0]   state_early;
  logic [3:0]   error_early;
  logic         cmd_valid_early;
  logic [63:0]  cmd_data_early;
  logic         edge_start_early;

  logic [1:0]   state_late;
  logic [3:0]   error_late;
  logic         cmd_valid_late;
  logic [63:0]  cmd_data_late;

  sequencer copy_early (
    .*,
    .phy_rst_n        (phy_rst_early_n),
    .seq_state        (state_early),
    .seq_error        (error_early),
    .vref_step        (),
    .delay_step       (),
    .ctl_cmd_valid    (cmd_valid_early),
    .ctl_cmd_data     (cmd_data_early),
    .phy_dly_valid    (),
    .phy_dly_all      (),
    .phy_dly_bit      (),
    .phy_dly_value    (),
    .pattern_reload   (),
    .pattern_enable   (),
    .compare_enable   (),
    .counts_store     (),
    .counts_discard   (),
    .edge_start       (edge_start_early)
  );

  sequencer copy_late (
    .*,
    .phy_rst_n        (phy_rst_late_n),
    .seq_state        (state_late),
    .seq_error        (error_late),
    .vref_step        (),
    .delay_step       (),
    .ctl_cmd_valid    (cmd_valid_late),
    .ctl_cmd_data     (cmd_data_late),
    .phy_dly_valid    (),
    .phy_dly_all      (),
    .phy_dly_bit      (),
    .phy_dly_value    (),
    .pattern_reload   (),
    .pattern_enable   (),
    .compare_enable   (),
    .counts_store     (),
    .counts_discard   (),
    .edge_start       ()
  );

  always #(HALF) ck_core = ~ck_core;

  int edge_count = 0;

  always @(posedge ck_core) begin
    edge_count <= edge_count + 1;
  end

  // read returns and edge finder, answering the early copy

  logic [READ_LATENCY-1:0] read_pipe;
  logic [EDGE_LATENCY-1:0] edge_pipe;

  always_ff @(posedge ck_core) begin
    if (!rst_n) begin
      read_pipe <= '0;
      edge_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[READ_LATENCY-2:0], cmd_valid_early & ctl_cmd_ready & (cmd_data_early[63:60] == OP_READ)};
      edge_pipe <= {edge_pipe[EDGE_LATENCY-2:0], edge_start_early};
    end
  end

  // the drain discards the beats that return during the phy reset
  assign beats_compared = {2{read_pipe[READ_LATENCY-1] & phy_rst_late_n}};
  assign edge_done = edge_pipe[EDGE_LATENCY-1];

  // acceptances of the watched command by the early copy

  logic         watch = 1'b0;
  logic [63:0]  watched_command;
  int           watched_acceptances;
  int           first_edge;
  int           again_edge;

  always @(posedge ck_core) begin
    if (watch & cmd_valid_early & ctl_cmd_ready & (cmd_data_early == watched_command)) begin
      if (watched_acceptances == 0) begin
        first_edge = edge_count;
      end else if (watched_acceptances == 1) begin
        again_edge = edge_count;
      end
      watched_acceptances++;
    end
  end

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0t ps: %s", $time, message);
  endfunction

  function automatic void note(string message);
    $display("[%0t ps] %s", $time, message);
  endfunction

  function automatic string state_name(logic [1:0] state);
    case (state)
      2'd0: return "IDLE";
      RUN: return "RUN";
      DONE: return "DONE";
      default: return "unknown";
    endcase
  endfunction

  function automatic string phase_name(logic [3:0] phase);
    case (phase)
      PH_WRITE: return "WRITE";
      PH_WAIT: return "WAIT";
      PH_STORE: return "STORE";
      PH_EDGE: return "EDGE";
      PH_END: return "END";
      default: return $sformatf("%0d", phase);
    endcase
  endfunction

  task automatic start_sweep();
    @(negedge ck_core);
    rst_n = 1'b0;
    phy_rst_early_n = 1'b1;
    phy_rst_late_n = 1'b1;
    sweep_start = 1'b0;
    repeat (4) @(negedge ck_core);
    rst_n = 1'b1;
    @(negedge ck_core);
    sweep_start = 1'b1;
    @(negedge ck_core);
    sweep_start = 1'b0;
  endtask

  // released just after an edge, as the synchronizer does
  task automatic end_phy_reset();
    repeat (10) @(posedge ck_core);
    #30;
    phy_rst_early_n = 1'b1;
    phy_rst_late_n = 1'b1;
  endtask

  task automatic wait_end_of_sweep();
    int cycles;
    cycles = 0;
    while ((state_early == RUN) & (cycles < END_CYCLES)) begin
      @(negedge ck_core);
      cycles++;
    end
  endtask

  // case 1: the fall reaches phase before edge E and seq_error after it

  task automatic case_one();
    int cycles;
    logic [3:0] error_taken;
    logic [3:0] error_forced;

    start_sweep();
    cycles = 0;
    while (!((state_early == RUN) & (copy_early.phase == PH_WAIT)) & (cycles < 1000)) begin
      @(negedge ck_core);
      cycles++;
    end
    repeat (2) @(negedge ck_core);
    if (!((state_early == RUN) & (copy_early.phase == PH_WAIT) & (error_early == 4'd0)
          & (copy_late.phase == PH_WAIT) & (error_late == 4'd0) & (beats_compared == 2'd0))) begin
      fail("case 1: the sweep never waited for its read beats");
      return;
    end

    #(HALF - SPLIT);
    phy_rst_early_n = 1'b0;
    #(SPLIT + SPLIT / 2);
    note($sformatf("case 1: at edge E the early copy took phase %s and seq_error %0d, the late copy phase %s and seq_error %0d",
                   phase_name(copy_early.phase), error_early, phase_name(copy_late.phase), error_late));
    error_taken = copy_early.seq_error;
    error_forced = copy_late.seq_error;
    force copy_early.seq_error = error_forced;
    #1;
    note($sformatf("case 1: seq_error of the early copy forced from %0d to %0d", error_taken, error_early));
    if (error_early != error_forced) begin
      fail("case 1: the force on seq_error did not take");
    end
    #(SPLIT / 2 - 1);
    phy_rst_late_n = 1'b0;
    #(SPLIT / 2);
    release copy_early.seq_error;
    @(negedge ck_core);
    if (error_early != error_forced) begin
      fail("case 1: seq_error did not keep the forced value after the release");
    end

    end_phy_reset();
    wait_end_of_sweep();
    note($sformatf("case 1: early copy in %s with code %0d, late copy in %s with code %0d",
                   state_name(state_early), error_early, state_name(state_late), error_late));
    if ((state_early != DONE) | (error_early != ERR_LANE)) begin
      fail($sformatf("case 1: the sweep cut short by the phy reset ended in %s with code %0d, expected DONE with code 2",
                     state_name(state_early), error_early));
    end
  endtask

  // case 2: at the edge E that accepts command C and loads the next one, the
  // fall reaches can_load before E and the cone of ctl_cmd_valid after it

  task automatic case_two();
    int cycles;
    logic valid_taken;
    logic valid_forced;

    start_sweep();
    cycles = 0;
    while (!((state_early == RUN) & (copy_early.phase == PH_WRITE) & cmd_valid_early
             & (cmd_data_early[63:60] == OP_WRITE) & (cmd_data_early[26:16] == FIRST_COLUMN + 11'd2))
           & (cycles < 1000)) begin
      @(negedge ck_core);
      cycles++;
    end
    if (cycles == 1000) begin
      fail("case 2: the sweep never presented its third write");
      return;
    end
    watched_command = cmd_data_early;
    watched_acceptances = 0;
    watch = 1'b1;

    #(HALF - SPLIT);
    phy_rst_early_n = 1'b0;
    #(SPLIT + SPLIT / 2);
    if (!(cmd_valid_late & (cmd_data_late != watched_command) & (watched_acceptances == 1))) begin
      fail("case 2: edge E did not accept C while loading the next command");
    end
    note($sformatf("case 2: C is the write to column %0d, at edge E the early copy took ctl_cmd_valid %0d and column %0d, the late copy %0d and column %0d",
                   watched_command[26:16], cmd_valid_early, cmd_data_early[26:16], cmd_valid_late, cmd_data_late[26:16]));
    valid_taken = copy_early.ctl_cmd_valid;
    valid_forced = copy_late.ctl_cmd_valid;
    force copy_early.ctl_cmd_valid = valid_forced;
    #1;
    note($sformatf("case 2: ctl_cmd_valid of the early copy forced from %0d to %0d", valid_taken, cmd_valid_early));
    if (cmd_valid_early != valid_forced) begin
      fail("case 2: the force on ctl_cmd_valid did not take");
    end
    #(SPLIT / 2 - 1);
    phy_rst_late_n = 1'b0;
    #(SPLIT / 2);
    release copy_early.ctl_cmd_valid;
    @(negedge ck_core);
    if (cmd_valid_early != valid_forced) begin
      fail("case 2: ctl_cmd_valid did not keep the forced value after the release");
    end

    end_phy_reset();
    wait_end_of_sweep();
    repeat (20) @(negedge ck_core);
    watch = 1'b0;
    note($sformatf("case 2: C accepted %0d times, early copy in %s with code %0d",
                   watched_acceptances, state_name(state_early), error_early));
    if (watched_acceptances > 1) begin
      fail($sformatf("case 2: command C (write to column %0d) accepted at edge E and again at edge E+%0d",
                     watched_command[26:16], again_edge - first_edge));
    end
  endtask

  // case 3: at the last delay step of a Vref step, the fall reaches edge_start
  // before edge E and edge_busy after it

  task automatic case_three();
    int cycles;
    logic busy_taken;
    logic busy_forced;

    start_sweep();
    cycles = 0;
    while (!((state_early == RUN) & (copy_early.phase == PH_STORE)) & (cycles < 1000)) begin
      @(negedge ck_core);
      cycles++;
    end
    if (!((state_early == RUN) & (copy_early.phase == PH_STORE) & (copy_early.delay_step >= delay_last)
          & (error_early == 4'd0) & !copy_early.edge_busy
          & (copy_late.phase == PH_STORE) & (error_late == 4'd0) & !copy_late.edge_busy)) begin
      fail("case 3: the sweep never stored the last delay step of its Vref step");
      return;
    end

    #(HALF - SPLIT);
    phy_rst_early_n = 1'b0;
    #(SPLIT + SPLIT / 2);
    if (!((copy_late.phase == PH_EDGE) & copy_late.edge_start & copy_late.edge_busy)) begin
      fail("case 3: edge E did not start the edge finder in the late copy");
    end
    note($sformatf("case 3: at edge E the early copy took phase %s, edge_start %0d and edge_busy %0d, the late copy phase %s, edge_start %0d and edge_busy %0d",
                   phase_name(copy_early.phase), edge_start_early, copy_early.edge_busy,
                   phase_name(copy_late.phase), copy_late.edge_start, copy_late.edge_busy));
    busy_taken = copy_early.edge_busy;
    busy_forced = copy_late.edge_busy;
    force copy_early.edge_busy = busy_forced;
    #1;
    note($sformatf("case 3: edge_busy of the early copy forced from %0d to %0d", busy_taken, copy_early.edge_busy));
    if (copy_early.edge_busy != busy_forced) begin
      fail("case 3: the force on edge_busy did not take");
    end
    #(SPLIT / 2 - 1);
    phy_rst_late_n = 1'b0;
    #(SPLIT / 2);
    release copy_early.edge_busy;
    @(negedge ck_core);
    if (copy_early.edge_busy != busy_forced) begin
      fail("case 3: edge_busy did not keep the forced value after the release");
    end

    end_phy_reset();
    wait_end_of_sweep();
    note($sformatf("case 3: early copy in %s, phase %s, edge_busy %0d, code %0d",
                   state_name(state_early), phase_name(copy_early.phase), copy_early.edge_busy, error_early));
    if (state_early == RUN) begin
      fail($sformatf("case 3: the sweep cut short by the phy reset was still in RUN %0d cycles after the reset ended (phase %s, edge_busy %0d), expected DONE with code 2",
                     END_CYCLES, phase_name(copy_early.phase), copy_early.edge_busy));
    end else if ((state_early != DONE) | (error_early != ERR_LANE)) begin
      fail($sformatf("case 3: the sweep cut short by the phy reset ended in %s with code %0d, expected DONE with code 2",
                     state_name(state_early), error_early));
    end
  endtask

  initial begin
    case_one();
    case_two();
    case_three();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  end

  initial begin
    #(PERIOD * 20000);
    $display("BENCH FAIL: time-out");
    $finish;
  end

endmodule
