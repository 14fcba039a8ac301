// Row close of one partition: combines bank partials, merges split rows and sends results.
module agg_row_close (
  input  logic             clk,
  input  logic             rst_n,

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

  // slot release
  output logic             row_free_valid,
  output logic [1:0]       row_free_part,
  output logic [1:0]       row_free_slot
);

  typedef enum logic [2:0] {
    IDLE,
    GATHER,
    STORE,
    SEND,
    SCALE,
    RESULT,
    SETTLE
  } state_t;

  state_t state;

  // BANK PARTIALS PRESENT
  logic [15:0]     bank_present;     // slot, bank
  logic [3:0]      combine_ready;

  // EARLY PARTIALS
  // One entry per source (partition, slot), because a source slot stays busy until merged.
  logic [15:0]      early_valid;
  logic [15:0][1:0] early_home_slot;
  logic [15:0][4:0] early_chunk;

  // SPLIT ROWS HOMED HERE
  logic [3:0]       split_active;
  logic [3:0][4:0]  next_chunk;
  logic [3:0][25:0] remaining;
  logic [3:0]       merge_ready;
  logic [3:0][3:0]  merge_entry;

  // JOB
  logic             job_merge;
  logic [1:0]       job_slot;
  logic [3:0]       job_entry;
  logic             job_final;
  logic             job_store;
  logic             job_max;
  logic             job_mean;
  logic [4:0]       read_count;
  logic [4:0]       data_count;
  logic [4:0]       result_count;
  logic [4:0]       step;
  logic [4:0]       job_words;

  assign job_words = job_merge ? 5'd8 : 5'd16;

  // ACCUMULATED ROW
  logic [15:0][31:0] acc;
  logic [3:0][127:0] acc_word;
  logic [511:0]      acc_flat;

  assign acc_word = acc;
  assign acc_flat = acc;

  // FP UNITS
  logic             add_issue;
  logic [127:0]     add_operand;
  logic [3:0]       add_out_valid;
  logic [3:0][31:0] add_result;
  logic             add_done;

  logic             mul_issue;
  logic [31:0]      mul_operand;
  logic             mul_done;
  logic [31:0]      mul_result;

  logic             recip_start;
  logic             recip_busy;
  logic             recip_done;
  logic [31:0]      recip_result;
  logic             recip_ready;
  logic [31:0]      recip_value;

  logic [1:0]       credits;

  // READINESS
  logic [3:0]      merge_found;
  logic [3:0][3:0] merge_found_entry;

  always_comb begin
    for (int h = 0; h < 4; h++) begin
      merge_found[h] = 1'b0;
      merge_found_entry[h] = '0;
      for (int e = 0; e < 16; e++) begin
        if (early_valid[e] && early_home_slot[e] == 2'(h) && early_chunk[e] == next_chunk[h]) begin
          merge_found[h] = 1'b1;
          merge_found_entry[h] = merge_found_entry[h] | 4'(e);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      combine_ready <= '0;
      merge_ready <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        combine_ready[s] <= &bank_present[4*s +: 4];
      end
      merge_ready <= split_active & merge_found;
    end
  end

  always_ff @(posedge clk) begin
    merge_entry <= merge_found_entry;
  end

  // JOB CHOICE
  logic       pick_merge;
  logic       pick_combine;
  logic [1:0] pick_slot;

  always_comb begin
    pick_merge = |merge_ready;
    pick_combine = ~pick_merge & (|combine_ready);
    pick_slot = '0;
    for (int s = 3; s >= 0; s--) begin
      if (pick_merge ? merge_ready[s] : combine_ready[s]) begin
        pick_slot = 2'(s);
      end
    end
  end

  // JOB ATTRIBUTES
  logic        job_final_next;
  logic        job_store_next;
  logic [3:0]  slot_single;
  logic [3:0]  slot_last_merge;
  logic [31:0] job_degree;
  logic [25:0] chunks_after_home;
  logic [25:0] job_remaining;
  logic [25:0] job_remaining_less;

  // Counts are settled in free-running registers, well before a job or its store needs them.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      slot_single[s] <= slot_degree[s] <= 32'd64;
      slot_last_merge[s] <= remaining[s] == 26'd1;
    end
    job_degree <= slot_degree[job_slot];
    chunks_after_home <= 26'((job_degree - 32'd1) >> 6);
    job_remaining_less <= job_remaining - 26'd1;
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
      job_entry <= merge_entry[pick_slot];
      job_remaining <= remaining[pick_slot];
      job_final <= job_final_next;
      job_store <= job_store_next;
      job_max <= slot_mode[pick_slot] == agg_pkg::MODE_MAX;
      job_mean <= slot_mode[pick_slot] == agg_pkg::MODE_MEAN;
    end
  end

  // BUFFER REQUESTS
  always_comb begin
    close_req = 1'b0;
    close_write = 1'b0;
    close_addr = {2'b00, job_slot, read_count[3:0]};
    close_wdata = acc_word[step[1:0]];
    if (state == GATHER) begin
      close_req = read_count != job_words;
      if (job_merge) begin
        close_addr = read_count[2] ? {2'b10, job_entry, read_count[1:0]} : {4'b0100, job_slot, read_count[1:0]};
      end
    end else if (state == STORE) begin
      close_req = 1'b1;
      close_write = 1'b1;
      close_addr = {4'b0100, job_slot, step[1:0]};
    end
  end

  // COMBINE AND MERGE ADDERS
  // Operand words of one feature group arrive at least four cycles apart, so a sum still
  // leaving the adder is forwarded rather than waited for.
  logic       load_word;
  logic       forward;

  assign load_word = (state == GATHER) & close_rvalid & (data_count[4:2] == 3'd0);
  assign add_issue = (state == GATHER) & close_rvalid & (data_count[4:2] != 3'd0);
  assign add_done = add_out_valid[0];
  assign forward = add_done & (result_count[1:0] == data_count[1:0]);
  assign add_operand = forward ? add_result : acc_word[data_count[1:0]];

  for (genvar k = 0; k < 4; k++) begin : g_add
    agg_fp32_addmax u_addmax (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (add_issue),
      .op_max    (job_max),
      .a         (add_operand[32*k +: 32]),
      .b         (close_rdata[32*k +: 32]),
      .out_valid (add_out_valid[k]),
      .result    (add_result[k])
    );
  end

  // MEAN SCALING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul_issue <= 1'b0;
    end else begin
      mul_issue <= (state == SCALE) & recip_ready & ~step[4];
    end
  end

  always_ff @(posedge clk) begin
    mul_operand <= acc[step[3:0]];
  end

  agg_fp32_mul u_mul (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (mul_issue),
    .a         (mul_operand),
    .b         (recip_value),
    .out_valid (mul_done),
    .result    (mul_result)
  );

  agg_fp32_recip u_recip (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (recip_start),
    .degree (slot_degree[job_slot]),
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

  always_ff @(posedge clk) begin
    if (recip_done) begin
      recip_value <= recip_result;
    end
  end

  // ACCUMULATED ROW WRITES
  always_ff @(posedge clk) begin
    for (int f = 0; f < 16; f++) begin
      if (load_word && data_count[1:0] == 2'(f / 4)) begin
        acc[f] <= close_rdata[32*(f % 4) +: 32];
      end else if (add_done && result_count[1:0] == 2'(f / 4)) begin
        acc[f] <= add_result[f % 4];
      end else if (mul_done && result_count[3:0] == 4'(f)) begin
        acc[f] <= mul_result;
      end
    end
  end

  // SEQUENCER
  logic send_take;

  assign send_take = (state == SEND) & ((step[1:0] != 2'd0) | (credits != 2'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      recip_start <= 1'b0;
      read_count <= '0;
      data_count <= '0;
      result_count <= '0;
      step <= '0;
      bank_present <= '0;
      early_valid <= '0;
      split_active <= '0;
      credits <= 2'd2;
      part_out_valid <= 1'b0;
      res_valid <= 1'b0;
      row_free_valid <= 1'b0;
    end else begin
      recip_start <= 1'b0;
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

      // part_out credits
      credits <= credits + 2'(part_out_credit) - 2'(send_take & (step[1:0] == 2'd0));

      case (state)
        IDLE: begin
          read_count <= '0;
          data_count <= '0;
          result_count <= '0;
          step <= '0;
          if (pick_merge | pick_combine) begin
            state <= GATHER;
            if (pick_combine) begin
              bank_present[4*pick_slot +: 4] <= '0;
            end
            recip_start <= job_final_next & (slot_mode[pick_slot] == agg_pkg::MODE_MEAN);
          end
        end

        GATHER: begin
          read_count <= read_count + 5'(close_grant);
          data_count <= data_count + 5'(close_rvalid);
          result_count <= result_count + 5'(add_done);

          // the early partial is read out, so its source slot can be reused
          if (job_merge && close_rvalid && data_count == 5'd7) begin
            early_valid[job_entry] <= 1'b0;
            row_free_valid <= 1'b1;
            row_free_part <= job_entry[3:2];
            row_free_slot <= job_entry[1:0];
          end

          if (data_count == job_words && result_count == job_words - 5'd4) begin
            result_count <= '0;
            step <= '0;
            if (job_store) begin
              state <= STORE;
            end else if (!job_final) begin
              state <= SEND;
            end else if (job_mean) begin
              state <= SCALE;
            end else begin
              state <= RESULT;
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
            part_out_beat <= step[1:0];
            part_out_data <= acc_word[step[1:0]];
            part_out_home <= slot_home_part[job_slot];
            part_out_home_slot <= slot_home_slot[job_slot];
            part_out_chunk <= slot_chunk[job_slot];
            part_out_src_slot <= job_slot;
            if (step[1:0] == 2'd3) begin
              state <= SETTLE;
            end
          end
        end

        SCALE: begin
          if (recip_ready && !step[4]) begin
            step <= step + 5'd1;
          end
          result_count <= result_count + 5'(mul_done);
          if (result_count == 5'd16) begin
            step <= '0;
            state <= RESULT;
          end
        end

        RESULT: begin
          step <= step + 5'd1;
          res_valid <= 1'b1;
          res_beat <= step[2:0];
          res_data <= acc_flat[64*step[2:0] +: 64];
          res_row <= slot_row[job_slot];
          if (step[2:0] == 3'd7) begin
            state <= SETTLE;
            row_free_valid <= 1'b1;
            row_free_part <= slot_home_part[job_slot];
            row_free_slot <= job_slot;
            if (job_merge) begin
              split_active[job_slot] <= 1'b0;
            end
          end
        end

        // The running sum is stored, so the row advances to its next chunk. Readiness seen in
        // the following idle cycle is one cycle old, which can only hide this row's next merge.
        default: begin
          state <= IDLE;
          if (job_store) begin
            split_active[job_slot] <= 1'b1;
            if (job_merge) begin
              next_chunk[job_slot] <= next_chunk[job_slot] + 5'd1;
              remaining[job_slot] <= job_remaining_less;
            end else begin
              next_chunk[job_slot] <= 5'd1;
              remaining[job_slot] <= chunks_after_home;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_beat == 2'd3) begin
      early_home_slot[{in_src, in_src_slot}] <= in_home_slot;
      early_chunk[{in_src, in_src_slot}] <= in_chunk;
    end
  end

endmodule
