// Lane that accumulates edge-weighted features of its banks into FP32 contexts.
module agg_lane #(
  parameter int BANKS_SERVED = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         word_valid,
  input  logic         word_read,       // 0 close marker
  input  logic [63:0]  word_data,
  input  logic [1:0]   word_bank_sel,
  input  logic [1:0]   word_bank,
  input  logic [15:0]  word_weight,
  input  logic [1:0]   word_slot,
  input  logic         word_ctx,
  input  logic         word_close,      // the context closes after this word
  input  logic [1:0]   word_index,
  input  logic [1:0]   word_mode,
  output logic         partial_req,
  input  logic         partial_grant,
  output logic [1:0]   partial_slot,
  output logic [1:0]   partial_bank,
  output logic [1:0]   partial_beat,
  output logic [127:0] partial_data,
  output logic         partial_last,
  output logic         partial_ctx
);

  localparam int CONTEXTS = 2 * BANKS_SERVED;
  localparam int CONTEXT_WIDTH = $clog2(CONTEXTS);
  localparam int ENTRIES = 4 * CONTEXTS;          // feature groups of every context
  localparam int ENTRY_WIDTH = CONTEXT_WIDTH + 2;
  localparam int TAG_WIDTH = 2 + CONTEXT_WIDTH + 4;

  localparam logic [31:0] MINUS_INF = 32'hFF80_0000;

  // HELD WORD
  logic [CONTEXT_WIDTH-1:0] word_context;
  logic                     word_max;

  assign word_context = CONTEXT_WIDTH'({word_bank_sel, word_ctx});
  assign word_max = word_mode == agg_pkg::MODE_MAX;

  logic                     held_active;
  logic [1:0]               held_feature;  // feature of the word issued this cycle
  logic                     held_read;
  logic                     held_close;
  logic [63:0]              held_data;     // issued feature in the low bits
  logic [CONTEXT_WIDTH-1:0] held_context;
  logic [15:0]              held_weight;
  logic [1:0]               held_index;
  logic                     held_max;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_active <= 1'b0;
      held_feature <= 2'd0;
    end else if (word_valid) begin
      held_active <= 1'b1;
      held_feature <= 2'd0;
    end else if (held_active) begin
      held_active <= held_feature != 2'd3;
      held_feature <= held_feature + 2'd1;
    end
  end

  logic word_clk;

  agg_clock_gate u_word_gate (
    .clk    (clk),
    .en     (word_valid | !rst_n),
    .test_en(test_en),
    .gclk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    held_read <= word_read;
    held_close <= word_close;
    held_context <= word_context;
    held_weight <= word_weight;
    held_index <= word_index;
    held_max <= word_max;
  end

  always_ff @(posedge clk) begin
    if (word_valid)
      held_data <= word_data;
    else
      held_data <= {16'd0, held_data[63:16]};
  end

  // close details kept until the partial is sent
  logic [1:0]          close_slot [CONTEXTS];
  logic [1:0]          close_bank [CONTEXTS];
  logic [CONTEXTS-1:0] close_max;

  always_ff @(posedge clk) begin
    if (word_valid && (!word_read || word_close)) begin
      close_slot[word_context] <= word_slot;
      close_bank[word_context] <= word_bank;
      close_max[word_context] <= word_max;
    end
  end

  // ISSUE
  logic [3:0] issue_feature;
  logic       issue_update;
  logic       issue_close;

  assign issue_feature = {held_index, held_feature};
  assign issue_update = held_active & held_read;
  // A closing word carries the close with its last product, a marker alone with its first cycle.
  assign issue_close = held_active & (held_read ? (held_close & (held_feature == 2'd3)) : (held_feature == 2'd0));

  // next update, known a cycle ahead
  logic                     next_update;
  logic [CONTEXT_WIDTH-1:0] next_context;
  logic [1:0]               next_index;
  logic [1:0]               next_feature;
  logic                     next_max;

  always_comb begin
    if (word_valid) begin
      next_update = word_read;
      next_context = word_context;
      next_index = word_index;
      next_feature = 2'd0;
      next_max = word_max;
    end else begin
      next_update = held_active & held_read & (held_feature != 2'd3);
      next_context = held_context;
      next_index = held_index;
      next_feature = held_feature + 2'd1;
      next_max = held_max;
    end
  end

  // PARTIAL SEQUENCER
  // A beat is gathered column by column into the output register, from every column that
  // the multiply-add does not read in that cycle, so a beat takes one or two cycles.
  logic [CONTEXTS-1:0]      pending;          // closed, partial not yet started
  logic [CONTEXT_WIDTH-1:0] pending_pick;
  logic                     building;
  logic [CONTEXT_WIDTH-1:0] build_context;
  logic [1:0]               build_beat;
  logic [3:0]               filled;           // columns of the built beat in the output register
  logic [CONTEXT_WIDTH-1:0] partial_context;
  logic [3:0]               read_partial;     // column reads for the partial this cycle
  logic [31:0]              column_value [4];

  logic                     output_open;
  logic [3:0]               load;
  logic [3:0]               gathered;
  logic                     beat_done;
  logic                     start;
  logic                     building_next;
  logic [CONTEXT_WIDTH-1:0] build_context_next;
  logic [1:0]               build_beat_next;
  logic                     release_context;

  always_comb begin
    pending_pick = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--)
      if (pending[c])
        pending_pick = CONTEXT_WIDTH'(c);
  end

  assign output_open = !partial_req | partial_grant;
  assign load = {4{building & output_open}} & read_partial & ~filled;
  assign gathered = filled | load;
  assign beat_done = building & output_open & (gathered == 4'hF);
  assign start = !building & (pending != '0);
  assign release_context = partial_req & partial_grant & partial_last;

  always_comb begin
    building_next = building;
    build_context_next = build_context;
    build_beat_next = build_beat;
    if (start) begin
      building_next = 1'b1;
      build_context_next = pending_pick;
      build_beat_next = 2'd0;
    end else if (beat_done) begin
      building_next = build_beat != 2'd3;
      build_beat_next = build_beat + 2'd1;
    end
  end

  // FUSED MULTIPLY-ADD
  logic                     fma_valid;
  logic [31:0]              fma_result;
  logic [TAG_WIDTH-1:0]     fma_tag;
  logic                     done_update;
  logic                     done_close;
  logic [CONTEXT_WIDTH-1:0] done_context;
  logic [3:0]               done_feature;
  logic [3:0]               read_fma;         // column read for the multiply-add this cycle
  logic [31:0]              issue_acc;

  always_comb begin
    issue_acc = 32'd0;
    for (int k = 0; k < 4; k++)
      issue_acc = issue_acc | ({32{read_fma[k]}} & column_value[k]);
  end

  agg_fma_bf16 #(
    .TAG_WIDTH(TAG_WIDTH)
  ) u_fma (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (issue_update | issue_close),
    .op_max   (held_max),
    .weight   (held_weight),
    .feature  (held_data[15:0]),
    .acc      (issue_acc),
    .in_tag   ({issue_update, issue_close, held_context, issue_feature}),
    .out_valid(fma_valid),
    .result   (fma_result),
    .out_tag  (fma_tag)
  );

  assign {done_update, done_close, done_context, done_feature} = fma_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      building <= 1'b0;
      filled <= 4'd0;
      partial_req <= 1'b0;
      partial_beat <= 2'd0;
      partial_last <= 1'b0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (fma_valid && done_close && done_context == CONTEXT_WIDTH'(c))
          pending[c] <= 1'b1;
        else if (start && pending_pick == CONTEXT_WIDTH'(c))
          pending[c] <= 1'b0;
      end
      building <= building_next;
      filled <= beat_done ? 4'd0 : gathered;
      if (beat_done) begin
        partial_req <= 1'b1;
        partial_beat <= build_beat;
        partial_last <= build_beat == 2'd3;
      end else if (partial_grant) begin
        partial_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    build_context <= build_context_next;
    build_beat <= build_beat_next;
    if (beat_done) begin
      partial_context <= build_context;
      partial_slot <= close_slot[build_context];
      partial_bank <= close_bank[build_context];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_partial_column
    logic        column_clk;
    logic [31:0] data;

    agg_clock_gate u_gate (
      .clk    (clk),
      .en     (load[k] | !rst_n),
      .test_en(test_en),
      .gclk   (column_clk)
    );

    always_ff @(posedge column_clk)
      data <= column_value[k];

    assign partial_data[32 * k +: 32] = data;
  end

  assign partial_ctx = partial_context[0];

  // FRESH FLAGS
  // A group of four features not yet updated since its context was freed reads as the
  // mode's initial value. A word updates its whole group, so the flag drops with its last
  // feature.
  logic [3:0] fresh [CONTEXTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CONTEXTS; c++)
        fresh[c] <= '1;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        for (int g = 0; g < 4; g++) begin
          if (issue_update && held_feature == 2'd3 && held_context == CONTEXT_WIDTH'(c) && held_index == 2'(g))
            fresh[c][g] <= 1'b0;
          else if (release_context && partial_context == CONTEXT_WIDTH'(c))
            fresh[c][g] <= 1'b1;
        end
      end
    end
  end

  // COLUMN SELECTS
  // Column k holds feature 4g+k of every context. Its read select is a one-hot over the
  // groups, decoded a cycle ahead, and left empty for a fresh feature so that the read
  // gives +0, to which max mode adds the bits of -inf.
  logic [ENTRIES-1:0] column_select [4];
  logic [3:0]         column_minus_inf;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      logic                   for_fma;
      logic [ENTRY_WIDTH-1:0] entry;
      logic                   entry_fresh;
      logic                   entry_max;

      for_fma = next_update & (next_feature == 2'(k));
      if (for_fma) begin
        entry = {next_context, next_index};
        entry_fresh = fresh[next_context][next_index];
        entry_max = next_max;
      end else begin
        entry = {build_context_next, build_beat_next};
        entry_fresh = fresh[build_context_next][build_beat_next];
        entry_max = close_max[build_context_next];
      end

      for (int e = 0; e < ENTRIES; e++)
        column_select[k][e] <= !entry_fresh & (entry == ENTRY_WIDTH'(e));
      column_minus_inf[k] <= entry_fresh & entry_max;
      read_fma[k] <= for_fma;
      read_partial[k] <= !for_fma;
    end
  end

  // ACCUMULATORS
  // Each register is clocked only when written. The gate stays open in reset, as for every
  // gated register of the design, although the values are masked by the fresh bits.
  logic [31:0] accumulator [CONTEXTS][16];

  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    for (genvar f = 0; f < 16; f++) begin : g_feature
      logic        write;
      logic        gated_clk;
      logic [31:0] value;

      assign write = fma_valid & done_update & (done_context == c) & (done_feature == f);

      agg_clock_gate u_gate (
        .clk    (clk),
        .en     (write | !rst_n),
        .test_en(test_en),
        .gclk   (gated_clk)
      );

      always_ff @(posedge gated_clk)
        value <= fma_result;

      assign accumulator[c][f] = value;
    end
  end

  // COLUMN READS
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      column_value[k] = {32{column_minus_inf[k]}} & MINUS_INF;
      for (int e = 0; e < ENTRIES; e++)
        column_value[k] = column_value[k] | ({32{column_select[k][e]}} & accumulator[e / 4][4 * (e % 4) + k]);
    end
  end

endmodule
