// Fused multiply-add of a BF16 product into an FP32 accumulator, with a max path.
module agg_fma_bf16 #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic                 op_max,      // 0 acc + w*x, 1 max(acc, w*x)
  input  logic [15:0]          weight,
  input  logic [15:0]          feature,
  input  logic [31:0]          acc,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [31:0]          result,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int STAGES = 5;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // VALID AND TAG PIPELINE
  logic [STAGES-1:0]    valid_pipe;
  logic [TAG_WIDTH-1:0] tag_pipe [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[STAGES-2:0], in_valid};
  end

  always_ff @(posedge clk) begin
    tag_pipe[0] <= in_tag;
    for (int i = 1; i < STAGES; i++)
      tag_pipe[i] <= tag_pipe[i-1];
  end

  assign out_valid = valid_pipe[STAGES-1];
  assign out_tag = tag_pipe[STAGES-1];

  // OPERAND CLASSES
  // Subnormal inputs read as zero.
  logic weight_zero;
  logic weight_inf;
  logic weight_nan;
  logic feature_zero;
  logic feature_inf;
  logic feature_nan;
  logic acc_zero;
  logic acc_inf;
  logic acc_nan;

  assign weight_zero = weight[14:7] == 8'h00;
  assign weight_inf = weight[14:7] == 8'hFF && weight[6:0] == 7'd0;
  assign weight_nan = weight[14:7] == 8'hFF && weight[6:0] != 7'd0;
  assign feature_zero = feature[14:7] == 8'h00;
  assign feature_inf = feature[14:7] == 8'hFF && feature[6:0] == 7'd0;
  assign feature_nan = feature[14:7] == 8'hFF && feature[6:0] != 7'd0;
  assign acc_zero = acc[30:23] == 8'h00;
  assign acc_inf = acc[30:23] == 8'hFF && acc[22:0] == 23'd0;
  assign acc_nan = acc[30:23] == 8'hFF && acc[22:0] != 23'd0;

  // special results
  logic product_sign;
  logic product_zero;
  logic product_inf;
  logic result_nan;
  logic result_inf;
  logic inf_sign;
  logic force_acc;

  assign product_sign = weight[15] ^ feature[15];
  assign product_zero = weight_zero | feature_zero;
  assign product_inf = weight_inf | feature_inf;
  assign result_nan = weight_nan | feature_nan | acc_nan
                    | (product_inf & product_zero)
                    | (!op_max & product_inf & acc_inf & (product_sign != acc[31]));

  // Max takes +inf from either side. A product of -inf loses to any accumulator, and an
  // accumulator of -inf loses by ordinary comparison, because its exponent is the largest.
  assign result_inf = op_max ? (product_inf & !product_sign) | (acc_inf & !acc[31])
                             : product_inf | acc_inf;
  assign inf_sign = !op_max & (product_inf ? product_sign : acc[31]);
  assign force_acc = op_max & product_inf & product_sign;

  // product significand and exponent distance, both exponents with the FP32 bias
  logic [7:0]        weight_mant;
  logic [7:0]        feature_mant;
  logic [15:0]       product_mant;
  logic signed [9:0] product_exp;
  logic signed [9:0] exp_diff;
  logic              big_is_product;

  assign weight_mant = {1'b1, weight[6:0]};
  assign feature_mant = {1'b1, feature[6:0]};
  assign product_mant = product_zero ? 16'd0 : weight_mant * feature_mant;
  assign product_exp = 10'(weight[14:7]) + 10'(feature[14:7]) - 10'sd127;
  assign exp_diff = product_exp - 10'(acc[30:23]);

  // a zero operand is never the big one, so its distance does not matter
  assign big_is_product = acc_zero | (!product_zero & !exp_diff[9]);

  // STAGE 1: PRODUCT AND ORDER
  logic              s1_op_max;
  logic [15:0]       s1_product_mant;
  logic signed [9:0] s1_product_exp;
  logic              s1_product_sign;
  logic [22:0]       s1_acc_frac;
  logic [7:0]        s1_acc_exp;
  logic              s1_acc_sign;
  logic              s1_acc_zero;
  logic              s1_big_is_product;
  logic signed [9:0] s1_exp_diff;
  logic              s1_force_acc;
  logic              s1_zero_sign;
  logic              s1_nan;
  logic              s1_inf;
  logic              s1_inf_sign;

  always_ff @(posedge clk) begin
    s1_op_max <= op_max;
    s1_product_mant <= product_mant;
    s1_product_exp <= product_exp;
    s1_product_sign <= product_sign;
    s1_acc_frac <= acc[22:0];
    s1_acc_exp <= acc[30:23];
    s1_acc_sign <= acc[31];
    s1_acc_zero <= acc_zero;
    s1_big_is_product <= big_is_product;
    s1_exp_diff <= exp_diff;
    s1_force_acc <= force_acc;
    s1_zero_sign <= product_zero & acc_zero & product_sign & acc[31];
    s1_nan <= result_nan;
    s1_inf <= result_inf;
    s1_inf_sign <= inf_sign;
  end

  // A small product is taken at half its significand, so its distance is the one's
  // complement of the exponent difference.
  logic [9:0] distance;
  logic [4:0] shift;

  assign distance = s1_exp_diff ^ {10{!s1_big_is_product}};
  assign shift = (distance[9:5] != 5'd0) ? 5'd31 : distance[4:0];

  // both significands on one scale, value = mantissa * 2^(exp - 150)
  logic [24:0] product_wide;
  logic [24:0] product_half;
  logic [24:0] acc_wide;
  logic [24:0] big_mant;
  logic [24:0] small_mant;
  logic [26:0] small_shifted;
  logic [24:0] shifted_out;
  logic [27:0] small_ext;

  assign product_wide = {s1_product_mant, 9'd0};
  assign product_half = {1'b0, s1_product_mant, 8'd0};
  assign acc_wide = s1_acc_zero ? 25'd0 : {2'b01, s1_acc_frac};
  assign big_mant = s1_big_is_product ? product_wide : acc_wide;
  assign small_mant = s1_big_is_product ? acc_wide : product_half;

  // guard, round and sticky below the big significand
  assign small_shifted = 27'({small_mant, 2'd0} >> shift);

  always_comb begin
    for (int i = 0; i < 25; i++)
      shifted_out[i] = shift >= 5'(i + 3);
  end

  assign small_ext = {small_shifted, (small_mant & shifted_out) != 25'd0};

  // With no shift the order of magnitudes is still open, and nothing was shifted out, so
  // swapping keeps the difference exact and never negative.
  logic [16:0] acc_key;
  logic        acc_greater;
  logic        swap;
  logic        product_larger;
  logic        signs_differ;
  logic        acc_wins;
  logic        first_is_acc;
  logic        first_is_half;
  logic [24:0] first_mant;

  assign acc_key = !s1_exp_diff[9] ? {acc_wide[24:9], acc_wide[8:0] != 9'd0}
                                   : {acc_wide[23:8], acc_wide[7:0] != 8'd0};
  assign acc_greater = acc_key > {s1_product_mant, 1'b0};
  assign swap = (shift == 5'd0) & (s1_big_is_product == acc_greater);
  assign product_larger = s1_big_is_product ^ swap;
  assign signs_differ = s1_product_sign ^ s1_acc_sign;

  // max with +0 above -0, NaN handled apart
  assign acc_wins = s1_force_acc | (signs_differ ? !s1_acc_sign : s1_acc_sign == product_larger);

  // Max passes the winner through the adder unchanged.
  assign first_is_acc = s1_op_max ? acc_wins : !product_larger;
  assign first_is_half = !s1_op_max & !s1_big_is_product & swap;
  assign first_mant = first_is_acc ? acc_wide : first_is_half ? product_half : product_wide;

  // STAGE 2: ORDERED OPERANDS
  logic              s2_subtract;
  logic [27:0]       s2_first;
  logic [27:0]       s2_second;
  logic              s2_sign;
  logic signed [9:0] s2_exp;
  logic              s2_zero_sign;
  logic              s2_nan;
  logic              s2_inf;
  logic              s2_inf_sign;

  always_ff @(posedge clk) begin
    s2_first <= {first_mant, 3'd0};
    if (!s1_op_max) begin
      s2_subtract <= signs_differ;
      s2_second <= swap ? {big_mant, 3'd0} : small_ext;
      s2_sign <= product_larger ? s1_product_sign : s1_acc_sign;
      s2_exp <= s1_big_is_product ? s1_product_exp : 10'(s1_acc_exp);
      s2_zero_sign <= s1_zero_sign;
    end else begin
      s2_subtract <= 1'b0;
      s2_second <= 28'd0;
      s2_sign <= acc_wins ? s1_acc_sign : s1_product_sign;
      s2_exp <= acc_wins ? 10'(s1_acc_exp) : s1_product_exp;
      s2_zero_sign <= acc_wins ? s1_acc_sign : s1_product_sign;
    end
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
  end

  // STAGE 3: SUM
  logic [28:0]       s3_sum;
  logic              s3_sign;
  logic signed [9:0] s3_exp;
  logic              s3_zero_sign;
  logic              s3_nan;
  logic              s3_inf;
  logic              s3_inf_sign;

  // one adder, the second operand inverted to subtract
  always_ff @(posedge clk) begin
    s3_sum <= {1'b0, s2_first} + ({1'b0, s2_second} ^ {29{s2_subtract}}) + 29'(s2_subtract);
    s3_sign <= s2_sign;
    s3_exp <= s2_exp;
    s3_zero_sign <= s2_zero_sign;
    s3_nan <= s2_nan;
    s3_inf <= s2_inf;
    s3_inf_sign <= s2_inf_sign;
  end

  logic [4:0]        leading_zeros;
  logic signed [5:0] exp_step;     // leading one against the big operand's
  logic              sum_zero;
  logic [27:0]       normalized;   // below the leading one

  always_comb begin
    leading_zeros = 5'd28;
    exp_step = -6'sd26;
    for (int i = 0; i < 29; i++) begin
      if (s3_sum[i]) begin
        leading_zeros = 5'(28 - i);
        exp_step = 6'(i - 26);
      end
    end
  end

  assign sum_zero = s3_sum == 29'd0;
  assign normalized = 28'(s3_sum << leading_zeros);

  // STAGE 4: NORMALIZED
  logic [22:0]       s4_frac;
  logic              s4_guard;
  logic              s4_sticky;
  logic              s4_zero;
  logic              s4_sign;
  logic signed [9:0] s4_exp;
  logic              s4_nan;
  logic              s4_inf;
  logic              s4_inf_sign;

  always_ff @(posedge clk) begin
    s4_frac <= normalized[27:5];
    s4_guard <= normalized[4];
    s4_sticky <= normalized[3:0] != 4'd0;
    s4_zero <= sum_zero;
    s4_sign <= sum_zero ? s3_zero_sign : s3_sign;
    s4_exp <= s3_exp + 10'(exp_step);
    s4_nan <= s3_nan;
    s4_inf <= s3_inf;
    s4_inf_sign <= s3_inf_sign;
  end

  // ROUND AND PACK
  // The rounding carry runs from the fraction into the exponent field.
  logic        round_up;
  logic        frac_carry;
  logic [30:0] rounded;
  logic        overflow;
  logic        underflow;

  assign round_up = s4_guard & (s4_frac[0] | s4_sticky);
  assign frac_carry = round_up & (s4_frac == 23'h7F_FFFF);
  assign rounded = {s4_exp[7:0], s4_frac} + 31'(round_up);
  assign overflow = (s4_exp > 10'sd254) | (frac_carry & (s4_exp == 10'sd254));
  assign underflow = (s4_exp < 10'sd1) & !(frac_carry & (s4_exp == 10'sd0));

  // STAGE 5: RESULT
  always_ff @(posedge clk) begin
    if (s4_nan)
      result <= CANONICAL_NAN;
    else if (s4_inf)
      result <= {s4_inf_sign, 8'hFF, 23'd0};
    else if (s4_zero)
      result <= {s4_sign, 31'd0};
    else if (overflow)
      result <= {s4_sign, 8'hFF, 23'd0};
    else if (underflow)
      result <= {s4_sign, 31'd0};
    else
      result <= {s4_sign, rounded};
  end

endmodule
