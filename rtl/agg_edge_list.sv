// Edge lists of the four partitions in two shared macros.
module agg_edge_list (
  input  logic              clk,
  input  logic              rst_n,

  // edge bursts from the row scheduler, in request order
  input  logic              el_chunk_valid,
  input  logic [1:0]        el_chunk_part,
  input  logic [1:0]        el_chunk_slot,
  input  logic [1:0]        el_chunk_skip,       // records ahead of the chunk in the first beat
  input  logic [6:0]        el_chunk_count,      // chunk records in this burst, 1 to 64
  input  logic              el_chunk_last,       // burst ends the chunk
  output logic              el_chunk_ready,      // room for two bursts
  output logic [3:0][7:0]   el_free_words,       // free and unreserved words per partition

  // edge beats (RID 1)
  input  logic              el_r_valid,
  output logic              el_r_ready,
  input  logic [255:0]      el_r_data,
  input  logic              el_r_last,
  input  logic              el_r_err,

  // list heads and pops from the gather queue, list 4p+q
  output logic [15:0]       el_nonempty,         // a written record is at the head and may be popped
  output logic [15:0][1:0]  el_head_slot,        // chunk slot of the head record
  input  logic              gq_pop_valid,
  input  logic [3:0]        gq_pop_list,
  output logic              el_rec_valid,        // three cycles after the pop
  output logic [3:0]        el_rec_list,
  output logic [31:0]       el_rec_u,            // bit 0 flags a folded close, bit 1 is zero
  output logic [15:0]       el_rec_weight,
  output logic [1:0]        el_rec_slot,
  output logic              el_rec_close,

  // memory BIST
  input  logic              bist_active,
  input  logic              bist_sel,            // 0 macro A, 1 macro B
  input  logic              bist_we,
  input  logic              bist_re,
  input  logic [7:0]        bist_addr,
  input  logic              bist_data,
  input  logic              bist_clear,
  output logic              bist_fail            // sticky
);

  // A word pointer within a partition is {macro, address[5:0]}.
  localparam int BURSTS = 8;
  localparam logic [7:0] WORDS_FREE_AT_RESET = 8'd124;   // 128 less the four tail words

  // BIST PORT REGISTERS
  logic       test_active;
  logic       test_sel;
  logic       test_we;
  logic       test_re;
  logic [7:0] test_addr;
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
    test_addr <= bist_addr;
    test_data <= bist_data;
  end

  // BURST QUEUE
  logic [BURSTS-1:0][1:0] burst_part;
  logic [BURSTS-1:0][1:0] burst_slot;
  logic [BURSTS-1:0][1:0] burst_skip;
  logic [BURSTS-1:0][6:0] burst_count;
  logic [BURSTS-1:0]      burst_last;
  logic [2:0]             burst_write;
  logic [2:0]             burst_read;
  logic [3:0]             burst_used;
  logic                   burst_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_write <= 3'd0;
      burst_read <= 3'd0;
      burst_used <= 4'd0;
    end else begin
      burst_write <= burst_write + 3'(el_chunk_valid);
      burst_read <= burst_read + 3'(burst_pop);
      burst_used <= burst_used + 4'(el_chunk_valid) - 4'(burst_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (el_chunk_valid) begin
      burst_part[burst_write] <= el_chunk_part;
      burst_slot[burst_write] <= el_chunk_slot;
      burst_skip[burst_write] <= el_chunk_skip;
      burst_count[burst_write] <= el_chunk_count;
      burst_last[burst_write] <= el_chunk_last;
    end
  end

  assign el_chunk_ready = (burst_used <= 4'(BURSTS - 2));

  // CHUNK ORDER PER PARTITION
  // A list holds records of at most four chunks of its partition, one per chunk slot,
  // so a ring of four slot numbers gives the slot of every list head.
  logic [15:0][1:0]     order_slot;        // {partition, position}
  logic [3:0][1:0]      order_write;
  logic [15:0][1:0]     order_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_slot <= '0;
      order_write <= '0;
    end else if (el_chunk_valid & el_chunk_last) begin
      order_slot[{el_chunk_part, order_write[el_chunk_part]}] <= el_chunk_slot;
      order_write[el_chunk_part] <= order_write[el_chunk_part] + 2'd1;
    end
  end

  for (genvar list = 0; list < 16; list++) begin : g_head_slot
    assign el_head_slot[list] = order_slot[{2'(list / 4), order_read[list]}];
  end

  // WRITE BUFFER
  // Two beats of four records. A close beat carries the four close records of a chunk,
  // record r for bank r. Record fields are indexed {buffer, record}.
  logic [7:0]            buffer_pending;
  logic [1:0][1:0]       buffer_part;
  logic [1:0][1:0]       buffer_slot;
  logic [1:0]            buffer_close;
  logic [7:0]            buffer_last;          // the list's close follows this record
  logic [7:0][31:0]      buffer_u;
  logic [7:0][1:0]       buffer_bank;          // bank bits of buffer_u
  logic [7:0][15:0]      buffer_weight;
  logic                  buffer_newest;

  logic       beat_first;                // next beat opens a burst
  logic [6:0] beat_left;                 // chunk records left in the burst
  logic       close_due;                 // close beat waits for a free buffer
  logic       dropping;                  // after an error beat every beat is dropped

  logic [2:0] burst_head;
  logic [1:0] beat_start;
  logic [6:0] beat_records;
  logic [3:0] beat_mask;
  logic [2:0] beat_taken;
  logic [1:0] buffer_free;
  logic       load_buffer;
  logic       beat_accept;
  logic       beat_load;
  logic       close_load;
  logic       chunk_end;
  logic [3:0] close_mask;                // lists whose close could not be folded
  logic [3:0] close_bits;
  logic [7:0] fold;                      // records that take the close of their list

  assign burst_head = burst_read;
  assign buffer_free[0] = (buffer_pending[3:0] == 4'd0);
  assign buffer_free[1] = (buffer_pending[7:4] == 4'd0);
  assign load_buffer = ~buffer_free[0];

  assign el_r_ready = dropping | ((burst_used != 4'd0) & ~close_due & (|buffer_free));
  assign beat_accept = el_r_valid & el_r_ready;
  assign beat_load = beat_accept & ~dropping & ~el_r_err;
  assign close_load = close_due & (|buffer_free);
  assign chunk_end = beat_load & el_r_last & burst_last[burst_head];
  assign burst_pop = (beat_load & el_r_last & ~(burst_last[burst_head] & (|close_mask))) | close_load;

  // records of this beat that belong to the chunk
  always_comb begin
    beat_start = beat_first ? burst_skip[burst_head] : 2'd0;
    beat_records = beat_first ? burst_count[burst_head] : beat_left;
    for (int r = 0; r < 4; r++) begin
      beat_mask[r] = (2'(r) >= beat_start) & (beat_records > 7'(r - int'(beat_start)));
    end
    beat_taken = 3'(beat_mask[0]) + 3'(beat_mask[1]) + 3'(beat_mask[2]) + 3'(beat_mask[3]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_first <= 1'b1;
      beat_left <= 7'd0;
      close_due <= 1'b0;
      dropping <= 1'b0;
    end else begin
      if (beat_accept & el_r_err) begin
        dropping <= 1'b1;
      end
      if (beat_load) begin
        beat_first <= el_r_last;
        beat_left <= beat_records - 7'(beat_taken);
        close_due <= chunk_end & (|close_mask);
        close_bits <= close_mask;
      end else if (close_load) begin
        close_due <= 1'b0;
      end
    end
  end

  // record drain, filled in the WRITER section
  logic       write_go;
  logic       write_buffer;
  logic [1:0] write_record;

  // CLOSE FOLDING
  // At the chunk's last beat, the latest unwritten record of each list takes the list's
  // close as a flag. Only a list whose last record has already been written gets a close
  // record. A record written in that same cycle takes its flag straight into the write.
  always_comb begin
    logic       older_same;
    logic [3:0] older_live;
    logic [3:0] seen;
    older_same = ~buffer_close[~load_buffer]
               & (buffer_part[~load_buffer] == burst_part[burst_head])
               & (buffer_slot[~load_buffer] == burst_slot[burst_head]);
    older_live = older_same ? buffer_pending[{~load_buffer, 2'd0} +: 4] : 4'd0;
    fold = '0;
    seen = 4'd0;
    for (int r = 3; r >= 0; r--) begin
      if (beat_mask[r] & ~seen[el_r_data[64*r +: 2]]) begin
        fold[{load_buffer, 2'(r)}] = 1'b1;
      end
      if (beat_mask[r]) begin
        seen[el_r_data[64*r +: 2]] = 1'b1;
      end
    end
    for (int r = 3; r >= 0; r--) begin
      if (older_live[r] & ~seen[buffer_bank[{~load_buffer, 2'(r)}]]) begin
        fold[{~load_buffer, 2'(r)}] = 1'b1;
      end
      if (older_live[r]) begin
        seen[buffer_bank[{~load_buffer, 2'(r)}]] = 1'b1;
      end
    end
    close_mask = ~seen;
  end

  // The flags are written a bit at a time. Yosys writes a part-select store at a
  // variable offset as a select at a negative offset, which Verilator misreads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_pending <= '0;
      buffer_last <= '0;
      buffer_newest <= 1'b0;
    end else begin
      if (write_go) begin
        buffer_pending[{write_buffer, write_record}] <= 1'b0;
      end
      if (beat_load) begin
        for (int r = 0; r < 4; r++) begin
          buffer_pending[{load_buffer, 2'(r)}] <= beat_mask[r];
        end
        buffer_newest <= load_buffer;
      end else if (close_load) begin
        for (int r = 0; r < 4; r++) begin
          buffer_pending[{load_buffer, 2'(r)}] <= close_bits[r];
        end
        buffer_newest <= load_buffer;
      end
      if (beat_load | close_load) begin
        for (int r = 0; r < 4; r++) begin
          buffer_last[{load_buffer, 2'(r)}] <= chunk_end & fold[{load_buffer, 2'(r)}];
        end
      end
      if (chunk_end) begin
        for (int r = 0; r < 4; r++) begin
          buffer_last[{~load_buffer, 2'(r)}] <= buffer_last[{~load_buffer, 2'(r)}] | fold[{~load_buffer, 2'(r)}];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load | close_load) begin
      buffer_part[load_buffer] <= burst_part[burst_head];
      buffer_slot[load_buffer] <= burst_slot[burst_head];
      buffer_close[load_buffer] <= close_load;
    end
    if (beat_load) begin
      for (int r = 0; r < 4; r++) begin
        buffer_u[{load_buffer, 2'(r)}] <= el_r_data[64*r +: 32];
        buffer_weight[{load_buffer, 2'(r)}] <= el_r_data[64*r+32 +: 16];
      end
    end
  end

  for (genvar place = 0; place < 8; place++) begin : g_buffer_bank
    assign buffer_bank[place] = buffer_u[place][1:0];
  end

  // LIST POINTERS
  logic [15:0][6:0] head;
  logic [15:0][6:0] tail;
  logic [15:0]      tail_macro;              // macro bit of tail
  logic [15:0]      head_pending;            // popped, next pointer not back yet

  logic       hint_valid;
  logic       hint_macro;

  for (genvar list = 0; list < 16; list++) begin : g_nonempty
    assign el_nonempty[list] = ~head_pending[list] & (head[list] != tail[list])
                             & ~(hint_valid & (head[list][6] == hint_macro));
    assign tail_macro[list] = tail[list][6];
  end

  // SPARE WORDS
  // Each partition keeps one word of each macro taken out of the bitmap ahead of need, so
  // a write never waits for the find-first search. A record's new tail is taken from the
  // other macro than the word being written, so the writer can fill the next record of a
  // list while the reader pops the one before it.
  logic [511:0]          word_free;            // {partition, macro, word}
  logic [7:0][5:0]       spare;                // {partition, macro}
  logic [7:0]            spare_valid;
  logic [7:0]            bitmap_empty;
  logic [7:0]            spare_need;
  logic                  refill_go;
  logic [2:0]            refill_target;        // {partition, macro}
  logic [63:0]           refill_bits;
  logic [7:0]            group_any;
  logic [7:0][2:0]       group_first;
  logic [2:0]            group_pick;
  logic [5:0]            refill_index;

  always_comb begin
    spare_need = ~spare_valid & ~bitmap_empty;
    refill_target = 3'd0;
    for (int t = 7; t >= 0; t--) begin
      if (spare_need[t]) begin
        refill_target = 3'(t);
      end
    end
    refill_bits = word_free[{refill_target, 6'd0} +: 64];
  end

  // find first in two levels of eight
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |refill_bits[8*g +: 8];
      group_first[g] = 3'd0;
      for (int b = 7; b >= 0; b--) begin
        if (refill_bits[8*g+b]) begin
          group_first[g] = 3'(b);
        end
      end
    end
    group_pick = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group_pick = 3'(g);
      end
    end
    refill_index = {group_pick, group_first[group_pick]};
  end

  assign refill_go = (|spare_need) & (|group_any);

  // WRITER
  // A record may be written when no older record of its list waits and its list's tail
  // word is not in the macro that the reader takes this cycle.
  logic             read_go;
  logic [6:0]       read_pointer;
  logic [7:0][1:0]  record_bank;
  logic [7:0]       candidate;
  logic [7:0]       eligible;                // oldest waiting record of its list
  logic [7:0]       target_macro;            // macro of its list's tail word
  logic [31:0]      wait_same;               // {record, record}: earlier record of its list in its beat
  logic [31:0]      wait_older;              // {record, record}: record of its list in the older beat
  logic [3:0]       write_list;
  logic [6:0]       write_pointer;
  logic             write_next_macro;
  logic [6:0]       write_next;
  logic [1:0]       write_part;
  logic [63:0]      write_data;
  logic             write_last;

  assign read_go = gq_pop_valid & ~test_active;
  assign read_pointer = head[gq_pop_list];

  // Which records a record must wait for is fixed when its beat is loaded, so only
  // the pending bits are left on the path to the write choice.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < 4; r++) begin
        record_bank[{s[0], 2'(r)}] = buffer_close[s] ? 2'(r) : buffer_bank[{s[0], 2'(r)}];
      end
    end
  end

  logic [15:0] load_wait_same;
  logic [15:0] load_wait_older;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic [1:0] bank;
      bank = close_load ? 2'(r) : el_r_data[64*r +: 2];
      for (int k = 0; k < 4; k++) begin
        logic [1:0] same_bank;
        logic [1:0] older_bank;
        same_bank = close_load ? 2'(k) : el_r_data[64*k +: 2];
        older_bank = load_buffer ? record_bank[k] : record_bank[4+k];
        load_wait_same[4*r+k] = (k < r) & (same_bank == bank);
        load_wait_older[4*r+k] = (buffer_part[~load_buffer] == burst_part[burst_head]) & (older_bank == bank);
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((beat_load | close_load) & ~load_buffer) begin
      wait_same[15:0] <= load_wait_same;
      wait_older[15:0] <= load_wait_older;
    end
    if ((beat_load | close_load) & load_buffer) begin
      wait_same[31:16] <= load_wait_same;
      wait_older[31:16] <= load_wait_older;
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < 4; r++) begin
        logic [2:0] place;
        logic       older_waits;
        place = {s[0], 2'(r)};
        older_waits = ((s[0] == buffer_newest) & (|(wait_older[4*place +: 4] & buffer_pending[4*(1-s) +: 4])))
                    | (|(wait_same[4*place +: 4] & buffer_pending[4*s +: 4]));
        eligible[place] = buffer_pending[place] & ~older_waits;
        target_macro[place] = tail_macro[{buffer_part[s], record_bank[place]}];
        candidate[place] = eligible[place] & ~test_active
                         & (spare_valid[{buffer_part[s], 1'b0} +: 2] != 2'd0)
                         & ~(read_go & (target_macro[place] == read_pointer[6]));
      end
    end
  end

  // The older beat goes first. Its buffer frees sooner for the next R beat, and the
  // newer records stay unwritten longer, so more of them can take their list's close.
  always_comb begin
    write_buffer = 1'b0;
    write_record = 2'd0;
    for (int age = 1; age >= 0; age--) begin
      logic s;
      s = (age == 0) ? ~buffer_newest : buffer_newest;
      for (int r = 3; r >= 0; r--) begin
        if (candidate[{s, 2'(r)}]) begin
          write_buffer = s;
          write_record = 2'(r);
        end
      end
    end
    write_part = buffer_part[write_buffer];
    write_list = {write_part, record_bank[{write_buffer, write_record}]};
    write_pointer = tail[write_list];
    write_next_macro = spare_valid[{write_part, ~write_pointer[6]}] ? ~write_pointer[6] : write_pointer[6];
    write_next = {write_next_macro, spare[{write_part, write_next_macro}]};
    write_last = buffer_last[{write_buffer, write_record}] | (chunk_end & fold[{write_buffer, write_record}]);
    write_data = {5'd0, write_last & ~buffer_close[write_buffer],
                  buffer_close[write_buffer], buffer_slot[write_buffer], write_next,
                  buffer_weight[{write_buffer, write_record}] & {16{~buffer_close[write_buffer]}},
                  buffer_u[{write_buffer, write_record}] & {32{~buffer_close[write_buffer]}}};
  end

  assign write_go = |candidate;

  // MACRO HINT
  // When every record left after a cycle's write needs one macro, pops of lists whose
  // head is in that macro are held back for a cycle, so the next read leaves that macro
  // to the writer. The hint is prepared a cycle early from the records left after this
  // cycle's write, in one version for each macro the next read may take, and that read
  // picks its version. A hint taken straight from the writer lies on the gather queue's
  // pop path and does not fit in the cycle.
  logic [7:0] spare_ready;
  logic [1:0] hint_idle_next;                // {valid, macro}, no read
  logic [1:0] hint_read0_next;               // read from macro 0
  logic [1:0] hint_read1_next;               // read from macro 1
  logic [1:0] hint_idle;
  logic [1:0] hint_read0;
  logic [1:0] hint_read1;

  // waiting records per macro, and the macros of the two oldest that may be written
  logic [1:0][3:0] eligible_count;
  logic [1:0][3:0] ready_count;
  logic            first_found;
  logic            first_macro;
  logic            second_found;
  logic            second_macro;

  always_comb begin
    logic [7:0] ordered_ready;
    logic [7:0] ordered_macro;
    logic       seen_one;
    eligible_count = '0;
    ready_count = '0;
    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < 4; r++) begin
        logic [2:0] place;
        place = {s[0], 2'(r)};
        spare_ready[place] = eligible[place] & ~test_active
                           & (spare_valid[{buffer_part[s], 1'b0} +: 2] != 2'd0);
        if (target_macro[place]) begin
          eligible_count[1] = eligible_count[1] + 4'(eligible[place]);
          ready_count[1] = ready_count[1] + 4'(spare_ready[place]);
        end else begin
          eligible_count[0] = eligible_count[0] + 4'(eligible[place]);
          ready_count[0] = ready_count[0] + 4'(spare_ready[place]);
        end
      end
    end
    // oldest first
    for (int r = 0; r < 4; r++) begin
      ordered_ready[r] = spare_ready[{~buffer_newest, 2'(r)}];
      ordered_macro[r] = target_macro[{~buffer_newest, 2'(r)}];
      ordered_ready[4+r] = spare_ready[{buffer_newest, 2'(r)}];
      ordered_macro[4+r] = target_macro[{buffer_newest, 2'(r)}];
    end
    seen_one = 1'b0;
    first_found = 1'b0;
    first_macro = 1'b0;
    second_found = 1'b0;
    second_macro = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if (ordered_ready[i] & seen_one & ~second_found) begin
        second_found = 1'b1;
        second_macro = ordered_macro[i];
      end
      if (ordered_ready[i] & ~seen_one) begin
        first_found = 1'b1;
        first_macro = ordered_macro[i];
      end
      seen_one = seen_one | ordered_ready[i];
    end
  end

  // records left after this write and the next, for each read of the next cycle
  always_comb begin
    logic       written;
    logic       written_macro;
    logic       oldest_written;
    logic [1:0][3:0] left;
    logic [1:0][3:0] left_ready;
    logic [1:0] need_idle;
    logic [1:0] need_read0;
    logic [1:0] need_read1;
    if (read_go) begin
      written = read_pointer[6] ? (ready_count[0] != 4'd0) : (ready_count[1] != 4'd0);
      written_macro = ~read_pointer[6];
      oldest_written = first_macro == ~read_pointer[6];
    end else begin
      written = first_found;
      written_macro = first_macro;
      oldest_written = 1'b1;
    end
    for (int m = 0; m < 2; m++) begin
      left[m] = eligible_count[m] - 4'(written & (written_macro == m[0]));
      left_ready[m] = ready_count[m] - 4'(written & (written_macro == m[0]));
    end
    for (int m = 0; m < 2; m++) begin
      logic next_written;
      if (!written) begin
        next_written = first_found & (first_macro == m[0]);
      end else if (oldest_written) begin
        next_written = second_found & (second_macro == m[0]);
      end else begin
        next_written = first_macro == m[0];
      end
      need_idle[m] = left[m] > 4'(next_written);
    end
    need_read0[0] = left[0] != 4'd0;
    need_read0[1] = left[1] > 4'(left_ready[1] != 4'd0);
    need_read1[1] = left[1] != 4'd0;
    need_read1[0] = left[0] > 4'(left_ready[0] != 4'd0);
    hint_idle_next = {need_idle[0] ^ need_idle[1], need_idle[1]};
    hint_read0_next = {need_read0[0] ^ need_read0[1], need_read0[1]};
    hint_read1_next = {need_read1[0] ^ need_read1[1], need_read1[1]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hint_idle <= 2'd0;
      hint_read0 <= 2'd0;
      hint_read1 <= 2'd0;
    end else begin
      hint_idle <= hint_idle_next;
      hint_read0 <= hint_read0_next;
      hint_read1 <= hint_read1_next;
    end
  end

  always_comb begin
    if (!read_go) begin
      {hint_valid, hint_macro} = hint_idle;
    end else if (read_pointer[6]) begin
      {hint_valid, hint_macro} = hint_read1;
    end else begin
      {hint_valid, hint_macro} = hint_read0;
    end
  end

  // READ PIPELINE
  // stage 1 is the macro pin register, stage 3 the capture flop
  logic       read_stage1;
  logic       read_stage2;
  logic       read_stage3;
  logic [3:0] list_stage1;
  logic [3:0] list_stage2;
  logic [3:0] list_stage3;
  logic [6:0] pointer_stage1;
  logic       macro_stage1;
  logic       macro_stage2;
  logic       macro_stage3;
  logic [63:0] record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      read_stage3 <= 1'b0;
    end else begin
      read_stage1 <= read_go;
      read_stage2 <= read_stage1;
      read_stage3 <= read_stage2;
    end
  end

  always_ff @(posedge clk) begin
    list_stage1 <= gq_pop_list;
    list_stage2 <= list_stage1;
    list_stage3 <= list_stage2;
    pointer_stage1 <= read_pointer;
    macro_stage1 <= test_active ? test_sel : read_pointer[6];
    macro_stage2 <= macro_stage1;
    macro_stage3 <= macro_stage2;
  end

  // LIST AND WORD UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int list = 0; list < 16; list++) begin
        head[list] <= 7'(list % 4);
        tail[list] <= 7'(list % 4);
      end
      head_pending <= '0;
      order_read <= '0;
    end else begin
      if (read_stage3) begin
        head[list_stage3] <= record[54:48];
        head_pending[list_stage3] <= 1'b0;
        if (record[57] | record[58]) begin
          order_read[list_stage3] <= order_read[list_stage3] + 2'd1;
        end
      end
      if (read_go) begin
        head_pending[gq_pop_list] <= 1'b1;
      end
      if (write_go) begin
        tail[write_list] <= write_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        word_free[{2'(p), 1'b0, 6'd0} +: 64] <= ~64'hf;
        word_free[{2'(p), 1'b1, 6'd0} +: 64] <= ~64'h0;
        el_free_words[p] <= WORDS_FREE_AT_RESET;
      end
      spare_valid <= '0;
      bitmap_empty <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        logic       release_word;
        logic [7:0] reserve;
        logic [7:0] unused;
        release_word = read_stage1 & (list_stage1[3:2] == 2'(p));
        reserve = (el_chunk_valid & (el_chunk_part == 2'(p)))
                ? 8'(el_chunk_count) + (el_chunk_last ? 8'd4 : 8'd0) : 8'd0;
        unused = (chunk_end & (burst_part[burst_head] == 2'(p)))
               ? 8'd4 - 8'(close_mask[0]) - 8'(close_mask[1]) - 8'(close_mask[2]) - 8'(close_mask[3]) : 8'd0;
        el_free_words[p] <= el_free_words[p] + 8'(release_word) + unused - reserve;
        for (int m = 0; m < 2; m++) begin
          logic refill;
          logic give_back;
          refill = refill_go & (refill_target == 3'(2*p + m));
          give_back = release_word & (pointer_stage1[6] == m[0]);
          if (write_go & (write_part == 2'(p)) & (write_next_macro == m[0])) begin
            spare_valid[2*p+m] <= 1'b0;
          end
          if (refill) begin
            spare_valid[2*p+m] <= 1'b1;
            word_free[{2'(p), m[0], refill_index}] <= 1'b0;
          end
          if (give_back) begin
            word_free[{2'(p), m[0], pointer_stage1[5:0]}] <= 1'b1;
            bitmap_empty[2*p+m] <= 1'b0;
          end else if ((refill_target == 3'(2*p + m)) & spare_need[2*p+m] & ~(|group_any)) begin
            bitmap_empty[2*p+m] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill_go) begin
      spare[refill_target] <= refill_index;
    end
  end

  // MACROS
  logic [1:0]       macro_ce;
  logic [1:0]       macro_we;
  logic [1:0][7:0]  macro_addr;
  logic [63:0]      macro_wdata;
  logic [1:0][63:0] macro_rdata;
  logic [1:0][63:0] capture;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic func_read;
    logic func_write;
    logic test_ce;

    assign func_read = read_go & (read_pointer[6] == m[0]);
    assign func_write = write_go & (write_pointer[6] == m[0]);
    assign test_ce = (test_sel == m[0]) & (test_we | test_re);

    // BIST mux ahead of the pin register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        macro_ce[m] <= 1'b0;
        macro_we[m] <= 1'b0;
      end else begin
        macro_ce[m] <= test_active ? test_ce : (func_read | func_write);
        macro_we[m] <= test_active ? (test_ce & test_we) : func_write;
      end
    end

    always_ff @(posedge clk) begin
      if (test_active) begin
        macro_addr[m] <= test_addr;
      end else if (func_read) begin
        macro_addr[m] <= {gq_pop_list[3:2], read_pointer[5:0]};
      end else begin
        macro_addr[m] <= {write_part, write_pointer[5:0]};
      end
    end

    agg_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (macro_ce[m]),
      .we    (macro_we[m]),
      .addr  (macro_addr[m]),
      .wdata (macro_wdata),
      .rdata (macro_rdata[m])
    );

    // functional capture flop, the only load of the read data
    always_ff @(posedge clk) begin
      capture[m] <= macro_rdata[m];
    end
  end

  always_ff @(posedge clk) begin
    macro_wdata <= test_active ? {64{test_data}} : write_data;
  end

  // RECORD OUT
  assign record = capture[macro_stage3];
  assign el_rec_valid = read_stage3;
  assign el_rec_list = list_stage3;
  // The bank bits of u are the list's, so they carry the folded close instead.
  assign el_rec_u = {record[31:2], 1'b0, record[58]};
  assign el_rec_weight = record[47:32];
  assign el_rec_slot = record[56:55];
  assign el_rec_close = record[57];

  // BIST COMPARE
  logic check_stage1;
  logic check_stage2;
  logic check_stage3;
  logic expect_stage1;
  logic expect_stage2;
  logic expect_stage3;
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
      mismatch <= check_stage3 & (record != {64{expect_stage3}});
      bist_fail <= ~test_clear & (bist_fail | mismatch);
    end
  end

  always_ff @(posedge clk) begin
    expect_stage1 <= test_data;
    expect_stage2 <= expect_stage1;
    expect_stage3 <= expect_stage2;
  end

endmodule
