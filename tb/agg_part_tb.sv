`timescale 1ns/1ps

module agg_part_tb;

  localparam logic [1:0] MODE_SUM = 2'd0;
  localparam logic [1:0] MODE_MAX = 2'd1;
  localparam logic [1:0] MODE_MEAN = 2'd2;
  localparam logic [15:0] BF16_ONE = 16'h3F80;

  // Mean makes a split row leave its home 24 cycles later than sum does: the reciprocal is
  // ready 3 cycles after the merge's last add, then the 16 features pass one a cycle through
  // the issue register and the 4-cycle multiplier. This is the row close as built, checked
  // so that a change of its schedule shows.
  localparam int MEAN_SCALE_CYCLES = 24;

  // CLOCK AND RESET
  real    period_ns = 1.176;
  logic   clk = 0;
  logic   rst_n = 0;
  longint cycle = 0;
  int     errors = 0;
  string  test_name = "credits";

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("MISMATCH: %s (cycle %0d)", message, cycle);
  endfunction

  // DUT PORTS
  logic         cmd_valid = 0;
  logic         fill_valid = 0;
  logic         xbar_in_valid = 0;
  logic         xbar_in_read = 0;
  logic [63:0]  xbar_in_data = '0;
  logic [1:0]   xbar_in_bank = '0;
  logic [15:0]  xbar_in_weight = '0;
  logic [1:0]   xbar_in_slot = '0;
  logic         xbar_in_ctx = 0;
  logic         xbar_in_close = 0;
  logic [1:0]   xbar_in_word = '0;
  logic         row_valid = 0;
  logic [1:0]   row_slot = '0;
  logic [4:0]   row_chunk = '0;
  logic         row_home = 0;
  logic [1:0]   row_home_part = '0;
  logic [1:0]   row_home_slot = '0;
  logic [1:0]   row_mode = '0;
  logic [31:0]  row_degree = '0;
  logic [31:0]  row_index = '0;
  logic         part_out_credit = 0;
  logic         part_in_valid = 0;
  logic [1:0]   part_in_beat = '0;
  logic [127:0] part_in_data = '0;
  logic [1:0]   part_in_src = '0;
  logic [1:0]   part_in_src_slot = '0;
  logic [1:0]   part_in_home_slot = '0;
  logic [4:0]   part_in_chunk = '0;
  logic         res_credit = 0;

  logic [3:0]   scan_out;
  logic         xbar_out_valid;
  logic         xbar_out_read;
  logic [63:0]  xbar_out_data;
  logic [1:0]   xbar_out_dest;
  logic [15:0]  xbar_out_weight;
  logic [1:0]   xbar_out_slot;
  logic         xbar_out_ctx;
  logic         xbar_out_close;
  logic [1:0]   xbar_out_word;
  logic [3:0]   row_ctx_free;
  logic [3:0]   row_ctx_free_id;
  logic         row_free_valid;
  logic [1:0]   row_free_part;
  logic [1:0]   row_free_slot;
  logic         part_out_valid;
  logic [1:0]   part_out_beat;
  logic [127:0] part_out_data;
  logic [1:0]   part_out_home;
  logic [1:0]   part_out_home_slot;
  logic [4:0]   part_out_chunk;
  logic [1:0]   part_out_src_slot;
  logic         res_valid;
  logic [2:0]   res_beat;
  logic [63:0]  res_data;
  logic [31:0]  res_row;
  logic         bist_fail;

  // DESIGN UNDER TEST
  agg_part dut (
    .clk_core           (clk),
    .rst_core_n         (rst_n),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (4'h0),
    .scan_out           (scan_out),
    .cmd_valid          (cmd_valid),
    .cmd_read           (1'b0),
    .cmd_index          (7'd0),
    .cmd_word           (2'd0),
    .cmd_dest           (2'd0),
    .cmd_weight         (16'd0),
    .cmd_slot           (2'd0),
    .cmd_ctx            (1'b0),
    .cmd_close          (1'b0),
    .fill_valid         (fill_valid),
    .fill_index         (7'd0),
    .fill_half          (1'b0),
    .fill_data          (128'd0),
    .xbar_out_valid     (xbar_out_valid),
    .xbar_out_read      (xbar_out_read),
    .xbar_out_data      (xbar_out_data),
    .xbar_out_dest      (xbar_out_dest),
    .xbar_out_weight    (xbar_out_weight),
    .xbar_out_slot      (xbar_out_slot),
    .xbar_out_ctx       (xbar_out_ctx),
    .xbar_out_close     (xbar_out_close),
    .xbar_out_word      (xbar_out_word),
    .xbar_in_valid      (xbar_in_valid),
    .xbar_in_read       (xbar_in_read),
    .xbar_in_data       (xbar_in_data),
    .xbar_in_bank       (xbar_in_bank),
    .xbar_in_weight     (xbar_in_weight),
    .xbar_in_slot       (xbar_in_slot),
    .xbar_in_ctx        (xbar_in_ctx),
    .xbar_in_close      (xbar_in_close),
    .xbar_in_word       (xbar_in_word),
    .row_valid          (row_valid),
    .row_slot           (row_slot),
    .row_chunk          (row_chunk),
    .row_home           (row_home),
    .row_home_part      (row_home_part),
    .row_home_slot      (row_home_slot),
    .row_mode           (row_mode),
    .row_degree         (row_degree),
    .row_index          (row_index),
    .row_ctx_free       (row_ctx_free),
    .row_ctx_free_id    (row_ctx_free_id),
    .row_free_valid     (row_free_valid),
    .row_free_part      (row_free_part),
    .row_free_slot      (row_free_slot),
    .part_out_valid     (part_out_valid),
    .part_out_beat      (part_out_beat),
    .part_out_data      (part_out_data),
    .part_out_home      (part_out_home),
    .part_out_home_slot (part_out_home_slot),
    .part_out_chunk     (part_out_chunk),
    .part_out_src_slot  (part_out_src_slot),
    .part_out_credit    (part_out_credit),
    .part_in_valid      (part_in_valid),
    .part_in_beat       (part_in_beat),
    .part_in_data       (part_in_data),
    .part_in_src        (part_in_src),
    .part_in_src_slot   (part_in_src_slot),
    .part_in_home_slot  (part_in_home_slot),
    .part_in_chunk      (part_in_chunk),
    .res_valid          (res_valid),
    .res_beat           (res_beat),
    .res_data           (res_data),
    .res_row            (res_row),
    .res_credit         (res_credit),
    .bist_active        (1'b0),
    .bist_sel           (2'd0),
    .bist_we            (1'b0),
    .bist_re            (1'b0),
    .bist_addr          (8'd0),
    .bist_data          (1'b0),
    .bist_clear         (1'b0),
    .bist_fail          (bist_fail)
  );

  // VALUES
  // Small integers keep every sum and every scaling by a power of two exact.
  function automatic logic [31:0] fp32_of(int value);
    int exponent = 0;
    while ((value >> (exponent + 1)) != 0)
      exponent++;
    return {1'b0, 8'(127 + exponent), 23'((value << (23 - exponent)) & 32'h007F_FFFF)};
  endfunction

  function automatic logic [15:0] bf16_of(int value);
    logic [31:0] bits = fp32_of(value);
    return bits[31:16];
  endfunction

  // LANE WORDS
  // Each lane gets one word slot in four cycles, the crossbar's rate, and takes it for the
  // first of its banks that has a word waiting.
  typedef struct packed {
    logic        read;
    logic [63:0] data;
    logic [15:0] weight;
    logic [1:0]  slot;
    logic        ctx;
    logic        close;
    logic [1:0]  index;
  } word_t;

  localparam int LANES = agg_pkg::LANES;

  word_t lane_words [4][$];
  int    rotation = 0;

  always @(posedge clk) begin
    word_t word;
    int lane;
    lane = rotation;
    rotation = (rotation + 1) % 4;
    xbar_in_valid <= 1'b0;
    for (int bank = 0; bank < 4; bank++) begin
      if (lane < LANES && bank % LANES == lane && lane_words[bank].size() > 0) begin
        word = lane_words[bank].pop_front();
        xbar_in_valid <= 1'b1;
        xbar_in_read <= word.read;
        xbar_in_data <= word.data;
        xbar_in_bank <= 2'(bank);
        xbar_in_weight <= word.weight;
        xbar_in_slot <= word.slot;
        xbar_in_ctx <= word.ctx;
        xbar_in_close <= word.close;
        xbar_in_word <= word.index;
        lane = 4;
      end
    end
  end

  // LANE CONTEXTS
  bit context_free [4][2];

  always @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++)
      if (rst_n && row_ctx_free[bank])
        context_free[bank][row_ctx_free_id[bank]] = 1;
  end

  task automatic take_context(int bank, output bit ctx);
    while (!context_free[bank][0] && !context_free[bank][1])
      @(posedge clk);
    ctx = context_free[bank][0] ? 1'b0 : 1'b1;
    context_free[bank][ctx] = 0;
  endtask

  // CHUNKS
  // A chunk has one edge of weight 1.0 on bank edge_bank, whose features are the
  // integers first to first + 15, and a close marker on each other bank.
  task automatic send_descriptor(int slot, int chunk, bit home, int home_part, int home_slot,
                                 logic [1:0] mode, int degree, int row);
    @(posedge clk);
    row_valid <= 1'b1;
    row_slot <= 2'(slot);
    row_chunk <= 5'(chunk);
    row_home <= home;
    row_home_part <= 2'(home_part);
    row_home_slot <= 2'(home_slot);
    row_mode <= mode;
    row_degree <= 32'(degree);
    row_index <= 32'(row);
    @(posedge clk);
    row_valid <= 1'b0;
  endtask

  task automatic send_edges(int slot, int edge_bank, int first);
    for (int bank = 0; bank < 4; bank++) begin
      bit ctx;
      word_t word;
      take_context(bank, ctx);
      word = '0;
      word.slot = 2'(slot);
      word.ctx = ctx;
      word.close = 1'b1;
      if (bank != edge_bank) begin
        lane_words[bank].push_back(word);
        continue;
      end
      word.read = 1'b1;
      word.weight = BF16_ONE;
      for (int index = 0; index < 4; index++) begin
        word.index = 2'(index);
        word.close = index == 3;
        for (int k = 0; k < 4; k++)
          word.data[16 * k +: 16] = bf16_of(first + 4 * index + k);
        lane_words[bank].push_back(word);
      end
    end
  endtask

  // RESULT PORT
  // The bench keeps the partition's one result credit and returns it result_hold cycles
  // after the last beat of a row. Every row is checked against its expected features.
  int          result_credits = 1;
  int          result_hold = 4;
  longint      result_return = -1;
  int          result_beat = 0;
  logic [31:0] result_row;
  logic [31:0] result_value [16];
  longint      result_start_cycle = 0;
  longint      result_end_cycle = 0;
  int          results = 0;
  logic [31:0] expected_row [$];
  logic [31:0] expected_value [$][16];

  always @(posedge clk) begin
    res_credit <= 1'b0;
    if (rst_n && result_return >= 0 && cycle >= result_return) begin
      res_credit <= 1'b1;
      result_credits++;
      result_return = -1;
    end
    if (rst_n && res_valid) begin
      if (res_beat != 3'(result_beat))
        fail($sformatf("result beat %0d where beat %0d was due", res_beat, result_beat));
      if (res_beat == 3'd0) begin
        result_start_cycle = cycle;
        result_row = res_row;
        if (result_credits == 0)
          fail($sformatf("row %0d started without the result credit", res_row));
        else
          result_credits--;
      end else if (res_row != result_row) begin
        fail($sformatf("row number %0d changed to %0d within a row", result_row, res_row));
      end
      result_value[2 * res_beat] = res_data[31:0];
      result_value[2 * res_beat + 1] = res_data[63:32];
      result_beat = (result_beat + 1) % 8;
      if (res_beat == 3'd7) begin
        $display("row %0d sent in cycles %0d to %0d", result_row, result_start_cycle, cycle);
        result_end_cycle = cycle;
        result_return = cycle + result_hold;
        check_result();
      end
    end
  end

  function automatic void check_result();
    int found = -1;
    for (int index = 0; index < expected_row.size(); index++)
      if (expected_row[index] == result_row && found < 0)
        found = index;
    results++;
    if (found < 0) begin
      fail($sformatf("row %0d was not expected", result_row));
      return;
    end
    for (int feature = 0; feature < 16; feature++)
      if (result_value[feature] !== expected_value[found][feature])
        fail($sformatf("row %0d feature %0d: expected %h, got %h", result_row, feature,
                       expected_value[found][feature], result_value[feature]));
    expected_row.delete(found);
    expected_value.delete(found);
  endfunction

  task automatic expect_row(int row, int first, int shift);
    logic [31:0] value [16];
    for (int feature = 0; feature < 16; feature++)
      value[feature] = fp32_of(first + feature) - {1'b0, 8'(shift), 23'd0};
    expected_row.push_back(32'(row));
    expected_value.push_back(value);
  endtask

  // PARTIAL PORT
  int          partial_credits = 1;
  int          partial_hold = 4;
  longint      partial_return = -1;
  int          partial_beat = 0;
  int          partials = 0;
  logic [127:0] partial_value [4];
  logic [1:0]  partial_home;
  logic [1:0]  partial_home_slot;
  logic [4:0]  partial_chunk;
  logic [1:0]  partial_src_slot;

  always @(posedge clk) begin
    part_out_credit <= 1'b0;
    if (rst_n && partial_return >= 0 && cycle >= partial_return) begin
      part_out_credit <= 1'b1;
      partial_credits++;
      partial_return = -1;
    end
    if (rst_n && part_out_valid) begin
      if (part_out_beat != 2'(partial_beat))
        fail($sformatf("partial beat %0d where beat %0d was due", part_out_beat, partial_beat));
      if (part_out_beat == 2'd0) begin
        if (partial_credits == 0)
          fail($sformatf("partial of slot %0d started without the partial credit", part_out_src_slot));
        else
          partial_credits--;
        partial_home = part_out_home;
        partial_home_slot = part_out_home_slot;
        partial_chunk = part_out_chunk;
        partial_src_slot = part_out_src_slot;
      end
      partial_value[part_out_beat] = part_out_data;
      partial_beat = (partial_beat + 1) % 4;
      if (part_out_beat == 2'd3) begin
        $display("partial of slot %0d sent, last beat in cycle %0d", partial_src_slot, cycle);
        partial_return = cycle + partial_hold;
        partials++;
        check_partial();
      end
    end
  end

  // A partial of source slot s goes to home partition s + 1, home slot 3 - s, as chunk
  // s + 1, with the features 40 s + 1 onwards.
  function automatic void check_partial();
    int slot = int'(partial_src_slot);
    if (partial_home != 2'(slot + 1) || partial_home_slot != 2'(3 - slot) || partial_chunk != 5'(slot + 1))
      fail($sformatf("partial of slot %0d sent to partition %0d slot %0d as chunk %0d", slot,
                     partial_home, partial_home_slot, partial_chunk));
    for (int feature = 0; feature < 16; feature++)
      if (partial_value[feature / 4][32 * (feature % 4) +: 32] !== fp32_of(40 * slot + 1 + feature))
        fail($sformatf("partial of slot %0d feature %0d: expected %h, got %h", slot, feature,
                       fp32_of(40 * slot + 1 + feature), partial_value[feature / 4][32 * (feature % 4) +: 32]));
  endfunction

  // SLOT RELEASES
  int row_frees [4][4];

  always @(posedge clk)
    if (rst_n && row_free_valid)
      row_frees[row_free_part][row_free_slot]++;

  // RESET
  // Held for 20 ns, the specification's minimum, and the bench's own state restarts with it.
  task automatic reset_partition();
    @(posedge clk);
    rst_n <= 1'b0;
    #(20.0);
    @(posedge clk);
    rotation = 0;
    for (int bank = 0; bank < 4; bank++) begin
      lane_words[bank].delete();
      context_free[bank][0] = 1;
      context_free[bank][1] = 1;
    end
    result_credits = 1;
    result_return = -1;
    result_beat = 0;
    partial_credits = 1;
    partial_return = -1;
    partial_beat = 0;
    for (int part = 0; part < 4; part++)
      for (int slot = 0; slot < 4; slot++)
        row_frees[part][slot] = 0;
    rst_n <= 1'b1;
    repeat (10) @(posedge clk);
  endtask

  task automatic wait_for(string what, int limit, ref int counter, input int target);
    int waited = 0;
    while (counter < target && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (counter < target)
      fail($sformatf("%s: %0d of %0d within %0d cycles", what, counter, target, limit));
  endtask

  // CREDITS
  // Three rows finish while the write-back keeps the credit of the first for 300 cycles,
  // then two chunk partials while the home keeps its credit as long.
  task automatic test_credits();
    longint returned;
    reset_partition();

    result_hold = 300;
    send_descriptor(0, 0, 1, 0, 0, MODE_SUM, 1, 100);
    send_descriptor(1, 0, 1, 0, 1, MODE_MAX, 1, 101);
    send_descriptor(2, 0, 1, 0, 2, MODE_SUM, 1, 102);
    expect_row(100, 1, 0);
    expect_row(101, 21, 0);
    expect_row(102, 41, 0);
    send_edges(0, 0, 1);
    send_edges(1, 1, 21);
    send_edges(2, 2, 41);
    wait_for("rows sent", 3000, results, 1);
    returned = result_end_cycle + result_hold;
    wait_for("rows sent", 3000, results, 2);
    if (result_start_cycle <= returned)
      fail("the second row started before its credit was returned");
    else if (result_start_cycle > returned + 20)
      fail($sformatf("the second row started %0d cycles after its credit", result_start_cycle - returned));
    wait_for("rows sent", 3000, results, 3);
    if (expected_row.size() != 0)
      fail($sformatf("%0d rows never sent", expected_row.size()));
    for (int slot = 0; slot < 3; slot++)
      if (row_frees[0][slot] != 1)
        fail($sformatf("home slot %0d released %0d times", slot, row_frees[0][slot]));

    partial_hold = 300;
    send_descriptor(0, 1, 0, 1, 3, MODE_SUM, 100, 200);
    send_descriptor(1, 2, 0, 2, 2, MODE_SUM, 150, 201);
    send_edges(0, 3, 1);
    send_edges(1, 0, 41);
    wait_for("partials sent", 3000, partials, 2);
    repeat (50) @(posedge clk);
    if (results != 3)
      fail($sformatf("%0d rows sent for 3", results));
  endtask

  // MEAN SCALING
  // One split row of degree 128 homed here, in sum and then in mean mode, each from a
  // reset so that the two runs see the same cycles. Chunk 0 has one edge, chunk 1 comes
  // as a partial on part_in once chunk 0 is stored.
  task automatic merge_row(logic [1:0] mode, output longint latency);
    longint last_beat;
    int shift = (mode == MODE_MEAN) ? 7 : 0;
    reset_partition();
    result_hold = 4;
    send_descriptor(1, 0, 1, 0, 1, mode, 128, 300);
    send_edges(1, 2, 1);
    repeat (300) @(posedge clk);
    begin
      logic [31:0] value [16];
      for (int feature = 0; feature < 16; feature++)
        value[feature] = fp32_of(2 * (feature + 1) + 100) - {1'b0, 8'(shift), 23'd0};
      expected_row.push_back(32'd300);
      expected_value.push_back(value);
    end
    for (int beat = 0; beat < 4; beat++) begin
      @(posedge clk);
      part_in_valid <= 1'b1;
      part_in_beat <= 2'(beat);
      part_in_src <= 2'd2;
      part_in_src_slot <= 2'd3;
      part_in_home_slot <= 2'd1;
      part_in_chunk <= 5'd1;
      for (int k = 0; k < 4; k++)
        part_in_data[32 * k +: 32] <= fp32_of(4 * beat + k + 101);
    end
    @(posedge clk);
    part_in_valid <= 1'b0;
    last_beat = cycle;
    wait_for("merged row sent", 2000, results, results + 1);
    latency = result_start_cycle - last_beat;
    repeat (20) @(posedge clk);
    if (row_frees[2][3] != 1 || row_frees[0][1] != 1)
      fail($sformatf("merge released the early partial %0d times and the home slot %0d times",
                     row_frees[2][3], row_frees[0][1]));
  endtask

  task automatic test_mean();
    longint sum_latency;
    longint mean_latency;
    merge_row(MODE_SUM, sum_latency);
    merge_row(MODE_MEAN, mean_latency);
    $display("split row result %0d cycles after its last partial in sum, %0d in mean",
             sum_latency, mean_latency);
    if (mean_latency - sum_latency != MEAN_SCALE_CYCLES)
      fail($sformatf("mean scaling took %0d cycles, expected %0d", mean_latency - sum_latency,
                     MEAN_SCALE_CYCLES));
    if (expected_row.size() != 0)
      fail($sformatf("%0d rows never sent", expected_row.size()));
  endtask

  // WATCHDOG
  initial begin
    #(100000.0);
    $display("watchdog: test %s did not finish", test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("test %s, clk_core %0.3f ns", test_name, period_ns);
    case (test_name)
      "credits": test_credits();
      "mean": test_mean();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (errors == 0) begin
      $display("test %s finished at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
