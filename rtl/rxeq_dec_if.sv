// Decision FIFO of sixteen entries that drops new decisions when full.
module rxeq_dec_if (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [7:0] sym,
  input  logic [7:0] quality,
  input  logic [2:0] tag,
  output logic       drop_event,    // one cycle per dropped decision
  output logic [7:0] dec_sym,
  output logic [7:0] dec_quality,
  output logic [2:0] dec_tag,
  output logic       dec_valid,
  input  logic       dec_ready
);

  // Entries shift towards entry 0, which drives the port, so every output
  // comes straight from a register and dec_ready only steers the shift.

  // ENTRIES
  logic [15:0][18:0] entry_q;
  logic [15:0]       filled_q;
  logic [16:0][18:0] entry_above;
  logic [16:0]       filled_above;

  assign entry_above  = {19'b0, entry_q};
  assign filled_above = {1'b0, filled_q};

  // SHIFT AND LOAD
  logic        shift;
  logic [15:0] filled_after_shift;
  logic        accept;
  logic [15:0] load;

  assign shift = filled_q[0] & dec_ready;
  assign filled_after_shift = shift ? {1'b0, filled_q[15:1]} : filled_q;
  assign accept = push & ~filled_after_shift[15];

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      if (index == 0) begin
        load[index] = accept & ~filled_after_shift[0];
      end else begin
        load[index] = accept & ~filled_after_shift[index] & filled_after_shift[index - 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_q  <= '0;
      filled_q <= '0;
    end else begin
      for (int index = 0; index < 16; index++) begin
        if (load[index]) begin
          entry_q[index] <= {tag, quality, sym};
        end else if (shift && filled_above[index + 1]) begin
          entry_q[index] <= entry_above[index + 1];
        end
      end
      filled_q <= filled_after_shift | load;
    end
  end

  // DROPS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_event <= 1'b0;
    end else begin
      drop_event <= push & ~accept;
    end
  end

  // PORT
  assign dec_valid   = filled_q[0];
  assign dec_sym     = entry_q[0][7:0];
  assign dec_quality = entry_q[0][15:8];
  assign dec_tag     = entry_q[0][18:16];

endmodule
