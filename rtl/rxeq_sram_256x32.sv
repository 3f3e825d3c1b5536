// Wrapper of the 256x32 dual-port SRAM macro with registered inputs and read data.
module rxeq_sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [3:0]  wr_mask
);

  // Read in cycle t gives rd_data in cycle t+3, a write in cycle t lands in cycle t+2.

  // CHIP SELECTS
  // scan_en sets both selects asynchronously, so no edge during shift can
  // reach the array. Keep these two flops out of the scan chains.
  logic read_select_n_q;
  logic write_select_n_q;

  always_ff @(posedge clk or posedge scan_en) begin
    if (scan_en) begin
      read_select_n_q  <= 1'b1;
      write_select_n_q <= 1'b1;
    end else begin
      read_select_n_q  <= ~rd_en;
      write_select_n_q <= ~wr_en;
    end
  end

  // ADDRESS AND DATA
  logic [7:0]  read_addr_q;
  logic [7:0]  write_addr_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_mask_q;

  always_ff @(posedge clk) begin
    if (rd_en) begin
      read_addr_q <= rd_addr;
    end
    if (wr_en) begin
      write_addr_q <= wr_addr;
      write_data_q <= wr_data;
      write_mask_q <= wr_mask;
    end
  end

  // MACRO
  logic [31:0] macro_read_data;
  logic [31:0] macro_unused_data;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (write_select_n_q),
    .web0   (1'b0),
    .wmask0 (write_mask_q),
    .addr0  (write_addr_q),
    .din0   (write_data_q),
    .dout0  (macro_unused_data),
    .clk1   (clk),
    .csb1   (read_select_n_q),
    .addr1  (read_addr_q),
    .dout1  (macro_read_data)
  );

  // READ DATA
  // The register loads only in the cycle after the macro read, so it holds
  // the last word between reads.
  logic read_latched_q;

  always_ff @(posedge clk) begin
    read_latched_q <= ~read_select_n_q;
  end

  always_ff @(posedge clk) begin
    if (read_latched_q) begin
      rd_data <= macro_read_data;
    end
  end

endmodule
