// Carrier recovery: decision-directed phase kick, second-order loop and derotation.
module rxeq_carrier (
  input  logic        clk,
  input  logic [5:0]  step,             // cycles since sums_valid
  input  logic        kick,             // live decision with the loop closed
  input  logic [3:0]  ckp,
  input  logic [4:0]  cki,
  input  logic [31:0] equalized,        // z as {q, i}, valid from step 2
  input  logic [5:0]  target,           // level indices {q, i}, valid from step 2
  input  logic [23:0] phase_in,         // theta
  input  logic [23:0] frequency_in,     // f
  input  logic [1:0]  outputs,          // interpolator outputs of a live pass
  input  logic [25:0] output_first,     // valid from step 10, as {q, i}
  input  logic [25:0] output_second,    // valid from step 11

  // SHARED MULTIPLIERS
  output logic        request,
  output logic [17:0] left_first,
  output logic [15:0] right_first,
  output logic [17:0] left_second,
  output logic [15:0] right_second,
  input  logic [33:0] product_first,
  input  logic [33:0] product_second,

  output logic [25:0] entry_first,      // valid from step 13
  output logic [25:0] entry_second,     // valid from step 16
  output logic [23:0] phase_out,        // valid from step 14
  output logic [23:0] frequency_out     // valid from step 5
);

  // SCHEDULE
  localparam logic [5:0] StepError = 6'd3;
  localparam logic [5:0] StepKick = 6'd4;
  localparam logic [5:0] StepSineFirst = 6'd5;
  localparam logic [5:0] StepCosineFirst = 6'd6;
  localparam logic [5:0] StepRealFirst = 6'd10;
  localparam logic [5:0] StepImagFirst = 6'd11;
  localparam logic [5:0] StepSineSecond = 6'd11;
  localparam logic [5:0] StepCosineSecond = 6'd12;
  localparam logic [5:0] StepStoreFirst = 6'd12;
  localparam logic [5:0] StepRealSecond = 6'd13;
  localparam logic [5:0] StepImagSecond = 6'd14;
  localparam logic [5:0] StepStoreSecond = 6'd15;

  // SINE LOOKUP
  // SIN[k] is looked up first, SIN[256 - k] in the next cycle, and both are stored as the
  // rotation factors of the quadrant.
  logic [7:0]         angle;
  logic [8:0]         rom_index;
  logic [14:0]        rom_value;
  logic [14:0]        sine_q;           // SIN[k]
  logic               lookup_cosine;
  logic signed [15:0] sine_positive;
  logic signed [15:0] cosine_positive;
  logic signed [15:0] rotation_sine_q;
  logic signed [15:0] rotation_cosine_q;

  assign angle = phase_out[21:14];
  assign lookup_cosine = step == StepCosineFirst || step == StepCosineSecond;
  assign rom_index = lookup_cosine ? 9'd256 - {1'b0, angle} : {1'b0, angle};
  assign sine_positive = {1'b0, sine_q};
  assign cosine_positive = {1'b0, rom_value};

  rxeq_sine_rom u_sine (
    .index (rom_index),
    .value (rom_value)
  );

  always_ff @(posedge clk) begin
    if (step == StepSineFirst || step == StepSineSecond) begin
      sine_q <= rom_value;
    end
    if (lookup_cosine) begin
      case (phase_out[23:22])
        2'd0: begin
          rotation_sine_q <= sine_positive;
          rotation_cosine_q <= cosine_positive;
        end
        2'd1: begin
          rotation_sine_q <= cosine_positive;
          rotation_cosine_q <= -sine_positive;
        end
        2'd2: begin
          rotation_sine_q <= -sine_positive;
          rotation_cosine_q <= -cosine_positive;
        end
        default: begin
          rotation_sine_q <= -cosine_positive;
          rotation_cosine_q <= sine_positive;
        end
      endcase
    end
  end

  // MULTIPLIER OPERANDS
  // The pair forms the phase error first and then the two rails of each derotation.
  logic               real_rail;
  logic [25:0]        sample;
  logic signed [12:0] sample_real;
  logic signed [12:0] sample_imag;
  logic signed [3:0]  target_real;
  logic signed [3:0]  target_imag;

  assign real_rail = step == StepRealFirst || step == StepRealSecond;
  assign request = step == StepError || real_rail || step == StepImagFirst || step == StepImagSecond;
  assign sample = step >= StepRealSecond ? output_second : output_first;
  assign sample_real = $signed(sample[12:0]);
  assign sample_imag = $signed(sample[25:13]);
  assign target_real = level(target[2:0]);
  assign target_imag = level(target[5:3]);

  always_comb begin
    if (step == StepError) begin
      left_first = 18'(target_real);
      right_first = equalized[31:16];
      left_second = 18'(target_imag);
      right_second = equalized[15:0];
    end else if (real_rail) begin
      left_first = 18'(sample_real);
      right_first = rotation_cosine_q;
      left_second = 18'(sample_imag);
      right_second = rotation_sine_q;
    end else begin
      left_first = 18'(sample_imag);
      right_first = rotation_cosine_q;
      left_second = 18'(sample_real);
      right_second = rotation_sine_q;
    end
  end

  // PRODUCT SUMS
  logic signed [33:0] product [2];
  logic signed [30:0] product_sum;
  logic signed [30:0] product_difference;

  assign product[0] = $signed(product_first);
  assign product[1] = $signed(product_second);
  assign product_sum = 31'(product[0] + product[1]);
  assign product_difference = 31'(product[0] - product[1]);

  // LOOP KICK
  logic signed [19:0] phase_error;
  logic [23:0]        phase_kick;
  logic signed [19:0] frequency_kick;
  logic signed [24:0] frequency_sum;

  assign phase_error = 20'(product_difference);
  assign phase_kick = 24'((28'(phase_error) <<< 8) >>> ckp);
  assign frequency_kick = phase_error >>> cki;
  assign frequency_sum = 25'($signed(frequency_in)) + 25'(frequency_kick);

  always_ff @(posedge clk) begin
    if (step == StepKick) begin
      if (kick) begin
        phase_out <= phase_in + phase_kick;
        if (frequency_sum < -25'sd8388608) begin
          frequency_out <= 24'h800000;
        end else if (frequency_sum > 25'sd8388607) begin
          frequency_out <= 24'h7fffff;
        end else begin
          frequency_out <= frequency_sum[23:0];
        end
      end else begin
        phase_out <= phase_in;
        frequency_out <= frequency_in;
      end
    end else if ((step == StepRealFirst && outputs != 2'd0) || (step == StepRealSecond && outputs == 2'd2)) begin
      phase_out <= phase_out + frequency_out;
    end
  end

  // DEROTATED ENTRIES
  logic signed [12:0] rounded_real;
  logic signed [12:0] rounded_imag;

  assign rounded_real = saturate13(17'((product_sum + 31'sd8192) >>> 14));
  assign rounded_imag = saturate13(17'((product_difference + 31'sd8192) >>> 14));

  always_ff @(posedge clk) begin
    if (step == StepImagFirst) begin
      entry_first[12:0] <= rounded_real;
    end
    if (step == StepStoreFirst) begin
      entry_first[25:13] <= rounded_imag;
    end
    if (step == StepImagSecond) begin
      entry_second[12:0] <= rounded_real;
    end
    if (step == StepStoreSecond) begin
      entry_second[25:13] <= rounded_imag;
    end
  end

  // FUNCTIONS
  function automatic logic signed [3:0] level(input logic [2:0] index);
    return 4'(2 * $signed({1'b0, index}) - 7);
  endfunction

  function automatic logic signed [12:0] saturate13(input logic signed [16:0] value);
    if (value < -17'sd4096) begin
      return -13'sd4096;
    end else if (value > 17'sd4095) begin
      return 13'sd4095;
    end else begin
      return 13'(value);
    end
  endfunction

endmodule
