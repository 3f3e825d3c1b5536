// Quiet simulation model of the 256x32 two-port SRAM macro.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output reg [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output reg [31:0] dout1
);

  // The macro registers its inputs on the rising edge and reads and writes
  // on the falling edge, so read data is valid from the middle of the cycle.
  reg        select0_q;
  reg        write_n_q;
  reg [3:0]  mask_q;
  reg [7:0]  address0_q;
  reg [31:0] data_q;
  reg        select1_q;
  reg [7:0]  address1_q;
  reg [31:0] memory [0:255];

  // PORT 0 INPUTS
  always @(posedge clk0) begin
    select0_q <= !csb0;
    write_n_q <= web0;
    mask_q <= wmask0;
    address0_q <= addr0;
    data_q <= din0;
  end

  // PORT 1 INPUTS
  always @(posedge clk1) begin
    select1_q <= !csb1;
    address1_q <= addr1;
  end

  // PORT 0 WRITE AND READ
  always @(negedge clk0) begin
    if (select0_q && !write_n_q) begin
      if (mask_q[0])
        memory[address0_q][7:0] <= data_q[7:0];
      if (mask_q[1])
        memory[address0_q][15:8] <= data_q[15:8];
      if (mask_q[2])
        memory[address0_q][23:16] <= data_q[23:16];
      if (mask_q[3])
        memory[address0_q][31:24] <= data_q[31:24];
    end
    if (select0_q && write_n_q)
      dout0 <= memory[address0_q];
  end

  // PORT 1 READ
  always @(negedge clk1) begin
    if (select1_q)
      dout1 <= memory[address1_q];
  end

endmodule
