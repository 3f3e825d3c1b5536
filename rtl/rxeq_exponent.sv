// Power-of-two NLMS step of one filter, packed as a lag field.
module rxeq_exponent #(
  parameter int ENERGY_WIDTH = 32
) (
  input  logic [31:0]             error,      // {q[15:0], i[15:0]}, signed rails
  input  logic                    invert,     // step on the negated error
  input  logic signed [5:0]       offset,     // output shift less MU
  input  logic [ENERGY_WIDTH-1:0] energy,
  input  logic                    valid,
  output logic [14:0]             lag         // {valid, sr, a, si, b}
);

  // ENERGY EXPONENT
  logic signed [6:0] energy_log;

  always_comb begin
    energy_log = -7'sd1;
    for (int bit_index = 0; bit_index < ENERGY_WIDTH; bit_index++) begin
      if (energy[bit_index]) begin
        energy_log = 7'(bit_index);
      end
    end
  end

  // RAIL EXPONENTS
  logic [1:0]        sign_code [2];
  logic [4:0]        step_code [2];
  logic signed [15:0] rail;
  logic [15:0]       magnitude;
  logic signed [6:0] error_log;
  logic signed [7:0] exponent;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      rail = $signed(error[16*index +: 16]);
      magnitude = rail[15] ? 16'(-rail) : rail;
      error_log = -7'sd1;
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        if (magnitude[bit_index]) begin
          error_log = 7'(bit_index);
        end
      end
      exponent = 8'(error_log) + 8'(offset) - 8'(energy_log);
      if (exponent < -8'sd16) begin
        step_code[index] = 5'b10000;
      end else if (exponent > 8'sd3) begin
        step_code[index] = 5'b00011;
      end else begin
        step_code[index] = exponent[4:0];
      end
      if (rail == 16'sd0) begin
        sign_code[index] = 2'b00;
      end else if (rail[15] ^ invert) begin
        sign_code[index] = 2'b11;
      end else begin
        sign_code[index] = 2'b01;
      end
    end
  end

  assign lag = valid ? {1'b1, sign_code[0], step_code[0], sign_code[1], step_code[1]} : 15'd0;

endmodule
