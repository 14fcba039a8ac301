// FP32 reciprocal of an integer degree by restoring division.
module agg_fp32_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] degree,    // at least 1
  output logic        busy,
  output logic        done,
  output logic [31:0] result
);

  localparam int QUOTIENT_BITS = 26;

  typedef enum logic [1:0] {
    NORMALIZE,
    DIVIDE,
    ROUND
  } phase_t;

  // CONTROL
  phase_t      phase;
  logic [4:0]  step;
  logic [31:0] divisor;
  logic [4:0]  leading_zeros;
  logic [32:0] remainder;
  logic [25:0] quotient;
  logic [4:0]  log2_degree;

  always_comb begin
    leading_zeros = 5'd31;
    for (int i = 0; i < 32; i++)
      if (divisor[i])
        leading_zeros = 5'(31 - i);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= busy && phase == ROUND;
      if (start && !busy)
        busy <= 1'b1;
      else if (phase == ROUND)
        busy <= 1'b0;
    end
  end

  // DATAPATH
  // The divisor is normalized to [2^31, 2^32), so the first quotient bit is set only for a
  // power of two and the second one is set otherwise.
  logic [32:0] difference;

  assign difference = remainder - {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      phase <= NORMALIZE;
      divisor <= degree;
    end else if (busy && phase == NORMALIZE) begin
      phase <= DIVIDE;
      step <= 5'd0;
      divisor <= divisor << leading_zeros;
      log2_degree <= 5'd31 - leading_zeros;
      remainder <= 33'h0_8000_0000;
    end else if (busy && phase == DIVIDE) begin
      if (step == 5'(QUOTIENT_BITS - 1))
        phase <= ROUND;
      step <= step + 5'd1;
      quotient <= {quotient[24:0], !difference[32]};
      remainder <= difference[32] ? {remainder[31:0], 1'b0} : {difference[31:0], 1'b0};
    end
  end

  // ROUNDING
  logic [22:0] frac;
  logic        round_bit;
  logic        sticky;
  logic        round_up;
  logic [22:0] rounded_frac;
  logic        frac_carry;
  logic [7:0]  exponent;

  assign frac = quotient[25] ? quotient[24:2] : quotient[23:1];
  assign round_bit = quotient[25] ? quotient[1] : quotient[0];
  assign sticky = (remainder != 33'd0) | (quotient[25] & quotient[0]);
  assign round_up = round_bit & (frac[0] | sticky);
  assign {frac_carry, rounded_frac} = {1'b0, frac} + 24'(round_up);
  assign exponent = 8'd126 - 8'(log2_degree) + 8'(quotient[25]) + 8'(frac_carry);

  always_ff @(posedge clk) begin
    if (busy && phase == ROUND)
      result <= {1'b0, exponent, rounded_frac};
  end

endmodule
