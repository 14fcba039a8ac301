// Partition of the aggregation engine: one cache bank, its lanes, partial rows and row close.
module agg_part #(
  parameter int LANES = agg_pkg::LANES
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // cache bank command
  input  logic         cmd_valid,
  input  logic         cmd_read,
  input  logic [6:0]   cmd_index,
  input  logic [1:0]   cmd_word,
  input  logic [1:0]   cmd_dest,
  input  logic [15:0]  cmd_weight,
  input  logic [1:0]   cmd_slot,
  input  logic         cmd_ctx,
  input  logic         cmd_close,

  // line fill
  input  logic         fill_valid,
  input  logic [6:0]   fill_index,
  input  logic         fill_half,
  input  logic [127:0] fill_data,

  // word to the crossbar
  output logic         xbar_out_valid,
  output logic         xbar_out_read,
  output logic [63:0]  xbar_out_data,
  output logic [1:0]   xbar_out_dest,
  output logic [15:0]  xbar_out_weight,
  output logic [1:0]   xbar_out_slot,
  output logic         xbar_out_ctx,
  output logic         xbar_out_close,
  output logic [1:0]   xbar_out_word,

  // word from the crossbar
  input  logic         xbar_in_valid,
  input  logic         xbar_in_read,
  input  logic [63:0]  xbar_in_data,
  input  logic [1:0]   xbar_in_bank,
  input  logic [15:0]  xbar_in_weight,
  input  logic [1:0]   xbar_in_slot,
  input  logic         xbar_in_ctx,
  input  logic         xbar_in_close,
  input  logic [1:0]   xbar_in_word,

  // chunk descriptor
  input  logic         row_valid,
  input  logic [1:0]   row_slot,
  input  logic [4:0]   row_chunk,
  input  logic         row_home,
  input  logic [1:0]   row_home_part,
  input  logic [1:0]   row_home_slot,
  input  logic [1:0]   row_mode,
  input  logic [31:0]  row_degree,
  input  logic [31:0]  row_index,

  // context and slot release
  output logic [3:0]   row_ctx_free,
  output logic [3:0]   row_ctx_free_id,
  output logic         row_free_valid,
  output logic [1:0]   row_free_part,
  output logic [1:0]   row_free_slot,

  // chunk partial to the home partition
  output logic         part_out_valid,
  output logic [1:0]   part_out_beat,
  output logic [127:0] part_out_data,
  output logic [1:0]   part_out_home,
  output logic [1:0]   part_out_home_slot,
  output logic [4:0]   part_out_chunk,
  output logic [1:0]   part_out_src_slot,
  input  logic         part_out_credit,

  // chunk partial for a row homed here
  input  logic         part_in_valid,
  input  logic [1:0]   part_in_beat,
  input  logic [127:0] part_in_data,
  input  logic [1:0]   part_in_src,
  input  logic [1:0]   part_in_src_slot,
  input  logic [1:0]   part_in_home_slot,
  input  logic [4:0]   part_in_chunk,

  // finished row
  output logic         res_valid,
  output logic [2:0]   res_beat,
  output logic [63:0]  res_data,
  output logic [31:0]  res_row,
  input  logic         res_credit,

  // memory BIST
  input  logic         bist_active,
  input  logic [1:0]   bist_sel,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic         bist_fail
);

  // RESET
  // The spine's reset is registered once more here and fans out from this flop.
  logic rst_n;

  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  logic test_enable;

  assign test_enable = test_mode;

  // PORT REGISTERS
  logic         cmd_valid_q;
  logic         cmd_read_q;
  logic [6:0]   cmd_index_q;
  logic [1:0]   cmd_word_q;
  logic [1:0]   cmd_dest_q;
  logic [15:0]  cmd_weight_q;
  logic [1:0]   cmd_slot_q;
  logic         cmd_ctx_q;
  logic         cmd_close_q;

  logic         fill_valid_q;
  logic [6:0]   fill_index_q;
  logic         fill_half_q;
  logic [127:0] fill_data_q;

  logic         xbar_in_valid_q;
  logic         xbar_in_read_q;
  logic [63:0]  xbar_in_data_q;
  logic [1:0]   xbar_in_bank_q;
  logic [15:0]  xbar_in_weight_q;
  logic [1:0]   xbar_in_slot_q;
  logic         xbar_in_ctx_q;
  logic         xbar_in_close_q;
  logic [1:0]   xbar_in_word_q;

  logic         row_valid_q;
  logic [1:0]   row_slot_q;
  logic [4:0]   row_chunk_q;
  logic         row_home_q;
  logic [1:0]   row_home_part_q;
  logic [1:0]   row_home_slot_q;
  logic [1:0]   row_mode_q;
  logic [31:0]  row_degree_q;
  logic [31:0]  row_index_q;

  logic         part_out_credit_q;
  logic         res_credit_q;

  logic         part_in_valid_q;
  logic [1:0]   part_in_beat_q;
  logic [127:0] part_in_data_q;
  logic [1:0]   part_in_src_q;
  logic [1:0]   part_in_src_slot_q;
  logic [1:0]   part_in_home_slot_q;
  logic [4:0]   part_in_chunk_q;

  logic         bist_active_q;
  logic [1:0]   bist_sel_q;
  logic         bist_we_q;
  logic         bist_re_q;
  logic [7:0]   bist_addr_q;
  logic         bist_data_q;
  logic         bist_clear_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
      fill_valid_q <= 1'b0;
      xbar_in_valid_q <= 1'b0;
      row_valid_q <= 1'b0;
      part_out_credit_q <= 1'b0;
      res_credit_q <= 1'b0;
      part_in_valid_q <= 1'b0;
      bist_active_q <= 1'b0;
      bist_we_q <= 1'b0;
      bist_re_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
      fill_valid_q <= fill_valid;
      xbar_in_valid_q <= xbar_in_valid;
      row_valid_q <= row_valid;
      part_out_credit_q <= part_out_credit;
      res_credit_q <= res_credit;
      part_in_valid_q <= part_in_valid;
      bist_active_q <= bist_active;
      bist_we_q <= bist_we;
      bist_re_q <= bist_re;
      bist_clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk_core) begin
    cmd_read_q <= cmd_read;
    cmd_index_q <= cmd_index;
    cmd_word_q <= cmd_word;
    cmd_dest_q <= cmd_dest;
    cmd_weight_q <= cmd_weight;
    cmd_slot_q <= cmd_slot;
    cmd_ctx_q <= cmd_ctx;
    cmd_close_q <= cmd_close;

    fill_index_q <= fill_index;
    fill_half_q <= fill_half;
    fill_data_q <= fill_data;

    xbar_in_read_q <= xbar_in_read;
    xbar_in_data_q <= xbar_in_data;
    xbar_in_bank_q <= xbar_in_bank;
    xbar_in_weight_q <= xbar_in_weight;
    xbar_in_slot_q <= xbar_in_slot;
    xbar_in_ctx_q <= xbar_in_ctx;
    xbar_in_close_q <= xbar_in_close;
    xbar_in_word_q <= xbar_in_word;

    row_slot_q <= row_slot;
    row_chunk_q <= row_chunk;
    row_home_q <= row_home;
    row_home_part_q <= row_home_part;
    row_home_slot_q <= row_home_slot;
    row_mode_q <= row_mode;
    row_degree_q <= row_degree;
    row_index_q <= row_index;

    part_in_beat_q <= part_in_beat;
    part_in_data_q <= part_in_data;
    part_in_src_q <= part_in_src;
    part_in_src_slot_q <= part_in_src_slot;
    part_in_home_slot_q <= part_in_home_slot;
    part_in_chunk_q <= part_in_chunk;

    bist_sel_q <= bist_sel;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  // CHUNK DESCRIPTORS BY SLOT
  logic [3:0][1:0]  slot_mode;
  logic [3:0][4:0]  slot_chunk;
  logic [3:0]       slot_home;
  logic [3:0][1:0]  slot_home_part;
  logic [3:0][1:0]  slot_home_slot;
  logic [3:0][31:0] slot_degree;
  logic [3:0][31:0] slot_row;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      slot_mode <= '0;
    end else if (row_valid_q) begin
      slot_mode[row_slot_q] <= row_mode_q;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic slot_clock;

    agg_clock_gate u_slot_gate (
      .clk     (clk_core),
      .en      ((row_valid_q & (row_slot_q == 2'(s))) | ~rst_n),
      .test_en (test_enable),
      .gclk    (slot_clock)
    );

    logic [4:0]  chunk;
    logic        home;
    logic [1:0]  home_part;
    logic [1:0]  home_slot;
    logic [31:0] degree;
    logic [31:0] row;

    always_ff @(posedge slot_clock) begin
      chunk <= row_chunk_q;
      home <= row_home_q;
      home_part <= row_home_part_q;
      home_slot <= row_home_slot_q;
      degree <= row_degree_q;
      row <= row_index_q;
    end

    assign slot_chunk[s] = chunk;
    assign slot_home[s] = home;
    assign slot_home_part[s] = home_part;
    assign slot_home_slot[s] = home_slot;
    assign slot_degree[s] = degree;
    assign slot_row[s] = row;
  end

  // CACHE BANK
  logic bank_mismatch;

  agg_bank u_bank (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .cmd_valid       (cmd_valid_q),
    .cmd_read        (cmd_read_q),
    .cmd_index       (cmd_index_q),
    .cmd_word        (cmd_word_q),
    .cmd_dest        (cmd_dest_q),
    .cmd_weight      (cmd_weight_q),
    .cmd_slot        (cmd_slot_q),
    .cmd_ctx         (cmd_ctx_q),
    .cmd_close       (cmd_close_q),
    .fill_valid      (fill_valid_q),
    .fill_index      (fill_index_q),
    .fill_half       (fill_half_q),
    .fill_data       (fill_data_q),
    .bist_active     (bist_active_q),
    .bist_sel        (bist_sel_q),
    .bist_we         (bist_we_q),
    .bist_re         (bist_re_q),
    .bist_addr       (bist_addr_q),
    .bist_data       (bist_data_q),
    .bist_mismatch   (bank_mismatch),
    .xbar_out_valid  (xbar_out_valid),
    .xbar_out_read   (xbar_out_read),
    .xbar_out_data   (xbar_out_data),
    .xbar_out_dest   (xbar_out_dest),
    .xbar_out_weight (xbar_out_weight),
    .xbar_out_slot   (xbar_out_slot),
    .xbar_out_ctx    (xbar_out_ctx),
    .xbar_out_close  (xbar_out_close),
    .xbar_out_word   (xbar_out_word)
  );

  // LANES
  // Lane j serves every bank q with q mod LANES equal to j.
  logic [LANES-1:0]        lane_req;
  logic [LANES-1:0]        lane_grant;
  logic [LANES-1:0][1:0]   lane_slot;
  logic [LANES-1:0][1:0]   lane_bank;
  logic [LANES-1:0][1:0]   lane_beat;
  logic [LANES-1:0][127:0] lane_data;
  logic [LANES-1:0]        lane_last;
  logic [LANES-1:0]        lane_ctx;
  logic [1:0]              word_mode;

  assign word_mode = slot_mode[xbar_in_slot_q];

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    localparam int SERVED = (4 - j + LANES - 1) / LANES;

    logic word_here;

    assign word_here = xbar_in_valid_q & (32'(xbar_in_bank_q) % LANES == j);

    agg_lane #(
      .BANKS_SERVED (SERVED)
    ) u_lane (
      .clk           (clk_core),
      .rst_n         (rst_n),
      .test_en       (test_enable),
      .word_valid    (word_here),
      .word_read     (xbar_in_read_q),
      .word_data     (xbar_in_data_q),
      .word_bank_sel (2'(32'(xbar_in_bank_q) / LANES)),
      .word_bank     (xbar_in_bank_q),
      .word_weight   (xbar_in_weight_q),
      .word_slot     (xbar_in_slot_q),
      .word_ctx      (xbar_in_ctx_q),
      .word_close    (xbar_in_close_q),
      .word_index    (xbar_in_word_q),
      .word_mode     (word_mode),
      .partial_req   (lane_req[j]),
      .partial_grant (lane_grant[j]),
      .partial_slot  (lane_slot[j]),
      .partial_bank  (lane_bank[j]),
      .partial_beat  (lane_beat[j]),
      .partial_data  (lane_data[j]),
      .partial_last  (lane_last[j]),
      .partial_ctx   (lane_ctx[j])
    );
  end

  // BANK PARTIAL WRITTEN
  // At most one lane is granted a cycle, so at most one context frees a cycle.
  logic       partial_done;
  logic [1:0] partial_done_slot;
  logic [1:0] partial_done_bank;
  logic       partial_done_ctx;

  always_comb begin
    partial_done = 1'b0;
    partial_done_slot = '0;
    partial_done_bank = '0;
    partial_done_ctx = 1'b0;
    for (int j = 0; j < LANES; j++) begin
      if (lane_grant[j] && lane_last[j]) begin
        partial_done = 1'b1;
        partial_done_slot = lane_slot[j];
        partial_done_bank = lane_bank[j];
        partial_done_ctx = lane_ctx[j];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      row_ctx_free <= '0;
      row_ctx_free_id <= '0;
    end else begin
      row_ctx_free <= '0;
      if (partial_done) begin
        row_ctx_free[partial_done_bank] <= 1'b1;
        row_ctx_free_id[partial_done_bank] <= partial_done_ctx;
      end
    end
  end

  // PARTIAL-ROW BUFFER
  logic         close_req;
  logic         close_write;
  logic [7:0]   close_addr;
  logic [127:0] close_wdata;
  logic         close_grant;
  logic         close_rvalid;
  logic [127:0] close_rdata;
  logic         buffer_mismatch;

  agg_partial_buffer #(
    .LANES (LANES)
  ) u_buffer (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .test_en       (test_enable),
    .in_valid      (part_in_valid_q),
    .in_beat       (part_in_beat_q),
    .in_src        (part_in_src_q),
    .in_src_slot   (part_in_src_slot_q),
    .in_data       (part_in_data_q),
    .lane_req      (lane_req),
    .lane_slot     (lane_slot),
    .lane_bank     (lane_bank),
    .lane_beat     (lane_beat),
    .lane_data     (lane_data),
    .lane_grant    (lane_grant),
    .close_req     (close_req),
    .close_write   (close_write),
    .close_addr    (close_addr),
    .close_wdata   (close_wdata),
    .close_grant   (close_grant),
    .close_rvalid  (close_rvalid),
    .close_rdata   (close_rdata),
    .bist_active   (bist_active_q),
    .bist_sel      (bist_sel_q),
    .bist_we       (bist_we_q),
    .bist_re       (bist_re_q),
    .bist_addr     (bist_addr_q),
    .bist_data     (bist_data_q),
    .bist_mismatch (buffer_mismatch)
  );

  // ROW CLOSE
  agg_row_close u_close (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .test_en            (test_enable),
    .slot_mode          (slot_mode),
    .slot_chunk         (slot_chunk),
    .slot_home          (slot_home),
    .slot_home_part     (slot_home_part),
    .slot_home_slot     (slot_home_slot),
    .slot_degree        (slot_degree),
    .slot_row           (slot_row),
    .partial_done       (partial_done),
    .partial_done_slot  (partial_done_slot),
    .partial_done_bank  (partial_done_bank),
    .in_valid           (part_in_valid_q),
    .in_beat            (part_in_beat_q),
    .in_src             (part_in_src_q),
    .in_src_slot        (part_in_src_slot_q),
    .in_home_slot       (part_in_home_slot_q),
    .in_chunk           (part_in_chunk_q),
    .close_req          (close_req),
    .close_write        (close_write),
    .close_addr         (close_addr),
    .close_wdata        (close_wdata),
    .close_grant        (close_grant),
    .close_rvalid       (close_rvalid),
    .close_rdata        (close_rdata),
    .part_out_credit    (part_out_credit_q),
    .part_out_valid     (part_out_valid),
    .part_out_beat      (part_out_beat),
    .part_out_data      (part_out_data),
    .part_out_home      (part_out_home),
    .part_out_home_slot (part_out_home_slot),
    .part_out_chunk     (part_out_chunk),
    .part_out_src_slot  (part_out_src_slot),
    .res_valid          (res_valid),
    .res_beat           (res_beat),
    .res_data           (res_data),
    .res_row            (res_row),
    .res_credit         (res_credit_q),
    .row_free_valid     (row_free_valid),
    .row_free_part      (row_free_part),
    .row_free_slot      (row_free_slot)
  );

  // BIST RESULT
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear_q) begin
      bist_fail <= 1'b0;
    end else if (bank_mismatch | buffer_mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
