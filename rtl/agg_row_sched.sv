// Row walker and chunk dispatcher of the engine.
module agg_row_sched (
  input  logic              clk,
  input  logic              rst_n,

  // run control
  input  logic              run_start,           // one-cycle pulse, configuration stable
  input  logic [31:0]       cfg_num_rows,
  input  logic [39:0]       cfg_row_ptr_base,    // 32-byte aligned
  input  logic [39:0]       cfg_edge_base,       // 8-byte aligned
  input  logic [1:0]        cfg_mode,
  input  logic              axi_error,           // pulse, stop issuing until the engine reset
  output logic              rs_done,             // one-cycle pulse, every row written

  // read requests (ARID 0 row pointers, 1 edges)
  output logic              rs_ar_valid,
  input  logic              rs_ar_ready,
  output logic              rs_ar_id,
  output logic [39:0]       rs_ar_addr,
  output logic [7:0]        rs_ar_len,

  // row pointer beats (RID 0), always taken
  input  logic              rs_r_valid,
  output logic              rs_r_ready,
  input  logic [255:0]      rs_r_data,
  input  logic              rs_r_err,

  // edge bursts to the edge list, pushed with the burst's request
  output logic              el_chunk_valid,
  output logic [1:0]        el_chunk_part,
  output logic [1:0]        el_chunk_slot,
  output logic [1:0]        el_chunk_skip,       // records ahead of the chunk in the first beat
  output logic [6:0]        el_chunk_count,      // chunk records in this burst, 1 to 64
  output logic              el_chunk_last,       // burst ends the chunk
  input  logic              el_chunk_ready,      // room for two bursts
  input  logic [3:0][7:0]   el_free_words,       // free and unreserved words per partition

  // chunk descriptors to the partitions
  output logic [3:0]        row_valid,
  output logic [3:0][1:0]   row_slot,
  output logic [3:0][4:0]   row_chunk,
  output logic [3:0]        row_home,
  output logic [3:0][1:0]   row_home_part,
  output logic [3:0][1:0]   row_home_slot,
  output logic [3:0][1:0]   row_mode,
  output logic [3:0][31:0]  row_degree,
  output logic [3:0][31:0]  row_index,

  // chunk slot release from the partitions
  input  logic [3:0]        row_free_valid,
  input  logic [3:0][1:0]   row_free_part,
  input  logic [3:0][1:0]   row_free_slot,

  // write-back
  input  logic              wb_credit,           // one row buffer returned
  input  logic              wb_idle,             // no row held, every write acknowledged
  output logic              zero_valid,          // empty row, held until zero_ready
  input  logic              zero_ready,
  output logic [31:0]       zero_row
);

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_POINTER_REQUEST,
    STATE_POINTER_DATA,
    STATE_ROW,
    STATE_CHUNK,
    STATE_BURST,
    STATE_REQUEST,
    STATE_ZERO,
    STATE_NEXT,
    STATE_CHECK,
    STATE_DRAIN,
    STATE_PREFETCH
  } state_t;

  localparam logic [7:0] CHUNK_WORDS = 8'd68;            // 64 edges and 4 close records

  state_t           state;
  logic             halted;
  logic [7:0][31:0] pointers;                          // one beat of row pointers
  logic [7:0][31:0] ahead;                             // every pointer beat lands here first
  logic             ahead_valid;
  logic [29:0]      ahead_beat;                        // next beat to read ahead
  logic [31:0]      row;
  logic [31:0]      degree;
  logic [31:0]      edge_next;                         // first edge of the next chunk
  logic [31:0]      edge_left;
  logic [4:0]       chunk;
  logic             home;
  logic [1:0]       home_part;
  logic [1:0]       home_slot;
  logic [1:0]       chunk_part;
  logic [1:0]       chunk_slot;
  logic [6:0]       chunk_edges;                       // of the chunk, then of its second burst
  logic [39:3]      chunk_addr;                        // address of the chunk's first edge
  logic             second_burst;
  logic [15:0]      busy;                              // chunk slot s of partition p at 4p+s
  logic [4:0]       credits;

  // SLOT CHOICE
  // Of the partitions with a free slot and room for a full chunk, the one with the most
  // free list words (the lowest on a tie), then its lowest slot. The emptiest lists
  // are the nearest to running dry, and the edge bursts return in dispatch order.
  logic [3:0] part_open;
  logic [1:0] pick_part;
  logic [1:0] pick_slot;
  logic [3:0] pick_busy;
  logic [7:0] pick_free;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      part_open[p] = ~(&busy[4*p +: 4]) & (el_free_words[p] >= CHUNK_WORDS);
    end
    pick_part = 2'd0;
    pick_free = 8'd0;
    for (int p = 0; p < 4; p++) begin
      if (part_open[p] & (el_free_words[p] > pick_free)) begin
        pick_part = 2'(p);
        pick_free = el_free_words[p];
      end
    end
    pick_busy = busy[4*pick_part +: 4];
    pick_slot = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (!pick_busy[s]) begin
        pick_slot = 2'(s);
      end
    end
  end

  // DISPATCH CONDITIONS
  logic credit_free;
  logic dispatch;
  logic zero_take;
  logic second_take;
  logic [6:0] take_edges;
  logic credit_take;

  assign credit_free = (credits != 5'd0);
  assign dispatch = ~halted & (state == STATE_CHUNK) & (edge_left != 32'd0) & (|part_open)
                  & el_chunk_ready & (~home | credit_free);
  assign zero_take = ~halted & (state == STATE_CHUNK) & (edge_left == 32'd0) & credit_free;
  assign second_take = ~halted & (state == STATE_REQUEST) & rs_ar_ready & second_burst;
  assign credit_take = (dispatch & home) | zero_take;
  assign take_edges = (edge_left > 32'd64) ? 7'd64 : edge_left[6:0];

  // BURST SPLIT
  // A burst stays inside one 512-byte block, so a chunk takes one or two bursts.
  logic [6:0] block_room;
  logic       split;
  logic [6:0] first_edges;
  logic [3:0] first_len;

  assign block_room = 7'd64 - {1'b0, chunk_addr[8:3]};
  assign split = (chunk_edges > block_room);
  assign first_edges = split ? block_room : chunk_edges;
  assign first_len = 4'(7'(first_edges + {5'd0, chunk_addr[4:3]} - 7'd1) >> 2);

  // POINTER READ-AHEAD
  // The next beat of row pointers is requested as soon as the current one is taken,
  // because it returns behind every edge burst requested before it. A beat is read
  // only if it holds a pointer that a row needs, so none is left in flight at the end.
  // The beat number has a bit more than a row number over 8, so the compare stays exact
  // when NUM_ROWS is near 2^32.
  logic ahead_arrives;
  logic ahead_taken;
  logic ahead_needed;

  assign ahead_arrives = rs_r_valid & ~rs_r_err;
  assign ahead_taken = (state == STATE_POINTER_DATA) & ahead_valid;
  assign ahead_needed = (ahead_beat <= {1'b0, cfg_num_rows[31:3]});

  // WALK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      halted <= 1'b0;
      rs_ar_valid <= 1'b0;
    end else begin
      if (axi_error) begin
        halted <= 1'b1;
      end
      if (!halted) begin
        case (state)
          STATE_IDLE: begin
            if (run_start) begin
              if (cfg_num_rows == 32'd0) begin
                state <= STATE_DRAIN;
              end else begin
                state <= STATE_POINTER_REQUEST;
              end
              rs_ar_valid <= (cfg_num_rows != 32'd0);
            end
          end
          STATE_POINTER_REQUEST: begin
            if (rs_ar_ready) begin
              rs_ar_valid <= 1'b0;
              state <= STATE_POINTER_DATA;
            end
          end
          STATE_POINTER_DATA: begin
            if (ahead_taken & ahead_needed) begin
              rs_ar_valid <= 1'b1;
              state <= STATE_PREFETCH;
            end else if (ahead_taken) begin
              state <= STATE_ROW;
            end
          end
          STATE_PREFETCH: begin
            if (rs_ar_ready) begin
              rs_ar_valid <= 1'b0;
              state <= STATE_ROW;
            end
          end
          STATE_ROW: begin
            state <= STATE_CHUNK;
          end
          STATE_CHUNK: begin
            if (dispatch) begin
              state <= STATE_BURST;
            end else if (zero_take) begin
              state <= STATE_ZERO;
            end
          end
          STATE_BURST: begin
            rs_ar_valid <= 1'b1;
            state <= STATE_REQUEST;
          end
          STATE_REQUEST: begin
            if (rs_ar_ready & ~second_burst) begin
              rs_ar_valid <= 1'b0;
              if (edge_left == 32'd0) begin
                state <= STATE_NEXT;
              end else begin
                state <= STATE_CHUNK;
              end
            end
          end
          STATE_ZERO: begin
            if (zero_ready) begin
              state <= STATE_NEXT;
            end
          end
          STATE_NEXT: begin
            state <= STATE_CHECK;
          end
          STATE_CHECK: begin
            if (row == cfg_num_rows) begin
              state <= STATE_DRAIN;
            end else if (row[2:0] == 3'd7) begin
              state <= STATE_POINTER_DATA;
            end else begin
              state <= STATE_ROW;
            end
          end
          STATE_DRAIN: begin
            if ((busy == 16'd0) & (credits == 5'd16) & wb_idle) begin
              state <= STATE_IDLE;
            end
          end
          default: begin
            state <= STATE_IDLE;
          end
        endcase
      end
    end
  end

  // ROW AND CHUNK REGISTERS
  always_ff @(posedge clk) begin
    if (!halted) begin
      if ((state == STATE_IDLE) & run_start) begin
        row <= 32'd0;
      end
      if (rs_r_valid) begin
        ahead <= rs_r_data;
      end
      if (ahead_taken) begin
        pointers <= ahead;
        if (row == 32'd0) begin
          edge_next <= ahead[0];
        end
      end
      if (state == STATE_ROW) begin
        degree <= pointers[row[2:0] + 3'd1] - edge_next;
        edge_left <= pointers[row[2:0] + 3'd1] - edge_next;
        chunk <= 5'd0;
        home <= 1'b1;
      end
      if (dispatch) begin
        chunk_part <= pick_part;
        chunk_slot <= pick_slot;
        chunk_edges <= take_edges;
        chunk_addr <= cfg_edge_base[39:3] + {5'd0, edge_next};
        if (home) begin
          home_part <= pick_part;
          home_slot <= pick_slot;
        end
      end
      if (state == STATE_BURST) begin
        chunk <= chunk + 5'd1;
        home <= 1'b0;
        edge_next <= edge_next + {25'd0, chunk_edges};
        edge_left <= edge_left - {25'd0, chunk_edges};
        chunk_edges <= chunk_edges - first_edges;
        second_burst <= split;
      end
      if (second_take) begin
        second_burst <= 1'b0;
      end
      if (state == STATE_NEXT) begin
        row <= row + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_valid <= 1'b0;
    end else if (ahead_taken) begin
      ahead_valid <= 1'b0;
    end else if (ahead_arrives) begin
      ahead_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == STATE_IDLE) & run_start) begin
      ahead_beat <= 30'd1;
    end else if ((state == STATE_PREFETCH) & rs_ar_ready) begin
      ahead_beat <= ahead_beat + 30'd1;
    end
  end

  // READ REQUESTS
  always_ff @(posedge clk) begin
    if (!halted) begin
      if ((state == STATE_IDLE) & run_start) begin
        rs_ar_id <= 1'b0;
        rs_ar_addr <= cfg_row_ptr_base;
        rs_ar_len <= 8'd0;
      end
      if (state == STATE_POINTER_DATA) begin
        rs_ar_id <= 1'b0;
        rs_ar_addr <= {cfg_row_ptr_base[39:5] + {5'd0, ahead_beat}, 5'd0};
        rs_ar_len <= 8'd0;
      end
      if (state == STATE_BURST) begin
        rs_ar_id <= 1'b1;
        rs_ar_addr <= {chunk_addr[39:5], 5'd0};
        rs_ar_len <= {4'd0, first_len};
      end
      if (second_take) begin
        rs_ar_addr <= {chunk_addr[39:9] + 31'd1, 9'd0};
        rs_ar_len <= {4'd0, 4'(7'(chunk_edges - 7'd1) >> 2)};
      end
    end
  end

  assign rs_r_ready = 1'b1;

  // BURST RECORDS TO THE EDGE LIST
  // A burst's record is pushed as its request is first presented, ahead of its beats.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      el_chunk_valid <= 1'b0;
    end else begin
      el_chunk_valid <= ~halted & ((state == STATE_BURST) | second_take);
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_BURST) begin
      el_chunk_skip <= chunk_addr[4:3];
      el_chunk_count <= first_edges;
      el_chunk_last <= ~split;
    end
    if (second_take) begin
      el_chunk_skip <= 2'd0;
      el_chunk_count <= chunk_edges;
      el_chunk_last <= 1'b1;
    end
  end

  assign el_chunk_part = chunk_part;
  assign el_chunk_slot = chunk_slot;

  // CHUNK DESCRIPTORS
  // Every partition sees the same fields, row_valid selects the one that takes them.
  logic [3:0] descriptor_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_valid <= 4'd0;
    end else begin
      descriptor_valid <= dispatch ? (4'd1 << pick_part) : 4'd0;
    end
  end

  assign row_valid = descriptor_valid;
  for (genvar p = 0; p < 4; p++) begin : g_descriptor
    assign row_slot[p] = chunk_slot;
    assign row_chunk[p] = chunk;
    assign row_home[p] = home;
    assign row_home_part[p] = home_part;
    assign row_home_slot[p] = home_slot;
    assign row_mode[p] = cfg_mode;
    assign row_degree[p] = degree;
    assign row_index[p] = row;
  end

  // SLOTS AND CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 16'd0;
      credits <= 5'd16;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (row_free_valid[p]) begin
          busy[{row_free_part[p], row_free_slot[p]}] <= 1'b0;
        end
      end
      if (dispatch) begin
        busy[{pick_part, pick_slot}] <= 1'b1;
      end
      credits <= credits + 5'(wb_credit) - 5'(credit_take);
    end
  end

  // WRITE-BACK AND DONE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_valid <= 1'b0;
      rs_done <= 1'b0;
    end else begin
      if (zero_take) begin
        zero_valid <= 1'b1;
      end else if (zero_ready) begin
        zero_valid <= 1'b0;
      end
      rs_done <= ~halted & (state == STATE_DRAIN) & (busy == 16'd0) & (credits == 5'd16) & wb_idle;
    end
  end

  assign zero_row = row;

  // READ-AHEAD CHECK
  // Assertions judge nothing until the reset has acted.
  logic checking = 1'b0;
  logic ahead_requested;

  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
    ahead_requested <= rst_n & (((state == STATE_PREFETCH) & rs_ar_ready) | (ahead_requested & ~ahead_arrives));
  end

  always @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(rs_done & (ahead_requested | ahead_valid)));
    end
  end

endmodule
