// FP32 multiply, four cycles.
module agg_fp32_mul (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        out_valid,
  output logic [31:0] result
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  localparam int ROWS = 24;
  localparam int LEVELS = 7;

  // rows left after each carry-save level
  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++)
      count = (count / 3) * 2 + count % 3;
    return count;
  endfunction

  // VALID PIPELINE
  logic [3:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[2:0], in_valid};
  end

  assign out_valid = valid_pipe[3];

  // STAGE 1: OPERAND REGISTERS
  logic [31:0] s1_a;
  logic [31:0] s1_b;

  always_ff @(posedge clk) begin
    s1_a <= a;
    s1_b <= b;
  end

  // operand classes, subnormal inputs read as zero
  logic a_zero;
  logic a_inf;
  logic a_nan;
  logic b_zero;
  logic b_inf;
  logic b_nan;

  assign a_zero = s1_a[30:23] == 8'h00;
  assign a_inf = s1_a[30:23] == 8'hFF && s1_a[22:0] == 23'd0;
  assign a_nan = s1_a[30:23] == 8'hFF && s1_a[22:0] != 23'd0;
  assign b_zero = s1_b[30:23] == 8'h00;
  assign b_inf = s1_b[30:23] == 8'hFF && s1_b[22:0] == 23'd0;
  assign b_nan = s1_b[30:23] == 8'hFF && s1_b[22:0] != 23'd0;

  // partial products
  logic [23:0] a_mant;
  logic [23:0] b_mant;
  logic [47:0] partial [ROWS];

  assign a_mant = {1'b1, s1_a[22:0]};
  assign b_mant = {1'b1, s1_b[22:0]};

  for (genvar r = 0; r < ROWS; r++) begin : g_partial
    assign partial[r] = b_mant[r] ? (48'(a_mant) << r) : 48'd0;
  end

  // carry-save reduction, 24 rows to 2
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN = rows_after(level);
    localparam int GROUPS = IN / 3;

    logic [47:0] rows_in [IN];
    logic [47:0] rows_out [rows_after(level + 1)];

    if (level == 0) begin : g_first
      assign rows_in = partial;
    end else begin : g_next
      assign rows_in = g_level[level - 1].rows_out;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [47:0] x;
      logic [47:0] y;
      logic [47:0] z;
      logic [46:0] majority;

      assign x = rows_in[3 * g];
      assign y = rows_in[3 * g + 1];
      assign z = rows_in[3 * g + 2];
      assign majority = (x[46:0] & y[46:0]) | (x[46:0] & z[46:0]) | (y[46:0] & z[46:0]);
      assign rows_out[2 * g] = x ^ y ^ z;
      assign rows_out[2 * g + 1] = {majority, 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < IN; r++) begin : g_pass
      assign rows_out[r - GROUPS] = rows_in[r];
    end
  end

  logic        s2_sign;
  logic [47:0] s2_sum;
  logic [47:0] s2_carry;
  logic [8:0]  s2_exp_sum;
  logic        s2_zero;
  logic        s2_inf;
  logic        s2_nan;

  always_ff @(posedge clk) begin
    s2_sign <= s1_a[31] ^ s1_b[31];
    s2_sum <= g_level[LEVELS - 1].rows_out[0];
    s2_carry <= g_level[LEVELS - 1].rows_out[1];
    s2_exp_sum <= 9'(s1_a[30:23]) + 9'(s1_b[30:23]);
    s2_zero <= a_zero | b_zero;
    s2_inf <= a_inf | b_inf;
    s2_nan <= a_nan | b_nan | ((a_inf | b_inf) & (a_zero | b_zero));
  end

  // STAGE 2: PRODUCT ADD
  logic        s3_sign;
  logic [47:0] s3_product;
  logic [8:0]  s3_exp_sum;
  logic        s3_zero;
  logic        s3_inf;
  logic        s3_nan;

  always_ff @(posedge clk) begin
    s3_sign <= s2_sign;
    s3_product <= s2_sum + s2_carry;
    s3_exp_sum <= s2_exp_sum;
    s3_zero <= s2_zero;
    s3_inf <= s2_inf;
    s3_nan <= s2_nan;
  end

  // STAGE 3: ROUND AND PACK
  logic [22:0]       frac;
  logic              round_bit;
  logic              sticky;
  logic              round_up;
  logic [22:0]       rounded_frac;
  logic              frac_carry;
  logic signed [9:0] final_exp;

  assign frac = s3_product[47] ? s3_product[46:24] : s3_product[45:23];
  assign round_bit = s3_product[47] ? s3_product[23] : s3_product[22];
  assign sticky = (s3_product[21:0] != 22'd0) | (s3_product[47] & s3_product[22]);
  assign round_up = round_bit & (frac[0] | sticky);
  assign {frac_carry, rounded_frac} = {1'b0, frac} + 24'(round_up);
  assign final_exp = 10'(s3_exp_sum) - 10'sd127 + 10'(s3_product[47]) + 10'(frac_carry);

  always_ff @(posedge clk) begin
    if (s3_nan)
      result <= CANONICAL_NAN;
    else if (s3_inf)
      result <= {s3_sign, 8'hFF, 23'd0};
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
