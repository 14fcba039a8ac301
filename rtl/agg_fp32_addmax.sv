// FP32 add or max, four cycles.
module agg_fp32_addmax (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        op_max,    // 0 add, 1 max
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        out_valid,
  output logic [31:0] result
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // VALID PIPELINE
  logic [3:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[2:0], in_valid};
  end

  assign out_valid = valid_pipe[3];

  // STAGE 1: OPERAND ORDER
  // operand classes, subnormal inputs read as zero
  logic        a_zero;
  logic        a_inf;
  logic        a_nan;
  logic        b_zero;
  logic        b_inf;
  logic        b_nan;
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic        a_big;

  assign a_zero = a[30:23] == 8'h00;
  assign a_inf = a[30:23] == 8'hFF && a[22:0] == 23'd0;
  assign a_nan = a[30:23] == 8'hFF && a[22:0] != 23'd0;
  assign b_zero = b[30:23] == 8'h00;
  assign b_inf = b[30:23] == 8'hFF && b[22:0] == 23'd0;
  assign b_nan = b[30:23] == 8'hFF && b[22:0] != 23'd0;
  assign a_magnitude = a_zero ? 31'd0 : a[30:0];
  assign b_magnitude = b_zero ? 31'd0 : b[30:0];
  assign a_big = a_magnitude >= b_magnitude;

  logic [23:0] a_mant;
  logic [23:0] b_mant;

  assign a_mant = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_mant = b_zero ? 24'd0 : {1'b1, b[22:0]};

  // max with +0 above -0
  logic a_wins;

  always_comb begin
    if (a[31] != b[31])
      a_wins = !a[31];
    else if (!a[31])
      a_wins = a_big;
    else
      a_wins = !a_big;
  end

  // big and small operand, distance saturated past the sticky range
  logic [7:0] a_ahead;
  logic [7:0] b_ahead;
  logic [7:0] distance;

  assign a_ahead = a[30:23] - b[30:23];
  assign b_ahead = b[30:23] - a[30:23];
  assign distance = a_big ? a_ahead : b_ahead;

  // Sticky comes from the trailing zeros rather than the shifted-out bits, so it is
  // ready before the alignment shift and does not lengthen the add.
  logic [4:0] a_trailing;
  logic [4:0] b_trailing;
  logic       sticky;

  always_comb begin
    a_trailing = 5'd23;
    b_trailing = 5'd23;
    for (int i = 22; i >= 0; i--) begin
      if (a[i])
        a_trailing = 5'(i);
      if (b[i])
        b_trailing = 5'(i);
    end
  end

  assign sticky = a_big ? (!b_zero && 8'(b_trailing) + 8'd4 <= a_ahead) : (!a_zero && 8'(a_trailing) + 8'd4 <= b_ahead);

  logic        s1_op_max;
  logic [23:0] s1_big_mant;
  logic [23:0] s1_small_mant;
  logic [4:0]  s1_shift;
  logic [7:0]  s1_big_exp;
  logic        s1_big_sign;
  logic        s1_sticky;
  logic        s1_subtract;
  logic        s1_zero_sign;
  logic [31:0] s1_max_result;
  logic        s1_add_inf;
  logic        s1_add_inf_sign;
  logic        s1_nan;

  always_ff @(posedge clk) begin
    s1_op_max <= op_max;
    s1_big_mant <= a_big ? a_mant : b_mant;
    s1_small_mant <= a_big ? b_mant : a_mant;
    s1_shift <= (distance > 8'd31) ? 5'd31 : distance[4:0];
    s1_big_exp <= a_big ? a[30:23] : b[30:23];
    s1_big_sign <= a_big ? a[31] : b[31];
    s1_sticky <= sticky;
    s1_subtract <= a[31] ^ b[31];
    s1_zero_sign <= a_zero & b_zero & a[31] & b[31];
    s1_max_result <= a_wins ? {a[31], a_magnitude} : {b[31], b_magnitude};
    s1_add_inf <= a_inf | b_inf;
    s1_add_inf_sign <= a_inf ? a[31] : b[31];
    s1_nan <= a_nan | b_nan | (!op_max & a_inf & b_inf & (a[31] != b[31]));
  end

  // STAGE 2: ALIGN AND ADD
  logic [26:0] aligned;
  logic [26:0] big_ext;
  logic [26:0] small_ext;
  logic [27:0] sum;

  assign aligned = {s1_small_mant, 3'd0} >> s1_shift;
  assign big_ext = {s1_big_mant, 3'd0};
  assign small_ext = {aligned[26:1], aligned[0] | s1_sticky};

  // the big operand has the larger magnitude, so the difference is never negative
  assign sum = s1_subtract ? {1'b0, big_ext} - {1'b0, small_ext} : {1'b0, big_ext} + {1'b0, small_ext};

  logic        s2_op_max;
  logic [27:0] s2_sum;
  logic [7:0]  s2_big_exp;
  logic        s2_big_sign;
  logic        s2_zero_sign;
  logic [31:0] s2_max_result;
  logic        s2_add_inf;
  logic        s2_add_inf_sign;
  logic        s2_nan;

  always_ff @(posedge clk) begin
    s2_op_max <= s1_op_max;
    s2_sum <= sum;
    s2_big_exp <= s1_big_exp;
    s2_big_sign <= s1_big_sign;
    s2_zero_sign <= s1_zero_sign;
    s2_max_result <= s1_max_result;
    s2_add_inf <= s1_add_inf;
    s2_add_inf_sign <= s1_add_inf_sign;
    s2_nan <= s1_nan;
  end

  // STAGE 3: NORMALIZE
  logic [4:0]  leading_zeros;
  logic        sum_zero;

  always_comb begin
    leading_zeros = 5'd27;
    for (int i = 0; i < 28; i++)
      if (s2_sum[i])
        leading_zeros = 5'(27 - i);
  end

  assign sum_zero = s2_sum == 28'd0;

  logic              s3_op_max;
  logic [26:0]       s3_normalized;   // below the leading one
  logic              s3_zero;
  logic              s3_sign;
  logic signed [9:0] s3_exp;
  logic [31:0]       s3_max_result;
  logic              s3_add_inf;
  logic              s3_add_inf_sign;
  logic              s3_nan;

  always_ff @(posedge clk) begin
    s3_op_max <= s2_op_max;
    s3_normalized <= 27'(s2_sum << leading_zeros);
    s3_zero <= sum_zero;
    s3_sign <= sum_zero ? s2_zero_sign : s2_big_sign;
    s3_exp <= 10'(s2_big_exp) + 10'sd1 - 10'(leading_zeros);
    s3_max_result <= s2_max_result;
    s3_add_inf <= s2_add_inf;
    s3_add_inf_sign <= s2_add_inf_sign;
    s3_nan <= s2_nan;
  end

  // STAGE 4: ROUND AND PACK
  logic              round_up;
  logic [22:0]       rounded_frac;
  logic              frac_carry;
  logic signed [9:0] final_exp;

  assign round_up = s3_normalized[3] & (s3_normalized[4] | (s3_normalized[2:0] != 3'd0));
  assign {frac_carry, rounded_frac} = {1'b0, s3_normalized[26:4]} + 24'(round_up);
  assign final_exp = s3_exp + 10'(frac_carry);

  always_ff @(posedge clk) begin
    if (s3_nan)
      result <= CANONICAL_NAN;
    else if (s3_op_max)
      result <= s3_max_result;
    else if (s3_add_inf)
      result <= {s3_add_inf_sign, 8'hFF, 23'd0};
    else if (s3_zero)
      result <= {s3_sign, 31'd0};
    else if (final_exp > 10'sd254)
      result <= {s3_sign, 8'hFF, 23'd0};
    else if (final_exp < 10'sd1)
      result <= {s3_sign, 31'd0};
    else
      result <= {s3_sign, final_exp[7:0], rounded_frac};
  end

endmodule
