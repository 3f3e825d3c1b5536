// Timing recovery: interpolator strobes, cubic interpolation and the Gardner loop.
module rxeq_timing (
  input  logic        clk,
  input  logic        prepare,          // context and descriptor valid
  input  logic [5:0]  step,             // cycles since sums_valid
  input  logic        burst_start,
  input  logic        tloop,
  input  logic [3:0]  tkp,
  input  logic [4:0]  tki,
  input  logic [17:0] position_in,      // c
  input  logic [13:0] integrator_in,    // ti
  input  logic        next_centre,      // after the burst-start clear
  input  logic [6:0]  entries,          // after the burst-start clear
  input  logic [25:0] input_newest,     // x[-1] as {q, i}
  input  logic [25:0] input_middle,     // x[-2]
  input  logic [25:0] input_oldest,     // x[-3]
  input  logic [25:0] residual,         // x[0], valid from step 2
  input  logic [25:0] history_newest,   // H[0] before the pass
  input  logic [25:0] history_second,   // H[1] before the pass
  input  logic [25:0] entry_first,      // derotated outputs of the pass
  input  logic [25:0] entry_second,

  // SHARED MULTIPLIERS
  output logic        request,
  output logic [17:0] left_first,
  output logic [15:0] right_first,
  output logic [17:0] left_second,
  output logic [15:0] right_second,
  input  logic [33:0] product_first,
  input  logic [33:0] product_second,

  output logic [1:0]  outputs,          // 0, 1 or 2, valid from prepare
  output logic [25:0] output_first,     // valid from step 10
  output logic [25:0] output_second,    // valid from step 11
  output logic [17:0] position_out,     // valid from step 20
  output logic [13:0] integrator_out
);

  // SCHEDULE
  localparam logic [5:0] StepCoefficients = 6'd2;
  localparam logic [5:0] StepHornerFirst = 6'd4;
  localparam logic [5:0] StepHornerLast = 6'd9;
  localparam logic [5:0] StepDifference = 6'd16;
  localparam logic [5:0] StepDetector = 6'd17;
  localparam logic [5:0] StepSum = 6'd18;
  localparam logic [5:0] StepLoop = 6'd19;

  // STROBES
  logic [17:0] position_start;
  logic [9:0]  integrator_shifted;
  logic [16:0] period;
  logic [17:0] position_first;
  logic [17:0] position_second;
  logic [17:0] position_third;
  logic        output_one;
  logic        output_two;
  logic [9:0]  fraction_first_q;
  logic [9:0]  fraction_second_q;
  logic [17:0] position_end_q;

  assign position_start = burst_start ? 18'd65536 : position_in;
  assign integrator_shifted = integrator_in[13:4];
  assign period = 17'd65536 - {{7{integrator_shifted[9]}}, integrator_shifted};
  assign position_first = position_start - 18'd65536;
  assign position_second = position_first + {1'b0, period};
  assign position_third = position_second + {1'b0, period};
  assign output_one = position_first[17:16] == 2'b00;
  assign output_two = output_one && position_second[17:16] == 2'b00;

  always_ff @(posedge clk) begin
    if (prepare) begin
      outputs <= {output_two, output_one && !output_two};
      fraction_first_q <= position_first[15:6];
      fraction_second_q <= position_second[15:6];
      if (!output_one) begin
        position_end_q <= position_first;
      end else if (!output_two) begin
        position_end_q <= position_second;
      end else begin
        position_end_q <= position_third;
      end
    end
  end

  // CUBIC COEFFICIENTS
  // With a = p1 - p2, b = p3 - p0 and c = p2 - p0 the coefficients are A3 = b + 3a,
  // A2 = -(b + 5a + c) and A1 = c. The negated A2 is kept and subtracted.
  logic signed [12:0] point [4][2];    // p0 to p3, rails i and q
  logic signed [17:0] wide [4][2];
  logic signed [17:0] slope [2];
  logic signed [17:0] outer [2];
  logic signed [17:0] inner [2];
  logic signed [17:0] first_q [2];     // A3, then the first output's Horner value
  logic signed [17:0] second_q [2];    // -A2, then the second output's Horner value
  logic signed [13:0] linear_q [2];    // A1

  always_comb begin
    for (int rail = 0; rail < 2; rail++) begin
      point[0][rail] = burst_start ? 13'sd0 : $signed(input_oldest[13*rail +: 13]);
      point[1][rail] = burst_start ? 13'sd0 : $signed(input_middle[13*rail +: 13]);
      point[2][rail] = burst_start ? 13'sd0 : $signed(input_newest[13*rail +: 13]);
      point[3][rail] = $signed(residual[13*rail +: 13]);
      for (int index = 0; index < 4; index++) begin
        wide[index][rail] = 18'(point[index][rail]);
      end
      slope[rail] = wide[1][rail] - wide[2][rail];
      outer[rail] = wide[3][rail] - wide[0][rail];
      inner[rail] = wide[2][rail] - wide[0][rail];
    end
  end

  // DETECTOR OPERANDS
  // With two outputs and the centre second, the midpoint and the previous entry surround it.
  logic               centre_second;
  logic signed [12:0] detector_late [2];
  logic signed [12:0] detector_middle [2];
  logic signed [12:0] detector_early [2];
  logic signed [13:0] difference_q [2];

  assign centre_second = outputs == 2'd2 && !next_centre;

  always_comb begin
    for (int rail = 0; rail < 2; rail++) begin
      if (centre_second) begin
        detector_late[rail] = $signed(entry_second[13*rail +: 13]);
        detector_middle[rail] = $signed(entry_first[13*rail +: 13]);
        detector_early[rail] = burst_start ? 13'sd0 : $signed(history_newest[13*rail +: 13]);
      end else begin
        detector_late[rail] = $signed(entry_first[13*rail +: 13]);
        detector_middle[rail] = burst_start ? 13'sd0 : $signed(history_newest[13*rail +: 13]);
        detector_early[rail] = burst_start ? 13'sd0 : $signed(history_second[13*rail +: 13]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step == StepDifference) begin
      for (int rail = 0; rail < 2; rail++) begin
        difference_q[rail] <= 14'(detector_late[rail] - detector_early[rail]);
      end
    end
  end

  // MULTIPLIER OPERANDS
  // Two streams, one per output, alternate through the multiply and add stages, so each
  // Horner step of an output takes two cycles and the pair of outputs takes six.
  logic               horner_multiply;
  logic signed [17:0] factor [2];
  logic signed [15:0] weight [2];

  assign horner_multiply = step >= StepHornerFirst && step <= StepHornerLast;
  assign request = horner_multiply || step == StepDetector;

  always_comb begin
    for (int rail = 0; rail < 2; rail++) begin
      if (step == StepDetector) begin
        factor[rail] = 18'(difference_q[rail]);
        weight[rail] = 16'(detector_middle[rail]);
      end else begin
        factor[rail] = step[0] && step >= StepHornerFirst + 6'd3 ? second_q[rail] : first_q[rail];
        weight[rail] = step[0] ? {6'd0, fraction_second_q} : {6'd0, fraction_first_q};
      end
    end
  end

  assign left_first = factor[0];
  assign right_first = weight[0];
  assign left_second = factor[1];
  assign right_second = weight[1];

  // HORNER ADDS
  logic signed [33:0] product [2];
  logic signed [17:0] scaled [2];
  logic signed [17:0] horner_sum [2];
  logic signed [12:0] interpolated [2];

  assign product[0] = $signed(product_first);
  assign product[1] = $signed(product_second);

  always_comb begin
    for (int rail = 0; rail < 2; rail++) begin
      scaled[rail] = 18'(product[rail] >>> 10);
      if (step <= StepHornerFirst + 6'd2) begin
        horner_sum[rail] = scaled[rail] - second_q[rail];
      end else begin
        horner_sum[rail] = scaled[rail] + 18'(linear_q[rail]);
      end
      interpolated[rail] = saturate13(24'(point[1][rail]) + 24'((product[rail] + 34'sd1024) >>> 11));
    end
  end

  always_ff @(posedge clk) begin
    for (int rail = 0; rail < 2; rail++) begin
      if (step == StepCoefficients) begin
        first_q[rail] <= outer[rail] + 18'sd3 * slope[rail];
        second_q[rail] <= outer[rail] + 18'sd5 * slope[rail] + inner[rail];
        linear_q[rail] <= 14'(inner[rail]);
      end else if (step == StepHornerFirst + 6'd1 || step == StepHornerFirst + 6'd3) begin
        first_q[rail] <= horner_sum[rail];
      end else if (step == StepHornerFirst + 6'd2 || step == StepHornerFirst + 6'd4) begin
        second_q[rail] <= horner_sum[rail];
      end
      if (step == StepHornerLast) begin
        output_first[13*rail +: 13] <= interpolated[rail];
      end
      if (step == StepHornerLast + 6'd1) begin
        output_second[13*rail +: 13] <= interpolated[rail];
      end
    end
  end

  // LOOP UPDATE
  // The integral step is clamped to 15 bits, which leaves the 14-bit saturation of the sum
  // unchanged because the integrator itself stays within 14 bits.
  logic               centre_pushed;
  logic [7:0]         entries_after;
  logic               loop_active;
  logic signed [27:0] detector;
  logic signed [14:0] integral_step_q;
  logic signed [14:0] proportional_step_q;
  logic signed [15:0] integrator_sum;
  logic signed [19:0] position_sum;

  assign detector = 28'(product[0] + product[1]);

  always_ff @(posedge clk) begin
    if (step == StepSum) begin
      integral_step_q <= shift_clamp(detector, tki, 5'd14);
      proportional_step_q <= shift_clamp(detector, {1'b0, tkp}, 5'd13);
    end
  end

  assign centre_pushed = (outputs != 2'd0 && next_centre) || centre_second;
  assign entries_after = {1'b0, entries} + (centre_second ? 8'd2 : 8'd1);
  assign loop_active = tloop && centre_pushed && entries_after >= 8'd3;
  assign integrator_sum = 16'($signed(integrator_in)) + 16'(integral_step_q);
  assign position_sum = $signed({2'b00, position_end_q}) - 20'(proportional_step_q);

  always_ff @(posedge clk) begin
    if (step == StepLoop) begin
      if (loop_active) begin
        if (integrator_sum < -16'sd8192) begin
          integrator_out <= 14'h2000;
        end else if (integrator_sum > 16'sd8191) begin
          integrator_out <= 14'h1fff;
        end else begin
          integrator_out <= integrator_sum[13:0];
        end
        if (position_sum < 20'sd65536) begin
          position_out <= 18'd65536;
        end else if (position_sum > 20'sd262143) begin
          position_out <= 18'd262143;
        end else begin
          position_out <= position_sum[17:0];
        end
      end else begin
        integrator_out <= integrator_in;
        position_out <= position_end_q;
      end
    end
  end

  // SATURATION
  function automatic logic signed [12:0] saturate13(input logic signed [23:0] value);
    if (value < -24'sd4096) begin
      return -13'sd4096;
    end else if (value > 24'sd4095) begin
      return 13'sd4095;
    end else begin
      return 13'(value);
    end
  endfunction

  // clamp(value >>> shift, -2^size, 2^size - 1): the shifted value overflows when the bits of
  // value from shift + size up are not all copies of its sign.
  function automatic logic signed [14:0] shift_clamp(input logic signed [27:0] value, input logic [4:0] shift,
                                                     input logic [4:0] size);
    logic [5:0] cut;
    logic       above_one;
    logic       above_zero;
    cut = 6'(shift) + 6'(size);
    above_one = 1'b0;
    above_zero = 1'b0;
    for (int bit_index = 0; bit_index < 27; bit_index++) begin
      if (6'(bit_index) >= cut) begin
        above_one = above_one || value[bit_index];
        above_zero = above_zero || !value[bit_index];
      end
    end
    if (!value[27] && above_one) begin
      return size == 5'd14 ? 15'sd16383 : 15'sd8191;
    end else if (value[27] && above_zero) begin
      return size == 5'd14 ? -15'sd16384 : -15'sd8192;
    end else begin
      return 15'(value >>> shift);
    end
  endfunction

endmodule
