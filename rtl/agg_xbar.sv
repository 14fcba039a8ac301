// Four-by-four word crossbar between the cache banks and the lanes.
module agg_xbar (
  input  logic             clk,
  input  logic             rst_n,

  // from partition q (xbar_out port registers)
  input  logic [3:0]       xbar_out_valid,
  input  logic [3:0]       xbar_out_read,
  input  logic [3:0][63:0] xbar_out_data,
  input  logic [3:0][1:0]  xbar_out_dest,
  input  logic [3:0][15:0] xbar_out_weight,
  input  logic [3:0][1:0]  xbar_out_slot,
  input  logic [3:0]       xbar_out_ctx,
  input  logic [3:0]       xbar_out_close,
  input  logic [3:0][1:0]  xbar_out_word,

  // to partition p (xbar_in port registers)
  output logic [3:0]       xbar_in_valid,
  output logic [3:0]       xbar_in_read,
  output logic [3:0][63:0] xbar_in_data,
  output logic [3:0][1:0]  xbar_in_bank,
  output logic [3:0][15:0] xbar_in_weight,
  output logic [3:0][1:0]  xbar_in_slot,
  output logic [3:0]       xbar_in_ctx,
  output logic [3:0]       xbar_in_close,
  output logic [3:0][1:0]  xbar_in_word
);

  // Assertions judge nothing until the reset has acted: from a random start
  // rst_n can read high for the cycles before the reset pipeline clears.
  logic checking = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // SOURCE STAGE
  // One register under each bank partition. Only the valid bit is reset, the
  // fields are don't-care while it is low.
  logic [3:0]       source_valid;
  logic [3:0]       source_read;
  logic [3:0][63:0] source_data;
  logic [3:0][1:0]  source_dest;
  logic [3:0][15:0] source_weight;
  logic [3:0][1:0]  source_slot;
  logic [3:0]       source_ctx;
  logic [3:0]       source_close;
  logic [3:0][1:0]  source_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_valid <= '0;
    end else begin
      source_valid <= xbar_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    source_read <= xbar_out_read;
    source_data <= xbar_out_data;
    source_dest <= xbar_out_dest;
    source_weight <= xbar_out_weight;
    source_slot <= xbar_out_slot;
    source_ctx <= xbar_out_ctx;
    source_close <= xbar_out_close;
    source_word <= xbar_out_word;
  end

  // ROUTE
  // word under bank q for partition p
  logic [3:0][3:0]  select;
  logic [3:0]       route_read;
  logic [3:0][63:0] route_data;
  logic [3:0][1:0]  route_bank;
  logic [3:0][15:0] route_weight;
  logic [3:0][1:0]  route_slot;
  logic [3:0]       route_ctx;
  logic [3:0]       route_close;
  logic [3:0][1:0]  route_word;

  for (genvar p = 0; p < 4; p++) begin : g_destination
    for (genvar q = 0; q < 4; q++) begin : g_source
      assign select[p][q] = source_valid[q] && (source_dest[q] == 2'(p));
    end

    // The gather queue's rotation gives every destination at most one bank a cycle.
    always @(posedge clk) begin
      if (rst_n && checking) begin
        assert ((select[p] & (select[p] - 4'd1)) == 4'd0);
      end
    end

    // AND-OR select, so an idle destination registers zero fields.
    always_comb begin
      route_read[p] = 1'b0;
      route_data[p] = '0;
      route_bank[p] = '0;
      route_weight[p] = '0;
      route_slot[p] = '0;
      route_ctx[p] = 1'b0;
      route_close[p] = 1'b0;
      route_word[p] = '0;
      for (int q = 0; q < 4; q++) begin
        route_read[p] |= select[p][q] & source_read[q];
        route_data[p] |= {64{select[p][q]}} & source_data[q];
        route_bank[p] |= {2{select[p][q]}} & 2'(q);
        route_weight[p] |= {16{select[p][q]}} & source_weight[q];
        route_slot[p] |= {2{select[p][q]}} & source_slot[q];
        route_ctx[p] |= select[p][q] & source_ctx[q];
        route_close[p] |= select[p][q] & source_close[q];
        route_word[p] |= {2{select[p][q]}} & source_word[q];
      end
    end
  end

  // DESTINATION STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_in_valid <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        xbar_in_valid[p] <= |select[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    xbar_in_read <= route_read;
    xbar_in_data <= route_data;
    xbar_in_bank <= route_bank;
    xbar_in_weight <= route_weight;
    xbar_in_slot <= route_slot;
    xbar_in_ctx <= route_ctx;
    xbar_in_close <= route_close;
    xbar_in_word <= route_word;
  end

endmodule
