// Scan shift through every chain of a gate-level rxeq at once.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 128;       // bits compared on the longest chain
  localparam int MAX_BITS = 8192;
  localparam int MATCH_BITS = 32;    // shortest stretch that names a sequence
  localparam realtime HALF_PERIOD = 10ns;

  // PORTS
  // One shift clock drives all three clock ports. Resets stay released and
  // every functional input stays low.
  logic        shift_clock = 1'b0;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [7:0]  dec_sym;
  logic [7:0]  dec_quality;
  logic [2:0]  dec_tag;
  logic        dec_valid;

  rxeq dut (
    .clk           (shift_clock),
    .rst_n         (1'b1),
    .aclk          (shift_clock),
    .aresetn       (1'b1),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .sclk          (shift_clock),
    .srst_n        (1'b1),
    .smp_i         (12'd0),
    .smp_q         (12'd0),
    .smp_tag       (3'd0),
    .smp_valid     (1'b0),
    .tx_sym        (8'd0),
    .tx_tag        (3'd0),
    .tx_valid      (1'b0),
    .dec_sym       (dec_sym),
    .dec_quality   (dec_quality),
    .dec_tag       (dec_tag),
    .dec_valid     (dec_valid),
    .dec_ready     (1'b0)
  );

  // CHAINS
  int   length [CHAINS];
  int   invert [CHAINS];
  int   bits;
  bit   sent [CHAINS][MAX_BITS];
  logic seen [CHAINS][MAX_BITS];

  function automatic bit [31:0] lfsr_next(bit [31:0] state);
    return (state >> 1) ^ (state[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  // Fewest flops through which the output repeats a chain's input until the
  // end of the run, or -1. It names what a broken chain carries.
  function automatic int delay_of(int chain, int source);
    for (int delay = 0; delay + MATCH_BITS <= bits; delay++) begin
      bit matched;
      matched = 1'b1;
      for (int step = delay; step < bits && matched; step++) begin
        matched = seen[chain][step] === (sent[source][step - delay] ^ 1'(invert[chain]));
      end
      if (matched) return delay;
    end
    return -1;
  endfunction

  initial begin
    bit [31:0] state;
    int failures;
    int flops;

    // LENGTHS
    bits = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "SCAN no length for chain %0d (+length_%0d=N)", chain, chain);
      end
      if (!$value$plusargs($sformatf("invert_%0d=%%d", chain), invert[chain])) begin
        invert[chain] = 0;
      end
      flops += length[chain];
      if (length[chain] + MARGIN > bits) bits = length[chain] + MARGIN;
    end
    if (bits > MAX_BITS) begin
      $fatal(1, "SCAN %0d bits exceed MAX_BITS (%0d)", bits, MAX_BITS);
    end

    // SEQUENCES
    // Each chain starts its sequence from a seed of its own, so a chain that
    // carries another one's data can be told apart.
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'hACE1_0000 ^ ((chain + 1) * 32'h9E37_79B9);
      for (int step = 0; step < bits; step++) begin
        sent[chain][step] = state[0];
        state = lfsr_next(state);
      end
    end

    // SHIFT
    for (int step = 0; step < bits; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][step] = scan_out[chain];
        scan_in[chain] = sent[chain][step];
      end
      #(HALF_PERIOD) shift_clock = 1'b1;
      #(HALF_PERIOD) shift_clock = 1'b0;
    end

    // COMPARE
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   first;
      int   wrong;
      logic expected;
      logic actual;
      first = -1;
      wrong = 0;
      for (int step = length[chain]; step < bits; step++) begin
        if (seen[chain][step] !== (sent[chain][step - length[chain]] ^ 1'(invert[chain]))) begin
          if (first < 0) begin
            first = step;
            expected = sent[chain][step - length[chain]] ^ 1'(invert[chain]);
            actual = seen[chain][step];
          end
          wrong++;
        end
      end
      if (first < 0) begin
        $display("SCAN chain %0d PASS length %0d, %0d bits compared", chain, length[chain], bits - length[chain]);
      end else begin
        string found;
        found = "no input sequence found";
        failures++;
        for (int source = 0; source < CHAINS; source++) begin
          int delay;
          delay = delay_of(chain, source);
          if (delay >= 0) begin
            found = $sformatf("carries scan_in[%0d] through %0d flops", source, delay);
            break;
          end
        end
        $display("SCAN chain %0d FAIL length %0d, bit %0d (shift %0d) expected %b got %b, %0d of %0d bits wrong, %s",
                 chain, length[chain], first - length[chain], first, expected, actual,
                 wrong, bits - length[chain], found);
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS %0d chains, %0d flops, %0d shifts", CHAINS, flops, bits);
      $finish;
    end else begin
      $display("SCAN FAIL %0d of %0d chains, %0d flops, %0d shifts", failures, CHAINS, flops, bits);
      $fatal(1, "SCAN FAIL");
    end
  end

endmodule
