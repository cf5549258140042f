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
  localparam logic [3:0] PH_VREF = 4'd1;
  localparam logic [3:0] PH_WRITE = 4'd5;
  localparam logic [3:0] PH_WAIT = 4'd7;
  localparam logic [3:0] PH_STORE = 4'd8;
  localparam logic [3:0] PH_EDGE = 4'd10;
  localparam logic [3:0] PH_END = 4'd11;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_MODE = 4'd4;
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
  // a register that the fall reaches after E gets, in the early copy, the late copy's value at E,
  // and one that it reaches before E gets, in the late copy, the early copy's value at E

  logic         phy_rst_early_n = 1'b1;
  logic         phy_rst_late_n = 1'b1;

  logic [1:0]   state_early;
  logic [3:0]   error_early;
  logic         cmd_valid_early;
  logic [63:0]  cmd_data_early;
  logic         edge_start_early;
  logic         dly_valid_early;
  logic [7:0]   dly_value_early;

  logic [1:0]   state_late;
  logic [3:0]   error_late;
  logic         cmd_valid_late;
  logic [63:0]  cmd_data_late;
  logic         dly_valid_late;
  logic [7:0]   dly_value_late;

  sequencer copy_early (
    .*,
    .phy_rst_n        (phy_rst_early_n),
    .seq_state        (state_early),
    .seq_error        (error_early),
    .vref_step        (),
    .delay_step       (),
    .ctl_cmd_valid    (cmd_valid_early),
    .ctl_cmd_data     (cmd_data_early),
    .phy_dly_valid    (dly_valid_early),
    .phy_dly_all      (),
    .phy_dly_bit      (),
    .phy_dly_value    (dly_value_early),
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
    .phy_dly_valid    (dly_valid_late),
    .phy_dly_all      (),
    .phy_dly_bit      (),
    .phy_dly_value    (dly_value_late),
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

  // the controller holds each MR write of the watched copy for its first 8 cycles presented

  bit           hold_mode_writes = 1'b0;
  bit           watch_late = 1'b0;
  int           mode_shown = 0;

  always @(negedge ck_core) begin
    if (hold_mode_writes) begin
      if (watch_late ? (cmd_valid_late & (cmd_data_late[63:60] == OP_MODE))
                     : (cmd_valid_early & (cmd_data_early[63:60] == OP_MODE))) begin
        mode_shown++;
      end else begin
        mode_shown = 0;
      end
      ctl_cmd_ready = (mode_shown == 0) | (mode_shown > 8);
    end
  end

  // delay updates and accepted MR writes of each copy, with the edge at which they happened

  bit           counting = 1'b0;
  int           fall_edge;
  int           dly_pulses [2];
  int           dly_edge [2];
  logic [7:0]   dly_value [2];
  int           mode_accepts [2];
  int           mode_edge [2];

  always @(posedge ck_core) begin
    if (counting) begin
      for (int copy = 0; copy < 2; copy++) begin
        if ((copy == 0) ? dly_valid_early : dly_valid_late) begin
          if (dly_pulses[copy] == 0) begin
            dly_edge[copy] = edge_count - fall_edge;
            dly_value[copy] = (copy == 0) ? dly_value_early : dly_value_late;
          end
          dly_pulses[copy]++;
        end
      end
      if (ctl_cmd_ready & cmd_valid_early & (cmd_data_early[63:60] == OP_MODE)) begin
        mode_accepts[0]++;
        mode_edge[0] = edge_count + 1 - fall_edge;
      end
      if (ctl_cmd_ready & cmd_valid_late & (cmd_data_late[63:60] == OP_MODE)) begin
        mode_accepts[1]++;
        mode_edge[1] = edge_count + 1 - fall_edge;
      end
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

  // settings of cases 4 to 6

  task automatic withdraw_settings();
    vref_first = 6'd31;
    vref_last = 6'd31;
    delay_first = 8'd159;
    delay_last = 8'd161;
    train_rank = 2'd1;
    settle_cycles = 8'd2;
    step_beats = 16'd2;
    vref_mr_addr = 8'h0a;
    dfe_mr_addr = 8'h70;
    dfe_value = 8'd0;
    trefi = 16'd4000;
    trfc = 12'd10;
    tmrd = 8'd4;
    rank_mask = 4'd0;
    step_timeout = 16'd600;
  endtask

  function automatic logic [63:0] mode_write(logic [7:0] address, logic [7:0] value);
    logic [63:0] command;
    command = '0;
    command[63:60] = OP_MODE;
    command[57:56] = train_rank;
    command[15:8] = address;
    command[7:0] = value;
    return command;
  endfunction

  // cases 4 to 6: the fall reaches the buffer's valid bits and phy_reset_q at different edges, and
  // withdraws the Vref write in its first cycle presented (case 4) or at the edge that chooses it
  // (case 5), or the DFE write in its first cycle presented (case 6). With the valid bits first the
  // late copy is watched and its valid bits take the early copy's values at E. With phy_reset_q first
  // the early copy is watched and its valid bits take the late copy's values.
  task automatic withdraw_case(int number, bit valid_first);
    string name;
    string written;
    logic [63:0] command;
    int cycles;
    int accepts_before;
    int copy;
    logic [1:0] state;
    logic [3:0] code;
    logic valid_forced;
    logic spare_forced;

    withdraw_settings();
    name = $sformatf("case %0d, phy_reset_q first", number);
    if (valid_first) begin
      name = $sformatf("case %0d, valid bits first", number);
    end
    written = "Vref write";
    command = mode_write(8'h0a, 8'd31);
    if (number == 6) begin
      written = "DFE write";
      command = mode_write(8'h70, 8'd0);
    end
    copy = valid_first ? 1 : 0;

    watch_late = valid_first;
    hold_mode_writes = 1'b1;
    start_sweep();
    for (int index = 0; index < 2; index++) begin
      dly_pulses[index] = 0;
      mode_accepts[index] = 0;
    end
    fall_edge = 0;
    counting = 1'b1;

    cycles = 0;
    while (!((state_early == RUN)
             & ((number == 5) ? ((copy_early.phase == PH_VREF) & copy_early.load_program)
                              : (cmd_valid_early & (cmd_data_early == command))))
           & (cycles < 1000)) begin
      @(negedge ck_core);
      cycles++;
    end
    if ((cycles == 1000) | (mode_accepts[0] != ((number == 6) ? 0 : 1))) begin
      fail($sformatf("%s: the sweep never reached its %s with %0d MR writes accepted", name, written,
                     mode_accepts[0]));
      counting = 1'b0;
      hold_mode_writes = 1'b0;
      ctl_cmd_ready = 1'b1;
      return;
    end

    #(HALF - SPLIT);
    phy_rst_early_n = 1'b0;
    #(SPLIT + SPLIT / 2);
    fall_edge = edge_count;
    accepts_before = mode_accepts[copy];
    if (!(!cmd_valid_early & (cmd_data_early == command) & cmd_valid_late & (cmd_data_late == command)
          & !copy_early.spare_valid & !copy_late.spare_valid)) begin
      fail($sformatf("%s: at edge E the late copy did not present the %s that the early copy withdrew", name,
                     written));
    end
    if (valid_first) begin
      valid_forced = cmd_valid_early;
      spare_forced = copy_early.spare_valid;
      force copy_late.ctl_cmd_valid = valid_forced;
      force copy_late.spare_valid = spare_forced;
      #1;
      if ((cmd_valid_late != valid_forced) | (copy_late.spare_valid != spare_forced)) begin
        fail($sformatf("%s: the force on the late copy's valid bits did not take", name));
      end
    end else begin
      valid_forced = cmd_valid_late;
      spare_forced = copy_late.spare_valid;
      force copy_early.ctl_cmd_valid = valid_forced;
      force copy_early.spare_valid = spare_forced;
      #1;
      if ((cmd_valid_early != valid_forced) | (copy_early.spare_valid != spare_forced)) begin
        fail($sformatf("%s: the force on the early copy's valid bits did not take", name));
      end
    end
    note($sformatf("%s: at edge E the watched copy took ctl_cmd_valid %0d and spare_valid %0d", name, valid_forced,
                   spare_forced));
    #(SPLIT / 2 - 1);
    phy_rst_late_n = 1'b0;
    #(SPLIT / 2);
    if (valid_first) begin
      release copy_late.ctl_cmd_valid;
      release copy_late.spare_valid;
    end else begin
      release copy_early.ctl_cmd_valid;
      release copy_early.spare_valid;
    end
    @(negedge ck_core);

    end_phy_reset();
    cycles = 0;
    while (((valid_first ? state_late : state_early) == RUN) & (cycles < END_CYCLES)) begin
      @(negedge ck_core);
      cycles++;
    end
    repeat (4) @(negedge ck_core);
    counting = 1'b0;
    hold_mode_writes = 1'b0;
    ctl_cmd_ready = 1'b1;

    state = valid_first ? state_late : state_early;
    code = valid_first ? error_late : error_early;
    note($sformatf("%s: watched copy in %s with code %0d, %0d delay updates, %0d MR writes accepted after E", name,
                   state_name(state), code, dly_pulses[copy], mode_accepts[copy] - accepts_before));
    if (dly_pulses[copy] != 0) begin
      fail($sformatf("%s: phy_dly_valid rose at edge E+%0d with delay %0d, although the %s was withdrawn", name,
                     dly_edge[copy], dly_value[copy], written));
    end
    if (mode_accepts[copy] != accepts_before) begin
      fail($sformatf("%s: the withdrawn %s was accepted at edge E+%0d", name, written, mode_edge[copy]));
    end
    if ((state != DONE) | (code != ERR_LANE)) begin
      fail($sformatf("%s: the sweep cut short by the phy reset ended in %s with code %0d, expected DONE with code 2",
                     name, state_name(state), code));
    end
  endtask

  initial begin
    case_one();
    case_two();
    case_three();
    for (int number = 4; number <= 6; number++) begin
      withdraw_case(number, 1'b1);
      withdraw_case(number, 1'b0);
    end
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
