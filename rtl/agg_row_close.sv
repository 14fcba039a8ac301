// Row close of one partition: combines bank partials, merges split rows and sends results.
module agg_row_close (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  // chunk descriptors by slot
  input  logic [3:0][1:0]  slot_mode,
  input  logic [3:0][4:0]  slot_chunk,
  input  logic [3:0]       slot_home,
  input  logic [3:0][1:0]  slot_home_part,
  input  logic [3:0][1:0]  slot_home_slot,
  input  logic [3:0][31:0] slot_degree,
  input  logic [3:0][31:0] slot_row,

  // bank partial taken by the buffer
  input  logic             partial_done,
  input  logic [1:0]       partial_done_slot,
  input  logic [1:0]       partial_done_bank,

  // chunk partial arriving from the part_in port register
  input  logic             in_valid,
  input  logic [1:0]       in_beat,
  input  logic [1:0]       in_src,
  input  logic [1:0]       in_src_slot,
  input  logic [1:0]       in_home_slot,
  input  logic [4:0]       in_chunk,

  // partial-row buffer port
  output logic             close_req,
  output logic             close_write,
  output logic [7:0]       close_addr,
  output logic [127:0]     close_wdata,
  input  logic             close_grant,
  input  logic             close_rvalid,
  input  logic [127:0]     close_rdata,

  // chunk partial to the home partition
  input  logic             part_out_credit,
  output logic             part_out_valid,
  output logic [1:0]       part_out_beat,
  output logic [127:0]     part_out_data,
  output logic [1:0]       part_out_home,
  output logic [1:0]       part_out_home_slot,
  output logic [4:0]       part_out_chunk,
  output logic [1:0]       part_out_src_slot,

  // finished row
  output logic             res_valid,
  output logic [2:0]       res_beat,
  output logic [63:0]      res_data,
  output logic [31:0]      res_row,
  input  logic             res_credit,

  // slot release
  output logic             row_free_valid,
  output logic [1:0]       row_free_part,
  output logic [1:0]       row_free_slot
);

  // Assertions judge nothing until the reset has acted: from a random start
  // rst_n can read high for the cycles before the reset pipeline clears.
  logic checking = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  typedef enum logic [2:0] {
    IDLE,
    GATHER,
    STORE,
    SEND,
    SCALE,
    SETTLE
  } state_t;

  state_t     state;
  logic [4:0] step;

  // BANK PARTIALS PRESENT
  logic [15:0] bank_present;     // slot, bank
  logic [3:0]  combine_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      combine_ready <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        combine_ready[s] <= &bank_present[4*s +: 4];
      end
    end
  end

  // EARLY PARTIALS
  // One entry per source (partition, slot), because a source slot stays busy until merged.
  logic [15:0]      early_valid;
  logic [15:0][1:0] early_home_slot;
  logic [15:0][4:0] early_chunk;

  for (genvar e = 0; e < 16; e++) begin : g_early
    logic early_clock;

    agg_clock_gate u_early_gate (
      .clk     (clk),
      .en      ((in_valid & (in_beat == 2'd3) & ({in_src, in_src_slot} == 4'(e))) | ~rst_n),
      .test_en (test_en),
      .gclk    (early_clock)
    );

    logic [1:0] home_slot;
    logic [4:0] chunk;

    always_ff @(posedge early_clock) begin
      home_slot <= in_home_slot;
      chunk <= in_chunk;
    end

    assign early_home_slot[e] = home_slot;
    assign early_chunk[e] = chunk;
  end

  // SPLIT ROWS HOMED HERE
  logic [3:0]       split_active;
  logic [3:0][4:0]  next_chunk;
  logic [3:0][25:0] remaining;

  // MERGE SEARCH
  // One early entry is checked a cycle. The search holds on a hit, and a hit is taken only
  // in the idle cycle after it was seen, when no job can have changed what it compared.
  logic [3:0] scan;
  logic [1:0] scan_slot;
  logic       scan_hit;
  logic       merge_hit;
  logic [3:0] merge_entry;
  logic [1:0] merge_slot;

  assign scan_slot = early_home_slot[scan];
  assign scan_hit = early_valid[scan] & split_active[scan_slot] & (early_chunk[scan] == next_chunk[scan_slot]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan <= '0;
      merge_hit <= 1'b0;
    end else begin
      scan <= scan + 4'(~scan_hit);
      merge_hit <= scan_hit & (state == IDLE) & ~merge_hit;
    end
  end

  always_ff @(posedge clk) begin
    merge_entry <= scan;
    merge_slot <= scan_slot;
  end

  // JOB CHOICE
  logic       pick_merge;
  logic       pick_combine;
  logic [1:0] pick_slot;

  always_comb begin
    pick_merge = merge_hit;
    pick_combine = ~merge_hit & ~scan_hit & (|combine_ready);
    pick_slot = merge_slot;
    if (!merge_hit) begin
      for (int s = 3; s >= 0; s--) begin
        if (combine_ready[s]) begin
          pick_slot = 2'(s);
        end
      end
    end
  end

  // JOB ATTRIBUTES
  logic        job_merge;
  logic [1:0]  job_slot;
  logic [3:0]  job_entry;
  logic        job_final;
  logic        job_store;
  logic        job_max;
  logic        job_mean;
  logic        job_final_next;
  logic        job_store_next;
  logic [3:0]  slot_single;
  logic [3:0]  slot_last_merge;
  logic [31:0] job_degree;
  logic [25:0] job_remaining;

  // Counts are settled in free-running registers, well before a job or its store needs them.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      slot_single[s] <= slot_degree[s] <= 32'd64;
      slot_last_merge[s] <= remaining[s] == 26'd1;
    end
    job_degree <= slot_degree[job_slot];
  end

  always_comb begin
    if (pick_merge) begin
      job_final_next = slot_last_merge[pick_slot];
      job_store_next = ~job_final_next;
    end else begin
      job_final_next = slot_home[pick_slot] & slot_single[pick_slot];
      job_store_next = slot_home[pick_slot] & ~slot_single[pick_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      job_merge <= pick_merge;
      job_slot <= pick_slot;
      job_remaining <= remaining[pick_slot];
      job_entry <= merge_entry;
      job_final <= job_final_next;
      job_store <= job_store_next;
      job_max <= slot_mode[pick_slot] == agg_pkg::MODE_MAX;
      job_mean <= slot_mode[pick_slot] == agg_pkg::MODE_MEAN;
    end
  end

  // SPLIT ROW COUNTS
  logic [4:0]       next_chunk_new;
  logic [25:0]      remaining_new;
  logic             split_write;

  // written when a home chunk or a merge stores its running result
  assign split_write = (state == SETTLE) & job_store;
  assign next_chunk_new = job_merge ? next_chunk[job_slot] + 5'd1 : 5'd1;

  always_ff @(posedge clk) begin
    remaining_new <= job_merge ? job_remaining - 26'd1 : 26'((job_degree - 32'd1) >> 6);
  end

  for (genvar h = 0; h < 4; h++) begin : g_split
    logic split_clock;

    agg_clock_gate u_split_gate (
      .clk     (clk),
      .en      ((split_write & (job_slot == 2'(h))) | ~rst_n),
      .test_en (test_en),
      .gclk    (split_clock)
    );

    logic [4:0]  chunk;
    logic [25:0] count;

    always_ff @(posedge split_clock) begin
      chunk <= next_chunk_new;
      count <= remaining_new;
    end

    assign next_chunk[h] = chunk;
    assign remaining[h] = count;
  end

  // OPERAND READS
  // A combine reads b0 and b1 of each feature group, then b2 of every group, then b3. A merge
  // reads the running result and the partial of each group. The first word of a pair goes to
  // the held register in the cycle that it lands, and any other word feeds the adder for four
  // cycles, so the next read is granted no earlier than four cycles after it.
  logic [4:0] read_count;
  logic [4:0] land_count;
  logic [4:0] job_reads;
  logic [1:0] read_gap;
  logic       read_held;
  logic [1:0] read_bank;
  logic [1:0] read_group;

  assign job_reads = job_merge ? 5'd8 : 5'd16;
  assign read_held = ~read_count[3] & ~read_count[0];
  assign read_bank = read_count[3] ? {1'b1, read_count[2]} : {1'b0, read_count[0]};
  assign read_group = read_count[3] ? read_count[1:0] : read_count[2:1];

  always_comb begin
    close_req = 1'b0;
    close_write = 1'b0;
    close_addr = {2'b00, job_slot, read_bank, read_group};
    if (state == GATHER) begin
      close_req = (read_count != job_reads) & (read_gap == 2'd0);
      if (job_merge) begin
        close_addr = read_count[0] ? {2'b10, job_entry, read_group} : {4'b0100, job_slot, read_group};
      end
    end else if (state == STORE) begin
      close_req = 1'b1;
      close_write = 1'b1;
      close_addr = {4'b0100, job_slot, step[1:0]};
    end
  end

  // HELD OPERAND WORD
  logic         land_held;
  logic         held_clock;
  logic [127:0] held;

  assign land_held = ~land_count[3] & ~land_count[0];

  agg_clock_gate u_held_gate (
    .clk     (clk),
    .en      ((close_rvalid & land_held) | ~rst_n),
    .test_en (test_en),
    .gclk    (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held <= close_rdata;
  end

  // ADDER ISSUE
  // The read data stays in the buffer's capture flop until the next read lands. The group and
  // part counters are set the cycle before a word lands, so the row select comes from flops.
  logic       issue;
  logic [1:0] issue_left;
  logic [1:0] issue_part;
  logic [1:0] issue_group;
  logic       issue_first;
  logic       land_issue;
  logic       read_sent;
  logic       read_access;
  logic [3:0] land_next;

  assign land_issue = close_rvalid & ~land_held;
  assign issue = land_issue | (issue_left != 2'd0);
  assign land_next = land_count[3:0] + 4'(close_rvalid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_left <= '0;
      read_sent <= 1'b0;
      read_access <= 1'b0;
    end else begin
      read_sent <= close_grant & ~close_write;
      read_access <= read_sent;
      if (land_issue) begin
        issue_left <= 2'd3;
      end else if (issue_left != 2'd0) begin
        issue_left <= issue_left - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_access) begin
      issue_part <= '0;
      issue_group <= land_next[3] ? land_next[1:0] : land_next[2:1];
      issue_first <= ~land_next[3];
    end else begin
      issue_part <= issue_part + 2'd1;
    end
  end

  // ROW REGISTER
  // Sixteen FP32 words, written one feature at a time from the adder or the multiplier.
  logic [15:0][31:0] row;
  logic [3:0][127:0] row_word;
  logic [5:0]        result_count;
  logic              add_done;
  logic [31:0]       add_result;
  logic              mul_done;
  logic [31:0]       mul_result;
  logic [31:0]       row_write_data;
  logic [4:0]        scale_count;
  logic              stream;

  assign row_word = row;
  assign row_write_data = mul_done ? mul_result : add_result;

  for (genvar f = 0; f < 16; f++) begin : g_row
    logic row_clock;

    agg_clock_gate u_row_gate (
      .clk     (clk),
      .en      ((add_done & ~stream & (result_count[3:0] == 4'(f))) | (mul_done & (scale_count[3:0] == 4'(f))) | ~rst_n),
      .test_en (test_en),
      .gclk    (row_clock)
    );

    logic [31:0] value;

    always_ff @(posedge row_clock) begin
      value <= row_write_data;
    end

    assign row[f] = value;
  end

  // RESULT SENDER
  // A finished row leaves in eight beats while the next job starts. That job reads the row
  // only after its first step and writes it no earlier than eleven cycles after this starts.
  // A row is sent only holding the one result credit, so a finished row waits in GATHER or
  // SCALE, keeping the row register, until the write-back has taken the row before it.
  logic       result_ready;
  logic       result_credit;
  logic       result_start;
  logic       result_sending;
  logic [2:0] result_step;
  logic [1:0] result_slot;
  logic       result_merge;

  // ROW WORD SELECT
  // One word mux serves the adder and multiplier operands and every output.
  logic [1:0]   beat_select;
  logic [127:0] row_beat;

  always_comb begin
    if (result_sending) begin
      beat_select = result_step[2:1];
    end else begin
      case (state)
        GATHER: beat_select = issue_group;
        SCALE: beat_select = step[3:2];
        default: beat_select = step[1:0];
      endcase
    end
  end

  assign row_beat = row_word[beat_select];

  // OPERAND REGISTERS
  // A combine step reads feature f fifteen or more issues after the step before issued it,
  // so the adder's result is always in the row by then and is never forwarded.
  logic        operand_valid;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [1:0]  row_part;
  logic [31:0] row_feature;

  assign row_part = (state == SCALE) ? step[1:0] : issue_part;
  assign row_feature = row_beat[32*row_part +: 32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= (state == GATHER) & issue;
    end
  end

  always_ff @(posedge clk) begin
    operand_a <= ((state == GATHER) & issue_first) ? held[32*issue_part +: 32] : row_feature;
    operand_b <= close_rdata[32*issue_part +: 32];
  end

  // ADDER
  agg_fp32_addmax u_addmax (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (operand_valid),
    .op_max    (job_max),
    .a         (operand_a),
    .b         (operand_b),
    .out_valid (add_done),
    .result    (add_result)
  );

  // MEAN SCALING
  logic recip_pick;
  logic recip_start;
  logic recip_busy;
  logic recip_done;
  logic recip_ready;
  logic [31:0] recip_result;
  logic mul_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul_issue <= 1'b0;
    end else begin
      mul_issue <= (state == SCALE) & recip_ready & ~step[4];
    end
  end

  // A mean row's last combine step streams into the multiplier when the reciprocal is ready
  // by then. The choice is made as the step before it ends, and holds for the whole step.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream <= 1'b0;
    end else if (state == IDLE) begin
      stream <= 1'b0;
    end else if ((state == GATHER) && add_done && (result_count == 6'd31) && job_mean && job_final && !job_merge) begin
      stream <= recip_ready;
    end
  end

  // The reciprocal holds its result until the next start, which only the next job can give.
  agg_fp32_mul u_mul (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (mul_issue | (add_done & stream)),
    .a         (stream ? add_result : operand_a),
    .b         (recip_result),
    .out_valid (mul_done),
    .result    (mul_result)
  );

  agg_fp32_recip u_recip (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (recip_start),
    .degree (job_degree),
    .busy   (recip_busy),
    .done   (recip_done),
    .result (recip_result)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recip_ready <= 1'b0;
    end else if (state == IDLE) begin
      recip_ready <= 1'b0;
    end else if (recip_done) begin
      recip_ready <= 1'b1;
    end
  end

  // OUTPUT REGISTERS
  assign close_wdata = row_beat;

  always_ff @(posedge clk) begin
    part_out_beat <= step[1:0];
    part_out_data <= row_beat;
    part_out_home <= slot_home_part[job_slot];
    part_out_home_slot <= slot_home_slot[job_slot];
    part_out_chunk <= slot_chunk[job_slot];
    part_out_src_slot <= job_slot;
    res_beat <= result_step;
    res_data <= result_step[0] ? row_beat[127:64] : row_beat[63:0];
    res_row <= slot_row[result_slot];
  end

  // SEQUENCER
  logic       part_credit;
  logic       send_take;
  logic [5:0] job_results;
  logic       gather_done;

  assign send_take = (state == SEND) & ((step[1:0] != 2'd0) | part_credit);
  assign job_results = job_merge ? 6'd16 : 6'd48;

  assign gather_done = (result_count == job_results) & (~stream | (scale_count == 5'd16));

  always_comb begin
    result_ready = 1'b0;
    if (state == GATHER) begin
      result_ready = gather_done & ~job_store & job_final & (~job_mean | stream);
    end else if (state == SCALE) begin
      result_ready = scale_count == 5'd16;
    end
  end

  assign result_start = result_ready & result_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      recip_pick <= 1'b0;
      recip_start <= 1'b0;
      read_count <= '0;
      land_count <= '0;
      read_gap <= '0;
      result_count <= '0;
      scale_count <= '0;
      step <= '0;
      bank_present <= '0;
      early_valid <= '0;
      split_active <= '0;
      part_credit <= 1'b1;
      result_credit <= 1'b1;
      part_out_valid <= 1'b0;
      res_valid <= 1'b0;
      row_free_valid <= 1'b0;
      result_sending <= 1'b0;
    end else begin
      recip_pick <= 1'b0;
      recip_start <= recip_pick;
      part_out_valid <= 1'b0;
      res_valid <= 1'b0;
      row_free_valid <= 1'b0;

      // bank partials and early partials arriving
      if (partial_done) begin
        bank_present[{partial_done_slot, partial_done_bank}] <= 1'b1;
      end
      if (in_valid && in_beat == 2'd3) begin
        early_valid[{in_src, in_src_slot}] <= 1'b1;
      end

      // part_out and result credits
      part_credit <= (part_credit & ~(send_take & (step[1:0] == 2'd0))) | part_out_credit;
      result_credit <= (result_credit & ~result_start) | res_credit;

      result_count <= result_count + 6'(add_done);
      scale_count <= scale_count + 5'(mul_done);

      // result sender
      if (result_start) begin
        result_sending <= 1'b1;
        result_step <= '0;
        result_slot <= job_slot;
        result_merge <= job_merge;
      end else if (result_sending) begin
        result_step <= result_step + 3'd1;
        res_valid <= 1'b1;
        if (result_step == 3'd7) begin
          result_sending <= 1'b0;
          row_free_valid <= 1'b1;
          row_free_part <= slot_home_part[result_slot];
          row_free_slot <= result_slot;
          if (result_merge) begin
            split_active[result_slot] <= 1'b0;
          end
        end
      end

      case (state)
        IDLE: begin
          read_count <= '0;
          land_count <= '0;
          read_gap <= '0;
          result_count <= '0;
          scale_count <= '0;
          step <= '0;
          if (pick_merge | pick_combine) begin
            state <= GATHER;
            if (pick_combine) begin
              // Cleared a bit at a time, because Verilator misreads the select at a
              // negative offset that Yosys writes for a part-select store.
              for (int b = 0; b < 4; b++) begin
                bank_present[{pick_slot, 2'(b)}] <= 1'b0;
              end
            end
            recip_pick <= job_final_next & (slot_mode[pick_slot] == agg_pkg::MODE_MEAN);
          end
        end

        GATHER: begin
          if (close_grant) begin
            read_count <= read_count + 5'd1;
            read_gap <= read_held ? 2'd0 : 2'd3;
          end else if (read_gap != 2'd0) begin
            read_gap <= read_gap - 2'd1;
          end
          land_count <= land_count + 5'(close_rvalid);

          // the early partial is read out, so its source slot can be reused
          if (job_merge && close_rvalid && land_count == 5'd7) begin
            early_valid[job_entry] <= 1'b0;
            row_free_valid <= 1'b1;
            row_free_part <= job_entry[3:2];
            row_free_slot <= job_entry[1:0];
          end

          if (gather_done && !(result_ready && !result_credit)) begin
            result_count <= '0;
            step <= '0;
            if (job_store) begin
              state <= STORE;
            end else if (!job_final) begin
              state <= SEND;
            end else if (job_mean && !stream) begin
              state <= SCALE;
            end else begin
              state <= SETTLE;
            end
          end
        end

        STORE: begin
          if (close_grant) begin
            step <= step + 5'd1;
            if (step[1:0] == 2'd3) begin
              state <= SETTLE;
            end
          end
        end

        SEND: begin
          if (send_take) begin
            step <= step + 5'd1;
            part_out_valid <= 1'b1;
            if (step[1:0] == 2'd3) begin
              state <= SETTLE;
            end
          end
        end

        SCALE: begin
          if (recip_ready && !step[4]) begin
            step <= step + 5'd1;
          end
          if (result_start) begin
            step <= '0;
            state <= SETTLE;
          end
        end

        // the running result is stored, so the row advances to its next chunk
        default: begin
          state <= IDLE;
          if (job_store) begin
            split_active[job_slot] <= 1'b1;
          end
        end
      endcase
    end
  end

  // OVERLAP CHECKS
  always @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(res_credit && result_credit));
      assert (!(part_out_credit && part_credit));
    end
    if (rst_n && checking && result_sending) begin
      assert (!result_start);
      assert (state == IDLE || state == SETTLE || (state == GATHER && !(issue && !issue_first)));
      assert (!(add_done & ~stream) || (result_count[3:2] < result_step[2:1]));
      assert (!mul_done || (scale_count[3:2] < result_step[2:1]));
      assert (!(state == GATHER && job_merge && close_rvalid && land_count == 5'd7));
    end
  end

endmodule
