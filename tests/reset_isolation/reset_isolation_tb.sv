// Foreign resets at random instants under traffic, with every cross-domain output watched for an off-edge change.
`timescale 1ns/1ps
module reset_isolation_tb;

  localparam realtime CLK_HALF    = 6.25;
  localparam realtime SCLK_HALF   = 20.345;
  localparam realtime LONG_PULSE  = 450.0;   // the handshake ends inside a pulse this long
  localparam int      SHORT_EDGES = 13;      // the sclk edge by which a short pulse is over
  localparam realtime SETTLE      = 2000.0;
  localparam realtime LIVE_WINDOW = 3000.0;

  typedef enum int {SAMPLE_RESET, CORE_RESET, AXI_RESET} reset_kind_t;

  // SETTINGS
  int trials = 90;
  int failures = 0;
  bit checking = 0;
  bit verbose = 0;

  function automatic void report(input string message);
    failures++;
    if (failures <= 20) $display("ISOLATION FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // Each process draws from its own generator, seeded from +seed=N.
  function automatic void seed_process(input int salt);
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    process::self().srandom(seed * 7919 + salt);
  endfunction

  // CLOCKS
  // clk and sclk start at random phases and can be stopped low. aclk
  // toggles with every rising clk edge, so their rising edges coincide.
  logic    clk = 1'b0;
  logic    aclk = 1'b0;
  logic    sclk = 1'b0;
  bit      clk_run = 1;
  bit      sclk_run = 1;
  realtime clk_phase;
  realtime sclk_phase;
  realtime clk_edge = -1.0;
  realtime sclk_edge = -1.0;

  initial begin
    seed_process(1);
    clk_phase = real'($urandom_range(0, 12499)) / 1000.0;
    #(clk_phase);
    forever begin
      #(CLK_HALF);
      if (clk_run || clk) begin
        clk = ~clk;
        if (clk) aclk = ~aclk;
      end
    end
  end

  initial begin
    seed_process(2);
    sclk_phase = real'($urandom_range(0, 40689)) / 1000.0;
    #(sclk_phase);
    forever begin
      #(SCLK_HALF);
      if (sclk_run || sclk) sclk = ~sclk;
    end
  end

  always @(posedge clk) clk_edge = $realtime;
  always @(posedge sclk) sclk_edge = $realtime;

  // A reset edge never lands on a clock edge, so that every change it makes
  // stands apart from the changes of the clocks.
  function automatic bit near_edge(input realtime at);
    realtime clk_offset;
    realtime sclk_offset;
    clk_offset  = (at - clk_phase) - CLK_HALF * $floor((at - clk_phase) / CLK_HALF);
    sclk_offset = (at - sclk_phase) - SCLK_HALF * $floor((at - sclk_phase) / SCLK_HALF);
    return clk_offset < 0.01 || clk_offset > CLK_HALF - 0.01
        || sclk_offset < 0.01 || sclk_offset > SCLK_HALF - 0.01;
  endfunction

  task automatic wait_off_edge(input realtime delay);
    #(delay);
    while (near_edge($realtime)) #0.013;
  endtask

  // RESETS
  logic    rst_n = 1'b0;
  logic    aresetn = 1'b0;
  logic    srst_n = 1'b0;
  realtime rst_n_fall = -1.0;
  realtime srst_n_fall = -1.0;
  realtime aresetn_fall = -1.0;
  realtime reset_rise = -1.0;

  always @(negedge rst_n) rst_n_fall = $realtime;
  always @(negedge srst_n) srst_n_fall = $realtime;
  always @(negedge aresetn) aresetn_fall = $realtime;
  always @(posedge rst_n or posedge srst_n or posedge aresetn) reset_rise = $realtime;

  function automatic string reset_edge();
    if ($realtime == srst_n_fall) return "srst_n falling";
    if ($realtime == rst_n_fall) return "rst_n falling";
    if ($realtime == aresetn_fall) return "aresetn falling";
    if ($realtime == reset_rise) return "a reset rising";
    return "no reset or clock";
  endfunction

  // DESIGN
  logic        rst_n_sync;
  logic        aresetn_sync;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic [2:0]  smp_tag = '0;
  logic        smp_valid = 1'b0;
  logic        pop_valid;
  logic [26:0] pop_data;
  logic        pop = 1'b0;
  logic        overflow_event;

  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = 4'hF;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic [31:0]  ctrl;
  logic [7:0]   idle_timeout;
  logic [255:0] ch_ctrl;
  logic [255:0] ch_step;
  logic [255:0] ch_loop;
  logic [255:0] ch_txoff;
  logic [255:0] ch_ffinit;
  logic         mem_req;
  logic         mem_write;
  logic [14:0]  mem_addr;
  logic [31:0]  mem_wdata;
  logic         mem_ack = 1'b0;

  rxeq_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n_sync)
  );

  rxeq_reset_sync u_axi_reset (
    .clk       (aclk),
    .rst_n_in  (aresetn),
    .test_mode (1'b0),
    .rst_n_out (aresetn_sync)
  );

  rxeq_smp_if u_smp (
    .sclk           (sclk),
    .srst_n         (srst_n),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_tag        (smp_tag),
    .smp_valid      (smp_valid),
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .pop_valid      (pop_valid),
    .pop_data       (pop_data),
    .pop            (pop),
    .overflow_event (overflow_event)
  );

  rxeq_regs #(
    .LANES (4)
  ) u_regs (
    .aclk               (aclk),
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
    .s_axi_bready       (1'b1),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (1'b0),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (1'b1),
    .clk                (clk),
    .rst_n_sync         (rst_n_sync),
    .ctrl               (ctrl),
    .idle_timeout       (idle_timeout),
    .ch_ctrl            (ch_ctrl),
    .ch_step            (ch_step),
    .ch_loop            (ch_loop),
    .ch_txoff           (ch_txoff),
    .ch_ffinit          (ch_ffinit),
    .ctx_valid          (8'd0),
    .burst_active       (8'd0),
    .retrain_busy       (1'b0),
    .retrain_ch         (3'd0),
    .live_passes        (32'd0),
    .rerun_passes       (32'd0),
    .ch_status          (256'd0),
    .ch_mse             (256'd0),
    .ch_count           (256'd0),
    .smp_overflow_event (overflow_event),
    .dec_drop_event     (1'b0),
    .pass_cycles        (8'd0),
    .pass_cycles_valid  (1'b0),
    .mem_req            (mem_req),
    .mem_write          (mem_write),
    .mem_addr           (mem_addr),
    .mem_wdata          (mem_wdata),
    .mem_ack            (mem_ack),
    .mem_rdata          (32'd0)
  );

  // The core side answers a window request a few clk cycles after it rises
  // and drops its acknowledgement once the request is gone.
  initial begin
    seed_process(7);
    forever begin
      @(posedge clk);
      if (!mem_req) mem_ack <= 1'b0;
      else if (!mem_ack && $urandom_range(0, 3) == 0) mem_ack <= 1'b1;
    end
  end

  // LATE COPY
  // A second register file takes the same transfers, but a long aresetn
  // pulse reaches it only just after the next aclk edge. On that edge both
  // must load the same configuration and window request, since no reset
  // edge may reach what clk logic reads.
  logic         late_aresetn = 1'b0;
  logic         late_aresetn_sync;
  logic         late_awready;
  logic         late_wready;
  logic         late_bvalid;
  logic [31:0]  late_ctrl;
  logic [7:0]   late_idle_timeout;
  logic [255:0] late_ch_ctrl;
  logic [255:0] late_ch_step;
  logic [255:0] late_ch_loop;
  logic [255:0] late_ch_txoff;
  logic [255:0] late_ch_ffinit;
  logic        late_mem_req;
  logic        late_mem_write;
  logic [14:0] late_mem_addr;
  logic [31:0] late_mem_wdata;

  rxeq_reset_sync u_late_axi_reset (
    .clk       (aclk),
    .rst_n_in  (late_aresetn),
    .test_mode (1'b0),
    .rst_n_out (late_aresetn_sync)
  );

  rxeq_regs #(
    .LANES (4)
  ) u_late_regs (
    .aclk               (aclk),
    .aresetn_sync       (late_aresetn_sync),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (late_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (late_wready),
    .s_axi_bresp        (),
    .s_axi_bvalid       (late_bvalid),
    .s_axi_bready       (1'b1),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (1'b0),
    .s_axi_arready      (),
    .s_axi_rdata        (),
    .s_axi_rresp        (),
    .s_axi_rvalid       (),
    .s_axi_rready       (1'b1),
    .clk                (clk),
    .rst_n_sync         (rst_n_sync),
    .ctrl               (late_ctrl),
    .idle_timeout       (late_idle_timeout),
    .ch_ctrl            (late_ch_ctrl),
    .ch_step            (late_ch_step),
    .ch_loop            (late_ch_loop),
    .ch_txoff           (late_ch_txoff),
    .ch_ffinit          (late_ch_ffinit),
    .ctx_valid          (8'd0),
    .burst_active       (8'd0),
    .retrain_busy       (1'b0),
    .retrain_ch         (3'd0),
    .live_passes        (32'd0),
    .rerun_passes       (32'd0),
    .ch_status          (256'd0),
    .ch_mse             (256'd0),
    .ch_count           (256'd0),
    .smp_overflow_event (overflow_event),
    .dec_drop_event     (1'b0),
    .pass_cycles        (8'd0),
    .pass_cycles_valid  (1'b0),
    .mem_req            (late_mem_req),
    .mem_write          (late_mem_write),
    .mem_addr           (late_mem_addr),
    .mem_wdata          (late_mem_wdata),
    .mem_ack            (mem_ack),
    .mem_rdata          (32'd0)
  );

  // EDGE CHECKS
  // What clk logic reads may change on a clk edge or when rst_n falls, and
  // the sample side's state on an sclk edge or when srst_n falls.
  logic [26:0] pop_word;
  int          clk_side_changes = 0;
  int          sample_side_changes = 0;

  assign pop_word = pop_valid ? pop_data : '0;

  always @(pop_valid or pop_word or overflow_event) begin
    if (checking) begin
      clk_side_changes++;
      if ($realtime != clk_edge && $realtime != rst_n_fall)
        report($sformatf("sample FIFO output changed at %s, off a clk edge (pop_valid %b, overflow_event %b)",
                         reset_edge(), pop_valid, overflow_event));
    end
  end

  always @(ctrl or idle_timeout or ch_ctrl or ch_step or ch_loop or ch_txoff or ch_ffinit
           or mem_req or mem_write or mem_addr or mem_wdata) begin
    if (checking) begin
      clk_side_changes++;
      if ($realtime != clk_edge && $realtime != rst_n_fall)
        report($sformatf("configuration output changed at %s, off a clk edge (CTRL 0x%03h, IDLE_TIMEOUT 0x%02h)",
                         reset_edge(), ctrl[9:0], idle_timeout));
    end
  end

  always @(u_smp.write_gray_q or u_smp.drop_toggle_q or u_smp.read_gray_synced) begin
    if (checking) begin
      sample_side_changes++;
      if ($realtime != sclk_edge && $realtime != srst_n_fall)
        report($sformatf("sample side state changed at %s, off an sclk edge (write pointer %b, read pointer seen %b)",
                         reset_edge(), u_smp.write_gray_q, u_smp.read_gray_synced));
    end
  end

  // A GO or configuration write that the late copy takes on that edge is a
  // race, which the design copy missed because its reset had already fallen.
  localparam logic [11:0] MEM_CMD_ADDRESS = 12'h038;

  function automatic bit configuration_address(input logic [11:0] address);
    return address == 12'h008 || address == 12'h00C || address[11:8] == 4'h1;
  endfunction

  bit late_reset_delayed = 0;
  int window_requests = 0;
  int window_compares = 0;
  int window_races = 0;
  int configuration_races = 0;

  always @(posedge mem_req) if (checking) window_requests++;

  always @(negedge aresetn) begin
    if (!late_reset_delayed) begin
      late_aresetn = 1'b0;
    end else begin
      bit go_offered;
      @(posedge aclk);
      go_offered = s_axi_awvalid && s_axi_wvalid && s_axi_awaddr == MEM_CMD_ADDRESS && s_axi_wdata[0]
                   && late_awready && late_wready;
      #0.2;
      if (checking) begin
        window_compares++;
        if (go_offered) window_races++;
        if (late_bvalid && configuration_address(s_axi_awaddr)) configuration_races++;
        if ({late_ctrl, late_idle_timeout, late_ch_ctrl, late_ch_step, late_ch_loop, late_ch_txoff, late_ch_ffinit}
            !== {ctrl, idle_timeout, ch_ctrl, ch_step, ch_loop, ch_txoff, ch_ffinit})
          report($sformatf("configuration on the aclk edge after aresetn fell differs from the copy reset after the edge (last write to 0x%03h, CTRL 0x%03h and 0x%03h)",
                           s_axi_awaddr, ctrl[9:0], late_ctrl[9:0]));
        if (late_mem_req !== mem_req
            || (mem_req && {late_mem_write, late_mem_addr, late_mem_wdata} !== {mem_write, mem_addr, mem_wdata}))
          report($sformatf("window request on the aclk edge after aresetn fell: %b %b 0x%04h 0x%08h, with that reset after the edge: %b %b 0x%04h 0x%08h",
                           mem_req, mem_write, mem_addr, mem_wdata,
                           late_mem_req, late_mem_write, late_mem_addr, late_mem_wdata));
      end
      #0.3;
      late_aresetn = 1'b0;
    end
  end

  always @(posedge aresetn) late_aresetn = 1'b1;

  // POINTER JUMPS
  // A reset moves a pointer further than traffic can between two edges of
  // the clock that samples it: the write pointer one step per sclk cycle, the
  // read pointer at most four. The side that reads the synchronized pointer
  // must be held on the next edge of its own clock, because a running side
  // could act on a mix of old and new bits. Edges just after a clock stop
  // are left out.
  logic [4:0] write_pointer_seen = '0;
  logic [4:0] read_pointer_seen = '0;
  bit         write_pointer_jumped = 0;
  bit         read_pointer_jumped = 0;
  int         pointer_jumps = 0;
  int         clk_edges_running = 0;
  int         sclk_edges_running = 0;

  always @(posedge clk) clk_edges_running++;
  always @(posedge sclk) sclk_edges_running++;

  function automatic logic [4:0] binary(input logic [4:0] gray);
    for (int index = 4; index >= 0; index--) binary[index] = ^(gray >> index);
  endfunction

  function automatic int steps(input logic [4:0] from, input logic [4:0] to);
    return int'(5'(binary(to) - binary(from)));
  endfunction

  always @(u_smp.write_gray_synced) begin
    if (checking && clk_edges_running > 4 && steps(write_pointer_seen, u_smp.write_gray_synced) > 2) begin
      write_pointer_jumped = 1;
      pointer_jumps++;
    end
    write_pointer_seen = u_smp.write_gray_synced;
  end

  always @(u_smp.read_gray_synced) begin
    if (checking && sclk_edges_running > 4 && steps(read_pointer_seen, u_smp.read_gray_synced) > 5) begin
      read_pointer_jumped = 1;
      pointer_jumps++;
    end
    read_pointer_seen = u_smp.read_gray_synced;
  end

  always @(posedge clk) begin
    if (write_pointer_jumped) begin
      write_pointer_jumped = 0;
      if (pop_valid) report("pop_valid is high on the write pointer just after it jumped");
    end
  end

  // SAMPLES
  // Every offered sample carries its own number, so the order of what comes
  // out can be checked. A sample offered while srst_n or rst_n is low must
  // never come out, and neither may one offered on the edge after a jump of
  // the read pointer. After a long pulse the first two sclk edges count as
  // in reset as well.
  int unsigned offered = 0;
  int unsigned offered_since_reset = 0;
  int unsigned first_since_reset = 0;
  realtime     offer_time[int unsigned];
  bit          offer_forbidden[int unsigned];
  bit          offer_after_jump[int unsigned];   // on the edge after the read pointer jumped
  bit          fifo_pulse_seen = 0;
  int          edges_after_release = 3;
  int          edges_low = 0;
  int          burst_edges = 0;
  int          pop_percent = 70;
  int          valid_percent = 60;

  always @(negedge rst_n or negedge srst_n) fifo_pulse_seen = 1;

  initial begin
    seed_process(3);
    forever begin
      bit forbidden;
      @(posedge sclk);
      if (!rst_n || !srst_n) begin
        forbidden = 1;
        edges_low++;
        edges_after_release = 0;
        fifo_pulse_seen = 0;
      end else if (fifo_pulse_seen) begin
        forbidden = 0;
        edges_low = 0;
        edges_after_release = 1;
        fifo_pulse_seen = 0;
      end else begin
        forbidden = edges_after_release < 2 && edges_low >= int'(LONG_PULSE / (2.0 * SCLK_HALF));
        edges_after_release++;
      end
      if (smp_valid) begin
        offer_time[offered] = $realtime;
        offer_forbidden[offered] = forbidden;
        if (read_pointer_jumped) offer_after_jump[offered] = 1;
        if (!forbidden) offered_since_reset++;
        offered++;
      end
      read_pointer_jumped = 0;
      #1;
      smp_valid = burst_edges > 0 || $urandom_range(0, 99) < valid_percent;
      if (burst_edges > 0) burst_edges--;
      {smp_tag, smp_q, smp_i} = 27'(offered);
    end
  end

  // The check that queued samples are lost starts once the last FIFO reset
  // and any clock stop are well over. An overflow pulse needs a full FIFO as
  // the sample side sees it. That side sees the read pointer up to three
  // sclk cycles late, in which about ten samples can leave, and what was
  // offered since the last FIFO reset and has not come out bounds the rest.
  int unsigned popped = 0;
  int unsigned popped_since_reset = 0;
  int          overflow_events = 0;
  longint      last_number = -1;
  realtime     flush_from = 1.0e12;
  realtime     flush_reset_time = -1.0;
  realtime     overflow_from = 1.0e12;
  int unsigned must_pop = '1;
  bit          must_pop_seen = 0;

  task automatic start_fifo_reset();
    flush_from = 1.0e12;
    overflow_from = 1.0e12;
    flush_reset_time = $realtime;
    first_since_reset = offered;
    offered_since_reset = 0;
    popped_since_reset = 0;
  endtask

  initial begin
    seed_process(4);
    forever begin
      int unsigned number;
      @(posedge clk);
      if (overflow_event) begin
        overflow_events++;
        if (checking && $realtime > overflow_from && offered_since_reset < popped_since_reset + 5)
          report($sformatf("overflow pulse with at most %0d samples queued",
                           offered_since_reset - popped_since_reset));
      end
      if (pop && pop_valid) begin
        number = int'(pop_data);
        popped++;
        if (number >= first_since_reset) popped_since_reset++;
        if (checking) begin
          if (longint'(number) <= last_number)
            report($sformatf("sample %0d came out after sample %0d", number, last_number));
          else if (number >= offered)
            report($sformatf("sample %0d came out but was never offered", number));
          else if (offer_forbidden[number])
            report($sformatf("sample %0d, offered at %0.3f ns in reset, came out", number, offer_time[number]));
          else if (offer_after_jump.exists(number))
            report($sformatf("sample %0d, offered at %0.3f ns just after the read pointer jumped, came out",
                             number, offer_time[number]));
          else if ($realtime > flush_from && offer_time[number] < flush_reset_time)
            report($sformatf("sample %0d, offered at %0.3f ns before the reset at %0.3f ns, came out",
                             number, offer_time[number], flush_reset_time));
          if (number == must_pop) must_pop_seen = 1;
        end
        last_number = number;
      end
      #1;
      pop = $urandom_range(0, 99) < pop_percent;
    end
  end

  // AXI WRITES
  // Random configuration values, so that a reset to the defaults shows.
  bit axi_pause = 0;
  int writes_done = 0;
  int axi_resets = 0;

  always @(negedge aresetn) axi_resets++;

  // Inputs change 2 ns after an aclk edge, and the ready outputs are read on
  // the edge before any of them changes.
  // A write that meets aresetn, however short, is given up.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int cycles;
    int resets;
    bit address_taken;
    bit data_taken;
    @(posedge aclk);
    #2;
    if (!aresetn || axi_pause) return;
    resets = axi_resets;
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    cycles = 0;
    while ((s_axi_awvalid || s_axi_wvalid) && cycles < 200) begin
      @(posedge aclk);
      address_taken = s_axi_awready;
      data_taken    = s_axi_wready;
      #2;
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
      if (axi_resets != resets) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
        return;
      end
      cycles++;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    cycles = 0;
    while (cycles < 200) begin
      @(posedge aclk);
      if (s_axi_bvalid) break;
      if (axi_resets != resets) return;
      cycles++;
    end
    writes_done++;
  endtask

  initial begin
    logic [11:0] address;
    logic [31:0] data;
    seed_process(5);
    wait (aresetn === 1'b1);
    forever begin
      if (!aresetn || axi_pause) begin
        @(posedge aclk);
      end else begin
        data = $urandom;
        case ($urandom_range(0, 9))
          0:       address = 12'h008;
          1:       address = 12'h00C;
          2:       address = 12'h030;
          3:       address = 12'h034;
          4, 5:    begin
            address = MEM_CMD_ADDRESS;
            data[0] = 1'b1;
          end
          default: address = 12'h100 + 12'(32 * $urandom_range(0, 7)) + 12'(4 * $urandom_range(0, 4));
        endcase
        axi_write(address, data);
        repeat ($urandom_range(0, 3)) @(posedge aclk);
      end
    end
  end

  // TRIALS
  task automatic check_axi_defaults();
    if (ctrl[9:0] !== 10'h100 || idle_timeout !== 8'h40)
      report($sformatf("CTRL 0x%03h and IDLE_TIMEOUT 0x%02h after aresetn", ctrl[9:0], idle_timeout));
    for (int channel = 0; channel < 8; channel++) begin
      if (ch_ctrl[32 * channel +: 15] !== 15'd0 || ch_step[32 * channel +: 12] !== 12'h448
          || ch_loop[32 * channel +: 18] !== 18'd0 || ch_txoff[32 * channel +: 8] !== 8'd0
          || ch_ffinit[32 * channel +: 16] !== 16'h4000)
        report($sformatf("channel %0d registers not at their reset values after aresetn", channel));
    end
  endtask

  int kind_count[3] = '{0, 0, 0};
  int short_pulses = 0;
  int stopped_clocks = 0;
  int second_pulses = 0;

  task automatic pulse(input reset_kind_t kind, input realtime width);
    if (kind != AXI_RESET) start_fifo_reset();
    late_reset_delayed = kind == AXI_RESET && width > 100.0;
    case (kind)
      SAMPLE_RESET: srst_n = 1'b0;
      CORE_RESET:   rst_n = 1'b0;
      default:      aresetn = 1'b0;
    endcase
    wait_off_edge(width);
    if (kind == AXI_RESET) axi_pause = 1;
    case (kind)
      SAMPLE_RESET: srst_n = 1'b1;
      CORE_RESET:   rst_n = 1'b1;
      default:      aresetn = 1'b1;
    endcase
    if (verbose)
      $display("ISOLATION %s pulse from %0.3f ns to %0.3f ns", kind.name(), $realtime - width, $realtime);
  endtask

  // The pulse falls inside the aclk cycle in which a GO or a configuration
  // write is offered, or in the one after, once the inputs have changed 2 ns
  // past its first edge.
  task automatic meet_write(input bit go);
    for (int cycles = 0; cycles < 200; cycles++) begin
      @(posedge aclk);
      #2.5;
      if (s_axi_awvalid && (go ? s_axi_awaddr == MEM_CMD_ADDRESS && s_axi_wdata[0]
                               : configuration_address(s_axi_awaddr))) begin
        if ($urandom_range(0, 1)) begin
          @(posedge aclk);
          #2.5;
        end
        wait_off_edge(real'($urandom_range(100, 20000)) / 1000.0);
        return;
      end
    end
  endtask

  function automatic realtime pulse_width(input int length);
    return length == 0 ? real'($urandom_range(300, 15000)) / 1000.0
         : length == 1 ? real'($urandom_range(15000, 300000)) / 1000.0
         : LONG_PULSE + real'($urandom_range(0, 400000)) / 1000.0;
  endfunction

  task automatic run_trial(input reset_kind_t kind);
    realtime released;
    realtime restart;
    int      popped_before;
    bit      stop_other;
    bit      second;
    int      length;

    kind_count[kind]++;
    pop_percent   = $urandom_range(0, 3) == 0 ? 15 : 70;
    valid_percent = $urandom_range(30, 90);
    length = $urandom_range(0, 2);
    if (length == 0) short_pulses++;
    stop_other = kind != AXI_RESET && $urandom_range(0, 4) == 0;
    second = kind != AXI_RESET && !stop_other && $urandom_range(0, 2) == 0;
    if (stop_other) stopped_clocks++;
    if (second) second_pulses++;

    // Traffic runs first, then the pulse starts at a random instant, while
    // the other side's clock is stopped or soon after another FIFO reset.
    wait_off_edge(real'($urandom_range(300000, 1500000)) / 1000.0);
    if (stop_other) begin
      if (kind == SAMPLE_RESET) clk_run = 0;
      else sclk_run = 0;
      wait_off_edge(real'($urandom_range(1000, 200000)) / 1000.0);
    end
    if (kind == AXI_RESET) meet_write($urandom_range(0, 1));
    pulse(kind, pulse_width(length));
    if (second) begin
      wait_off_edge(real'($urandom_range(200, 1200000)) / 1000.0);
      length = $urandom_range(0, 1);
      pulse($urandom_range(0, 1) ? SAMPLE_RESET : CORE_RESET, pulse_width(length));
    end
    released = $realtime;
    restart = released;
    if (kind != AXI_RESET && !stop_other) burst_edges = SHORT_EDGES + 2;

    if (stop_other) begin
      wait_off_edge(real'($urandom_range(10000, 400000)) / 1000.0);
      if (!clk_run) clk_edges_running = 0;
      if (!sclk_run) sclk_edges_running = 0;
      clk_run = 1;
      sclk_run = 1;
      restart = $realtime;
    end
    if (kind != AXI_RESET) begin
      flush_from = restart + 1000.0;
      overflow_from = restart + 200.0;
    end

    // After a long pulse the sample offered on the third sclk edge is taken,
    // and the AXI port takes a write on the third aclk edge. A shorter pulse
    // is over by the thirteenth sclk edge.
    if (kind != AXI_RESET && !stop_other) begin
      repeat (length == 2 ? 3 : SHORT_EDGES) @(posedge sclk);
      #0.5;
      must_pop = offered - 1;
      must_pop_seen = 0;
    end
    if (kind == AXI_RESET) begin
      repeat (2) @(posedge aclk);
      #1;
      if (length == 2 && !(s_axi_awready && s_axi_wready))
        report("the AXI port is not ready on the third aclk edge after a long aresetn pulse");
      repeat (20) @(posedge aclk);
      check_axi_defaults();
      axi_pause = 0;
    end

    // Both sides must come back and pass samples again.
    #(SETTLE);
    popped_before = popped;
    #(LIVE_WINDOW);
    if (popped == popped_before)
      report($sformatf("no sample came out in the %0.0f ns after the settling time", LIVE_WINDOW));
    if (must_pop != '1 && !must_pop_seen)
      report($sformatf("sample %0d, offered on the last sclk edge allowed after the release, did not come out", must_pop));
    must_pop = '1;
  endtask

  initial begin
    seed_process(6);
    void'($value$plusargs("trials=%d", trials));
    verbose = $test$plusargs("verbose");
    $timeformat(-9, 3, " ns", 0);

    // Every reset starts asserted, as at power-up.
    #1;
    repeat (12) @(posedge sclk);
    wait_off_edge(0.5);
    rst_n = 1'b1;
    aresetn = 1'b1;
    srst_n = 1'b1;
    #(SETTLE);
    checking = 1;

    for (int trial = 0; trial < trials; trial++) begin
      run_trial(reset_kind_t'(trial % 3));
    end
    checking = 0;

    $display("ISOLATION trials %0d (sample %0d, core %0d, AXI %0d; short %0d, clock stopped %0d, second pulse %0d), offered %0d, popped %0d, overflows %0d, writes %0d, clk-side changes %0d, sample-side changes %0d, pointer jumps %0d, window requests %0d, late copy compared %0d (%0d GO races, %0d configuration races), failures %0d",
             trials, kind_count[0], kind_count[1], kind_count[2], short_pulses, stopped_clocks, second_pulses,
             offered, popped, overflow_events, writes_done, clk_side_changes, sample_side_changes, pointer_jumps,
             window_requests, window_compares, window_races, configuration_races, failures);
    if (failures == 0 && popped > 0 && overflow_events > 0 && writes_done > 0 && clk_side_changes > 0
        && sample_side_changes > 0 && pointer_jumps > 0 && window_requests > 0 && window_races > 0
        && configuration_races > 0) begin
      $display("ISOLATION PASS");
    end else begin
      $error("resets of other domains reached running logic, or the traffic did not run");
      $display("ISOLATION FAIL");
    end
    $finish;
  end

  initial begin
    #50ms;
    $error("watchdog");
    $display("ISOLATION FAIL watchdog");
    $finish;
  end

endmodule
