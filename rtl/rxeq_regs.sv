// AXI4-Lite register file with the core-side counters and the memory window request.
module rxeq_regs #(
  parameter int LANES = 4
) (
  // AXI side
  input  logic         aclk,
  input  logic         aresetn_sync,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // core side
  input  logic         clk,
  input  logic         rst_n_sync,

  // configuration, aclk flops read directly by clk logic
  output logic [31:0]  ctrl,
  output logic [7:0]   idle_timeout,
  output logic [255:0] ch_ctrl,             // channel c in bits 32c+31 to 32c
  output logic [255:0] ch_step,
  output logic [255:0] ch_loop,
  output logic [255:0] ch_txoff,
  output logic [255:0] ch_ffinit,

  // status, clk flops
  input  logic [7:0]   ctx_valid,
  input  logic [7:0]   burst_active,
  input  logic         retrain_busy,
  input  logic [2:0]   retrain_ch,
  input  logic [31:0]  live_passes,
  input  logic [31:0]  rerun_passes,
  input  logic [255:0] ch_status,
  input  logic [255:0] ch_mse,
  input  logic [255:0] ch_count,

  // events, one clk cycle each
  input  logic         smp_overflow_event,
  input  logic         dec_drop_event,
  input  logic [7:0]   pass_cycles,         // first-slot interval of a pass that waited
  input  logic         pass_cycles_valid,

  // memory window, four-phase handshake with the core
  output logic         mem_req,
  output logic         mem_write,
  output logic [14:0]  mem_addr,            // [14:12] memory, [8:0] word
  output logic [31:0]  mem_wdata,
  input  logic         mem_ack,
  input  logic [31:0]  mem_rdata
);

  // ADDRESS MAP
  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CONFIG       = 10'h001;
  localparam logic [9:0] ADDR_CTRL         = 10'h002;
  localparam logic [9:0] ADDR_IDLE_TIMEOUT = 10'h003;
  localparam logic [9:0] ADDR_STATUS       = 10'h004;
  localparam logic [9:0] ADDR_SMP_DROPS    = 10'h005;
  localparam logic [9:0] ADDR_DEC_DROPS    = 10'h006;
  localparam logic [9:0] ADDR_PASS_MAX     = 10'h007;
  localparam logic [9:0] ADDR_LIVE_PASSES  = 10'h008;
  localparam logic [9:0] ADDR_RERUN_PASSES = 10'h009;
  localparam logic [9:0] ADDR_MEM_ADDR     = 10'h00C;
  localparam logic [9:0] ADDR_MEM_WDATA    = 10'h00D;
  localparam logic [9:0] ADDR_MEM_CMD      = 10'h00E;
  localparam logic [9:0] ADDR_MEM_RDATA    = 10'h00F;

  localparam logic [2:0] OFFSET_CTRL      = 3'd0;
  localparam logic [2:0] OFFSET_STEP      = 3'd1;
  localparam logic [2:0] OFFSET_LOOP      = 3'd2;
  localparam logic [2:0] OFFSET_TXOFF     = 3'd3;
  localparam logic [2:0] OFFSET_FFINIT    = 3'd4;
  localparam logic [2:0] OFFSET_STATUS    = 3'd5;
  localparam logic [2:0] OFFSET_MSE       = 3'd6;
  localparam logic [2:0] OFFSET_COUNT     = 3'd7;

  localparam logic [31:0] ID_VALUE     = 32'h5258_4551;
  localparam logic [31:0] CONFIG_VALUE = {20'd0, 4'd7, 4'd0, 4'(LANES)};

  // RESETS
  // The registers that clk logic reads have no asynchronous reset. They are
  // cleared on aclk edges while the AXI reset, synchronized to aclk, is seen.
  // The last clear falls on the third aclk edge after aresetn rises, the
  // first edge that takes a transfer, and a write taken there is stored on
  // the fourth.
  logic axi_running_synced;
  logic axi_running_q;
  logic axi_running;
  logic core_running_synced;
  logic config_clear;
  logic config_cleared_q;
  logic config_ready;
  logic core_reset;

  // Synchronized on aclk, so that the ready outputs change on aclk edges
  // only and keep their full 12 ns budget.
  rxeq_plain_sync u_config_reset_sync (
    .clk (aclk),
    .d   (aresetn_sync),
    .q   (axi_running_synced)
  );

  // The release of aresetn_sync is already on an aclk edge, so one stage
  // takes it a cycle ahead of the synchronizer. That stage can go
  // metastable only as aresetn_sync falls, while the synchronizer output
  // still holds the OR high, so an assertion always takes both stages.
  always_ff @(posedge aclk) begin
    axi_running_q <= aresetn_sync;
  end

  assign axi_running = axi_running_q | axi_running_synced;
  assign config_clear = ~axi_running;

  // A pulse shorter than an aclk cycle can end before the first clear, so
  // the ready outputs also wait for one.
  always_ff @(posedge aclk) begin
    config_cleared_q <= config_clear;
  end

  assign config_ready = axi_running | config_cleared_q;

  // The AXI side sees the core reset two to three clk cycles late on its
  // assertion, through a synchronizer. The release comes from rst_n_sync
  // itself, which changes on a clk edge, so STATUS shows it at once.
  rxeq_plain_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n_sync),
    .q   (core_running_synced)
  );

  assign core_reset = ~(rst_n_sync | core_running_synced);

  // WRITE CHANNEL
  // The ready outputs rise straight out of reset, so a transfer offered on
  // the third edge after the release is taken.
  logic        address_blocked_q;
  logic        data_blocked_q;
  logic        bvalid_q;
  logic        address_held_q;
  logic        data_held_q;
  logic        write_pending_q;            // taken on the last edge, stored on this one
  logic [9:0]  held_address_q;
  logic [31:0] held_data_q;
  logic [3:0]  held_strobes_q;

  logic        address_handshake;
  logic        data_handshake;
  logic        have_address;
  logic        have_data;
  logic        write_fire;
  logic        address_held_next;
  logic        data_held_next;
  logic        bvalid_next;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobes;

  assign s_axi_awready = aresetn_sync & config_ready & ~address_blocked_q;
  assign s_axi_wready  = aresetn_sync & config_ready & ~data_blocked_q;

  assign address_handshake = s_axi_awvalid & s_axi_awready;
  assign data_handshake    = s_axi_wvalid & s_axi_wready;
  assign have_address      = address_held_q | address_handshake;
  assign have_data         = data_held_q | data_handshake;
  assign write_fire        = have_address & have_data;
  assign address_held_next = have_address & ~write_fire;
  assign data_held_next    = have_data & ~write_fire;
  assign bvalid_next       = write_fire | (bvalid_q & ~s_axi_bready);

  assign write_address = address_held_q ? held_address_q : s_axi_awaddr[11:2];
  assign write_data    = data_held_q ? held_data_q : s_axi_wdata;
  assign write_strobes = data_held_q ? held_strobes_q : s_axi_wstrb;

  always_ff @(posedge aclk or negedge aresetn_sync) begin
    if (!aresetn_sync) begin
      address_blocked_q <= 1'b0;
      data_blocked_q    <= 1'b0;
      bvalid_q          <= 1'b0;
    end else begin
      address_blocked_q <= address_held_next | bvalid_next;
      data_blocked_q    <= data_held_next | bvalid_next;
      bvalid_q          <= bvalid_next;
    end
  end

  // HELD WRITE
  // write_fire can change with aresetn_sync just before an edge, so only
  // write_pending_q takes it. Every register that clk logic reads is stored
  // on the next edge from write_pending_q and the held copy, whose values
  // no reset edge reaches. That keeps a write racing aresetn whole or absent.
  always_ff @(posedge aclk) begin
    if (!aresetn_sync) begin
      address_held_q <= 1'b0;
      data_held_q    <= 1'b0;
    end else begin
      address_held_q <= address_held_next;
      data_held_q    <= data_held_next;
    end
    write_pending_q <= write_fire;
    held_address_q  <= write_address;
    held_data_q     <= write_data;
    held_strobes_q  <= write_strobes;
  end

  assign s_axi_bvalid  = bvalid_q;
  assign s_axi_bresp   = 2'b00;

  // READ CHANNEL
  // A read that meets a write waits one cycle, so it returns the new value.
  logic        read_blocked_q;
  logic        rvalid_q;
  logic        read_held_q;
  logic [9:0]  held_read_address_q;
  logic [31:0] rdata_q;

  logic        read_handshake;
  logic        have_read;
  logic        read_fire;
  logic        read_held_next;
  logic        rvalid_next;
  logic [9:0]  read_address;
  logic [31:0] read_value;

  assign s_axi_arready  = aresetn_sync & config_ready & ~read_blocked_q;
  assign read_handshake = s_axi_arvalid & s_axi_arready;
  assign have_read      = read_held_q | read_handshake;
  assign read_fire      = have_read & ~write_fire;
  assign read_held_next = have_read & ~read_fire;
  assign rvalid_next    = read_fire | (rvalid_q & ~s_axi_rready);
  assign read_address   = read_held_q ? held_read_address_q : s_axi_araddr[11:2];

  always_ff @(posedge aclk or negedge aresetn_sync) begin
    if (!aresetn_sync) begin
      read_blocked_q      <= 1'b0;
      rvalid_q            <= 1'b0;
      read_held_q         <= 1'b0;
      held_read_address_q <= '0;
      rdata_q             <= '0;
    end else begin
      read_blocked_q <= read_held_next | rvalid_next;
      rvalid_q       <= rvalid_next;
      read_held_q    <= read_held_next;
      if (read_handshake) begin
        held_read_address_q <= s_axi_araddr[11:2];
      end
      if (read_fire) begin
        rdata_q <= read_value;
      end
    end
  end

  assign s_axi_rvalid  = rvalid_q;
  assign s_axi_rdata   = rdata_q;
  assign s_axi_rresp   = 2'b00;

  // WRITE DECODE
  // A GO is decoded on the edge that takes it, every stored field on the next.
  logic       write_global;
  logic       store_global;
  logic       store_channel_block;
  logic [2:0] store_channel;
  logic [2:0] store_offset;

  assign write_global        = write_fire & (write_address[9:6] == 4'h0);
  assign store_global        = write_pending_q & (held_address_q[9:6] == 4'h0);
  assign store_channel_block = write_pending_q & (held_address_q[9:6] == 4'h1);
  assign store_channel       = held_address_q[5:3];
  assign store_offset        = held_address_q[2:0];

  // GLOBAL REGISTERS
  // Bytes whose strobe is low keep their value.
  logic [31:0] store_bits;
  logic [9:0]  ctrl_q;
  logic [7:0]  idle_timeout_q;
  logic [9:0]  ctrl_now;
  logic [7:0]  idle_timeout_now;
  logic [11:0] mem_addr_q;                 // {memory, word}
  logic [31:0] mem_wdata_q;
  logic [11:0] mem_addr_now;
  logic [31:0] mem_wdata_now;

  assign store_bits = {{8{held_strobes_q[3]}}, {8{held_strobes_q[2]}}, {8{held_strobes_q[1]}}, {8{held_strobes_q[0]}}};

  assign ctrl_now         = config_clear ? 10'h100 : ctrl_q;
  assign idle_timeout_now = config_clear ? 8'h40 : idle_timeout_q;

  always_ff @(posedge aclk) begin
    ctrl_q         <= ctrl_now;
    idle_timeout_q <= idle_timeout_now;
    if (store_global) begin
      case (held_address_q)
        ADDR_CTRL:         ctrl_q         <= (ctrl_now & ~store_bits[9:0]) | (held_data_q[9:0] & store_bits[9:0]);
        ADDR_IDLE_TIMEOUT: idle_timeout_q <= (idle_timeout_now & ~store_bits[7:0]) | (held_data_q[7:0] & store_bits[7:0]);
        default:           ;
      endcase
    end
  end

  // The window address and data feed the request copies, so they take the
  // synchronous clear as well and no reset edge reaches those copies.
  assign mem_addr_now  = config_clear ? 12'd0 : mem_addr_q;
  assign mem_wdata_now = config_clear ? 32'd0 : mem_wdata_q;

  always_ff @(posedge aclk) begin
    mem_addr_q  <= mem_addr_now;
    mem_wdata_q <= mem_wdata_now;
    if (store_global) begin
      case (held_address_q)
        ADDR_MEM_ADDR:  mem_addr_q  <= (mem_addr_now & ~{store_bits[14:12], store_bits[8:0]}) | ({held_data_q[14:12], held_data_q[8:0]} & {store_bits[14:12], store_bits[8:0]});
        ADDR_MEM_WDATA: mem_wdata_q <= (mem_wdata_now & ~store_bits) | (held_data_q & store_bits);
        default:        ;
      endcase
    end
  end

  assign ctrl         = {22'd0, ctrl_q};
  assign idle_timeout = idle_timeout_q;

  // CHANNEL REGISTERS
  logic [7:0][14:0] channel_ctrl_q;
  logic [7:0][18:0] channel_step_q;
  logic [7:0][17:0] channel_loop_q;
  logic [7:0][7:0]  channel_txoff_q;
  logic [7:0][15:0] channel_ffinit_q;
  logic [7:0][14:0] channel_ctrl_now;
  logic [7:0][18:0] channel_step_now;
  logic [7:0][17:0] channel_loop_now;
  logic [7:0][7:0]  channel_txoff_now;
  logic [7:0][15:0] channel_ffinit_now;

  always_comb begin
    for (int channel = 0; channel < 8; channel++) begin
      channel_ctrl_now[channel]   = config_clear ? 15'd0 : channel_ctrl_q[channel];
      channel_step_now[channel]   = config_clear ? 19'h448 : channel_step_q[channel];
      channel_loop_now[channel]   = config_clear ? 18'd0 : channel_loop_q[channel];
      channel_txoff_now[channel]  = config_clear ? 8'd0 : channel_txoff_q[channel];
      channel_ffinit_now[channel] = config_clear ? 16'h4000 : channel_ffinit_q[channel];
    end
  end

  always_ff @(posedge aclk) begin
    channel_ctrl_q   <= channel_ctrl_now;
    channel_step_q   <= channel_step_now;
    channel_loop_q   <= channel_loop_now;
    channel_txoff_q  <= channel_txoff_now;
    channel_ffinit_q <= channel_ffinit_now;
    if (store_channel_block) begin
      case (store_offset)
        OFFSET_CTRL:   channel_ctrl_q[store_channel]   <= (channel_ctrl_now[store_channel] & ~store_bits[14:0]) | (held_data_q[14:0] & store_bits[14:0]);
        OFFSET_STEP:   channel_step_q[store_channel]   <= (channel_step_now[store_channel] & ~store_bits[18:0]) | (held_data_q[18:0] & store_bits[18:0]);
        OFFSET_LOOP:   channel_loop_q[store_channel]   <= (channel_loop_now[store_channel] & ~store_bits[17:0]) | (held_data_q[17:0] & store_bits[17:0]);
        OFFSET_TXOFF:  channel_txoff_q[store_channel]  <= (channel_txoff_now[store_channel] & ~store_bits[7:0]) | (held_data_q[7:0] & store_bits[7:0]);
        OFFSET_FFINIT: channel_ffinit_q[store_channel] <= (channel_ffinit_now[store_channel] & ~store_bits[15:0]) | (held_data_q[15:0] & store_bits[15:0]);
        default:       ;
      endcase
    end
  end

  always_comb begin
    for (int channel = 0; channel < 8; channel++) begin
      ch_ctrl[32*channel +: 32]   = {17'd0, channel_ctrl_q[channel]};
      ch_step[32*channel +: 32]   = {13'd0, channel_step_q[channel]};
      ch_loop[32*channel +: 32]   = {14'd0, channel_loop_q[channel]};
      ch_txoff[32*channel +: 32]  = {24'd0, channel_txoff_q[channel]};
      ch_ffinit[32*channel +: 32] = {16'd0, channel_ffinit_q[channel]};
    end
  end

  // CLEAR REQUESTS
  // Each W1C or write-clear is decoded from the held write for the one aclk
  // cycle after it was taken, which the clk side turns into a one-cycle
  // clear. One flop carries the whole request, so its fields clear together.
  localparam int CLEAR_SMP_FLAG  = 0;
  localparam int CLEAR_DEC_FLAG  = 1;
  localparam int CLEAR_SMP_DROPS = 2;
  localparam int CLEAR_DEC_DROPS = 3;
  localparam int CLEAR_PASS_MAX  = 4;

  logic [4:0] clear_request;

  assign clear_request[CLEAR_SMP_FLAG]  = store_global & (held_address_q == ADDR_STATUS) & held_strobes_q[0] & held_data_q[0];
  assign clear_request[CLEAR_DEC_FLAG]  = store_global & (held_address_q == ADDR_STATUS) & held_strobes_q[0] & held_data_q[1];
  assign clear_request[CLEAR_SMP_DROPS] = store_global & (held_address_q == ADDR_SMP_DROPS);
  assign clear_request[CLEAR_DEC_DROPS] = store_global & (held_address_q == ADDR_DEC_DROPS);
  assign clear_request[CLEAR_PASS_MAX]  = store_global & (held_address_q == ADDR_PASS_MAX);

  // CORE-SIDE COUNTERS
  // Flags and counters run on clk and the core reset, because a one-cycle clk
  // event can fall between two aclk edges. The AXI reset leaves them alone.
  // An event in the cycle of a clear is counted after it.
  logic [4:0]  clear_seen_q;
  logic [4:0]  clear_now;
  logic        smp_overflow_q;
  logic        dec_drop_q;
  logic [15:0] smp_drops_q;
  logic [15:0] dec_drops_q;
  logic [7:0]  pass_max_q;

  assign clear_now = clear_request & ~clear_seen_q;

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      clear_seen_q   <= '0;
      smp_overflow_q <= 1'b0;
      dec_drop_q     <= 1'b0;
      smp_drops_q    <= '0;
      dec_drops_q    <= '0;
      pass_max_q     <= '0;
    end else begin
      clear_seen_q <= clear_request;

      if (clear_now[CLEAR_SMP_FLAG]) begin
        smp_overflow_q <= smp_overflow_event;
      end else if (smp_overflow_event) begin
        smp_overflow_q <= 1'b1;
      end

      if (clear_now[CLEAR_DEC_FLAG]) begin
        dec_drop_q <= dec_drop_event;
      end else if (dec_drop_event) begin
        dec_drop_q <= 1'b1;
      end

      if (clear_now[CLEAR_SMP_DROPS]) begin
        smp_drops_q <= {15'd0, smp_overflow_event};
      end else if (smp_overflow_event && smp_drops_q != 16'hFFFF) begin
        smp_drops_q <= smp_drops_q + 16'd1;
      end

      if (clear_now[CLEAR_DEC_DROPS]) begin
        dec_drops_q <= {15'd0, dec_drop_event};
      end else if (dec_drop_event && dec_drops_q != 16'hFFFF) begin
        dec_drops_q <= dec_drops_q + 16'd1;
      end

      if (clear_now[CLEAR_PASS_MAX]) begin
        pass_max_q <= pass_cycles_valid ? pass_cycles : 8'd0;
      end else if (pass_cycles_valid && pass_cycles > pass_max_q) begin
        pass_max_q <= pass_cycles;
      end
    end
  end

  // MEMORY WINDOW
  // mem_req stays high until mem_ack is seen, and the core drops mem_ack
  // once mem_req is low. An AXI reset drops mem_req with the configuration,
  // and the core then gives up the access. A GO is held for one aclk cycle
  // and issued from registered state, so that no reset edge reaches the
  // request copies, which clk logic acts on.
  logic        request_q;
  logic        dropped_q;
  logic [31:0] window_rdata_q;
  logic        go_pending_q;
  logic        go_write_q;
  logic        request_write_q;
  logic [11:0] request_addr_q;
  logic [31:0] request_wdata_q;

  logic        window_busy;
  logic        command_go;
  logic        go_accepted;
  logic        go_dropped;
  logic        go_issue;
  logic        request_issue;
  logic        request_done;

  assign window_busy   = go_pending_q | request_q | mem_ack;
  assign command_go    = write_global & (write_address == ADDR_MEM_CMD) & write_strobes[0] & write_data[0];
  assign go_accepted   = command_go & ~window_busy;
  assign go_dropped    = go_accepted & core_reset;
  assign go_issue      = go_accepted & ~core_reset;
  assign request_issue = go_pending_q & axi_running;
  assign request_done  = request_q & mem_ack;

  always_ff @(posedge aclk) begin
    go_pending_q <= go_issue;
    go_write_q   <= write_data[1];
  end

  always_ff @(posedge aclk) begin
    if (request_issue) begin
      request_q <= 1'b1;
    end else if (config_clear || request_done || (request_q && core_reset)) begin
      request_q <= 1'b0;
    end
  end

  always_ff @(posedge aclk or negedge aresetn_sync) begin
    if (!aresetn_sync) begin
      dropped_q      <= 1'b0;
      window_rdata_q <= '0;
    end else begin
      if (go_accepted) begin
        dropped_q <= go_dropped;
      end else if (request_q && !mem_ack && core_reset) begin
        dropped_q <= 1'b1;
      end

      if (request_done && !request_write_q) begin
        window_rdata_q <= mem_rdata;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (request_issue) begin
      request_write_q <= go_write_q;
      request_addr_q  <= mem_addr_q;
      request_wdata_q <= mem_wdata_q;
    end
  end

  assign mem_req   = request_q;
  assign mem_write = request_write_q;
  assign mem_addr  = {request_addr_q[11:9], 3'd0, request_addr_q[8:0]};
  assign mem_wdata = request_wdata_q;

  // READ MUX
  logic [2:0]  read_channel;
  logic [31:0] channel_value;
  logic [31:0] register_value;
  logic [31:0] stored_fields;
  logic [31:0] forward_bits;

  assign read_channel = read_address[5:3];

  always_comb begin
    case (read_address[2:0])
      OFFSET_CTRL:   channel_value = {17'd0, channel_ctrl_q[read_channel]};
      OFFSET_STEP:   channel_value = {13'd0, channel_step_q[read_channel]};
      OFFSET_LOOP:   channel_value = {14'd0, channel_loop_q[read_channel]};
      OFFSET_TXOFF:  channel_value = {24'd0, channel_txoff_q[read_channel]};
      OFFSET_FFINIT: channel_value = {16'd0, channel_ffinit_q[read_channel]};
      OFFSET_STATUS: channel_value = ch_status[32*read_channel +: 32];
      OFFSET_MSE:    channel_value = ch_mse[32*read_channel +: 32];
      OFFSET_COUNT:  channel_value = ch_count[32*read_channel +: 32];
    endcase
  end

  always_comb begin
    register_value = '0;
    if (read_address[9:6] == 4'h1) begin
      register_value = channel_value;
    end else begin
      case (read_address)
        ADDR_ID:           register_value = ID_VALUE;
        ADDR_CONFIG:       register_value = CONFIG_VALUE;
        ADDR_CTRL:         register_value = {22'd0, ctrl_q};
        ADDR_IDLE_TIMEOUT: register_value = {24'd0, idle_timeout_q};
        ADDR_STATUS:       register_value = {8'd0, burst_active, ctx_valid, core_reset, retrain_ch, 1'b0, retrain_busy, dec_drop_q, smp_overflow_q};
        ADDR_SMP_DROPS:    register_value = {16'd0, smp_drops_q};
        ADDR_DEC_DROPS:    register_value = {16'd0, dec_drops_q};
        ADDR_PASS_MAX:     register_value = {24'd0, pass_max_q};
        ADDR_LIVE_PASSES:  register_value = live_passes;
        ADDR_RERUN_PASSES: register_value = rerun_passes;
        ADDR_MEM_ADDR:     register_value = {17'd0, mem_addr_q[11:9], 3'd0, mem_addr_q[8:0]};
        ADDR_MEM_WDATA:    register_value = mem_wdata_q;
        ADDR_MEM_CMD:      register_value = {30'd0, dropped_q, window_busy};
        ADDR_MEM_RDATA:    register_value = window_rdata_q;
        default:           register_value = '0;
      endcase
    end
  end

  // A read on the edge that stores a write to the same register takes the
  // written bytes from the held copy, which is what the register will hold.
  always_comb begin
    stored_fields = '0;
    if (held_address_q[9:6] == 4'h1) begin
      case (store_offset)
        OFFSET_CTRL:   stored_fields = 32'h0000_7FFF;
        OFFSET_STEP:   stored_fields = 32'h0007_FFFF;
        OFFSET_LOOP:   stored_fields = 32'h0003_FFFF;
        OFFSET_TXOFF:  stored_fields = 32'h0000_00FF;
        OFFSET_FFINIT: stored_fields = 32'h0000_FFFF;
        default:       ;
      endcase
    end else begin
      case (held_address_q)
        ADDR_CTRL:         stored_fields = 32'h0000_03FF;
        ADDR_IDLE_TIMEOUT: stored_fields = 32'h0000_00FF;
        ADDR_MEM_ADDR:     stored_fields = 32'h0000_71FF;
        ADDR_MEM_WDATA:    stored_fields = 32'hFFFF_FFFF;
        default:           ;
      endcase
    end
  end

  assign forward_bits = (write_pending_q && read_address == held_address_q) ? stored_fields & store_bits : '0;
  assign read_value   = (register_value & ~forward_bits) | (held_data_q & forward_bits);

endmodule
