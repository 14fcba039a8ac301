// Cache tags of the four banks in two macros, with fill read-modify-write and bypass.
module agg_tag_array (
  input  logic              clk,
  input  logic              rst_n,

  // INVALIDATE
  input  logic              invalidate,           // one cycle: write zero to every word of both macros
  output logic              busy,                 // invalidate under way, no lookup or fill

  // LOOKUP, one a cycle per macro (macro m holds banks 2m and 2m+1)
  input  logic [1:0]        lookup_valid,         // never together with fill_start or lookup_block of that macro
  input  logic [1:0]        lookup_bank,          // bank within the macro
  input  logic [1:0][6:0]   lookup_index,
  input  logic [1:0][22:0]  lookup_tag,
  output logic [1:0]        result_valid,         // three cycles after lookup_valid
  output logic [1:0]        result_hit,           // tag valid and equal, fills in flight included
  output logic [1:0]        result_bank,
  output logic [1:0][6:0]   result_index,
  output logic [1:0][22:0]  result_tag,

  // FILL, one read-modify-write at a time per macro
  output logic [1:0]        fill_ready,           // macro may take fill_start
  output logic [1:0]        lookup_block,         // fill write request owns the address register
  input  logic [1:0]        fill_start,           // the fill commits in this cycle
  input  logic [1:0]        fill_bank,
  input  logic [1:0][6:0]   fill_index,
  input  logic [1:0][22:0]  fill_tag,
  output logic [1:0]        fill_complete,        // tag write reaches the macro at the end of this cycle

  // MEMORY BIST
  input  logic              bist_active,
  input  logic              bist_sel,             // 0 tag macro 0, 1 tag macro 1
  input  logic              bist_we,
  input  logic              bist_re,
  input  logic [7:0]        bist_addr,            // [6:0] used
  input  logic              bist_data,
  input  logic              bist_clear,
  output logic              bist_fail             // sticky
);

  // BIST PORT REGISTERS
  logic       test_active;
  logic       test_sel;
  logic       test_we;
  logic       test_re;
  logic [6:0] test_addr;
  logic       test_data;
  logic       test_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_active <= 1'b0;
      test_we <= 1'b0;
      test_re <= 1'b0;
      test_clear <= 1'b0;
    end else begin
      test_active <= bist_active;
      test_we <= bist_we;
      test_re <= bist_re;
      test_clear <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    test_sel <= bist_sel;
    test_addr <= bist_addr[6:0];
    test_data <= bist_data;
  end

  // INVALIDATE SWEEP
  logic [6:0] sweep_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      sweep_index <= '0;
    end else if (invalidate) begin
      busy <= 1'b1;
      sweep_index <= '0;
    end else if (busy) begin
      busy <= (sweep_index != 7'd127);
      sweep_index <= sweep_index + 7'd1;
    end
  end

  // MACROS
  // A fill commits in cycle C: read request into the address register at the end of C,
  // macro read at the end of C+1, capture at the end of C+2, write request at the end of
  // C+3 and macro write at the end of C+4. The bypass covers compares from C to C+5,
  // because a lookup that read the macro before the write compares as late as C+5.
  logic [1:0][63:0] capture;
  logic             expect_stage3;
  logic             check_sel_stage3;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic [2:0]  phase;                       // 0 idle, 1 to 5 after the commit
    logic        update_bank;
    logic [6:0]  update_index;
    logic [22:0] update_tag;
    logic        func_ce;
    logic        func_we;
    logic        test_ce;
    logic        macro_ce;
    logic        macro_we;
    logic [6:0]  macro_addr;
    logic [63:0] macro_wdata;
    logic [63:0] macro_rdata;
    logic [63:0] modified;

    // fill sequence
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase <= 3'd0;
      end else if (fill_start[m]) begin
        phase <= 3'd1;
      end else if (phase == 3'd5) begin
        phase <= 3'd0;
      end else if (phase != 3'd0) begin
        phase <= phase + 3'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (fill_start[m]) begin
        update_bank <= fill_bank[m];
        update_index <= fill_index[m];
        update_tag <= fill_tag[m];
      end
    end

    assign fill_ready[m] = (phase == 3'd0) & ~busy;
    assign lookup_block[m] = (phase == 3'd3);
    assign fill_complete[m] = (phase == 3'd4);

    // new tag into its half of the captured word
    always_comb begin
      modified = capture[m];
      if (update_bank) begin
        modified[47:24] = {1'b1, update_tag};
      end else begin
        modified[23:0] = {1'b1, update_tag};
      end
    end

    assign func_ce = busy | fill_start[m] | lookup_block[m] | lookup_valid[m];
    assign func_we = busy | lookup_block[m];
    assign test_ce = (test_sel == m[0]) & (test_we | test_re);

    // BIST mux ahead of the address register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        macro_ce <= 1'b0;
        macro_we <= 1'b0;
      end else begin
        macro_ce <= test_active ? test_ce : func_ce;
        macro_we <= test_active ? (test_ce & test_we) : func_we;
      end
    end

    always_ff @(posedge clk) begin
      if (test_active) begin
        macro_addr <= test_addr;
        macro_wdata <= {64{test_data}};
      end else if (busy) begin
        macro_addr <= sweep_index;
        macro_wdata <= '0;
      end else if (fill_start[m]) begin
        macro_addr <= fill_index[m];
      end else if (lookup_block[m]) begin
        macro_addr <= update_index;
        macro_wdata <= modified;
      end else begin
        macro_addr <= lookup_index[m];
      end
    end

    agg_sram_128x64 u_sram (
      .clk   (clk),
      .ce    (macro_ce),
      .we    (macro_we),
      .addr  (macro_addr),
      .wdata (macro_wdata),
      .rdata (macro_rdata)
    );

    // functional capture flop, the only load of the read data
    always_ff @(posedge clk) begin
      capture[m] <= macro_rdata;
    end

    // LOOKUP STAGES
    // stage 1 is the address register, stage 2 the macro access, stage 3 the capture flop
    logic [3:1]       stage_valid;
    logic [3:1]       stage_bank;
    logic [3:1][6:0]  stage_index;
    logic [3:1][22:0] stage_tag;
    logic [23:0]      seen;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid <= '0;
      end else begin
        stage_valid <= {stage_valid[2:1], lookup_valid[m] & ~test_active & ~busy};
      end
    end

    always_ff @(posedge clk) begin
      stage_bank <= {stage_bank[2:1], lookup_bank[m]};
      stage_index <= {stage_index[2:1], lookup_index[m]};
      stage_tag <= {stage_tag[2:1], lookup_tag[m]};
    end

    // Compare against the tag writes in flight, the commit of this cycle first.
    always_comb begin
      seen = stage_bank[3] ? capture[m][47:24] : capture[m][23:0];
      if (phase != 3'd0 && update_bank == stage_bank[3] && update_index == stage_index[3]) begin
        seen = {1'b1, update_tag};
      end
      if (fill_start[m] && fill_bank[m] == stage_bank[3] && fill_index[m] == stage_index[3]) begin
        seen = {1'b1, fill_tag[m]};
      end
    end

    assign result_valid[m] = stage_valid[3];
    assign result_hit[m] = seen[23] & (seen[22:0] == stage_tag[3]);
    assign result_bank[m] = stage_bank[3];
    assign result_index[m] = stage_index[3];
    assign result_tag[m] = stage_tag[3];
  end

  // BIST COMPARE
  logic check_stage1;
  logic check_stage2;
  logic check_stage3;
  logic expect_stage1;
  logic expect_stage2;
  logic check_sel_stage1;
  logic check_sel_stage2;
  logic mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_stage1 <= 1'b0;
      check_stage2 <= 1'b0;
      check_stage3 <= 1'b0;
      mismatch <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      check_stage1 <= test_active & test_re & ~test_we;
      check_stage2 <= check_stage1;
      check_stage3 <= check_stage2;
      mismatch <= check_stage3 & (capture[check_sel_stage3] != {64{expect_stage3}});
      bist_fail <= ~test_clear & (bist_fail | mismatch);
    end
  end

  always_ff @(posedge clk) begin
    expect_stage1 <= test_data;
    expect_stage2 <= expect_stage1;
    expect_stage3 <= expect_stage2;
    check_sel_stage1 <= test_sel;
    check_sel_stage2 <= check_sel_stage1;
    check_sel_stage3 <= check_sel_stage2;
  end

endmodule
