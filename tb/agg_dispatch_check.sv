`timescale 1ns/1ps

// Bound into the bench only with +define+DISPATCH_CHECK, because the signed-off bench
// never reads inside the design.
module agg_dispatch_check;

  localparam logic [7:0] CHUNK_WORDS = 8'd68;
  localparam logic [7:0] WORDS_AT_RESET = 8'd124;

  // SHADOW OF THE CHUNK SLOTS
  // Rows and chunk numbers are kept whole here, so aliasing of the 5-bit chunk
  // number or a partial taken for the wrong row shows as a mismatch.
  bit     slot_used [4][4];
  longint slot_row [4][4];
  int     slot_chunk [4][4];
  bit     home_used [4][4];
  longint home_row [4][4];
  int     home_next [4][4];           // next chunk that the home must merge
  int     home_chunks [4][4];

  longint current_row;
  int     current_chunk;
  int     current_home_part;

  // FIGURES
  int dispatches;
  int ties;                           // two or more open partitions share the most free words
  int lowest_differs;                 // the earlier rule (lowest open partition) would differ
  int single_open;
  int self_chunks;                    // a later chunk placed in its own row's home partition
  int merges;
  int run_starts;
  int chunks_by_part [4];
  int homes_by_part [4];
  int wait_cycles;
  int wait_longest;
  int wait_room;                      // waiting with no open partition
  int wait_credit;                    // a partition open, waiting for a write-back credit
  int wait_bursts;
  int most_in_flight;                 // chunks in flight in the tile
  int in_flight;
  int errors;
  bit checking;
  bit trace = $test$plusargs("dispatch_trace");

  task automatic error(string text);
    errors++;
    $display("DISPATCH CHECK ERROR at core cycle %0d: %s", agg_tile_tb.core_cycle, text);
    $error("dispatch check");
  endtask

  function automatic void clear_shadow();
    for (int p = 0; p < 4; p++)
      for (int s = 0; s < 4; s++) begin
        slot_used[p][s] = 0;
        home_used[p][s] = 0;
      end
    in_flight = 0;
  endfunction

  // MERGE AT A HOME
  task automatic merge_started(int home, int entry, int hslot);
    int source;
    int sslot;
    source = entry / 4;
    sslot = entry % 4;
    merges++;
    if (!home_used[home][hslot]) begin
      error($sformatf("partition %0d merges into home slot %0d, which holds no split row", home, hslot));
      return;
    end
    if (!slot_used[source][sslot]) begin
      error($sformatf("partition %0d merges the partial of empty slot %0d.%0d", home, source, sslot));
      return;
    end
    if (slot_row[source][sslot] != home_row[home][hslot])
      error($sformatf("home %0d.%0d of row %0d merges a chunk of row %0d", home, hslot,
                      home_row[home][hslot], slot_row[source][sslot]));
    if (slot_chunk[source][sslot] != home_next[home][hslot])
      error($sformatf("row %0d merges chunk %0d where chunk %0d is next", home_row[home][hslot],
                      slot_chunk[source][sslot], home_next[home][hslot]));
    home_next[home][hslot]++;
  endtask

  // SLOT RELEASE
  task automatic slot_freed(int part, int slot);
    if (!slot_used[part][slot]) begin
      error($sformatf("slot %0d.%0d freed while empty", part, slot));
      return;
    end
    if (home_used[part][slot]) begin
      if (home_next[part][slot] != home_chunks[part][slot])
        error($sformatf("row %0d freed its home after merging %0d of %0d chunks", home_row[part][slot],
                        home_next[part][slot], home_chunks[part][slot]));
      home_used[part][slot] = 0;
    end
    slot_used[part][slot] = 0;
    in_flight--;
  endtask

  // DISPATCH
  task automatic dispatched();
    logic [3:0]      open;
    logic [3:0][7:0] free;
    int              pick;
    int              slot;
    int              best;
    int              sharing;
    int              lowest;
    longint          row;
    longint          degree;
    bit              home;

    open = agg_tile_tb.dut.u_row_sched.part_open;
    free = agg_tile_tb.dut.u_row_sched.el_free_words;
    pick = int'(agg_tile_tb.dut.u_row_sched.pick_part);
    slot = int'(agg_tile_tb.dut.u_row_sched.pick_slot);
    row = longint'(agg_tile_tb.dut.u_row_sched.row);
    degree = longint'(agg_tile_tb.dut.u_row_sched.degree);
    home = agg_tile_tb.dut.u_row_sched.home;
    dispatches++;
    chunks_by_part[pick]++;
    if (trace)
      $display("dispatch cycle %0d row %0d chunk %0d to %0d.%0d, free words %0d %0d %0d %0d, open %b",
               agg_tile_tb.core_cycle, row, home ? 0 : current_chunk + 1, pick, slot,
               free[0], free[1], free[2], free[3], open);

    // the rule, from the partitions' own slots and words
    best = -1;
    sharing = 0;
    lowest = -1;
    for (int p = 0; p < 4; p++) begin
      bit can_take;
      can_take = !(&agg_tile_tb.dut.u_row_sched.busy[4*p +: 4]) && free[p] >= CHUNK_WORDS;
      if (can_take != open[p])
        error($sformatf("partition %0d open %0d with %0d free words", p, open[p], free[p]));
      if (can_take && lowest < 0)
        lowest = p;
      if (can_take && (best < 0 || free[p] > free[best]))
        best = p;
    end
    for (int p = 0; p < 4; p++)
      if (open[p] && free[p] == free[best])
        sharing++;
    if (best < 0)
      error("dispatch with no open partition");
    else if (pick != best)
      error($sformatf("chunk sent to partition %0d (%0d words), partition %0d has %0d", pick, free[pick],
                      best, free[best]));
    if (sharing > 1)
      ties++;
    if (lowest != pick)
      lowest_differs++;
    if ($countones(open) == 1)
      single_open++;
    if (agg_tile_tb.dut.u_row_sched.busy[4*pick + slot])
      error($sformatf("chunk sent to busy slot %0d.%0d", pick, slot));
    for (int s = 0; s < slot; s++)
      if (!agg_tile_tb.dut.u_row_sched.busy[4*pick + s])
        error($sformatf("slot %0d.%0d taken while slot %0d is free", pick, slot, s));

    // shadow
    if (home) begin
      current_row = row;
      current_chunk = 0;
      current_home_part = pick;
      homes_by_part[pick]++;
    end else begin
      if (row != current_row)
        error($sformatf("later chunk of row %0d while row %0d is open", row, current_row));
      current_chunk++;
      if (pick == current_home_part)
        self_chunks++;
    end
    if (int'(agg_tile_tb.dut.u_row_sched.chunk) != current_chunk % 32)
      error($sformatf("chunk %0d of row %0d numbered %0d", current_chunk, row, agg_tile_tb.dut.u_row_sched.chunk));
    if (slot_used[pick][slot])
      error($sformatf("slot %0d.%0d reused while it holds row %0d", pick, slot, slot_row[pick][slot]));
    slot_used[pick][slot] = 1;
    slot_row[pick][slot] = row;
    slot_chunk[pick][slot] = current_chunk;
    if (home) begin
      home_used[pick][slot] = 1;
      home_row[pick][slot] = row;
      home_next[pick][slot] = 1;
      home_chunks[pick][slot] = int'((degree + 63) / 64);
    end
    in_flight++;
    if (in_flight > most_in_flight)
      most_in_flight = in_flight;
  endtask

  // RUN START
  task automatic run_started();
    run_starts++;
    for (int p = 0; p < 4; p++)
      if (agg_tile_tb.dut.u_row_sched.el_free_words[p] != WORDS_AT_RESET)
        error($sformatf("run starts with %0d free list words in partition %0d",
                        agg_tile_tb.dut.u_row_sched.el_free_words[p], p));
    if (agg_tile_tb.dut.u_row_sched.busy != 16'd0)
      error($sformatf("run starts with chunk slots %h busy", agg_tile_tb.dut.u_row_sched.busy));
    if (agg_tile_tb.dut.u_row_sched.credits != 5'd16)
      error($sformatf("run starts with %0d write-back credits", agg_tile_tb.dut.u_row_sched.credits));
    for (int p = 0; p < 4; p++)
      for (int s = 0; s < 4; s++)
        if (slot_used[p][s])
          error($sformatf("run starts with slot %0d.%0d holding row %0d", p, s, slot_row[p][s]));
  endtask

  // HOME MERGES, ONE BLOCK A PARTITION
`define DISPATCH_HOME(P) \
  always @(posedge agg_tile_tb.clk_core) begin \
    if (checking && agg_tile_tb.dut.u_part``P``.u_close.rst_n \
        && agg_tile_tb.dut.u_part``P``.u_close.state == 0 && agg_tile_tb.dut.u_part``P``.u_close.pick_merge) \
      merge_started(P, int'(agg_tile_tb.dut.u_part``P``.u_close.merge_entry), \
                    int'(agg_tile_tb.dut.u_part``P``.u_close.merge_slot)); \
  end

  `DISPATCH_HOME(0)
  `DISPATCH_HOME(1)
  `DISPATCH_HOME(2)
  `DISPATCH_HOME(3)

  // SCHEDULER
  int waiting;

  always @(posedge agg_tile_tb.clk_core) begin
    if (!agg_tile_tb.dut.u_row_sched.rst_n) begin
      checking = 1;
      clear_shadow();
      waiting = 0;
    end else if (checking) begin
      for (int p = 0; p < 4; p++)
        if (agg_tile_tb.dut.u_row_sched.el_free_words[p] > WORDS_AT_RESET)
          error($sformatf("partition %0d shows %0d free list words", p, agg_tile_tb.dut.u_row_sched.el_free_words[p]));
      if (agg_tile_tb.dut.u_row_sched.state == 0 && agg_tile_tb.dut.u_row_sched.run_start)
        run_started();
      for (int p = 0; p < 4; p++)
        if (agg_tile_tb.dut.u_row_sched.row_free_valid[p])
          slot_freed(int'(agg_tile_tb.dut.u_row_sched.row_free_part[p]), int'(agg_tile_tb.dut.u_row_sched.row_free_slot[p]));
      if (agg_tile_tb.dut.u_row_sched.dispatch)
        dispatched();

      // waits for a chunk's partition
      if (agg_tile_tb.dut.u_row_sched.state == 4 && agg_tile_tb.dut.u_row_sched.edge_left != 0
          && !agg_tile_tb.dut.u_row_sched.halted && !agg_tile_tb.dut.u_row_sched.dispatch) begin
        waiting++;
        wait_cycles++;
        if (agg_tile_tb.dut.u_row_sched.part_open == 4'd0)
          wait_room++;
        else if (!agg_tile_tb.dut.u_row_sched.el_chunk_ready)
          wait_bursts++;
        else
          wait_credit++;
        if (waiting > wait_longest)
          wait_longest = waiting;
      end else begin
        waiting = 0;
      end
    end
  end

  final begin
    $display("DISPATCH CHECK %s: %0d run starts, %0d chunks (by partition %0d %0d %0d %0d, homes %0d %0d %0d %0d), %0d ties, %0d unlike the lowest-partition rule, %0d with one partition open, %0d later chunks in their home partition, %0d merges, at most %0d chunks in flight, %0d cycles waiting (%0d no partition, %0d burst queue, %0d credit), longest wait %0d",
             errors == 0 ? "PASS" : "FAIL", run_starts, dispatches,
             chunks_by_part[0], chunks_by_part[1], chunks_by_part[2], chunks_by_part[3],
             homes_by_part[0], homes_by_part[1], homes_by_part[2], homes_by_part[3],
             ties, lowest_differs, single_open, self_chunks, merges, most_in_flight,
             wait_cycles, wait_room, wait_bursts, wait_credit, wait_longest);
  end

endmodule

`ifdef DISPATCH_CHECK
bind agg_tile_tb agg_dispatch_check u_dispatch_check();
`endif
