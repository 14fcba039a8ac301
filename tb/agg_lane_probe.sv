`timescale 1ns/1ps

// Bound into the bench only with +define+LANE_PROBE, because the signed-off bench
// never reads inside the design.
module agg_lane_probe;

  // CATEGORIES
  // Every lane cycle in the measured window gets exactly one of these.
  localparam int BUSY = 0;              // multiply-accumulate issued
  localparam int CLOSE = 1;             // close marker slot
  localparam int FILL = 2;              // a fill beat took the bank's slot
  localparam int PINNED = 3;            // hit held by a fill's pin
  localparam int LOOKUP = 4;            // record back, in the tag lookup
  localparam int MISS = 5;              // miss or join, line not filled
  localparam int RECORD_READ = 6;       // popped, record on its way from the macro
  localparam int POP_LOST = 7;          // record ready, another list took the pop
  localparam int CONTEXT = 8;           // record ready, both contexts of the bank held
  localparam int HINT = 9;              // record written, held back by the writer's hint
  localparam int WRITER = 10;           // record in the edge writer's buffer
  localparam int EDGE_FETCH = 11;       // chunk dispatched, edge beats not yet in
  localparam int SLOTS = 12;            // no chunk: every chunk slot of the partition busy
  localparam int ROOM = 13;             // no chunk: fewer than 68 free list words
  localparam int SCHEDULER = 14;        // no chunk: scheduler on other work
  localparam int START = 15;            // before the lane's first slot of the run
  localparam int TAIL = 16;             // after its last slot, other lanes still working
  localparam int DRAIN = 17;            // after every lane's last slot, up to the done interrupt
  localparam int CATEGORIES = 18;

  localparam int DEPTH = 24;            // history for finding the issue-to-lane latency
  localparam int LATENCY = 10;          // gather queue slot to the lane's first product

  string label [CATEGORIES];

  initial begin
    label[BUSY] = "busy";
    label[CLOSE] = "close marker";
    label[FILL] = "fill beat";
    label[PINNED] = "pinned by fill";
    label[LOOKUP] = "tag lookup";
    label[MISS] = "line miss";
    label[RECORD_READ] = "record read";
    label[POP_LOST] = "pop to other list";
    label[CONTEXT] = "free context";
    label[HINT] = "writer hint";
    label[WRITER] = "record unwritten";
    label[EDGE_FETCH] = "edge fetch";
    label[SLOTS] = "chunk slots busy";
    label[ROOM] = "list room";
    label[SCHEDULER] = "scheduler";
    label[START] = "run start";
    label[TAIL] = "run tail";
    label[DRAIN] = "drain";
  end

  // SLOT CLASSIFICATION
  // The category of the slot that bank q gives partition (q + rotation) this cycle.
  // It holds for the four lane cycles that the slot feeds.
  int fetch_detail;

  function automatic int slot_category(int q);
    logic [1:0] part;
    logic [3:0] list;
    logic [4:0] entry;
    int         state;

    part = 2'(q) + agg_tile_tb.dut.u_gather_queue.rotation;
    list = {part, 2'(q)};
    entry = {list, agg_tile_tb.dut.u_gather_queue.head[list]};
    state = int'(agg_tile_tb.dut.u_gather_queue.state[entry]);

    if (agg_tile_tb.dut.u_gather_queue.issue_go[q])
      return (state == 7 && !agg_tile_tb.dut.u_gather_queue.issue_run[q]) ? CLOSE : BUSY;
    if ((agg_tile_tb.dut.u_gather_queue.fill_commit | (agg_tile_tb.dut.u_gather_queue.fill_state == 2))
        && agg_tile_tb.dut.u_gather_queue.fill_bank == 2'(q))
      return FILL;
    if (state == 6 || state == 7)
      return PINNED;
    if (state == 2 || state == 3)
      return LOOKUP;
    if (state == 4 || state == 5)
      return MISS;
    if (state == 1)
      return RECORD_READ;

    // no entry of the list in the queue
    if (agg_tile_tb.dut.u_gather_queue.gq_pop_valid && agg_tile_tb.dut.u_gather_queue.gq_pop_list == list)
      return RECORD_READ;
    if (agg_tile_tb.dut.u_edge_list.head_pending[list])
      return RECORD_READ;
    if (agg_tile_tb.dut.u_edge_list.el_nonempty[list]) begin
      if (!agg_tile_tb.dut.u_gather_queue.pop_ok[list])
        return CONTEXT;
      if (agg_tile_tb.dut.u_gather_queue.pop_go && agg_tile_tb.dut.u_gather_queue.pop_list == list)
        return RECORD_READ;
      return POP_LOST;
    end
    if (agg_tile_tb.dut.u_edge_list.head[list] != agg_tile_tb.dut.u_edge_list.tail[list])
      return HINT;

    // the list is empty in the macro
    for (int s = 0; s < 2; s++)
      for (int r = 0; r < 4; r++)
        if (agg_tile_tb.dut.u_edge_list.buffer_pending[4*s+r]
            && {agg_tile_tb.dut.u_edge_list.buffer_part[s], agg_tile_tb.dut.u_edge_list.record_bank[4*s+r]} == list)
          return WRITER;
    for (int k = 0; k < int'(agg_tile_tb.dut.u_edge_list.burst_used); k++) begin
      logic [2:0] burst;
      burst = agg_tile_tb.dut.u_edge_list.burst_read + 3'(k);
      if (agg_tile_tb.dut.u_edge_list.burst_part[burst] == part) begin
        if (k != 0)
          fetch_detail = 0;
        else if (!agg_tile_tb.dut.u_edge_list.beat_first)
          fetch_detail = 3;
        else if (agg_tile_tb.dut.m_axi_rvalid && agg_tile_tb.dut.m_axi_rid == 6'd1)
          fetch_detail = 2;
        else
          fetch_detail = 1;
        return EDGE_FETCH;
      end
    end
    if (&agg_tile_tb.dut.u_row_sched.busy[4*part +: 4])
      return SLOTS;
    if (agg_tile_tb.dut.u_row_sched.el_free_words[part] < 8'd68)
      return ROOM;
    return SCHEDULER;
  endfunction

  // LANE ACTIVITY
  function automatic bit lane_update(int lane);
    case (lane)
      0: return agg_tile_tb.dut.u_part0.g_lane[0].u_lane.issue_update;
      1: return agg_tile_tb.dut.u_part0.g_lane[1].u_lane.issue_update;
      2: return agg_tile_tb.dut.u_part0.g_lane[2].u_lane.issue_update;
      3: return agg_tile_tb.dut.u_part0.g_lane[3].u_lane.issue_update;
      4: return agg_tile_tb.dut.u_part1.g_lane[0].u_lane.issue_update;
      5: return agg_tile_tb.dut.u_part1.g_lane[1].u_lane.issue_update;
      6: return agg_tile_tb.dut.u_part1.g_lane[2].u_lane.issue_update;
      7: return agg_tile_tb.dut.u_part1.g_lane[3].u_lane.issue_update;
      8: return agg_tile_tb.dut.u_part2.g_lane[0].u_lane.issue_update;
      9: return agg_tile_tb.dut.u_part2.g_lane[1].u_lane.issue_update;
      10: return agg_tile_tb.dut.u_part2.g_lane[2].u_lane.issue_update;
      11: return agg_tile_tb.dut.u_part2.g_lane[3].u_lane.issue_update;
      12: return agg_tile_tb.dut.u_part3.g_lane[0].u_lane.issue_update;
      13: return agg_tile_tb.dut.u_part3.g_lane[1].u_lane.issue_update;
      14: return agg_tile_tb.dut.u_part3.g_lane[2].u_lane.issue_update;
      default: return agg_tile_tb.dut.u_part3.g_lane[3].u_lane.issue_update;
    endcase
  endfunction

  // HISTORY
  // held[lane] is the category of the lane's latest slot, history[d][lane] that of
  // d cycles ago. Lane 4p+q is lane q of u_partp.
  int held [16];
  int fetch_held [16];
  int fetch_history [DEPTH][16];
  int history [DEPTH][16];
  longint mismatch [DEPTH];

  initial begin
    for (int lane = 0; lane < 16; lane++) begin
      held[lane] = START;
      for (int d = 0; d < DEPTH; d++)
        history[d][lane] = START;
    end
  end

  // WINDOW
  // As in the bench: from the start write to the done interrupt.
  bit      in_window = 0;
  int      run = 0;
  longint  cycle;
  longint  counted [16][CATEGORIES];
  longint  pending [16][CATEGORIES];       // since the lane's latest slot
  longint  first_slot [16];
  longint  last_slot [16];
  longint  pops;
  longint  pops_edge;
  longint  writes;
  longint  context_frees;
  longint  fetch_split [4];
  longint  edge_beats_held;
  longint  writer_idle [4];
  longint  refill_after [CATEGORIES];
  longint  pop_waiting;
  longint  pop_wait_dry;
  longint  pop_requests_hist [17];
  int      previous_slot [16];
  longint  scheduler_states [16];

  task automatic open_window();
    run++;
    cycle = 0;
    pops = 0;
    pops_edge = 0;
    writes = 0;
    context_frees = 0;
    for (int k = 0; k < 4; k++)
      fetch_split[k] = 0;
    for (int k = 0; k < 16; k++)
      scheduler_states[k] = 0;
    edge_beats_held = 0;
    for (int k = 0; k < 4; k++)
      writer_idle[k] = 0;
    for (int c = 0; c < CATEGORIES; c++)
      refill_after[c] = 0;
    pop_waiting = 0;
    pop_wait_dry = 0;
    for (int k = 0; k < 17; k++)
      pop_requests_hist[k] = 0;
    for (int d = 0; d < DEPTH; d++)
      mismatch[d] = 0;
    for (int lane = 0; lane < 16; lane++) begin
      first_slot[lane] = -1;
      last_slot[lane] = -1;
      for (int c = 0; c < CATEGORIES; c++) begin
        counted[lane][c] = 0;
        pending[lane][c] = 0;
      end
    end
  endtask

  task automatic close_window();
    longint last_any;
    longint total [CATEGORIES];
    longint busy_all;
    int     best;

    last_any = 0;
    for (int lane = 0; lane < 16; lane++)
      if (last_slot[lane] > last_any)
        last_any = last_slot[lane];
    for (int c = 0; c < CATEGORIES; c++)
      total[c] = 0;
    for (int lane = 0; lane < 16; lane++) begin
      counted[lane][START] = first_slot[lane];
      counted[lane][TAIL] = last_any - last_slot[lane];
      counted[lane][DRAIN] = cycle - 1 - last_any;
      for (int c = 0; c < CATEGORIES; c++)
        total[c] += counted[lane][c];
    end

    best = 0;
    for (int d = 0; d < DEPTH; d++)
      if (mismatch[d] < mismatch[best])
        best = d;

    $display("LANE PROBE run %0d: %0d cycles in the window, lane check at latency %0d: %0d mismatched cycles (latency %0d: %0d)",
             run, cycle, LATENCY, mismatch[LATENCY], best, mismatch[best]);
    $display("LANE PROBE run %0d: %0d pops (%0d edges), %0d list writes, %0d context frees",
             run, pops, pops_edge, writes, context_frees);
    $display("LANE PROBE run %0d: edge fetch lane cycles behind another partition's burst %0d, waiting for the first beat %0d, first beat held on R %0d, burst arriving %0d",
             run, fetch_split[0], fetch_split[1], fetch_split[2], fetch_split[3]);
    $write("LANE PROBE run %0d: edge beats held on R %0d cycles; scheduler states", run, edge_beats_held);
    for (int k = 0; k < 11; k++)
      $write(" %0d", scheduler_states[k]);
    $write("\n");
    $display("LANE PROBE run %0d: writer idle with records blocked %0d, empty with an edge beat on R %0d, empty with another beat on R %0d, empty with R idle %0d",
             run, writer_idle[0], writer_idle[1], writer_idle[2], writer_idle[3]);
    $write("LANE PROBE run %0d: pop wait %0d list cycles (%0d with the list dry), requests a cycle", run, pop_waiting, pop_wait_dry);
    for (int k = 0; k < 17; k++)
      $write(" %0d", pop_requests_hist[k]);
    $write("\n");
    $write("LANE PROBE run %0d: refills after", run);
    for (int c = 0; c < CATEGORIES; c++)
      if (refill_after[c] != 0)
        $write(" %s %0d,", label[c], refill_after[c]);
    $write("\n");
    $write("LANE PROBE lane");
    for (int c = 0; c < CATEGORIES; c++)
      $write(",%s", label[c]);
    $write(",sum\n");
    for (int lane = 0; lane < 16; lane++) begin
      longint sum;
      sum = 0;
      $write("LANE PROBE %0d.%0d", lane / 4, lane % 4);
      for (int c = 0; c < CATEGORIES; c++) begin
        $write(",%0d", counted[lane][c]);
        sum += counted[lane][c];
      end
      $write(",%0d%s\n", sum, (sum == cycle) ? "" : " SUM WRONG");
    end
    $write("LANE PROBE lost");
    busy_all = total[BUSY];
    for (int c = 0; c < CATEGORIES; c++)
      $write(",%0.3f", real'(total[c]) / real'(cycle));
    $write(",%0.3f\n", real'(busy_all) / real'(cycle));
  endtask

  // SAMPLING
  always @(posedge agg_tile_tb.clk_core) begin
    bit window_now;
    int category [16];

    window_now = (agg_tile_tb.start_time > 0) && ($realtime > agg_tile_tb.start_time)
           && (agg_tile_tb.irq_rise_time <= agg_tile_tb.start_time);
    if (window_now && !in_window)
      open_window();
    if (!window_now && in_window)
      close_window();
    in_window = window_now;

    for (int q = 0; q < 4; q++) begin
      logic [1:0] part;
      part = 2'(q) + agg_tile_tb.dut.u_gather_queue.rotation;
      fetch_detail = -1;
      held[4*int'(part) + q] = slot_category(q);
      if (in_window && (held[4*int'(part) + q] == RECORD_READ || held[4*int'(part) + q] == LOOKUP)
          && previous_slot[4*int'(part) + q] != RECORD_READ && previous_slot[4*int'(part) + q] != LOOKUP)
        refill_after[previous_slot[4*int'(part) + q]]++;
      previous_slot[4*int'(part) + q] = held[4*int'(part) + q];
      fetch_held[4*int'(part) + q] = fetch_detail;
    end
    for (int d = DEPTH - 1; d > 0; d--)
      history[d] = history[d-1];
    history[0] = held;
    for (int d = DEPTH - 1; d > 0; d--)
      fetch_history[d] = fetch_history[d-1];
    fetch_history[0] = fetch_held;

    if (in_window) begin
      for (int lane = 0; lane < 16; lane++) begin
        int now;
        bit update;
        update = lane_update(lane);
        for (int d = 0; d < DEPTH; d++)
          if (update != (history[d][lane] == BUSY))
            mismatch[d]++;
        now = history[LATENCY][lane];
        if (now == BUSY || now == CLOSE) begin
          if (first_slot[lane] < 0) begin
            first_slot[lane] = cycle;
          end else begin
            for (int c = 0; c < CATEGORIES; c++) begin
              counted[lane][c] += pending[lane][c];
              pending[lane][c] = 0;
            end
          end
          counted[lane][now]++;
          last_slot[lane] = cycle;
        end else if (first_slot[lane] >= 0) begin
          pending[lane][now]++;
          if (now == EDGE_FETCH && fetch_history[LATENCY][lane] >= 0)
            fetch_split[fetch_history[LATENCY][lane]]++;
        end
      end
      if (agg_tile_tb.dut.u_gather_queue.gq_pop_valid)
        pops++;
      if (agg_tile_tb.dut.u_edge_list.el_rec_valid && !agg_tile_tb.dut.u_edge_list.el_rec_close)
        pops_edge++;
      if (agg_tile_tb.dut.u_edge_list.write_go)
        writes++;
      if (agg_tile_tb.dut.m_axi_rvalid && !agg_tile_tb.dut.m_axi_rready && agg_tile_tb.dut.m_axi_rid == 6'd1)
        edge_beats_held++;
      scheduler_states[int'(agg_tile_tb.dut.u_row_sched.state)]++;
      begin
        int requests;
        requests = 0;
        for (int list = 0; list < 16; list++)
          if (agg_tile_tb.dut.u_gather_queue.pop_request[list]) begin
            requests++;
            if (!(agg_tile_tb.dut.u_gather_queue.pop_go && agg_tile_tb.dut.u_gather_queue.pop_list == 4'(list))) begin
              pop_waiting++;
              if (agg_tile_tb.dut.u_gather_queue.state[2*list] == 0 && agg_tile_tb.dut.u_gather_queue.state[2*list+1] == 0)
                pop_wait_dry++;
            end
          end
        pop_requests_hist[requests]++;
      end
      if (!agg_tile_tb.dut.u_edge_list.write_go) begin
        if (agg_tile_tb.dut.u_edge_list.buffer_pending != 8'd0)
          writer_idle[0]++;
        else if (agg_tile_tb.dut.m_axi_rvalid && agg_tile_tb.dut.m_axi_rid == 6'd1)
          writer_idle[1]++;
        else if (agg_tile_tb.dut.m_axi_rvalid)
          writer_idle[2]++;
        else
          writer_idle[3]++;
      end
      for (int p = 0; p < 4; p++)
        for (int q = 0; q < 4; q++)
          if (agg_tile_tb.dut.row_ctx_free[p][q])
            context_frees++;
      cycle++;
    end
  end

endmodule

`ifdef LANE_PROBE
bind agg_tile_tb agg_lane_probe u_lane_probe();
`endif
