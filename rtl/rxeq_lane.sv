// One complex multiply-accumulate lane with its coefficient bank and the lagged tap update.
module rxeq_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        clk_free,           // clk through an always-enabled gate
  input  logic        rst_n,
  input  logic        scan_en,

  // PASS START, FIRST BUS STAGE
  input  logic        start,
  input  logic [2:0]  start_channel,
  input  logic        start_first,
  input  logic        start_rerun,
  input  logic [16:0] start_position,
  input  logic [3:0]  start_cursor,
  input  logic [15:0] start_ff_init,

  // REGRESSORS AND LAGS, FIRST BUS STAGE
  input  logic [25:0] regressor,
  input  logic [25:0] lagged_regressor,
  input  logic        echo_lag_load,
  input  logic        ff_lag_load,
  input  logic [14:0] lag,

  // PARTIAL SUMS
  output logic [27:0] echo_r,
  output logic [27:0] echo_i,
  output logic [33:0] ff_r,
  output logic [33:0] ff_i,
  output logic [14:0] energy,
  output logic        sums_ready,

  // MEMORY WINDOW
  input  logic        window_read,
  input  logic        window_write,
  input  logic [8:0]  window_address,
  input  logic [31:0] window_write_data,
  output logic        window_grant,
  output logic [31:0] window_read_data
);

  localparam int ECHO_SLOTS = 60;
  localparam int LAST_SLOT = 63;
  localparam logic [6:0] UPDATE_START = 7'd7;    // read cycle that starts the update side
  localparam logic [6:0] READ_END = 7'd69;       // read cycle in which the sums are final
  localparam logic [6:0] UPDATE_END = 7'd67;

  // SECOND BUS STAGE
  logic        start_q;
  logic [2:0]  channel_q;
  logic        first_q;
  logic        rerun_q;
  logic [16:0] position_q;
  logic [3:0]  cursor_q;
  logic [15:0] ff_init_q;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= start;
    end
  end

  always_ff @(posedge clk_free) begin
    if (start) begin
      channel_q  <= start_channel;
      first_q    <= start_first;
      rerun_q    <= start_rerun;
      position_q <= start_position;
      cursor_q   <= start_cursor;
      ff_init_q  <= start_ff_init;
    end
  end

  // LAG REGISTER
  // One register serves both lags, since the echo lag of a pass is used
  // from cycle 8 to 67 and its feedforward lag from 68 to 71. It is held
  // decoded, with an invalid lag as zero signs and each negative exponent
  // as its dither mask, to keep the decode out of the update's first stage.
  typedef struct packed {
    logic [1:0]  sign_a;
    logic [1:0]  sign_b;
    logic [4:0]  shift_a;
    logic [4:0]  shift_b;
    logic [15:0] mask_a;
    logic [15:0] mask_b;
  } lag_t;

  function automatic logic [15:0] dither_mask(input logic [4:0] shift);
    dither_mask = shift[4] ? 16'((17'd1 << 5'(-shift)) - 17'd1) : 16'd0;
  endfunction

  lag_t lag_decoded;
  lag_t lag_q;

  assign lag_decoded.sign_a  = lag[14] ? lag[13:12] : 2'b00;
  assign lag_decoded.sign_b  = lag[14] ? lag[6:5] : 2'b00;
  assign lag_decoded.shift_a = lag[11:7];
  assign lag_decoded.shift_b = lag[4:0];
  assign lag_decoded.mask_a  = dither_mask(lag[11:7]);
  assign lag_decoded.mask_b  = dither_mask(lag[4:0]);

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      lag_q <= '0;
    end else if (echo_lag_load || ff_lag_load) begin
      lag_q <= lag_decoded;
    end
  end

  // READ SIDE COUNTER
  // The read cycle counts from slot 0 of the pass: request in cycle s,
  // multiply on the read data in s+3, complex sum in s+4, accumulate in s+5.
  logic       read_active;
  logic [6:0] read_cycle;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_cycle  <= '0;
    end else if (start_q) begin
      read_active <= 1'b1;
      read_cycle  <= '0;
    end else if (read_active) begin
      read_active <= read_cycle != READ_END;
      read_cycle  <= read_cycle + 7'd1;
    end
  end

  // UPDATE SIDE COUNTER
  // The update cycle counts from the first update stage of slot 0, which is
  // read cycle 8, and carries its own copy of the pass so that it can overlap
  // the next pass's reads.
  logic       update_active;
  logic [6:0] update_cycle;
  logic [2:0] update_channel;
  logic       update_rerun;

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      update_active  <= 1'b0;
      update_cycle   <= '0;
      update_channel <= '0;
      update_rerun   <= 1'b0;
    end else if (read_active && read_cycle == UPDATE_START) begin
      update_active  <= 1'b1;
      update_cycle   <= '0;
      update_channel <= channel_q;
      update_rerun   <= rerun_q;
    end else if (update_active) begin
      update_active <= update_cycle != UPDATE_END;
      update_cycle  <= update_cycle + 7'd1;
    end
  end

  // DATAPATH CLOCK
  logic datapath_clk;

  rxeq_clock_gate u_gate (
    .clk     (clk),
    .enable  (read_active | update_active | start_q),
    .scan_en (scan_en),
    .gclk    (datapath_clk)
  );

  // BANK ACCESS
  // The bank is not read on a channel's first pass, which takes the initial
  // taps, nor for the echo slots of a rerun, whose echo taps stay frozen.
  logic        engine_read;
  logic        engine_write;
  logic [5:0]  write_slot;
  logic        grant_read;
  logic        grant_write;
  logic [31:0] bank_read_data;
  logic [31:0] write_data_q;
  logic        bank_read_enable;
  logic [8:0]  bank_read_address;
  logic        bank_write_enable;
  logic [8:0]  bank_write_address;
  logic [31:0] bank_write_data;

  assign engine_read = read_active && read_cycle <= 7'(LAST_SLOT) && !first_q
                       && !(rerun_q && read_cycle < 7'(ECHO_SLOTS));
  assign write_slot = 6'(update_cycle - 7'd4);
  assign engine_write = update_active && update_cycle >= 7'd4 && update_cycle <= UPDATE_END
                        && !(update_rerun && write_slot < 6'(ECHO_SLOTS));

  assign grant_read = window_read && !engine_read;
  assign grant_write = window_write && !engine_write;
  assign window_grant = grant_read || grant_write;
  assign window_read_data = bank_read_data;

  assign bank_read_enable = engine_read || grant_read;
  assign bank_read_address = engine_read ? {channel_q, read_cycle[5:0]} : window_address;
  assign bank_write_enable = engine_write || grant_write;
  assign bank_write_address = engine_write ? {update_channel, write_slot} : window_address;
  assign bank_write_data = engine_write ? write_data_q : window_write_data;

  rxeq_sram_512x32 u_coef (
    .clk     (clk_free),
    .scan_en (scan_en),
    .rd_en   (bank_read_enable),
    .rd_addr (bank_read_address),
    .rd_data (bank_read_data),
    .wr_en   (bank_write_enable),
    .wr_addr (bank_write_address),
    .wr_data (bank_write_data),
    .wr_mask (4'hF)
  );

  // REGRESSOR STAGE
  logic [25:0] regressor_q;
  logic [25:0] lagged_regressor_q;

  always_ff @(posedge datapath_clk) begin
    regressor_q        <= regressor;
    lagged_regressor_q <= lagged_regressor;
  end

  // COEFFICIENT SELECT
  // The choice between bank word, initial tap and zero is made a cycle
  // ahead, so that only a multiplexer stands before the multipliers.
  logic [5:0]  coming_slot;
  logic        coming_cursor;
  logic        coefficient_init_q;
  logic        coefficient_zero_q;
  logic [5:0]  multiply_slot;
  logic        multiply_valid;
  logic [31:0] coefficient;

  assign coming_slot = 6'(read_cycle - 7'd2);
  assign coming_cursor = coming_slot == 6'(ECHO_SLOTS + int'(cursor_q[3:2])) && cursor_q[1:0] == 2'(LANE);
  assign multiply_slot = 6'(read_cycle - 7'd3);
  assign multiply_valid = read_active && read_cycle >= 7'd3 && read_cycle <= 7'd66;

  always_ff @(posedge datapath_clk) begin
    coefficient_init_q <= first_q && coming_cursor;
    coefficient_zero_q <= (first_q && !coming_cursor) || (rerun_q && coming_slot < 6'(ECHO_SLOTS));
  end

  always_comb begin
    if (coefficient_init_q) begin
      coefficient = {16'd0, ff_init_q};
    end else if (coefficient_zero_q) begin
      coefficient = 32'd0;
    end else begin
      coefficient = bank_read_data;
    end
  end

  // MULTIPLY
  // Each 16 x 13 product is split at bit 7 of the regressor into two short
  // products, which are joined in the next stage, to keep a multiplier
  // within one cycle at the slow corner.
  logic signed [15:0] coef_r;
  logic signed [15:0] coef_i;
  logic signed [12:0] x_r;
  logic signed [12:0] x_i;
  logic signed [7:0]  x_r_low;
  logic signed [7:0]  x_i_low;
  logic signed [5:0]  x_r_high;
  logic signed [5:0]  x_i_high;
  logic signed [3:0]  symbol_r;
  logic signed [3:0]  symbol_i;
  logic signed [7:0]  square_r;
  logic signed [7:0]  square_i;

  assign coef_r = coefficient[15:0];
  assign coef_i = coefficient[31:16];
  assign x_r = regressor_q[12:0];
  assign x_i = regressor_q[25:13];
  assign x_r_low = {1'b0, x_r[6:0]};
  assign x_i_low = {1'b0, x_i[6:0]};
  assign x_r_high = x_r[12:7];
  assign x_i_high = x_i[12:7];
  assign symbol_r = x_r[3:0];
  assign symbol_i = x_i[3:0];
  assign square_r = 8'(symbol_r) * 8'(symbol_r);
  assign square_i = 8'(symbol_i) * 8'(symbol_i);

  logic signed [23:0] rr_low_q;
  logic signed [23:0] ii_low_q;
  logic signed [23:0] ri_low_q;
  logic signed [23:0] ir_low_q;
  logic signed [21:0] rr_high_q;
  logic signed [21:0] ii_high_q;
  logic signed [21:0] ri_high_q;
  logic signed [21:0] ir_high_q;
  logic [6:0]         energy_term_q;
  logic [5:0]         product_slot_q;
  logic               product_valid_q;

  always_ff @(posedge datapath_clk) begin
    rr_low_q  <= coef_r * x_r_low;
    ii_low_q  <= coef_i * x_i_low;
    ri_low_q  <= coef_r * x_i_low;
    ir_low_q  <= coef_i * x_r_low;
    rr_high_q <= coef_r * x_r_high;
    ii_high_q <= coef_i * x_i_high;
    ri_high_q <= coef_r * x_i_high;
    ir_high_q <= coef_i * x_r_high;
    energy_term_q <= 7'(square_r + square_i);
    product_slot_q <= multiply_slot;
    product_valid_q <= multiply_valid;
  end

  // COMPLEX SUM
  logic signed [29:0] high_r;
  logic signed [29:0] high_i;
  logic signed [29:0] tap_r_q;
  logic signed [29:0] tap_i_q;
  logic [6:0]         tap_energy_q;
  logic               tap_valid_q;
  logic               tap_is_ff_q;
  logic               tap_first_q;

  assign high_r = 30'(rr_high_q) - 30'(ii_high_q);
  assign high_i = 30'(ri_high_q) + 30'(ir_high_q);

  always_ff @(posedge datapath_clk) begin
    tap_r_q      <= (high_r <<< 7) + 30'(rr_low_q) - 30'(ii_low_q);
    tap_i_q      <= (high_i <<< 7) + 30'(ri_low_q) + 30'(ir_low_q);
    tap_energy_q <= energy_term_q;
    tap_valid_q  <= product_valid_q;
    tap_is_ff_q  <= product_slot_q >= 6'(ECHO_SLOTS);
    tap_first_q  <= product_slot_q == 6'd0 || product_slot_q == 6'(ECHO_SLOTS);
  end

  // ACCUMULATE
  logic signed [33:0] add_base_r;
  logic signed [33:0] add_base_i;
  logic signed [33:0] add_sum_r;
  logic signed [33:0] add_sum_i;
  logic signed [27:0] echo_r_q;
  logic signed [27:0] echo_i_q;
  logic signed [33:0] ff_r_q;
  logic signed [33:0] ff_i_q;
  logic [14:0]        energy_q;

  assign add_base_r = tap_first_q ? 34'sd0 : (tap_is_ff_q ? ff_r_q : 34'(echo_r_q));
  assign add_base_i = tap_first_q ? 34'sd0 : (tap_is_ff_q ? ff_i_q : 34'(echo_i_q));
  assign add_sum_r = add_base_r + 34'(tap_r_q);
  assign add_sum_i = add_base_i + 34'(tap_i_q);

  always_ff @(posedge datapath_clk) begin
    if (tap_valid_q) begin
      if (tap_is_ff_q) begin
        ff_r_q <= add_sum_r;
        ff_i_q <= add_sum_i;
      end else begin
        echo_r_q <= add_sum_r[27:0];
        echo_i_q <= add_sum_i[27:0];
        energy_q <= (tap_first_q ? 15'd0 : energy_q) + 15'(tap_energy_q);
      end
    end
  end

  assign echo_r = echo_r_q;
  assign echo_i = echo_i_q;
  assign ff_r = ff_r_q;
  assign ff_i = ff_i_q;
  assign energy = energy_q;
  assign sums_ready = read_active && read_cycle == READ_END;

  // COEFFICIENT DELAY
  // Eight registers between read data and update add give the lag of the
  // previous pass of the same channel time to arrive before slot 0 updates.
  logic [31:0] coefficient_delay_q [8];

  always_ff @(posedge datapath_clk) begin
    coefficient_delay_q[0] <= coefficient;
    for (int k = 1; k < 8; k++) begin
      coefficient_delay_q[k] <= coefficient_delay_q[k - 1];
    end
  end

  // DITHER
  // Slot 0 takes the state 16 steps after the seed. The 16 steps unroll into
  // a fixed XOR network on the seed. p[16:9] goes into the seed's low byte,
  // because 512 seeds leave the rounding of many echo taps biased at shifts
  // of 7 and more.
  function automatic logic [15:0] dither_step(input logic [15:0] state);
    dither_step = {state[14:0], state[15] ^ state[14] ^ state[12] ^ state[3]};
  endfunction

  function automatic logic [15:0] dither_jump(input logic [15:0] seed);
    dither_jump = seed;
    for (int k = 0; k < 16; k++) begin
      dither_jump = dither_step(dither_jump);
    end
  endfunction

  logic [15:0] dither_q;
  logic [15:0] dither_swapped;

  always_ff @(posedge datapath_clk) begin
    if (read_active && read_cycle == UPDATE_START) begin
      dither_q <= dither_jump({position_q[8:0], 3'(LANE), 4'b1011} ^ {8'd0, position_q[16:9]});
    end else begin
      dither_q <= dither_step(dither_q);
    end
  end

  assign dither_swapped = {dither_q[7:0], dither_q[15:8]};

  // UPDATE, MASKED DITHER ADD
  logic signed [17:0] dither_a;
  logic signed [17:0] dither_b;
  logic signed [17:0] lag_x_r;
  logic signed [17:0] lag_x_i;

  assign dither_a = 18'(dither_q & lag_q.mask_a);
  assign dither_b = 18'(dither_swapped & lag_q.mask_b);
  assign lag_x_r = 18'(signed'(lagged_regressor_q[12:0]));
  assign lag_x_i = 18'(signed'(lagged_regressor_q[25:13]));

  function automatic logic signed [17:0] signed_add(
    input logic signed [17:0] base,
    input logic [1:0]         sign,
    input logic signed [17:0] value
  );
    case (sign)
      2'b01:   signed_add = base + value;
      2'b11:   signed_add = base - value;
      default: signed_add = base;
    endcase
  endfunction

  logic signed [17:0] term_sum_q [4];
  logic signed [4:0]  term_shift_a_q;
  logic signed [4:0]  term_shift_b_q;

  always_ff @(posedge datapath_clk) begin
    term_sum_q[0]  <= signed_add(dither_a, lag_q.sign_a, lag_x_r);
    term_sum_q[1]  <= signed_add(dither_b, lag_q.sign_b, lag_x_i);
    term_sum_q[2]  <= signed_add(dither_b, lag_q.sign_b, lag_x_r);
    term_sum_q[3]  <= signed_add(dither_a, {^lag_q.sign_a, lag_q.sign_a[0]}, lag_x_i);
    term_shift_a_q <= lag_q.shift_a;
    term_shift_b_q <= lag_q.shift_b;
  end

  // UPDATE, SHIFT
  function automatic logic signed [17:0] power_shift(
    input logic signed [17:0] value,
    input logic signed [4:0]  shift
  );
    if (shift[4]) begin
      power_shift = value >>> 5'(-shift);
    end else begin
      power_shift = value <<< shift;
    end
  endfunction

  logic signed [17:0] term_q [4];

  always_ff @(posedge datapath_clk) begin
    term_q[0] <= power_shift(term_sum_q[0], term_shift_a_q);
    term_q[1] <= power_shift(term_sum_q[1], term_shift_b_q);
    term_q[2] <= power_shift(term_sum_q[2], term_shift_b_q);
    term_q[3] <= power_shift(term_sum_q[3], term_shift_a_q);
  end

  // UPDATE, INCREMENT
  logic signed [18:0] delta_r_q;
  logic signed [18:0] delta_i_q;

  always_ff @(posedge datapath_clk) begin
    delta_r_q <= 19'(term_q[0]) + 19'(term_q[1]);
    delta_i_q <= 19'(term_q[2]) + 19'(term_q[3]);
  end

  // UPDATE, ADD AND SATURATE
  function automatic logic [15:0] saturate16(input logic signed [19:0] value);
    if (value > 20'sd32767) begin
      saturate16 = 16'h7FFF;
    end else if (value < -20'sd32768) begin
      saturate16 = 16'h8000;
    end else begin
      saturate16 = value[15:0];
    end
  endfunction

  logic signed [15:0] old_r;
  logic signed [15:0] old_i;

  assign old_r = coefficient_delay_q[7][15:0];
  assign old_i = coefficient_delay_q[7][31:16];

  always_ff @(posedge datapath_clk) begin
    write_data_q <= {saturate16(20'(old_i) + 20'(delta_i_q)), saturate16(20'(old_r) + 20'(delta_r_q))};
  end

endmodule
