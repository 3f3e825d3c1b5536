// Channel sequencer: pass choice and timing, context sets, capture, retraining, status and the memory window.
module rxeq_seq #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 clk_free,           // clk through an always-enabled gate
  input  logic                 rst_n,
  input  logic                 scan_en,

  // CONFIGURATION
  input  logic [31:0]          ctrl,
  input  logic [7:0]           idle_timeout,
  input  logic [255:0]         ch_ctrl,
  input  logic [255:0]         ch_step,
  input  logic [255:0]         ch_loop,
  input  logic [255:0]         ch_txoff,
  input  logic [255:0]         ch_ffinit,

  // SAMPLE FIFO
  input  logic                 pop_valid,
  input  logic [26:0]          pop_data,
  input  logic [8:0]           pop_stamp,
  output logic                 pop,

  // TRANSMIT READER
  output logic                 tx_start,
  output logic [2:0]           tx_channel,
  output logic [8:0]           tx_position,
  output logic [7:0]           tx_offset,
  input  logic [LANES*8-1:0]   tx_symbol,
  input  logic [LANES*8-1:0]   tx_lagged_symbol,

  // LANE BUSES, BEFORE THE FIRST STAGE
  output logic                 lane_start,
  output logic [2:0]           lane_channel,
  output logic                 lane_first,
  output logic                 lane_rerun,
  output logic [16:0]          lane_position,
  output logic [3:0]           lane_cursor,
  output logic [15:0]          lane_ff_init,
  output logic [LANES*26-1:0]  lane_regressor,
  output logic [LANES*26-1:0]  lane_lagged_regressor,
  output logic                 lane_echo_lag_load,
  output logic                 lane_ff_lag_load,
  output logic [14:0]          lane_lag,

  // TAIL DESCRIPTOR
  output logic                 tail_ready,
  output logic                 tail_live,
  output logic                 tail_burst_start,
  output logic [2:0]           tail_channel,
  output logic [16:0]          tail_position,
  output logic [23:0]          tail_sample,
  output logic [25:0]          tail_rerun_entry,
  output logic [5:0]           tail_rerun_target,
  output logic                 tail_rerun_decide,
  output logic [1:0]           tail_constellation,
  output logic [2:0]           tail_dhalf,
  output logic [5:0]           tail_train_len,
  output logic [3:0]           tail_mu_echo,
  output logic [3:0]           tail_mu_ff,
  output logic [3:0]           tail_mu_fb,
  output logic [3:0]           tail_echo_boost,
  output logic [2:0]           tail_echo_fine,
  output logic [3:0]           tail_ckp,
  output logic [4:0]           tail_cki,
  output logic [3:0]           tail_tkp,
  output logic [4:0]           tail_tki,
  output logic                 tail_cloop,
  output logic                 tail_tloop,

  // TAIL CONTEXT AND RESULTS
  output logic [1023:0]        context_in,
  input  logic                 context_write,
  input  logic [4:0]           context_word,
  input  logic [31:0]          context_data,
  input  logic                 done,
  input  logic                 echo_lag_valid,
  input  logic [14:0]          echo_lag,
  input  logic                 capture_write,
  input  logic [5:0]           capture_index,
  input  logic [31:0]          capture_data,
  input  logic                 dec_push,
  input  logic                 mse_valid,
  input  logic [31:0]          mse_term,

  // STATUS
  output logic [7:0]           ctx_valid,
  output logic [7:0]           burst_active,
  output logic                 retrain_busy,
  output logic [2:0]           retrain_ch,
  output logic [31:0]          live_passes,
  output logic [31:0]          rerun_passes,
  output logic [255:0]         ch_status,
  output logic [255:0]         ch_mse,
  output logic [255:0]         ch_count,
  output logic [7:0]           pass_cycles,
  output logic                 pass_cycles_valid,

  // MEMORY WINDOW REQUEST
  input  logic                 mem_req,
  input  logic                 mem_write,
  input  logic [14:0]          mem_addr,
  input  logic [31:0]          mem_wdata,
  output logic                 mem_ack,
  output logic [31:0]          mem_rdata,

  // MEMORY WINDOW TO THE OTHER MACROS
  output logic [8:0]           window_address,
  output logic [31:0]          window_write_data,
  output logic [LANES-1:0]     coef_window_read,
  output logic [LANES-1:0]     coef_window_write,
  input  logic [LANES-1:0]     coef_window_grant,
  input  logic [LANES*32-1:0]  coef_window_read_data,
  output logic                 txhist_window_read,
  output logic                 txhist_window_write,
  input  logic                 txhist_window_grant,
  input  logic [31:0]          txhist_window_read_data
);

  // PASS SCHEDULE
  // Cycles count from the issue of a pass, eight cycles before the lanes
  // issue slot 0 (lane cycle = pass cycle - 8).
  localparam logic [7:0] CYCLE_TX_START   = 8'd1;    // reader starts at lane cycle -7
  localparam logic [7:0] CYCLE_CAPTURE_A  = 8'd1;    // rerun entry read
  localparam logic [7:0] CYCLE_CAPTURE_B  = 8'd2;    // rerun target read
  localparam logic [7:0] CYCLE_LANE_START = 8'd5;    // lanes latch the pass at lane cycle -1
  localparam logic [7:0] CYCLE_ECHO_LAG   = 8'd14;   // echo lag at the lanes for slot 0 (lane cycle 8)
  localparam logic [7:0] CYCLE_SWAP       = 8'd50;   // lane cycle 42
  localparam logic [7:0] CYCLE_CHOICE     = 8'd51;
  localparam logic [7:0] CYCLE_FF_FIRST   = 8'd69;   // regressor of slot 60 (lane cycle 61)
  localparam logic [7:0] CYCLE_FF_LAST    = 8'd72;
  localparam logic [7:0] CYCLE_FF_LAG     = 8'd74;   // ff lag and lagged regressor of slot 60
  localparam logic [7:0] CYCLE_FF_LAG_END = 8'd77;
  localparam logic [7:0] PASS_SPACING     = 8'd72;

  localparam int WORD_H0 = 6;
  localparam int WORD_PHASE = 27;
  localparam int WORD_ECHO = 30;
  localparam int WORD_LAGS = 31;

  // GLOBAL CONTROL
  logic engine_enable;
  logic retrain_enable;
  logic [1:0] threshold_select;
  logic [5:0] iteration_limit;

  assign engine_enable = ctrl[0];
  assign retrain_enable = ctrl[1];
  assign threshold_select = ctrl[3:2];
  assign iteration_limit = ctrl[9:4] == 6'd0 ? 6'd1 : ctrl[9:4];

  // PASS TIMER
  logic [7:0] pass_cycle_q;
  logic       issue;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      pass_cycle_q <= 8'hFF;
    end else if (issue) begin
      pass_cycle_q <= 8'd1;
    end else if (pass_cycle_q != 8'hFF) begin
      pass_cycle_q <= pass_cycle_q + 8'd1;
    end
  end

  // LATE CYCLES
  // Steps after cycle 72 can fall after the next issue, so from the swap on
  // the pass counts on in a second timer.
  logic [7:0] late_cycle_q;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      late_cycle_q <= 8'hFF;
    end else if (pass_cycle_q == CYCLE_SWAP) begin
      late_cycle_q <= CYCLE_SWAP + 8'd1;
    end else if (late_cycle_q != 8'hFF) begin
      late_cycle_q <= late_cycle_q + 8'd1;
    end
  end

  // CHOSEN PASS
  // The pass descriptor is filled when the pass is chosen, takes the
  // channel's registers at the issue and moves to the tail at the swap.
  logic        chosen_q;
  logic        issued_q;
  logic        pass_live_q;
  logic [2:0]  pass_channel_q;
  logic [23:0] pass_sample_q;
  logic        pass_burst_start_q;
  logic        pass_first_q;
  logic [16:0] pass_position_q;             // n of a live pass, entry index of a rerun
  logic [8:0]  pass_stamp_q;                // echo position of a live pass
  logic [16:0] pass_context_n_q;
  logic [25:0] pass_rerun_entry_q;
  logic [5:0]  pass_rerun_target_q;
  logic        pass_rerun_decide_q;
  logic [12:0] pass_ctrl_q;                 // {TLOOP, CLOOP, TRAIN_LEN, DHALF, CONST}
  logic [18:0] pass_step_q;
  logic [17:0] pass_loop_q;
  logic [7:0]  pass_txoff_q;
  logic [15:0] pass_ffinit_q;

  logic        choose_live;
  logic        choose_drop;
  logic        choose_rerun;
  logic        choice_open;
  logic [2:0]  sample_channel;
  logic        sample_enabled;
  logic        first_of_channel;
  logic        rerun_due;
  logic [2:0]  retrain_channel_q;
  logic [5:0]  rerun_entry_q;
  logic [16:0] channel_n_q [8];
  logic [3:0]  cursor;

  assign sample_channel = pop_data[26:24];
  assign sample_enabled = engine_enable && ch_ctrl[32 * sample_channel];
  assign choice_open = !chosen_q && pass_cycle_q >= CYCLE_CHOICE;
  assign choose_live = choice_open && pop_valid && sample_enabled;
  assign choose_drop = choice_open && pop_valid && !sample_enabled;
  assign choose_rerun = choice_open && !pop_valid && rerun_due && engine_enable;
  assign pop = choose_live || choose_drop;
  assign first_of_channel = !ctx_valid[sample_channel];
  assign issue = chosen_q && !issued_q && pass_cycle_q >= PASS_SPACING;
  assign cursor = {pass_ctrl_q[4:2], 1'b0};

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      chosen_q <= 1'b0;
      issued_q <= 1'b0;
    end else if (choose_live || choose_rerun) begin
      chosen_q <= 1'b1;
      issued_q <= 1'b0;
    end else if (issue) begin
      issued_q <= 1'b1;
    end else if (issued_q && pass_cycle_q == CYCLE_SWAP) begin
      chosen_q <= 1'b0;
      issued_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_free) begin
    if (choose_live) begin
      pass_live_q        <= 1'b1;
      pass_channel_q     <= sample_channel;
      pass_sample_q      <= pop_data[23:0];
      pass_stamp_q       <= pop_stamp;
      pass_burst_start_q <= !burst_active[sample_channel] || first_of_channel;
      pass_first_q       <= first_of_channel;
    end else if (choose_rerun) begin
      pass_live_q        <= 1'b0;
      pass_channel_q     <= retrain_channel_q;
      pass_sample_q      <= '0;
      pass_burst_start_q <= rerun_entry_q == 6'd0;
      pass_first_q       <= 1'b0;
      pass_position_q    <= {11'd0, rerun_entry_q};
    end else if (issue) begin
      if (pass_live_q) begin
        pass_position_q  <= channel_n_q[pass_channel_q];
        pass_context_n_q <= channel_n_q[pass_channel_q] + 17'd1;
      end else begin
        pass_context_n_q <= channel_n_q[pass_channel_q];
      end
      pass_ctrl_q   <= {ch_ctrl[32 * pass_channel_q + 13 +: 2], ch_ctrl[32 * pass_channel_q + 1 +: 11]};
      pass_step_q   <= ch_step[32 * pass_channel_q +: 19];
      pass_loop_q   <= ch_loop[32 * pass_channel_q +: 18];
      pass_txoff_q  <= ch_txoff[32 * pass_channel_q +: 8];
      pass_ffinit_q <= ch_ffinit[32 * pass_channel_q +: 16];
    end
  end

  // RERUN ENTRIES
  // A rerun reads capture entry e and, for the target, entry e - 1 - D.
  logic       capture_engine_read;
  logic [8:0] capture_engine_address;
  logic [31:0] capture_read_data;
  logic       capture_entry_arrives;
  logic       capture_target_arrives;
  logic [5:0] rerun_target_index;

  assign rerun_target_index = pass_position_q[5:0] - 6'd1 - 6'(cursor);
  assign capture_engine_read = !pass_live_q
                               && (pass_cycle_q == CYCLE_CAPTURE_A || pass_cycle_q == CYCLE_CAPTURE_B);
  assign capture_engine_address = {pass_channel_q,
                                   pass_cycle_q == CYCLE_CAPTURE_A ? pass_position_q[5:0] : rerun_target_index};
  assign capture_entry_arrives = !pass_live_q && pass_cycle_q == CYCLE_CAPTURE_A + 8'd3;
  assign capture_target_arrives = !pass_live_q && pass_cycle_q == CYCLE_CAPTURE_B + 8'd3;

  always_ff @(posedge clk_free) begin
    if (choose_live) begin
      pass_rerun_entry_q  <= '0;
      pass_rerun_target_q <= '0;
      pass_rerun_decide_q <= 1'b0;
    end else begin
      if (capture_entry_arrives) begin
        pass_rerun_entry_q <= capture_read_data[25:0];
      end
      if (capture_target_arrives) begin
        pass_rerun_target_q <= capture_read_data[31:26];
      end
      if (!pass_live_q && pass_cycle_q == CYCLE_CAPTURE_A) begin
        pass_rerun_decide_q <= pass_position_q[0] && pass_position_q[5:0] > 6'(cursor);
      end
    end
  end

  // TAIL DESCRIPTOR
  logic        swap;
  logic        tail_busy_q;
  logic        tail_live_q;
  logic        tail_burst_start_q;
  logic [2:0]  tail_channel_q;
  logic [16:0] tail_position_q;
  logic [16:0] tail_context_n_q;
  logic [23:0] tail_sample_q;
  logic [25:0] tail_rerun_entry_q;
  logic [5:0]  tail_rerun_target_q;
  logic        tail_rerun_decide_q;
  logic [12:0] tail_ctrl_q;
  logic [18:0] tail_step_q;
  logic [17:0] tail_loop_q;

  assign swap = pass_cycle_q == CYCLE_SWAP;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      tail_busy_q    <= 1'b0;
      tail_live_q    <= 1'b0;
      tail_channel_q <= '0;
    end else if (swap) begin
      tail_busy_q    <= 1'b1;
      tail_live_q    <= pass_live_q;
      tail_channel_q <= pass_channel_q;
    end else if (done) begin
      tail_busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_free) begin
    if (swap) begin
      tail_burst_start_q  <= pass_burst_start_q;
      tail_position_q     <= pass_position_q;
      tail_context_n_q    <= pass_context_n_q;
      tail_sample_q       <= pass_sample_q;
      tail_rerun_entry_q  <= pass_rerun_entry_q;
      tail_rerun_target_q <= pass_rerun_target_q;
      tail_rerun_decide_q <= pass_rerun_decide_q;
      tail_ctrl_q         <= pass_ctrl_q;
      tail_step_q         <= pass_step_q;
      tail_loop_q         <= pass_loop_q;
    end
  end

  assign tail_ready         = swap;
  assign tail_live          = tail_live_q;
  assign tail_burst_start   = tail_burst_start_q;
  assign tail_channel       = tail_channel_q;
  assign tail_position      = tail_position_q;
  assign tail_sample        = tail_sample_q;
  assign tail_rerun_entry   = tail_rerun_entry_q;
  assign tail_rerun_target  = tail_rerun_target_q;
  assign tail_rerun_decide  = tail_rerun_decide_q;
  assign tail_constellation = tail_ctrl_q[1:0];
  assign tail_dhalf         = tail_ctrl_q[4:2];
  assign tail_train_len     = tail_ctrl_q[10] ? 6'd32 : tail_ctrl_q[10:5];
  assign tail_cloop         = tail_ctrl_q[11];
  assign tail_tloop         = tail_ctrl_q[12];
  assign tail_mu_echo       = tail_step_q[3:0];
  assign tail_mu_ff         = tail_step_q[7:4];
  assign tail_mu_fb         = tail_step_q[11:8];
  assign tail_echo_boost    = tail_step_q[15:12];
  assign tail_echo_fine     = tail_step_q[18:16];
  assign tail_ckp           = tail_loop_q[3:0];
  assign tail_cki           = tail_loop_q[8:4];
  assign tail_tkp           = tail_loop_q[12:9];
  assign tail_tki           = tail_loop_q[17:13];

  // CONTEXT SETS
  // work holds the channel of the tail and of the feedforward slots that
  // follow the swap, next the context loaded for the chosen pass. The tail
  // writes every finished word into work and into the context memory at
  // once, so the memory is current as soon as the tail is done and no
  // write-back set is needed.
  logic [31:0] work_q [32];
  logic [31:0] next_q [32];
  logic        work_valid_q;
  logic [2:0]  work_channel_q;
  logic        keep_work;
  logic        context_window_hit;
  logic [31:0] tail_word_data;
  logic        load_write;
  logic [4:0]  load_write_word;
  logic [31:0] load_write_data;

  assign keep_work = work_valid_q && work_channel_q == pass_channel_q;

  // Word 30 carries the channel's sample count after the pass, which the
  // sequencer keeps, in place of whatever the tail passed through. n[16:9]
  // takes bits 22:15 and stays 0 for a channel's first 512 passes.
  assign tail_word_data = context_word == 5'(WORD_ECHO)
                          ? {tail_context_n_q[8:0], tail_context_n_q[16:9], context_data[14:0]} : context_data;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      work_valid_q   <= 1'b0;
      work_channel_q <= '0;
    end else if (swap) begin
      work_valid_q   <= 1'b1;
      work_channel_q <= pass_channel_q;
    end else if (context_window_hit) begin
      work_valid_q <= 1'b0;
    end
  end

  // Each word has its own clock gate, so a word is only clocked when it
  // takes a new value and needs no hold multiplexer.
  for (genvar w = 0; w < 32; w++) begin : g_word
    logic        work_enable;
    logic        next_enable;
    logic        work_clk;
    logic        next_clk;
    logic [31:0] work_word_q;
    logic [31:0] next_word_q;

    assign work_enable = (swap && !keep_work) || (context_write && context_word == 5'(w));
    assign next_enable = load_write && load_write_word == 5'(w);

    rxeq_clock_gate u_work_gate (
      .clk     (clk),
      .enable  (work_enable),
      .scan_en (scan_en),
      .gclk    (work_clk)
    );

    rxeq_clock_gate u_next_gate (
      .clk     (clk),
      .enable  (next_enable),
      .scan_en (scan_en),
      .gclk    (next_clk)
    );

    always_ff @(posedge work_clk) begin
      work_word_q <= swap ? next_word_q : tail_word_data;
    end

    always_ff @(posedge next_clk) begin
      next_word_q <= load_write_data;
    end

    assign work_q[w] = work_word_q;
    assign next_q[w] = next_word_q;
  end

  always_comb begin
    for (int w = 0; w < 32; w++) begin
      context_in[32 * w +: 32] = work_q[w];
    end
  end

  // CONTEXT LOADER
  // Words are read in the order 30, 31, 0 to 29, so that the echo lag is
  // in hand early. A channel's first pass loads zeros.
  logic       load_active_q;
  logic       load_zero_q;
  logic [2:0] load_channel_q;
  logic [4:0] load_word_q;
  logic [4:0] load_count_q;
  logic [2:0] load_valid_pipe_q;
  logic [4:0] load_word_pipe_q [3];
  logic       load_start;
  logic [31:0] context_read_data;

  assign load_start = choose_live ? !(work_valid_q && work_channel_q == sample_channel)
                                  : choose_rerun && !(work_valid_q && work_channel_q == retrain_channel_q);

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      load_active_q     <= 1'b0;
      load_zero_q       <= 1'b0;
      load_channel_q    <= '0;
      load_word_q       <= '0;
      load_count_q      <= '0;
      load_valid_pipe_q <= '0;
    end else begin
      if (load_start) begin
        load_active_q  <= 1'b1;
        load_zero_q    <= choose_live && first_of_channel;
        load_channel_q <= choose_live ? sample_channel : retrain_channel_q;
        load_word_q    <= 5'(WORD_ECHO);
        load_count_q   <= '0;
      end else if (load_active_q) begin
        load_active_q <= load_count_q != 5'd31;
        load_word_q   <= load_word_q + 5'd1;
        load_count_q  <= load_count_q + 5'd1;
      end
      load_valid_pipe_q <= {load_valid_pipe_q[1:0], load_active_q};
    end
  end

  always_ff @(posedge clk_free) begin
    load_word_pipe_q[0] <= load_word_q;
    load_word_pipe_q[1] <= load_word_pipe_q[0];
    load_word_pipe_q[2] <= load_word_pipe_q[1];
  end

  assign load_write = load_valid_pipe_q[2];
  assign load_write_word = load_word_pipe_q[2];
  assign load_write_data = load_zero_q ? 32'd0 : context_read_data;

  // LANE BUSES
  // The feedforward regressors come from work after the swap. A burst
  // start, or the first rerun of an iteration, sees a cleared history and
  // no feedforward lag. A burst start also gets no echo lag, since the
  // transmit copy has moved on while the channel was idle.
  logic        echo_lag_seen_q;
  logic [14:0] echo_lag_seen_value_q;
  logic        ff_slot;
  logic        ff_lag_slot;
  logic [1:0]  ff_group;
  logic [1:0]  ff_lag_group;
  logic        offset;                      // the newest centre is H[offset]
  logic [1:0]  shift;                       // S of the previous pass
  logic [25:0] history [19];
  logic        history_cleared;
  logic [14:0] echo_lag_for_pass;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      echo_lag_seen_q       <= 1'b0;
      echo_lag_seen_value_q <= '0;
    end else if (swap || context_window_hit) begin
      echo_lag_seen_q <= 1'b0;
    end else if (echo_lag_valid) begin
      echo_lag_seen_q       <= 1'b1;
      echo_lag_seen_value_q <= echo_lag;
    end
  end

  // When the previous pass was a live pass of the same channel, its echo
  // lag is still in the tail at this pass's lane start, so it is taken from
  // the tail directly.
  always_comb begin
    if (tail_live_q && tail_channel_q == pass_channel_q && echo_lag_seen_q) begin
      echo_lag_for_pass = echo_lag_seen_value_q;
    end else if (keep_work) begin
      echo_lag_for_pass = work_q[WORD_ECHO][14:0];
    end else begin
      echo_lag_for_pass = next_q[WORD_ECHO][14:0];
    end
  end

  assign history_cleared = tail_burst_start_q;
  assign offset = work_q[WORD_PHASE][31];
  assign shift = work_q[WORD_LAGS][31:30];

  // H[18] is kept in the aux fields of H[7..11]
  always_comb begin
    for (int j = 0; j < 18; j++) begin
      history[j] = work_q[WORD_H0 + j][25:0];
    end
    history[18] = {work_q[WORD_H0 + 11][27:26], work_q[WORD_H0 + 10][31:26], work_q[WORD_H0 + 9][31:26],
                   work_q[WORD_H0 + 8][31:26], work_q[WORD_H0 + 7][31:26]};
  end

  assign ff_slot = late_cycle_q >= CYCLE_FF_FIRST && late_cycle_q <= CYCLE_FF_LAST;
  assign ff_lag_slot = late_cycle_q >= CYCLE_FF_LAG && late_cycle_q <= CYCLE_FF_LAG_END;
  assign ff_group = 2'(late_cycle_q - CYCLE_FF_FIRST);
  assign ff_lag_group = 2'(late_cycle_q - CYCLE_FF_LAG);

  function automatic logic [25:0] symbol_regressor(input logic [7:0] symbol);
    symbol_regressor = {{9{symbol[7]}}, symbol[7:4], {9{symbol[3]}}, symbol[3:0]};
  endfunction

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      if (ff_slot) begin
        lane_regressor[26 * k +: 26] = history_cleared ? 26'd0
                                       : history[LANES * int'(ff_group) + k + int'(offset)];
      end else begin
        lane_regressor[26 * k +: 26] = symbol_regressor(tx_symbol[8 * k +: 8]);
      end
      if (ff_lag_slot) begin
        lane_lagged_regressor[26 * k +: 26] = history_cleared ? 26'd0
                                              : history[LANES * int'(ff_lag_group) + k + int'(shift)];
      end else begin
        lane_lagged_regressor[26 * k +: 26] = symbol_regressor(tx_lagged_symbol[8 * k +: 8]);
      end
    end
  end

  assign lane_start = pass_cycle_q == CYCLE_LANE_START;
  assign lane_channel = pass_channel_q;
  assign lane_first = pass_first_q;
  assign lane_rerun = !pass_live_q;
  assign lane_position = pass_position_q;
  assign lane_cursor = cursor;
  assign lane_ff_init = pass_ffinit_q;
  assign lane_echo_lag_load = pass_cycle_q == CYCLE_ECHO_LAG;
  assign lane_ff_lag_load = late_cycle_q == CYCLE_FF_LAG;
  assign lane_lag = lane_echo_lag_load ? (pass_burst_start_q ? 15'd0 : echo_lag_for_pass)
                    : (history_cleared ? 15'd0 : work_q[WORD_LAGS][14:0]);

  assign tx_start = pass_live_q && pass_cycle_q == CYCLE_TX_START;
  assign tx_channel = pass_channel_q;
  assign tx_position = pass_stamp_q;
  assign tx_offset = pass_txoff_q;


  // CHANNEL COUNTS
  logic [15:0] decisions_q [8];
  logic [7:0]  ctx_valid_q;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 8; c++) begin
        channel_n_q[c] <= '0;
        decisions_q[c] <= '0;
      end
      ctx_valid_q <= '0;
    end else begin
      if (issue && pass_live_q) begin
        channel_n_q[pass_channel_q] <= channel_n_q[pass_channel_q] + 17'd1;
      end
      if (dec_push) begin
        decisions_q[tail_channel_q] <= decisions_q[tail_channel_q] + 16'd1;
      end
      if (choose_live) begin
        ctx_valid_q[sample_channel] <= 1'b1;
      end
    end
  end

  assign ctx_valid = ctx_valid_q;

  // BURSTS
  // Channel c takes its idle tick when the prescaler reads c, so at most one
  // burst ends in any cycle.
  logic [7:0] prescaler_q;
  logic [7:0] idle_ticks_q [8];
  logic [7:0] burst_active_q;
  logic [6:0] captured_q [8];
  logic       tick;
  logic [2:0] tick_channel;
  logic [8:0] ticks_after;
  logic       burst_end;
  logic       burst_restart;

  assign tick = prescaler_q[7:3] == 5'd0;
  assign tick_channel = prescaler_q[2:0];
  assign ticks_after = {1'b0, idle_ticks_q[tick_channel]} + 9'd1;
  assign burst_end = tick && burst_active_q[tick_channel] && ticks_after >= {1'b0, idle_timeout}
                     && !(choose_live && sample_channel == tick_channel);
  assign burst_restart = choose_live && (!burst_active_q[sample_channel] || first_of_channel);

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      prescaler_q    <= '0;
      burst_active_q <= '0;
      for (int c = 0; c < 8; c++) begin
        idle_ticks_q[c] <= '0;
        captured_q[c]   <= '0;
      end
    end else begin
      prescaler_q <= prescaler_q + 8'd1;
      if (tick && burst_active_q[tick_channel] && ticks_after[8:0] != 9'd256) begin
        idle_ticks_q[tick_channel] <= ticks_after[7:0];
      end
      if (burst_end) begin
        burst_active_q[tick_channel] <= 1'b0;
      end
      if (choose_live) begin
        burst_active_q[sample_channel] <= 1'b1;
        idle_ticks_q[sample_channel]   <= '0;
      end
      // Only entries from 0 without a gap count, so an entry left unwritten
      // below a later one is never rerun.
      if (capture_write && {1'b0, capture_index} == captured_q[tail_channel_q]) begin
        captured_q[tail_channel_q] <= captured_q[tail_channel_q] + 7'd1;
      end
      if (burst_restart) begin
        captured_q[sample_channel] <= '0;
      end
    end
  end

  assign burst_active = burst_active_q;

  // RETRAINING QUEUE
  // older_q[i][j] is set when channel i joined before channel j, so the
  // head is the queued channel that no other queued channel is older than.
  logic [7:0] queued_q;
  logic [7:0] older_q [8];
  logic       queue_join;
  logic [7:0] queue_leave;
  logic [7:0] head;
  logic       head_found;
  logic [2:0] head_channel;

  assign queue_join = burst_end && retrain_enable && ch_ctrl[32 * tick_channel + 12];

  always_comb begin
    head = '0;
    head_found = 1'b0;
    head_channel = '0;
    for (int c = 0; c < 8; c++) begin
      head[c] = queued_q[c];
      for (int j = 0; j < 8; j++) begin
        if (j != c && queued_q[j] && older_q[j][c]) begin
          head[c] = 1'b0;
        end
      end
    end
    for (int c = 7; c >= 0; c--) begin
      if (head[c]) begin
        head_found = 1'b1;
        head_channel = 3'(c);
      end
    end
  end

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      queued_q <= '0;
      for (int c = 0; c < 8; c++) begin
        older_q[c] <= '0;
      end
    end else begin
      queued_q <= (queued_q & ~queue_leave) | (queue_join ? 8'(1) << tick_channel : 8'd0);
      if (queue_join) begin
        for (int c = 0; c < 8; c++) begin
          older_q[c][tick_channel] <= queued_q[c] && !queue_leave[c];
        end
        older_q[tick_channel] <= '0;
      end
    end
  end

  // RETRAINING
  typedef enum logic [2:0] {
    RETRAIN_IDLE,
    RETRAIN_RUN,
    RETRAIN_WAIT,
    RETRAIN_MEASURE,
    RETRAIN_BOUND,
    RETRAIN_DECIDE
  } retrain_state_t;

  retrain_state_t retrain_state_q;
  logic [6:0]  entries_q;
  logic [5:0]  iteration_q;
  logic [31:0] mse_q;
  logic [31:0] mse_previous_q;
  logic [31:0] mse_threshold_q;
  logic [32:0] mse_upper_q;
  logic [32:0] mse_previous_upper_q;
  logic [7:0]  converged_q;
  logic [7:0]  limit_q;
  logic [7:0]  aborted_q;
  logic [7:0]  skipped_q;
  logic [5:0]  iterations_q [8];
  logic [31:0] channel_mse_q [8];

  logic        head_in_flight;
  logic        retrain_start;
  logic [6:0]  head_entries;
  logic [4:0]  head_cursor;
  logic        abort;
  logic        last_tail_done;
  logic [32:0] mse_sum;
  logic [31:0] mse_threshold;
  logic [5:0]  iteration_after;

  assign head_in_flight = (chosen_q && pass_channel_q == head_channel)
                          || (tail_busy_q && tail_channel_q == head_channel);
  assign retrain_start = retrain_state_q == RETRAIN_IDLE && head_found && !head_in_flight;
  assign head_entries = captured_q[head_channel];
  assign head_cursor = {1'b0, ch_ctrl[32 * head_channel + 3 +: 3], 1'b0};
  assign abort = choose_live && retrain_state_q != RETRAIN_IDLE && sample_channel == retrain_channel_q;
  assign rerun_due = retrain_state_q == RETRAIN_RUN;
  assign last_tail_done = done && tail_busy_q && !tail_live_q && tail_channel_q == retrain_channel_q
                          && tail_position_q[6:0] == entries_q - 7'd1;
  assign mse_sum = {1'b0, mse_q} + {1'b0, mse_term};
  assign iteration_after = iteration_q + 6'd1;

  always_comb begin
    queue_leave = '0;
    if (retrain_start) begin
      queue_leave[head_channel] = 1'b1;
    end
    if (choose_live) begin
      queue_leave[sample_channel] = 1'b1;
    end
  end

  always_comb begin
    case (threshold_select)
      2'd0:    mse_threshold = (mse_q >> 4) + (mse_q >> 5);
      2'd1:    mse_threshold = mse_q >> 4;
      default: mse_threshold = mse_q >> 5;
    endcase
  end

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      retrain_state_q   <= RETRAIN_IDLE;
      retrain_channel_q <= '0;
      rerun_entry_q     <= '0;
      entries_q         <= '0;
      iteration_q       <= '0;
      mse_q             <= '0;
      mse_previous_q    <= '0;
      mse_threshold_q      <= '0;
      mse_upper_q          <= '0;
      mse_previous_upper_q <= '0;
      converged_q       <= '0;
      limit_q           <= '0;
      aborted_q         <= '0;
      skipped_q         <= '0;
      for (int c = 0; c < 8; c++) begin
        iterations_q[c]  <= '0;
        channel_mse_q[c] <= '0;
      end
    end else begin
      if (queue_join) begin
        converged_q[tick_channel]  <= 1'b0;
        limit_q[tick_channel]      <= 1'b0;
        aborted_q[tick_channel]    <= 1'b0;
        skipped_q[tick_channel]    <= 1'b0;
        iterations_q[tick_channel] <= '0;
      end

      // A new burst ends a running retraining, or takes a queued channel
      // out of the queue, and both count as aborted.
      if (choose_live && queued_q[sample_channel]) begin
        aborted_q[sample_channel] <= 1'b1;
      end

      if (mse_valid && retrain_state_q != RETRAIN_IDLE && !tail_live_q && tail_channel_q == retrain_channel_q) begin
        mse_q <= mse_sum[32] ? 32'hFFFF_FFFF : mse_sum[31:0];
      end

      if (abort) begin
        retrain_state_q <= RETRAIN_IDLE;
        aborted_q[retrain_channel_q] <= 1'b1;
      end else begin
        case (retrain_state_q)
          RETRAIN_IDLE: begin
            if (retrain_start) begin
              if ({1'b0, head_entries} < {2'd0, head_cursor} + 8'd2) begin
                skipped_q[head_channel] <= 1'b1;
              end else begin
                retrain_state_q   <= RETRAIN_RUN;
                retrain_channel_q <= head_channel;
                rerun_entry_q     <= '0;
                entries_q         <= head_entries;
                iteration_q       <= '0;
                mse_q             <= '0;
                mse_previous_q    <= '0;
              end
            end
          end
          RETRAIN_RUN: begin
            if (choose_rerun) begin
              if ({1'b0, rerun_entry_q} == entries_q - 7'd1) begin
                retrain_state_q <= RETRAIN_WAIT;
              end
              rerun_entry_q <= rerun_entry_q + 6'd1;
            end
          end
          RETRAIN_WAIT: begin
            if (last_tail_done) begin
              retrain_state_q <= RETRAIN_MEASURE;
            end
          end
          // |previous - mse| < threshold is taken as previous < mse + threshold
          // and mse < previous + threshold, one adder per cycle.
          RETRAIN_MEASURE: begin
            mse_threshold_q <= mse_threshold;
            retrain_state_q <= RETRAIN_BOUND;
          end
          RETRAIN_BOUND: begin
            mse_upper_q          <= {1'b0, mse_q} + {1'b0, mse_threshold_q};
            mse_previous_upper_q <= {1'b0, mse_previous_q} + {1'b0, mse_threshold_q};
            retrain_state_q      <= RETRAIN_DECIDE;
          end
          default: begin
            iteration_q <= iteration_after;
            iterations_q[retrain_channel_q]  <= iteration_after;
            channel_mse_q[retrain_channel_q] <= mse_q;
            if (iteration_after >= 6'd2 && {1'b0, mse_previous_q} < mse_upper_q
                && {1'b0, mse_q} < mse_previous_upper_q) begin
              converged_q[retrain_channel_q] <= 1'b1;
              retrain_state_q <= RETRAIN_IDLE;
            end else if (iteration_after >= iteration_limit) begin
              limit_q[retrain_channel_q] <= 1'b1;
              retrain_state_q <= RETRAIN_IDLE;
            end else begin
              mse_previous_q  <= mse_q;
              mse_q           <= '0;
              rerun_entry_q   <= '0;
              retrain_state_q <= RETRAIN_RUN;
            end
          end
        endcase
      end
    end
  end

  assign retrain_busy = retrain_state_q != RETRAIN_IDLE;
  assign retrain_ch = retrain_channel_q;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      ch_status[32 * c +: 32] = {18'd0, iterations_q[c], 1'b0, skipped_q[c], aborted_q[c], limit_q[c],
                                 converged_q[c],
                                 retrain_state_q != RETRAIN_IDLE && retrain_channel_q == 3'(c),
                                 queued_q[c], burst_active_q[c]};
      ch_mse[32 * c +: 32] = channel_mse_q[c];
      ch_count[32 * c +: 32] = {decisions_q[c], 7'd0, channel_n_q[c][8:0]};
    end
  end

  // PASS COUNTERS
  logic [31:0] live_passes_q;
  logic [31:0] rerun_passes_q;
  logic        waiting_q;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      live_passes_q     <= '0;
      rerun_passes_q    <= '0;
      waiting_q         <= 1'b0;
      pass_cycles       <= '0;
      pass_cycles_valid <= 1'b0;
    end else begin
      pass_cycles_valid <= issue && waiting_q;
      pass_cycles       <= pass_cycle_q;
      // A pass waited when it was chosen by cycle 71 of the pass before it,
      // since one chosen in cycle 72 issues in cycle 73.
      if (choose_live || choose_rerun) begin
        waiting_q <= pass_cycle_q < PASS_SPACING;
      end
      if (issue) begin
        if (pass_live_q) begin
          live_passes_q <= live_passes_q + 32'd1;
        end else begin
          rerun_passes_q <= rerun_passes_q + 32'd1;
        end
      end
    end
  end

  assign live_passes = live_passes_q;
  assign rerun_passes = rerun_passes_q;

  // MEMORY WINDOW
  // One access at a time. The owner of the macro grants the access in a
  // cycle where the engine leaves its port free, and read data follows the
  // grant by three cycles.
  typedef enum logic [1:0] {
    WINDOW_IDLE,
    WINDOW_ACCESS,
    WINDOW_READ,
    WINDOW_DONE
  } window_state_t;

  window_state_t window_state_q;
  logic [2:0]    window_memory_q;
  logic          window_writing_q;
  logic [8:0]    window_address_q;
  logic [31:0]   window_data_q;
  logic [1:0]    window_wait_q;
  logic          mem_ack_q;
  logic [31:0]   mem_rdata_q;
  logic          window_requesting;
  logic          window_grant;
  logic          capture_window_grant;
  logic          context_window_grant;
  logic [31:0]   window_read_data;

  // mem_req gates the macro enables, so an access withdrawn on the edge
  // before its grant never reaches the macro.
  assign window_requesting = window_state_q == WINDOW_ACCESS && mem_req;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      coef_window_read[k]  = window_requesting && !window_writing_q && window_memory_q == 3'(k);
      coef_window_write[k] = window_requesting && window_writing_q && window_memory_q == 3'(k);
    end
  end

  assign txhist_window_read  = window_requesting && !window_writing_q && window_memory_q == 3'd4;
  assign txhist_window_write = window_requesting && window_writing_q && window_memory_q == 3'd4;
  assign window_address = window_address_q;
  assign window_write_data = window_data_q;

  always_comb begin
    case (window_memory_q)
      3'd4:    window_grant = txhist_window_grant;
      3'd5:    window_grant = capture_window_grant;
      3'd6:    window_grant = context_window_grant;
      3'd7:    window_grant = 1'b1;
      default: window_grant = |(coef_window_grant & (LANES'(1) << window_memory_q));
    endcase
  end

  always_comb begin
    case (window_memory_q)
      3'd4:    window_read_data = txhist_window_read_data;
      3'd5:    window_read_data = capture_read_data;
      3'd6:    window_read_data = context_read_data;
      3'd7:    window_read_data = 32'd0;
      default: window_read_data = coef_window_read_data[32 * window_memory_q[1:0] +: 32];
    endcase
  end

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      window_state_q   <= WINDOW_IDLE;
      window_memory_q  <= '0;
      window_writing_q <= 1'b0;
      window_address_q <= '0;
      window_data_q    <= '0;
      window_wait_q    <= '0;
      mem_ack_q        <= 1'b0;
      mem_rdata_q      <= '0;
    end else begin
      case (window_state_q)
        WINDOW_IDLE: begin
          if (mem_req && !mem_ack_q) begin
            window_state_q   <= WINDOW_ACCESS;
            window_memory_q  <= mem_addr[14:12];
            window_writing_q <= mem_write;
            window_address_q <= mem_addr[8:0];
            window_data_q    <= mem_wdata;
          end
        end
        WINDOW_ACCESS: begin
          if (!mem_req) begin
            window_state_q <= WINDOW_IDLE;
          end else if (window_grant) begin
            window_wait_q  <= '0;
            window_state_q <= window_writing_q ? WINDOW_DONE : WINDOW_READ;
            if (window_writing_q) begin
              mem_ack_q <= 1'b1;
            end
          end
        end
        WINDOW_READ: begin
          window_wait_q <= window_wait_q + 2'd1;
          if (!mem_req) begin
            window_state_q <= WINDOW_IDLE;
          end else if (window_wait_q == 2'd2) begin
            mem_rdata_q    <= window_memory_q == 3'd7 ? 32'd0 : window_read_data;
            mem_ack_q      <= 1'b1;
            window_state_q <= WINDOW_DONE;
          end
        end
        default: begin
          if (!mem_req) begin
            mem_ack_q      <= 1'b0;
            window_state_q <= WINDOW_IDLE;
          end
        end
      endcase
    end
  end

  assign mem_ack = mem_ack_q;
  assign mem_rdata = mem_rdata_q;

  // CAPTURE MACRO
  // Tail writes go first and a window write waits for a free cycle.
  logic        capture_read_enable;
  logic [8:0]  capture_read_address;
  logic        capture_write_enable;
  logic [8:0]  capture_write_address;
  logic [31:0] capture_write_data;
  logic        capture_window_read;
  logic        capture_window_write;

  assign capture_window_read = window_requesting && !window_writing_q && window_memory_q == 3'd5 && !capture_engine_read;
  assign capture_window_write = window_requesting && window_writing_q && window_memory_q == 3'd5 && !capture_write;
  assign capture_window_grant = capture_window_read || capture_window_write;

  assign capture_read_enable = capture_engine_read || capture_window_read;
  assign capture_read_address = capture_engine_read ? capture_engine_address : window_address_q;
  assign capture_write_enable = capture_write || capture_window_write;
  assign capture_write_address = capture_write ? {tail_channel_q, capture_index} : window_address_q;
  assign capture_write_data = capture_write ? capture_data : window_data_q;

  rxeq_sram_512x32 u_capture (
    .clk     (clk_free),
    .scan_en (scan_en),
    .rd_en   (capture_read_enable),
    .rd_addr (capture_read_address),
    .rd_data (capture_read_data),
    .wr_en   (capture_write_enable),
    .wr_addr (capture_write_address),
    .wr_data (capture_write_data),
    .wr_mask (4'hF)
  );

  // CONTEXT MACRO
  logic        context_read_enable;
  logic [7:0]  context_read_address;
  logic        context_write_enable;
  logic [7:0]  context_write_address;
  logic [31:0] context_write_data;
  logic        context_window_read;
  logic        context_window_write;
  logic        load_read;

  assign load_read = load_active_q && !load_zero_q;
  assign context_window_read = window_requesting && !window_writing_q && window_memory_q == 3'd6 && !load_read;
  assign context_window_write = window_requesting && window_writing_q && window_memory_q == 3'd6 && !context_write;
  assign context_window_grant = context_window_read || context_window_write;

  // work and the remembered echo lag copy the context of the tail channel,
  // which is also the work channel, so a window write there makes them stale.
  assign context_window_hit = context_window_write && window_address_q[7:5] == tail_channel_q;

  assign context_read_enable = load_read || context_window_read;
  assign context_read_address = load_read ? {load_channel_q, load_word_q} : window_address_q[7:0];
  assign context_write_enable = context_write || context_window_write;
  assign context_write_address = context_write ? {tail_channel_q, context_word} : window_address_q[7:0];
  assign context_write_data = context_write ? tail_word_data : window_data_q;

  rxeq_sram_256x32 u_context (
    .clk     (clk_free),
    .scan_en (scan_en),
    .rd_en   (context_read_enable),
    .rd_addr (context_read_address),
    .rd_data (context_read_data),
    .wr_en   (context_write_enable),
    .wr_addr (context_write_address),
    .wr_data (context_write_data),
    .wr_mask (4'hF)
  );

endmodule
