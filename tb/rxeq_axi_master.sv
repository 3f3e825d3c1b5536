`timescale 1ns/1ps

module rxeq_axi_master (
  input  logic        clk,
  input  logic        aclk,
  input  logic        aresetn,
  input  logic        checks_on,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam int HANDSHAKE_LIMIT = 1000;   // aclk cycles

  bit busy = 0;
  int unsigned writes = 0;
  int unsigned reads = 0;
  int unsigned aw_taken = 0;
  int unsigned w_taken = 0;
  int unsigned ar_taken = 0;
  int unsigned b_seen = 0;
  int unsigned r_seen = 0;

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b1;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b1;
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL %s", message);
    $fatal(1);
  endfunction

  // Inputs change on the clk falling edge inside the high phase of aclk and outputs are sampled on the
  // falling edge before the next aclk rising edge. Verilator runs a process woken by a clock edge before
  // the design's flip-flops of that edge, so nothing is driven or sampled on a rising edge.
  task automatic drive_point();
    do @(negedge clk); while (aclk !== 1'b1);
  endtask

  task automatic sample_point();
    do @(negedge clk); while (aclk !== 1'b0);
  endtask

  task automatic acquire();
    while (busy) @(negedge clk);
    busy = 1;
  endtask

  // TRANSFERS
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hf);
    bit aw_done;
    bit w_done;
    int waited;

    acquire();
    drive_point();
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    wvalid = 1'b1;
    aw_done = 0;
    w_done = 0;
    waited = 0;
    while (!(aw_done && w_done)) begin
      sample_point();
      if (awvalid && awready) aw_done = 1;
      if (wvalid && wready) w_done = 1;
      waited++;
      if (waited > HANDSHAKE_LIMIT) fail($sformatf("AXI write to 0x%03h not taken within %0d aclk cycles", address, HANDSHAKE_LIMIT));
      drive_point();
      if (aw_done) awvalid = 1'b0;
      if (w_done) wvalid = 1'b0;
    end

    waited = 0;
    do begin
      sample_point();
      waited++;
      if (waited > HANDSHAKE_LIMIT) fail($sformatf("AXI write to 0x%03h got no response within %0d aclk cycles", address, HANDSHAKE_LIMIT));
    end while (!bvalid);
    writes++;
    busy = 0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    int waited;

    acquire();
    drive_point();
    araddr = address;
    arvalid = 1'b1;
    waited = 0;
    do begin
      sample_point();
      waited++;
      if (waited > HANDSHAKE_LIMIT) fail($sformatf("AXI read of 0x%03h not taken within %0d aclk cycles", address, HANDSHAKE_LIMIT));
    end while (!arready);
    drive_point();
    arvalid = 1'b0;

    waited = 0;
    do begin
      sample_point();
      waited++;
      if (waited > HANDSHAKE_LIMIT) fail($sformatf("AXI read of 0x%03h got no data within %0d aclk cycles", address, HANDSHAKE_LIMIT));
    end while (!rvalid);
    data = rdata;
    reads++;
    busy = 0;
  endtask

  // A write and a read offered in the same cycle. The read may be taken with the write or after it,
  // never before, and its data is returned once both responses are in.
  task automatic write_read(input logic [11:0] write_address, input logic [31:0] data, input logic [3:0] strobe,
                            input logic [11:0] read_address, output logic [31:0] read_data);
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    int waited;

    acquire();
    drive_point();
    awaddr = write_address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    wvalid = 1'b1;
    araddr = read_address;
    arvalid = 1'b1;
    {aw_done, w_done, ar_done, b_done, r_done} = '0;
    waited = 0;
    while (!(b_done && r_done)) begin
      sample_point();
      if (awvalid && awready) aw_done = 1;
      if (wvalid && wready) w_done = 1;
      if (arvalid && arready) begin
        if (!(aw_done && w_done)) fail($sformatf("AXI read of 0x%03h taken before the write to 0x%03h offered with it",
                                                 read_address, write_address));
        ar_done = 1;
      end
      if (bvalid) b_done = 1;
      if (rvalid) begin
        read_data = rdata;
        r_done = 1;
      end
      waited++;
      if (waited > HANDSHAKE_LIMIT) fail($sformatf("AXI write to 0x%03h with a read of 0x%03h not done within %0d aclk cycles",
                                                   write_address, read_address, HANDSHAKE_LIMIT));
      drive_point();
      if (aw_done) awvalid = 1'b0;
      if (w_done) wvalid = 1'b0;
      if (ar_done) arvalid = 1'b0;
    end
    writes++;
    reads++;
    busy = 0;
  endtask

  // Reset drops every transfer in flight, and the bench only resets between transfers.
  always @(negedge aresetn) begin
    aw_taken = 0;
    w_taken = 0;
    ar_taken = 0;
    b_seen = 0;
    r_seen = 0;
  end

  // PORT CHECKS
  always @(negedge clk) begin
    if (checks_on) begin
      if (!aresetn && (awready || wready || arready || bvalid || rvalid))
        fail($sformatf("AXI handshake signal high while aresetn is low (awready %b wready %b arready %b bvalid %b rvalid %b)",
                       awready, wready, arready, bvalid, rvalid));
      if ($isunknown({awready, wready, arready, bvalid, rvalid}))
        fail("AXI control output unknown after reset");
      if (bvalid && $isunknown(bresp)) fail("AXI bresp unknown while bvalid is high");
      if (rvalid && $isunknown({rresp, rdata})) fail("AXI rdata or rresp unknown while rvalid is high");
    end

    if (checks_on && aresetn && aclk === 1'b0) begin
      if (bvalid && bready) begin
        if (b_seen >= aw_taken || b_seen >= w_taken) fail("AXI write response without an accepted write");
        if (bresp !== 2'b00) fail($sformatf("AXI write response %b is not OKAY", bresp));
        b_seen++;
      end
      if (rvalid && rready) begin
        if (r_seen >= ar_taken) fail("AXI read data without an accepted read");
        if (rresp !== 2'b00) fail($sformatf("AXI read response %b is not OKAY", rresp));
        r_seen++;
      end
      if (awvalid && awready) aw_taken++;
      if (wvalid && wready) w_taken++;
      if (arvalid && arready) ar_taken++;
    end
  end

endmodule
