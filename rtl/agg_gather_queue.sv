// Gather queue: list readers, tag lookup, line fetches, fills and the rotation issue.
module agg_gather_queue (
  input  logic               clk,
  input  logic               rst_n,              // engine reset, the flush included
  input  logic               test_en,            // test_mode, opens the clock gates

  // RUN
  input  logic               run_start,          // one cycle
  input  logic               run_invalidate,     // with run_start: clear every tag before the first lookup
  input  logic [39:0]        cfg_feat_base,
  input  logic [31:0]        cfg_feat_stride,    // bytes, [4:0] zero
  output logic               gq_idle,            // no entry, fetch, fill or invalidate in progress

  // EDGE LIST, list 4p+q
  input  logic [15:0]        el_nonempty,
  input  logic [15:0][1:0]   el_head_slot,
  output logic               gq_pop_valid,
  output logic [3:0]         gq_pop_list,
  input  logic               el_rec_valid,       // three cycles after the pop
  input  logic [3:0]         el_rec_list,
  input  logic [31:0]        el_rec_u,           // bit 0: the list's close follows this edge
  input  logic [15:0]        el_rec_weight,
  input  logic [1:0]         el_rec_slot,
  input  logic               el_rec_close,

  // LINE FETCH, ARID 32 + entry
  output logic               gq_ar_valid,
  input  logic               gq_ar_ready,
  output logic [4:0]         gq_ar_entry,
  output logic [39:0]        gq_ar_addr,
  input  logic               gq_r_valid,
  output logic               gq_r_ready,         // held low until the fill has been written
  input  logic [4:0]         gq_r_entry,
  input  logic [255:0]       gq_r_data,
  input  logic               gq_r_err,

  // PARTITIONS, [q] is partition q, which holds bank q
  output logic [3:0]         cmd_valid,
  output logic [3:0]         cmd_read,
  output logic [3:0][6:0]    cmd_index,
  output logic [3:0][1:0]    cmd_word,
  output logic [3:0][1:0]    cmd_dest,
  output logic [3:0][15:0]   cmd_weight,
  output logic [3:0][1:0]    cmd_slot,
  output logic [3:0]         cmd_ctx,
  output logic [3:0]         cmd_close,          // the context closes after this word
  output logic [3:0]         fill_valid,
  output logic [3:0][6:0]    fill_index,         // same register for all four
  output logic [3:0]         fill_half,          // same register for all four
  output logic [3:0][127:0]  fill_data,          // same register for all four
  input  logic [3:0][3:0]    row_ctx_free,       // [p][q]: context of bank q's partial in partition p is free
  input  logic [3:0][3:0]    row_ctx_free_id,    // [p][q]: which context

  // TAG MACRO BIST
  input  logic               bist_active,
  input  logic               bist_sel,           // 0 tag macro 0, 1 tag macro 1
  input  logic               bist_we,
  input  logic               bist_re,
  input  logic [7:0]         bist_addr,          // [6:0] used
  input  logic               bist_data,
  input  logic               bist_clear,
  output logic               bist_fail           // sticky
);

  // Entry e belongs to list e[4:1] (partition e[4:3], bank e[2:1]) and is its head when
  // e[0] equals the list's head bit. Macro e[2] holds the bank's tags. Within a bank an
  // entry is named by {e[4:3], e[0]}, which is what a waiter keeps of its fetch owner.
  localparam int ENTRIES = 32;
  localparam int LANES = agg_pkg::LANES;

  typedef enum logic [2:0] {
    FREE,
    RESERVED,                                   // popped, record not back yet
    PENDING,                                    // waits for a tag lookup
    LOOKUP,                                     // in the tag pipeline
    MISS,                                       // waits for a fill of its bank's macro
    WAIT,                                       // waits for the fetch of entry owner
    HIT,
    CLOSE
  } state_t;

  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_WAIT,
    FILL_BEAT1
  } fill_state_t;

  // ENTRY STORAGE
  state_t [ENTRIES-1:0]       state;
  logic   [ENTRIES-1:0]       owner;            // owns a fetch, ARID 32 + e
  logic   [ENTRIES-1:0]       need_address;     // owner whose read is not yet requested
  logic   [ENTRIES-1:0][2:0]  fetch_owner;      // owner within the bank, while WAIT
  logic   [ENTRIES-1:0]       pinned;
  logic   [ENTRIES-1:0]       entry_ctx;
  logic   [ENTRIES-1:0]       closing;          // the list's close follows the edge
  logic   [1:0]               entry_slot [ENTRIES];
  logic   [15:0]              entry_weight [ENTRIES];
  logic   [6:0]               entry_index [ENTRIES];
  logic   [22:0]              entry_tag [ENTRIES];
  logic   [15:0]              head;             // head entry bit of each list

  // ROTATION
  logic [1:0] rotation;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation <= 2'd0;
    end else begin
      rotation <= rotation + 2'd1;
    end
  end

  // TAG ARRAY
  logic [1:0]       lookup_valid;
  logic [1:0]       lookup_bank;
  logic [1:0][6:0]  lookup_index;
  logic [1:0][22:0] lookup_tag;
  logic [1:0]       result_valid;
  logic [1:0]       result_hit;
  logic [1:0]       result_bank;
  logic [1:0][6:0]  result_index;
  logic [1:0][22:0] result_tag;
  logic [1:0]       tag_fill_ready;
  logic [1:0]       lookup_block;
  logic [1:0]       tag_fill_start;
  logic [1:0]       fill_complete;
  logic             tag_busy;
  logic             fill_bank_bit;
  logic [6:0]       fill_line_index;
  logic [22:0]      fill_line_tag;

  agg_tag_array u_tags (
    .clk           (clk),
    .rst_n         (rst_n),
    .invalidate    (run_start & run_invalidate),
    .busy          (tag_busy),
    .lookup_valid  (lookup_valid),
    .lookup_bank   (lookup_bank),
    .lookup_index  (lookup_index),
    .lookup_tag    (lookup_tag),
    .result_valid  (result_valid),
    .result_hit    (result_hit),
    .result_bank   (result_bank),
    .result_index  (result_index),
    .result_tag    (result_tag),
    .fill_ready    (tag_fill_ready),
    .lookup_block  (lookup_block),
    .fill_start    (tag_fill_start),
    .fill_bank     ({2{fill_bank_bit}}),
    .fill_index    ({2{fill_line_index}}),
    .fill_tag      ({2{fill_line_tag}}),
    .fill_complete (fill_complete),
    .bist_active   (bist_active),
    .bist_sel      (bist_sel),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail)
  );

  // LIST CONTEXTS
  logic [31:0]           ctx_valid;          // {list, context}
  logic [31:0][1:0]      ctx_slot;           // {list, context}
  logic [15:0]           pop_ok;
  logic [15:0]           pop_ctx;
  logic [15:0]           pop_take;           // the pop takes a free context
  logic [15:0]           pop_position;       // entry bit the record goes into

  always_comb begin
    for (int list = 0; list < 16; list++) begin
      logic [1:0] match;
      logic       room;
      match[0] = ctx_valid[2*list] & (ctx_slot[2*list] == el_head_slot[list]);
      match[1] = ctx_valid[2*list+1] & (ctx_slot[2*list+1] == el_head_slot[list]);
      room = (state[2*list] == FREE) | (state[2*list+1] == FREE);
      pop_ok[list] = el_nonempty[list] & room & ((|match) | ~(&ctx_valid[2*list +: 2]));
      pop_take[list] = ~(|match);
      pop_ctx[list] = match[1] | (~match[0] & ctx_valid[2*list]);
      pop_position[list] = (state[2*list + int'(head[list])] == FREE) ? head[list] : ~head[list];
    end
  end

  // POP ARBITER
  // Round robin over the sixteen lists, one pop a cycle. The pop goes out from a
  // register, so the list popped in the previous cycle is masked until the edge list
  // has lowered its nonempty flag.
  logic [3:0]  pop_pointer;
  logic [15:0] pop_request;
  logic [15:0] pop_upper;
  logic        pop_found;
  logic        pop_upper_found;
  logic [3:0]  pop_first;
  logic [3:0]  pop_upper_first;
  logic [3:0]  pop_list;
  logic        pop_go;

  assign pop_request = pop_ok & ~(gq_pop_valid ? (16'd1 << gq_pop_list) : 16'd0);
  assign pop_upper = pop_request & ~((16'd1 << pop_pointer) - 16'd1);

  always_comb begin
    pop_found = 1'b0;
    pop_first = 4'd0;
    pop_upper_found = 1'b0;
    pop_upper_first = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (pop_request[i]) begin
        pop_found = 1'b1;
        pop_first = 4'(i);
      end
      if (pop_upper[i]) begin
        pop_upper_found = 1'b1;
        pop_upper_first = 4'(i);
      end
    end
  end

  assign pop_list = pop_upper_found ? pop_upper_first : pop_first;
  assign pop_go = pop_found & ~tag_busy & ~bist_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_pointer <= 4'd0;
      gq_pop_valid <= 1'b0;
    end else begin
      gq_pop_valid <= pop_go;
      if (pop_go) begin
        pop_pointer <= pop_list + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    gq_pop_list <= pop_list;
  end

  // CONTEXT ALLOCATION
  // The context is taken in the cycle after the pop, from the register that sends the pop
  // out, so the allocation stays off the pop path. The popped list is masked in that
  // cycle, and its record returns three cycles later.
  logic [15:0] popped_take;
  logic [15:0] popped_ctx;
  logic        popped_position;

  always_ff @(posedge clk) begin
    popped_take <= pop_take;
    popped_ctx <= pop_ctx;
  end

  assign popped_position = pop_position[gq_pop_list];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_valid <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        logic [3:0] free;
        logic [3:0] free_id;
        free = row_ctx_free[p];
        free_id = row_ctx_free_id[p];
        for (int q = 0; q < 4; q++) begin
          if (free[q]) begin
            ctx_valid[{2'(p), 2'(q), free_id[q]}] <= 1'b0;
          end
        end
      end
      if (gq_pop_valid && popped_take[gq_pop_list]) begin
        ctx_valid[{gq_pop_list, popped_ctx[gq_pop_list]}] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gq_pop_valid && popped_take[gq_pop_list]) begin
      ctx_slot[{gq_pop_list, popped_ctx[gq_pop_list]}] <= el_head_slot[gq_pop_list];
    end
  end

  // RECORD ARRIVAL
  logic [4:0] record_entry;
  logic       record_macro;

  assign record_entry = {el_rec_list, (state[{el_rec_list, 1'b1}] == RESERVED)};
  assign record_macro = el_rec_list[1];

  // ISSUE REGISTERS
  // A hit leaves its entry with its first word, and the list's issue register sends
  // the other three, so the entry can take the list's next record twelve cycles sooner.
  logic [15:0]       run_valid;
  logic [15:0][1:0]  run_word;                 // next word to send
  logic [15:0][6:0]  run_index;
  logic [15:0][15:0] run_weight;
  logic [15:0][1:0]  run_slot;
  logic [15:0]       run_ctx;
  logic [15:0]       run_closing;
  logic [15:0]       run_match;                // reads the waiting fill's bank and index

  // FILL ENGINE
  // One R beat at a time. The beat stays on R until its second half has gone out.
  fill_state_t fill_state;
  logic        fill_fresh;                     // first cycle of the wait, pins are taken
  logic [4:0]  fill_owner;
  logic [1:0]  fill_bank;
  logic        fill_macro;
  logic        fill_capture;
  logic        fill_commit;
  logic [ENTRIES-1:0] fill_match;
  logic        fill_in_flight;
  logic        fill_pinned;

  assign fill_bank = fill_owner[2:1];
  assign fill_macro = fill_owner[2];
  assign fill_bank_bit = fill_owner[1];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      fill_match[e] = (fill_state == FILL_WAIT) & (e[2:1] == fill_bank) &
                      (entry_index[e] == fill_line_index) & (state[e] == HIT);
    end
  end

  always_comb begin
    fill_pinned = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      fill_pinned |= fill_match[e] & pinned[e];
    end
  end

  // Hits in flight on the fill's line are those in the issue registers.
  assign fill_in_flight = (fill_state == FILL_WAIT) & (|(run_valid & run_match));

  assign fill_capture = (fill_state == FILL_IDLE) & gq_r_valid & ~gq_r_err;
  assign fill_commit = (fill_state == FILL_WAIT) & ~fill_fresh & ~fill_in_flight &
                       ~fill_pinned & tag_fill_ready[fill_macro];
  assign tag_fill_start[0] = fill_commit & ~fill_macro;
  assign tag_fill_start[1] = fill_commit & fill_macro;
  assign gq_r_ready = ((fill_state == FILL_IDLE) & gq_r_err) | (fill_state == FILL_BEAT1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_state <= FILL_IDLE;
      fill_fresh <= 1'b0;
    end else begin
      fill_fresh <= fill_capture;
      case (fill_state)
        FILL_IDLE: if (fill_capture) fill_state <= FILL_WAIT;
        FILL_WAIT: if (fill_commit) fill_state <= FILL_BEAT1;
        default: fill_state <= FILL_IDLE;
      endcase
    end
  end

  // completing owner of each macro
  logic [1:0][4:0] complete_owner;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (tag_fill_start[m]) begin
        complete_owner[m] <= fill_owner;
      end
    end
  end

  // fill beats, one register for all four partitions
  logic [3:0]   fill_out_valid;
  logic [6:0]   fill_out_index;
  logic         fill_out_half;
  logic [127:0] fill_out_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_out_valid <= 4'd0;
    end else begin
      fill_out_valid <= (fill_commit | (fill_state == FILL_BEAT1)) ? (4'd1 << fill_bank) : 4'd0;
    end
  end

  logic fill_out_clock;

  agg_clock_gate u_fill_gate (
    .clk     (clk),
    .en      (fill_commit | (fill_state == FILL_BEAT1) | ~rst_n),
    .test_en (test_en),
    .gclk    (fill_out_clock)
  );

  always_ff @(posedge fill_out_clock) begin
    fill_out_index <= fill_line_index;
    fill_out_half <= (fill_state == FILL_BEAT1);
    fill_out_data <= (fill_state == FILL_BEAT1) ? gq_r_data[255:128] : gq_r_data[127:0];
  end

  for (genvar q = 0; q < 4; q++) begin : g_fill_out
    assign fill_valid[q] = fill_out_valid[q];
    assign fill_index[q] = fill_out_index;
    assign fill_half[q] = fill_out_half;
    assign fill_data[q] = fill_out_data;
  end

  // ENTRY READ PORT
  // One entry's line a cycle, for the fill (first), the fetch address, then a retry.
  logic [4:0]  read_entry;
  logic [6:0]  read_index;
  logic [22:0] read_tag;
  logic        address_idle;
  logic        address_load;
  logic [4:0]  address_entry;
  logic        retry_found;
  logic [4:0]  retry_entry;
  logic        retry_go;
  logic [1:0]  macro_free;

  // Both choices go round robin: the lowest-numbered candidate above the entry
  // served last, else the lowest-numbered one. A fetch owner gets its address
  // after at most 31 others. Pending list heads are retried ahead of other
  // entries, since after a fill the first miss on an index owns the next fetch
  // there, and second entries that won it in turn kept the heads behind them
  // waiting for ever. A pending head gets its lookup after at most 15 others.
  logic [ENTRIES-1:0] pending;
  logic [ENTRIES-1:0] pending_head;
  logic [ENTRIES-1:0] retry_candidates;
  logic [ENTRIES-1:0] address_above;      // entries above the last one given an address
  logic [ENTRIES-1:0] retry_above;        // entries above the last one retried
  logic [ENTRIES-1:0] address_upper;
  logic [ENTRIES-1:0] retry_upper;
  logic [4:0]         address_low;
  logic [4:0]         address_high;
  logic [4:0]         retry_low;
  logic [4:0]         retry_high;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      pending[e] = (state[e] == PENDING);
      pending_head[e] = pending[e] & (e[0] == head[e[4:1]]);
    end
    retry_candidates = (|pending_head) ? pending_head : pending;
    address_upper = need_address & address_above;
    retry_upper = retry_candidates & retry_above;
    address_low = 5'd0;
    address_high = 5'd0;
    retry_low = 5'd0;
    retry_high = 5'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (need_address[e]) address_low = 5'(e);
      if (address_upper[e]) address_high = 5'(e);
      if (retry_candidates[e]) retry_low = 5'(e);
      if (retry_upper[e]) retry_high = 5'(e);
    end
    address_entry = (|address_upper) ? address_high : address_low;
    retry_found = |pending;
    retry_entry = (|retry_upper) ? retry_high : retry_low;
  end

  // A lookup may enter a macro unless a fill owns its address register.
  assign macro_free[0] = ~lookup_block[0] & ~tag_fill_start[0] & ~tag_busy & ~bist_active;
  assign macro_free[1] = ~lookup_block[1] & ~tag_fill_start[1] & ~tag_busy & ~bist_active;

  logic record_lookup;

  assign record_lookup = el_rec_valid & ~el_rec_close & macro_free[record_macro];
  assign address_load = ~fill_capture & address_idle & (|need_address);
  assign retry_go = ~fill_capture & ~address_load & retry_found &
                    macro_free[retry_entry[2]] & ~(record_lookup & (record_macro == retry_entry[2]));

  always_comb begin
    if (fill_capture) begin
      read_entry = gq_r_entry;
    end else if (address_load) begin
      read_entry = address_entry;
    end else begin
      read_entry = retry_entry;
    end
  end

  assign read_index = entry_index[read_entry];
  assign read_tag = entry_tag[read_entry];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_above <= '1;
      retry_above <= '1;
    end else begin
      if (address_load) begin
        address_above <= ~((ENTRIES'(2) << address_entry) - ENTRIES'(1));
      end
      if (retry_go) begin
        retry_above <= ~((ENTRIES'(2) << retry_entry) - ENTRIES'(1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_capture) begin
      fill_owner <= gq_r_entry;
      fill_line_index <= read_index;
      fill_line_tag <= read_tag;
    end
  end

  // LOOKUP REQUESTS
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (record_lookup && record_macro == m[0]) begin
        lookup_valid[m] = 1'b1;
        lookup_bank[m] = el_rec_list[0];
        lookup_index[m] = el_rec_u[8:2];
        lookup_tag[m] = el_rec_u[31:9];
      end else begin
        lookup_valid[m] = retry_go & (retry_entry[2] == m[0]);
        lookup_bank[m] = retry_entry[1];
        lookup_index[m] = read_index;
        lookup_tag[m] = read_tag;
      end
    end
  end

  // entry of each lookup stage
  logic [2:0][1:0][4:0] lookup_entry;       // [stage][macro]

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      lookup_entry[0][m] <= (record_lookup && record_macro == m[0]) ? record_entry : retry_entry;
      lookup_entry[1][m] <= lookup_entry[0][m];
      lookup_entry[2][m] <= lookup_entry[1][m];
    end
  end

  // LOOKUP RESULTS
  // At most one owner holds a (bank, index). A join to the owner whose fill completes in
  // this cycle is a hit, because the completion no longer sees the new waiter.
  logic [1:0]      result_join;
  logic [1:0]      result_busy;
  logic [1:0][2:0] result_owner;
  logic [1:0]      result_completing;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic [22:0] owner_tag;
      logic [4:0]  owner_entry;
      owner_tag = '0;
      owner_entry = '0;
      result_busy[m] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (e[2] == m[0] && e[1] == result_bank[m] && owner[e] &&
            entry_index[e] == result_index[m]) begin
          result_busy[m] = 1'b1;
          owner_tag |= entry_tag[e];
          owner_entry |= 5'(e);
        end
      end
      result_join[m] = result_busy[m] & (owner_tag == result_tag[m]);
      result_owner[m] = {owner_entry[4:3], owner_entry[0]};
      result_completing[m] = fill_complete[m] & (complete_owner[m] == owner_entry);
    end
  end

  // ADDRESS UNIT
  // line address = base + u * stride, two bits of u a cycle, most significant first
  logic [28:0] stride_triple;
  logic [4:0]  address_step;                   // 16 multiply steps, then the base
  logic [31:0] address_u;
  logic [34:0] address_sum;
  logic [34:0] address_acc;
  logic        address_valid;
  logic [4:0]  address_owner;
  logic [34:0] addend_a;
  logic [34:0] addend_b;

  always_ff @(posedge clk) begin
    stride_triple <= {2'b00, cfg_feat_stride[31:5]} + {1'b0, cfg_feat_stride[31:5], 1'b0};
  end

  always_comb begin
    if (address_step == 5'd16) begin
      addend_a = address_acc;
      addend_b = cfg_feat_base[39:5];
    end else begin
      addend_a = {address_acc[32:0], 2'b00};
      case (address_u[31:30])
        2'd0: addend_b = '0;
        2'd1: addend_b = 35'(cfg_feat_stride[31:5]);
        2'd2: addend_b = 35'({cfg_feat_stride[31:5], 1'b0});
        default: addend_b = 35'(stride_triple);
      endcase
    end
  end

  assign address_sum = addend_a + addend_b;
  assign address_idle = (address_step == 5'd17) & ~address_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_step <= 5'd17;
      address_valid <= 1'b0;
    end else if (address_load) begin
      address_step <= 5'd0;
    end else if (address_step != 5'd17) begin
      address_step <= address_step + 5'd1;
      address_valid <= (address_step == 5'd16);
    end else if (gq_ar_ready) begin
      address_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (address_load) begin
      address_u <= {read_tag, read_index, address_entry[2:1]};
      address_acc <= '0;
      address_owner <= address_entry;
    end else if (address_step != 5'd17) begin
      address_u <= {address_u[29:0], 2'b00};
      address_acc <= address_sum;
    end
  end

  assign gq_ar_valid = address_valid;
  assign gq_ar_entry = address_owner;
  assign gq_ar_addr = {address_acc, 5'b00000};

  // ISSUE
  // Bank q serves partition (q + rotation) mod 4 this cycle. A fill beat takes the slot.
  logic [3:0]       issue_go;
  logic [3:0]       issue_run;              // the word comes from the issue register
  logic [3:0][3:0]  issue_list;
  logic [3:0][4:0]  issue_entry;
  logic [3:0][1:0]  issue_dest;
  logic [3:0]       lane_busy;

  for (genvar q = 0; q < 4; q++) begin : g_dest
    assign issue_dest[q] = 2'(q) + rotation;
  end

  if (LANES < 4) begin : g_lane_rule
    // A lane takes at most one word in four cycles. While a fill waits, a list that
    // it waits for (a pinned head, or a hit in flight on its line) takes the lane
    // first, since a list that issued in every slot would otherwise keep it out.
    logic [3:0][LANES-1:0][2:0] recent;
    logic [15:0]                urgent;

    for (genvar list = 0; list < 16; list++) begin : g_urgent
      assign urgent[list] = run_valid[list] ? ((fill_state == FILL_WAIT) & run_match[list]) : pinned[{4'(list), head[list]}];
    end

    for (genvar q = 0; q < 4; q++) begin : g_bank
      logic [3:0] list;
      logic       other_urgent;

      assign list = {issue_dest[q], 2'(q)};

      always_comb begin
        other_urgent = 1'b0;
        for (int other = 0; other < 4; other++) begin
          if ((other != q) && (other % LANES == q % LANES)) begin
            other_urgent |= urgent[{issue_dest[q], 2'(other)}];
          end
        end
      end

      assign lane_busy[q] = (|recent[issue_dest[q]][q % LANES]) | (other_urgent & ~urgent[list]);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        recent <= '0;
      end else begin
        for (int p = 0; p < 4; p++) begin
          for (int j = 0; j < LANES; j++) begin
            logic issued;
            issued = 1'b0;
            for (int q = 0; q < 4; q++) begin
              issued |= issue_go[q] & (issue_dest[q] == 2'(p)) & (q % LANES == j);
            end
            recent[p][j] <= {recent[p][j][1:0], issued};
          end
        end
      end
    end
  end else begin : g_no_lane_rule
    assign lane_busy = 4'd0;
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic [3:0] list;
      logic [4:0] e;
      logic       fill_slot;
      list = {issue_dest[q], 2'(q)};
      e = {list, head[list]};
      issue_list[q] = list;
      issue_entry[q] = e;
      issue_run[q] = run_valid[list];
      fill_slot = (fill_commit | (fill_state == FILL_BEAT1)) & (fill_bank == 2'(q));
      issue_go[q] = ~fill_slot & ~lane_busy[q] &
                    (run_valid[list] | (state[e] == CLOSE) |
                     ((state[e] == HIT) & (pinned[e] | ~fill_match[e])));
    end
  end

  // command registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 4'd0;
    end else begin
      cmd_valid <= issue_go;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      logic [3:0] list;
      logic [4:0] e;
      list = issue_list[q];
      e = issue_entry[q];
      cmd_dest[q] <= issue_dest[q];
      if (issue_run[q]) begin
        cmd_read[q] <= 1'b1;
        cmd_index[q] <= run_index[list];
        cmd_word[q] <= run_word[list];
        cmd_weight[q] <= run_weight[list];
        cmd_slot[q] <= run_slot[list];
        cmd_ctx[q] <= run_ctx[list];
        cmd_close[q] <= run_closing[list] & (run_word[list] == 2'd3);
      end else begin
        cmd_read[q] <= (state[e] == HIT);
        cmd_index[q] <= entry_index[e];
        cmd_word[q] <= 2'd0;
        cmd_weight[q] <= entry_weight[e];
        cmd_slot[q] <= entry_slot[e];
        cmd_ctx[q] <= entry_ctx[e];
        cmd_close[q] <= 1'b0;
      end
    end
  end

  // issue register update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_valid <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (issue_go[q] & issue_run[q] & (run_word[issue_list[q]] == 2'd3)) begin
          run_valid[issue_list[q]] <= 1'b0;
        end else if (issue_go[q] & ~issue_run[q] & (state[issue_entry[q]] == HIT)) begin
          run_valid[issue_list[q]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      logic [3:0] list;
      logic [4:0] e;
      list = issue_list[q];
      e = issue_entry[q];
      if (issue_go[q] & issue_run[q]) begin
        run_word[list] <= run_word[list] + 2'd1;
      end else if (issue_go[q]) begin
        run_word[list] <= 2'd1;
        run_index[list] <= entry_index[e];
        run_weight[list] <= entry_weight[e];
        run_slot[list] <= entry_slot[e];
        run_ctx[list] <= entry_ctx[e];
        run_closing[list] <= closing[e];
      end
    end
  end

  // RUN MATCH
  // Each issue register's match with the waiting fill is registered in the first cycle
  // of the wait, when the fill cannot commit yet, and when the register loads. This
  // keeps sixteen compares off the commit path and the fill's index off the R port.
  always_ff @(posedge clk) begin
    for (int list = 0; list < 16; list++) begin
      if (fill_fresh) begin
        run_match[list] <= (2'(list) == fill_bank) & (run_index[list] == fill_line_index);
      end
    end
    for (int q = 0; q < 4; q++) begin
      if (issue_go[q] & ~issue_run[q]) begin
        run_match[issue_list[q]] <= (2'(q) == fill_bank) & (entry_index[issue_entry[q]] == fill_line_index);
      end
    end
  end

  // ENTRY UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= {ENTRIES{FREE}};
      owner <= '0;
      need_address <= '0;
      pinned <= '0;
      head <= '0;
    end else begin
      // retries after a fill of the macro completes
      for (int e = 0; e < ENTRIES; e++) begin
        if (state[e] == MISS && fill_complete[e[2]]) begin
          state[e] <= PENDING;
        end
      end

      // fill completion: the owner and its waiters hit
      for (int e = 0; e < ENTRIES; e++) begin
        for (int m = 0; m < 2; m++) begin
          logic [4:0] completed;
          completed = complete_owner[m];
          if (fill_complete[m] && state[e] == WAIT && e[2:1] == completed[2:1] &&
              fetch_owner[e] == {completed[4:3], completed[0]}) begin
            state[e] <= HIT;
          end
        end
      end
      for (int m = 0; m < 2; m++) begin
        if (fill_complete[m]) begin
          owner[complete_owner[m]] <= 1'b0;
        end
      end

      // Pins are taken once, in the first cycle of the fill's wait. A head behind its
      // list's issue register is not pinned, because it would hold the fill for three
      // more words. It becomes a miss at the commit, as a second entry does.
      if (fill_fresh) begin
        for (int e = 0; e < ENTRIES; e++) begin
          pinned[e] <= fill_match[e] & (e[0] == head[e[4:1]]) & ~run_valid[e[4:1]];
        end
      end

      // commit: unissued hits on the old line become misses
      if (fill_commit) begin
        for (int e = 0; e < ENTRIES; e++) begin
          if (fill_match[e]) begin
            state[e] <= MISS;
          end
        end
      end

      // the fetch read is requested
      if (address_load) begin
        need_address[address_entry] <= 1'b0;
      end

      // lookup requests and results
      if (retry_go) begin
        state[retry_entry] <= LOOKUP;
      end
      for (int m = 0; m < 2; m++) begin
        if (result_valid[m]) begin
          logic [4:0] r;
          r = lookup_entry[2][m];
          if (result_join[m]) begin
            state[r] <= result_completing[m] ? HIT : WAIT;
          end else if (result_hit[m]) begin
            state[r] <= HIT;
          end else if (result_busy[m]) begin
            state[r] <= fill_complete[m] ? PENDING : MISS;
          end else begin
            state[r] <= WAIT;
            owner[r] <= 1'b1;
            need_address[r] <= 1'b1;
          end
        end
      end

      // records arrive, entries are reserved after the pop
      if (el_rec_valid) begin
        state[record_entry] <= el_rec_close ? CLOSE : (record_lookup ? LOOKUP : PENDING);
      end
      if (gq_pop_valid) begin
        state[{gq_pop_list, popped_position}] <= RESERVED;
      end

      // issue of a close marker or of a hit's first word frees the head entry
      for (int q = 0; q < 4; q++) begin
        if (issue_go[q] & ~issue_run[q]) begin
          logic [4:0] e;
          e = issue_entry[q];
          pinned[e] <= 1'b0;
          state[e] <= FREE;
          head[e[4:1]] <= ~head[e[4:1]];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (result_valid[m]) begin
        logic [4:0] r;
        r = lookup_entry[2][m];
        fetch_owner[r] <= result_join[m] ? result_owner[m] : {r[4:3], r[0]};
      end
    end
    if (gq_pop_valid) begin
      entry_ctx[{gq_pop_list, popped_position}] <= popped_ctx[gq_pop_list];
    end
    if (el_rec_valid) begin
      closing[record_entry] <= el_rec_u[0] & ~el_rec_close;
    end
  end

  // record fields, one clock gate an entry
  for (genvar e = 0; e < ENTRIES; e++) begin : g_record
    logic        record_clock;
    logic [1:0]  slot;
    logic [15:0] weight;
    logic [6:0]  index;
    logic [22:0] tag;

    agg_clock_gate u_gate (
      .clk     (clk),
      .en      ((el_rec_valid & (record_entry == 5'(e))) | ~rst_n),
      .test_en (test_en),
      .gclk    (record_clock)
    );

    always_ff @(posedge record_clock) begin
      slot <= el_rec_slot;
      weight <= el_rec_weight;
      index <= el_rec_u[8:2];
      tag <= el_rec_u[31:9];
    end

    assign entry_slot[e] = slot;
    assign entry_weight[e] = weight;
    assign entry_index[e] = index;
    assign entry_tag[e] = tag;
  end

  // FILL WAIT CHECK
  // A pinned head issues its first word within four cycles of the pin and its last
  // twelve cycles later, and a hit in flight finishes sooner, so with four lanes a fill
  // waits at most 18 cycles. With fewer lanes, two such lists of one lane take turns.
  // The count clears in reset, because gate-level runs start every register at random
  // and a reset that has acted for one cycle must leave no stale count behind.
  logic       checking = 1'b0;
  logic [5:0] fill_wait;

  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
    fill_wait <= (rst_n && fill_state == FILL_WAIT) ? fill_wait + 6'd1 : 6'd0;
  end

  always @(posedge clk) begin
    if (rst_n && checking) begin
      assert (fill_wait <= ((LANES == 4) ? 6'd18 : 6'd40));
    end
  end

  // IDLE
  always_comb begin
    gq_idle = (fill_state == FILL_IDLE) & address_idle & ~tag_busy & ~gq_pop_valid & (run_valid == 16'd0);
    for (int e = 0; e < ENTRIES; e++) begin
      gq_idle &= (state[e] == FREE);
    end
  end

endmodule
