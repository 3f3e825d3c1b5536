// Four-state run from power-up with one sample per channel and no unknown control output.
`timescale 1ns/1ps
module reset_xcheck_tb;

  // CLOCKS
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic sclk = 1'b0;

  always #6.25 clk = ~clk;
  always #12.5 aclk = ~aclk;
  initial begin
    #7.3;
    forever #20.345 sclk = ~sclk;
  end

  // PORTS
  logic        rst_n = 1'b0;
  logic        aresetn = 1'b0;
  logic        srst_n = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [11:0] smp_i = '0;
  logic [11:0] smp_q = '0;
  logic [2:0]  smp_tag = '0;
  logic        smp_valid = 1'b0;
  logic [7:0]  tx_sym = '0;
  logic [2:0]  tx_tag = '0;
  logic        tx_valid = 1'b0;
  logic [7:0]  dec_sym;
  logic [7:0]  dec_quality;
  logic [2:0]  dec_tag;
  logic        dec_valid;
  logic        dec_ready = 1'b1;

  rxeq dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .sclk          (sclk),
    .srst_n        (srst_n),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_tag       (smp_tag),
    .smp_valid     (smp_valid),
    .tx_sym        (tx_sym),
    .tx_tag        (tx_tag),
    .tx_valid      (tx_valid),
    .dec_sym       (dec_sym),
    .dec_quality   (dec_quality),
    .dec_tag       (dec_tag),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready)
  );

  // MONITOR
  // Every control output is checked on every clk edge once all three resets
  // have been released for three edges of their own clocks.
  logic watching = 1'b0;
  int   unknown_count = 0;
  int   checked_edges = 0;

  always @(posedge clk) begin
    if (watching) begin
      checked_edges++;
      if ($isunknown({dec_valid, dec_tag, s_axi_awready, s_axi_wready, s_axi_arready,
                      s_axi_bvalid, s_axi_rvalid, s_axi_bresp, s_axi_rresp, scan_out})) begin
        unknown_count++;
        if (unknown_count <= 10) begin
          $display("XCHECK unknown at %0t: dec_valid=%b dec_tag=%b awready=%b wready=%b arready=%b bvalid=%b rvalid=%b bresp=%b rresp=%b scan_out=%b",
                   $time, dec_valid, dec_tag, s_axi_awready, s_axi_wready, s_axi_arready,
                   s_axi_bvalid, s_axi_rvalid, s_axi_bresp, s_axi_rresp, scan_out);
        end
      end
    end
  end

  // AXI
  int handshake_failures = 0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int cycles;
    logic address_taken;
    logic data_taken;
    logic response_taken;
    @(posedge aclk);
    #1;
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    cycles = 0;
    while (s_axi_awvalid || s_axi_wvalid) begin
      @(posedge aclk);
      address_taken = s_axi_awready === 1'b1;
      data_taken    = s_axi_wready === 1'b1;
      #1;
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
      cycles++;
      if (cycles > 100) begin
        handshake_failures++;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;
      end
    end
    cycles = 0;
    response_taken = 1'b0;
    while (!response_taken && cycles <= 100) begin
      @(posedge aclk);
      response_taken = s_axi_bvalid === 1'b1;
      #1;
      cycles++;
    end
    if (!response_taken) handshake_failures++;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int cycles;
    logic address_taken;
    logic data_taken;
    @(posedge aclk);
    #1;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    cycles = 0;
    while (s_axi_arvalid) begin
      @(posedge aclk);
      address_taken = s_axi_arready === 1'b1;
      #1;
      if (address_taken) s_axi_arvalid = 1'b0;
      cycles++;
      if (cycles > 100) begin
        handshake_failures++;
        s_axi_arvalid = 1'b0;
      end
    end
    cycles = 0;
    data_taken = 1'b0;
    data = 'x;
    while (!data_taken && cycles <= 100) begin
      @(posedge aclk);
      data_taken = s_axi_rvalid === 1'b1;
      data = s_axi_rdata;
      #1;
      cycles++;
    end
    if (!data_taken) handshake_failures++;
    s_axi_rready = 1'b0;
  endtask

  // SAMPLES
  task automatic send_sample(input logic [2:0] channel, input logic [11:0] in_phase, input logic [11:0] quadrature);
    @(posedge sclk);
    #2;
    smp_tag   = channel;
    smp_i     = in_phase;
    smp_q     = quadrature;
    smp_valid = 1'b1;
    @(posedge sclk);
    #2;
    smp_valid = 1'b0;
    repeat (3) @(posedge sclk);
  endtask

  // SEQUENCE
  logic [31:0] live_passes;
  logic [31:0] status;

  initial begin
    repeat (10) @(posedge aclk);
    #3;
    rst_n   = 1'b1;
    aresetn = 1'b1;
    srst_n  = 1'b1;
    repeat (4) @(posedge sclk);
    repeat (3) @(posedge aclk);
    watching = 1'b1;

    axi_write(12'h008, 32'h0000_0101);
    for (int channel = 0; channel < 8; channel++) begin
      axi_write(12'h100 + 12'(32 * channel), 32'h0000_0001);
    end

    for (int channel = 0; channel < 8; channel++) begin
      send_sample(3'(channel), 12'(37 * channel + 5), 12'(-91 * channel - 3));
    end

    repeat (2000) @(posedge clk);
    axi_read(12'h020, live_passes);
    axi_read(12'h010, status);
    repeat (20) @(posedge clk);

    $display("XCHECK edges checked %0d, unknown %0d, LIVE_PASSES %h, STATUS %h, handshake failures %0d",
             checked_edges, unknown_count, live_passes, status, handshake_failures);
    if (unknown_count == 0 && handshake_failures == 0 && live_passes === 32'd8) begin
      $display("XCHECK PASS");
    end else begin
      $error("unknown control outputs, a stuck handshake, or not one pass per channel");
      $display("XCHECK FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $error("watchdog");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
