// Eight-channel QAM receive equalizer and echo canceller.
module rxeq #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aclk,
  input  logic        aresetn,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic        sclk,
  input  logic        srst_n,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic [2:0]  smp_tag,
  input  logic        smp_valid,

  input  logic [7:0]  tx_sym,
  input  logic [2:0]  tx_tag,
  input  logic        tx_valid,

  output logic [7:0]  dec_sym,
  output logic [7:0]  dec_quality,
  output logic [2:0]  dec_tag,
  output logic        dec_valid,
  input  logic        dec_ready
);

  // The banks, their slot addressing, CONFIG and the memory window are
  // built for four lanes only.
  if (LANES != 4) begin : g_lanes_refused
    $fatal(1, "rxeq: LANES = %0d is not supported, only 4", LANES);
  end

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // CLOCK GATES
  // Every register passes exactly one gate stage. Those without an enable of
  // their own take an always-enabled gate of their unit, which the layout
  // places among the unit's registers, so that the tree balances like against
  // like from one trunk. Scan shift opens every gate with scan_en.
  logic core_clk;
  logic regs_clk;
  logic regs_aclk;
  logic smp_clk;
  logic smp_sclk;
  logic tx_clk;
  logic seq_clk;
  logic dfe_clk;
  logic dec_clk;

  rxeq_clock_gate u_core_clk_gate (
    .clk     (clk),
    .enable  (1'b1),
    .scan_en (scan_en),
    .gclk    (core_clk)
  );

  rxeq_clock_gate u_regs_clk_gate (
    .clk     (clk),
    .enable  (1'b1),
    .scan_en (scan_en),
    .gclk    (regs_clk)
  );

  rxeq_clock_gate u_regs_aclk_gate (
    .clk     (aclk),
    .enable  (1'b1),
    .scan_en (scan_en),
    .gclk    (regs_aclk)
  );

  rxeq_clock_gate u_smp_clk_gate (
    .clk     (clk),
    .enable  (1'b1),
    .scan_en (scan_en),
    .gclk    (smp_clk)
  );

  rxeq_clock_gate u_smp_sclk_gate (
    .clk     (sclk),
    .enable  (1'b1),
    .scan_en (scan_en),
    .gclk    (smp_sclk)
  );

  rxeq_clock_gate u_tx_clk_gate (
    .clk     (clk),
    .enable  (1'b1),
    .scan_en (scan_en),
    .gclk    (tx_clk)
  );

  rxeq_clock_gate u_seq_clk_gate (
    .clk     (clk),
    .enable  (1'b1),
    .scan_en (scan_en),
    .gclk    (seq_clk)
  );

  rxeq_clock_gate u_dfe_clk_gate (
    .clk     (clk),
    .enable  (1'b1),
    .scan_en (scan_en),
    .gclk    (dfe_clk)
  );

  rxeq_clock_gate u_dec_clk_gate (
    .clk     (clk),
    .enable  (1'b1),
    .scan_en (scan_en),
    .gclk    (dec_clk)
  );

  // RESETS
  logic rst_n_sync;
  logic aresetn_sync;

  rxeq_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_sync)
  );

  rxeq_reset_sync u_axi_reset (
    .clk       (regs_aclk),
    .rst_n_in  (aresetn),
    .test_mode (test_mode),
    .rst_n_out (aresetn_sync)
  );

  // REGISTER FILE
  logic [31:0]  ctrl;
  logic [7:0]   idle_timeout;
  logic [255:0] ch_ctrl;
  logic [255:0] ch_step;
  logic [255:0] ch_loop;
  logic [255:0] ch_txoff;
  logic [255:0] ch_ffinit;
  logic [7:0]   ctx_valid;
  logic [7:0]   burst_active;
  logic         retrain_busy;
  logic [2:0]   retrain_ch;
  logic [31:0]  live_passes;
  logic [31:0]  rerun_passes;
  logic [255:0] ch_status;
  logic [255:0] ch_mse;
  logic [255:0] ch_count;
  logic         smp_overflow_event;
  logic         dec_drop_event;
  logic [7:0]   pass_cycles;
  logic         pass_cycles_valid;
  logic         mem_req;
  logic         mem_write;
  logic [14:0]  mem_addr;
  logic [31:0]  mem_wdata;
  logic         mem_ack;
  logic [31:0]  mem_rdata;

  rxeq_regs #(
    .LANES (LANES)
  ) u_regs (
    .aclk               (regs_aclk),
    .aresetn_sync       (aresetn_sync),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .clk                (regs_clk),
    .rst_n_sync         (rst_n_sync),
    .ctrl               (ctrl),
    .idle_timeout       (idle_timeout),
    .ch_ctrl            (ch_ctrl),
    .ch_step            (ch_step),
    .ch_loop            (ch_loop),
    .ch_txoff           (ch_txoff),
    .ch_ffinit          (ch_ffinit),
    .ctx_valid          (ctx_valid),
    .burst_active       (burst_active),
    .retrain_busy       (retrain_busy),
    .retrain_ch         (retrain_ch),
    .live_passes        (live_passes),
    .rerun_passes       (rerun_passes),
    .ch_status          (ch_status),
    .ch_mse             (ch_mse),
    .ch_count           (ch_count),
    .smp_overflow_event (smp_overflow_event),
    .dec_drop_event     (dec_drop_event),
    .pass_cycles        (pass_cycles),
    .pass_cycles_valid  (pass_cycles_valid),
    .mem_req            (mem_req),
    .mem_write          (mem_write),
    .mem_addr           (mem_addr),
    .mem_wdata          (mem_wdata),
    .mem_ack            (mem_ack),
    .mem_rdata          (mem_rdata)
  );

  // SAMPLE FIFO
  logic        pop_valid;
  logic [26:0] pop_data;
  logic [8:0]  pop_stamp;
  logic        pop;
  logic        stamp_valid;
  logic [2:0]  stamp_channel;
  logic [63:0] symbol_counts;
  logic [7:0]  half_flags;

  rxeq_smp_if u_smp (
    .sclk           (smp_sclk),
    .srst_n         (srst_n),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_tag        (smp_tag),
    .smp_valid      (smp_valid),
    .clk            (smp_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .pop_valid      (pop_valid),
    .pop_data       (pop_data),
    .pop_stamp      (pop_stamp),
    .pop            (pop),
    .overflow_event (smp_overflow_event),
    .stamp_valid    (stamp_valid),
    .stamp_channel  (stamp_channel),
    .symbol_counts  (symbol_counts),
    .half_flags     (half_flags)
  );

  // TRANSMIT RING
  logic                 tx_start;
  logic [2:0]           tx_channel;
  logic [8:0]           tx_position;
  logic [7:0]           tx_offset;
  logic [LANES*8-1:0]   tx_symbol;
  logic [LANES*8-1:0]   tx_lagged_symbol;
  logic [8:0]           window_address;
  logic [31:0]          window_write_data;
  logic                 txhist_window_read;
  logic                 txhist_window_write;
  logic                 txhist_window_grant;
  logic [31:0]          txhist_window_read_data;

  rxeq_tx_if #(
    .LANES (LANES)
  ) u_tx (
    .clk               (tx_clk),
    .rst_n             (rst_n_sync),
    .scan_en           (scan_en),
    .tx_sym            (tx_sym),
    .tx_tag            (tx_tag),
    .tx_valid          (tx_valid),
    .stamp_valid       (stamp_valid),
    .stamp_channel     (stamp_channel),
    .symbol_counts     (symbol_counts),
    .half_flags        (half_flags),
    .start             (tx_start),
    .start_channel     (tx_channel),
    .start_position    (tx_position),
    .start_offset      (tx_offset),
    .symbol            (tx_symbol),
    .lagged_symbol     (tx_lagged_symbol),
    .window_read       (txhist_window_read),
    .window_write      (txhist_window_write),
    .window_address    (window_address),
    .window_write_data (window_write_data),
    .window_grant      (txhist_window_grant),
    .window_read_data  (txhist_window_read_data)
  );

  // SEQUENCER
  logic                 lane_start;
  logic [2:0]           lane_channel;
  logic                 lane_first;
  logic                 lane_rerun;
  logic [16:0]          lane_position;
  logic [3:0]           lane_cursor;
  logic [15:0]          lane_ff_init;
  logic [LANES*26-1:0]  lane_regressor;
  logic [LANES*26-1:0]  lane_lagged_regressor;
  logic                 lane_echo_lag_load;
  logic                 lane_ff_lag_load;
  logic [14:0]          lane_lag;

  logic                 tail_ready;
  logic                 tail_live;
  logic                 tail_burst_start;
  logic [2:0]           tail_channel;
  logic [16:0]          tail_position;
  logic [23:0]          tail_sample;
  logic [25:0]          tail_rerun_entry;
  logic [5:0]           tail_rerun_target;
  logic                 tail_rerun_decide;
  logic [1:0]           tail_constellation;
  logic [2:0]           tail_dhalf;
  logic [5:0]           tail_train_len;
  logic [3:0]           tail_mu_echo;
  logic [3:0]           tail_mu_ff;
  logic [3:0]           tail_mu_fb;
  logic [3:0]           tail_echo_boost;
  logic [2:0]           tail_echo_fine;
  logic [3:0]           tail_ckp;
  logic [4:0]           tail_cki;
  logic [3:0]           tail_tkp;
  logic [4:0]           tail_tki;
  logic                 tail_cloop;
  logic                 tail_tloop;

  logic [1023:0]        context_in;
  logic                 context_write;
  logic [4:0]           context_word;
  logic [31:0]          context_data;
  logic                 tail_done;
  logic                 echo_lag_valid;
  logic [14:0]          echo_lag;
  logic                 dec_push;
  logic [7:0]           dec_push_sym;
  logic [7:0]           dec_push_quality;
  logic [2:0]           dec_push_tag;
  logic                 capture_write;
  logic [5:0]           capture_index;
  logic [31:0]          capture_data;
  logic                 mse_valid;
  logic [31:0]          mse_term;

  logic [LANES-1:0]     coef_window_read;
  logic [LANES-1:0]     coef_window_write;
  logic [LANES-1:0]     coef_window_grant;
  logic [LANES*32-1:0]  coef_window_read_data;

  rxeq_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk                     (clk),
    .clk_free                (seq_clk),
    .rst_n                   (rst_n_sync),
    .scan_en                 (scan_en),
    .ctrl                    (ctrl),
    .idle_timeout            (idle_timeout),
    .ch_ctrl                 (ch_ctrl),
    .ch_step                 (ch_step),
    .ch_loop                 (ch_loop),
    .ch_txoff                (ch_txoff),
    .ch_ffinit               (ch_ffinit),
    .pop_valid               (pop_valid),
    .pop_data                (pop_data),
    .pop_stamp               (pop_stamp),
    .pop                     (pop),
    .tx_start                (tx_start),
    .tx_channel              (tx_channel),
    .tx_position             (tx_position),
    .tx_offset               (tx_offset),
    .tx_symbol               (tx_symbol),
    .tx_lagged_symbol        (tx_lagged_symbol),
    .lane_start              (lane_start),
    .lane_channel            (lane_channel),
    .lane_first              (lane_first),
    .lane_rerun              (lane_rerun),
    .lane_position           (lane_position),
    .lane_cursor             (lane_cursor),
    .lane_ff_init            (lane_ff_init),
    .lane_regressor          (lane_regressor),
    .lane_lagged_regressor   (lane_lagged_regressor),
    .lane_echo_lag_load      (lane_echo_lag_load),
    .lane_ff_lag_load        (lane_ff_lag_load),
    .lane_lag                (lane_lag),
    .tail_ready              (tail_ready),
    .tail_live               (tail_live),
    .tail_burst_start        (tail_burst_start),
    .tail_channel            (tail_channel),
    .tail_position           (tail_position),
    .tail_sample             (tail_sample),
    .tail_rerun_entry        (tail_rerun_entry),
    .tail_rerun_target       (tail_rerun_target),
    .tail_rerun_decide       (tail_rerun_decide),
    .tail_constellation      (tail_constellation),
    .tail_dhalf              (tail_dhalf),
    .tail_train_len          (tail_train_len),
    .tail_mu_echo            (tail_mu_echo),
    .tail_mu_ff              (tail_mu_ff),
    .tail_mu_fb              (tail_mu_fb),
    .tail_echo_boost         (tail_echo_boost),
    .tail_echo_fine          (tail_echo_fine),
    .tail_ckp                (tail_ckp),
    .tail_cki                (tail_cki),
    .tail_tkp                (tail_tkp),
    .tail_tki                (tail_tki),
    .tail_cloop              (tail_cloop),
    .tail_tloop              (tail_tloop),
    .context_in              (context_in),
    .context_write           (context_write),
    .context_word            (context_word),
    .context_data            (context_data),
    .done                    (tail_done),
    .echo_lag_valid          (echo_lag_valid),
    .echo_lag                (echo_lag),
    .capture_write           (capture_write),
    .capture_index           (capture_index),
    .capture_data            (capture_data),
    .dec_push                (dec_push),
    .mse_valid               (mse_valid),
    .mse_term                (mse_term),
    .ctx_valid               (ctx_valid),
    .burst_active            (burst_active),
    .retrain_busy            (retrain_busy),
    .retrain_ch              (retrain_ch),
    .live_passes             (live_passes),
    .rerun_passes            (rerun_passes),
    .ch_status               (ch_status),
    .ch_mse                  (ch_mse),
    .ch_count                (ch_count),
    .pass_cycles             (pass_cycles),
    .pass_cycles_valid       (pass_cycles_valid),
    .mem_req                 (mem_req),
    .mem_write               (mem_write),
    .mem_addr                (mem_addr),
    .mem_wdata               (mem_wdata),
    .mem_ack                 (mem_ack),
    .mem_rdata               (mem_rdata),
    .window_address          (window_address),
    .window_write_data       (window_write_data),
    .coef_window_read        (coef_window_read),
    .coef_window_write       (coef_window_write),
    .coef_window_grant       (coef_window_grant),
    .coef_window_read_data   (coef_window_read_data),
    .txhist_window_read      (txhist_window_read),
    .txhist_window_write     (txhist_window_write),
    .txhist_window_grant     (txhist_window_grant),
    .txhist_window_read_data (txhist_window_read_data)
  );

  // LANES
  // Every lane bus carries two registers each way. Outward, the first
  // stage is here and the second inside the lane; inward, both are here.
  logic [LANES*28-1:0] lane_echo_r;
  logic [LANES*28-1:0] lane_echo_i;
  logic [LANES*34-1:0] lane_ff_r;
  logic [LANES*34-1:0] lane_ff_i;
  logic [LANES*15-1:0] lane_energy;
  logic [LANES-1:0]    lane_sums_ready;
  logic                sums_first_q;
  logic                sums_second_q;

  // Every lane runs the same schedule, so lane 0's strobe times all the sums.
  always_ff @(posedge core_clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      sums_first_q  <= 1'b0;
      sums_second_q <= 1'b0;
    end else begin
      sums_first_q  <= lane_sums_ready[0];
      sums_second_q <= sums_first_q;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic        lane_clk;

    rxeq_clock_gate u_lane_clk_gate (
      .clk     (clk),
      .enable  (1'b1),
      .scan_en (scan_en),
      .gclk    (lane_clk)
    );

    logic        start_q;
    logic [2:0]  channel_q;
    logic        first_q;
    logic        rerun_q;
    logic [16:0] position_q;
    logic [3:0]  cursor_q;
    logic [15:0] ff_init_q;
    logic [25:0] regressor_q;
    logic [25:0] lagged_regressor_q;
    logic        echo_lag_load_q;
    logic        ff_lag_load_q;
    logic [14:0] lag_q;

    always_ff @(posedge lane_clk or negedge rst_n_sync) begin
      if (!rst_n_sync) begin
        start_q         <= 1'b0;
        echo_lag_load_q <= 1'b0;
        ff_lag_load_q   <= 1'b0;
      end else begin
        start_q         <= lane_start;
        echo_lag_load_q <= lane_echo_lag_load;
        ff_lag_load_q   <= lane_ff_lag_load;
      end
    end

    always_ff @(posedge lane_clk) begin
      if (lane_start) begin
        channel_q  <= lane_channel;
        first_q    <= lane_first;
        rerun_q    <= lane_rerun;
        position_q <= lane_position;
        cursor_q   <= lane_cursor;
        ff_init_q  <= lane_ff_init;
      end
      regressor_q        <= lane_regressor[26 * k +: 26];
      lagged_regressor_q <= lane_lagged_regressor[26 * k +: 26];
      lag_q              <= lane_lag;
    end

    logic [27:0] echo_r;
    logic [27:0] echo_i;
    logic [33:0] ff_r;
    logic [33:0] ff_i;
    logic [14:0] energy;

    rxeq_lane #(
      .LANE (k)
    ) u_lane (
      .clk               (clk),
      .clk_free          (lane_clk),
      .rst_n             (rst_n_sync),
      .scan_en           (scan_en),
      .start             (start_q),
      .start_channel     (channel_q),
      .start_first       (first_q),
      .start_rerun       (rerun_q),
      .start_position    (position_q),
      .start_cursor      (cursor_q),
      .start_ff_init     (ff_init_q),
      .regressor         (regressor_q),
      .lagged_regressor  (lagged_regressor_q),
      .echo_lag_load     (echo_lag_load_q),
      .ff_lag_load       (ff_lag_load_q),
      .lag               (lag_q),
      .echo_r            (echo_r),
      .echo_i            (echo_i),
      .ff_r              (ff_r),
      .ff_i              (ff_i),
      .energy            (energy),
      .sums_ready        (lane_sums_ready[k]),
      .window_read       (coef_window_read[k]),
      .window_write      (coef_window_write[k]),
      .window_address    (window_address),
      .window_write_data (window_write_data),
      .window_grant      (coef_window_grant[k]),
      .window_read_data  (coef_window_read_data[32 * k +: 32])
    );

    logic [27:0] echo_r_first_q;
    logic [27:0] echo_i_first_q;
    logic [33:0] ff_r_first_q;
    logic [33:0] ff_i_first_q;
    logic [14:0] energy_first_q;
    logic [27:0] echo_r_second_q;
    logic [27:0] echo_i_second_q;
    logic [33:0] ff_r_second_q;
    logic [33:0] ff_i_second_q;
    logic [14:0] energy_second_q;

    always_ff @(posedge lane_clk) begin
      if (lane_sums_ready[0]) begin
        echo_r_first_q <= echo_r;
        echo_i_first_q <= echo_i;
        ff_r_first_q   <= ff_r;
        ff_i_first_q   <= ff_i;
        energy_first_q <= energy;
      end
      if (sums_first_q) begin
        echo_r_second_q <= echo_r_first_q;
        echo_i_second_q <= echo_i_first_q;
        ff_r_second_q   <= ff_r_first_q;
        ff_i_second_q   <= ff_i_first_q;
        energy_second_q <= energy_first_q;
      end
    end

    assign lane_echo_r[28 * k +: 28] = echo_r_second_q;
    assign lane_echo_i[28 * k +: 28] = echo_i_second_q;
    assign lane_ff_r[34 * k +: 34]   = ff_r_second_q;
    assign lane_ff_i[34 * k +: 34]   = ff_i_second_q;
    assign lane_energy[15 * k +: 15] = energy_second_q;
  end

  // TAIL
  // The descriptor and work set are valid from lane cycle 43 and the lane sums
  // arrive in cycle 71. The tail must return the echo lag by cycle 77
  // (sums_valid + 6) for the lanes of a back-to-back pass, and finish by
  // cycle 111 (sums_valid + 40), two cycles ahead of the next pass's swap in 114.
  rxeq_dfe #(
    .LANES (LANES)
  ) u_dfe (
    .clk            (dfe_clk),
    .rst_n          (rst_n_sync),
    .sums_valid     (sums_second_q),
    .lane_echo_r    (lane_echo_r),
    .lane_echo_i    (lane_echo_i),
    .lane_ff_r      (lane_ff_r),
    .lane_ff_i      (lane_ff_i),
    .lane_energy    (lane_energy),
    .live           (tail_live),
    .burst_start    (tail_burst_start),
    .channel        (tail_channel),
    .position       (tail_position),
    .sample         (tail_sample),
    .rerun_entry    (tail_rerun_entry),
    .rerun_target   (tail_rerun_target),
    .rerun_decide   (tail_rerun_decide),
    .constellation  (tail_constellation),
    .dhalf          (tail_dhalf),
    .train_len      (tail_train_len),
    .mu_echo        (tail_mu_echo),
    .mu_ff          (tail_mu_ff),
    .mu_fb          (tail_mu_fb),
    .echo_boost     (tail_echo_boost),
    .echo_fine      (tail_echo_fine),
    .ckp            (tail_ckp),
    .cki            (tail_cki),
    .tkp            (tail_tkp),
    .tki            (tail_tki),
    .cloop          (tail_cloop),
    .tloop          (tail_tloop),
    .context_ready  (tail_ready),
    .context_in     (context_in),
    .context_write  (context_write),
    .context_word   (context_word),
    .context_data   (context_data),
    .done           (tail_done),
    .echo_lag_valid (echo_lag_valid),
    .echo_lag       (echo_lag),
    .ff_lag         (),
    .ff_shift       (),
    .dec_push       (dec_push),
    .dec_sym        (dec_push_sym),
    .dec_quality    (dec_push_quality),
    .dec_tag        (dec_push_tag),
    .capture_write  (capture_write),
    .capture_index  (capture_index),
    .capture_data   (capture_data),
    .mse_valid      (mse_valid),
    .mse_term       (mse_term)
  );

  // DECISION FIFO
  rxeq_dec_if u_dec (
    .clk         (dec_clk),
    .rst_n       (rst_n_sync),
    .push        (dec_push),
    .sym         (dec_push_sym),
    .quality     (dec_push_quality),
    .tag         (dec_push_tag),
    .drop_event  (dec_drop_event),
    .dec_sym     (dec_sym),
    .dec_quality (dec_quality),
    .dec_tag     (dec_tag),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready)
  );

endmodule
