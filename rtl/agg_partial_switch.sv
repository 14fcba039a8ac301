// Switch that carries split-row partials from their partition to the row's home.
module agg_partial_switch (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,             // test_mode, opens the clock gates

  // from partition p (part_out port registers)
  input  logic [3:0]        part_out_valid,
  input  logic [3:0][1:0]   part_out_beat,
  input  logic [3:0][127:0] part_out_data,
  input  logic [3:0][1:0]   part_out_home,
  input  logic [3:0][1:0]   part_out_home_slot,
  input  logic [3:0][4:0]   part_out_chunk,
  input  logic [3:0][1:0]   part_out_src_slot,
  output logic [3:0]        part_out_credit,     // one pulse per partial forwarded

  // to home partition h (part_in port registers)
  output logic [3:0]        part_in_valid,
  output logic [3:0][1:0]   part_in_beat,
  output logic [3:0][127:0] part_in_data,
  output logic [3:0][1:0]   part_in_src,
  output logic [3:0][1:0]   part_in_src_slot,
  output logic [3:0][1:0]   part_in_home_slot,
  output logic [3:0][4:0]   part_in_chunk
);

  // Assertions judge nothing until the reset has acted: from a random start
  // rst_n can read high for the cycles before the reset pipeline clears.
  logic checking = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // Each source owns one partial buffer of four beats, matching the one credit
  // its partition starts with. A partial is forwarded from the cycle after its
  // beat 0 arrives, so a free home sees it two cycles after it was sent.

  // SOURCE SIDE
  logic [3:0]        head_ready;           // head partial waits for its home
  logic [3:0][1:0]   head_home;
  logic [3:0][1:0]   head_home_slot;
  logic [3:0][4:0]   head_chunk;
  logic [3:0][1:0]   head_src_slot;
  logic [3:0][127:0] head_data;
  logic [3:0][1:0]   send_beat;
  logic [3:0]        start;                // granted by its home this cycle
  logic [3:0]        send_last;

  for (genvar s = 0; s < 4; s++) begin : g_source
    logic [3:0][127:0] buffer;             // entry per beat
    logic [1:0]        home;
    logic [1:0]        home_slot;
    logic [4:0]        chunk;
    logic [1:0]        src_slot;
    logic              held;               // a partial waits or is being forwarded
    logic              first_beat;
    logic              sending;            // a home is taking the partial

    assign first_beat = part_out_valid[s] && (part_out_beat[s] == 2'd0);

    // Wide registers load through clock gates in place of enable muxes.
    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic         entry_clock;
      logic [127:0] entry;

      agg_clock_gate u_gate (
        .clk    (clk),
        .en     ((part_out_valid[s] && (part_out_beat[s] == 2'(e))) || !rst_n),
        .test_en(test_en),
        .gclk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry <= part_out_data[s];
      end

      assign buffer[e] = entry;
    end

    always_ff @(posedge clk) begin
      if (first_beat) begin
        home <= part_out_home[s];
        home_slot <= part_out_home_slot[s];
        chunk <= part_out_chunk[s];
        src_slot <= part_out_src_slot[s];
      end
    end

    always @(posedge clk) begin
      if (rst_n && checking) begin
        assert (!first_beat || !held);
      end
    end

    assign head_ready[s] = held && !sending;
    assign head_home[s] = home;
    assign head_home_slot[s] = home_slot;
    assign head_chunk[s] = chunk;
    assign head_src_slot[s] = src_slot;
    assign head_data[s] = buffer[send_beat[s]];
    assign send_last[s] = sending && (send_beat[s] == 2'd3);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held <= 1'b0;
        sending <= 1'b0;
        send_beat[s] <= '0;
        part_out_credit[s] <= 1'b0;
      end else begin
        held <= (held && !send_last[s]) || first_beat;
        sending <= (start[s] || sending) && !send_last[s];
        send_beat[s] <= (start[s] || sending) ? send_beat[s] + 2'd1 : 2'd0;
        part_out_credit[s] <= send_last[s];
      end
    end
  end

  // HOME SIDE
  // Round robin over the sources whose head partial is ready for this home.
  // A home is held for the four beats of the partial it granted.
  logic [3:0][3:0] grant;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      start[s] = grant[0][s] || grant[1][s] || grant[2][s] || grant[3][s];
    end
  end

  for (genvar h = 0; h < 4; h++) begin : g_home
    logic       busy;
    logic [1:0] source;
    logic [1:0] last;
    logic [3:0] request;
    logic [3:0] select;

    always_comb begin
      for (int s = 0; s < 4; s++) begin
        request[s] = head_ready[s] && (head_home[s] == 2'(h)) && !busy;
      end
      grant[h] = '0;
      for (int k = 3; k >= 0; k--) begin
        for (int j = 0; j < 4; j++) begin
          if ((last == 2'(j)) && request[(j + 1 + k) % 4]) begin
            grant[h] = '0;
            grant[h][(j + 1 + k) % 4] = 1'b1;
          end
        end
      end
      for (int s = 0; s < 4; s++) begin
        select[s] = grant[h][s] || (busy && (source == 2'(s)));
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy <= 1'b0;
        last <= '0;
        source <= '0;
      end else if (grant[h] != 4'd0) begin
        busy <= 1'b1;
        for (int s = 0; s < 4; s++) begin
          if (grant[h][s]) begin
            source <= 2'(s);
            last <= 2'(s);
          end
        end
      end else if (busy && send_last[source]) begin
        busy <= 1'b0;
      end
    end

    // AND-OR select, so an idle home registers zero fields.
    logic [1:0]   route_beat;
    logic [127:0] route_data;
    logic [1:0]   route_src;
    logic [1:0]   route_src_slot;
    logic [1:0]   route_home_slot;
    logic [4:0]   route_chunk;

    always_comb begin
      route_beat = '0;
      route_data = '0;
      route_src = '0;
      route_src_slot = '0;
      route_home_slot = '0;
      route_chunk = '0;
      for (int s = 0; s < 4; s++) begin
        route_beat |= {2{select[s]}} & send_beat[s];
        route_data |= {128{select[s]}} & head_data[s];
        route_src |= {2{select[s]}} & 2'(s);
        route_src_slot |= {2{select[s]}} & head_src_slot[s];
        route_home_slot |= {2{select[s]}} & head_home_slot[s];
        route_chunk |= {5{select[s]}} & head_chunk[s];
      end
    end

    // OUTPUT REGISTERS
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        part_in_valid[h] <= 1'b0;
      end else begin
        part_in_valid[h] <= |select;
      end
    end

    always_ff @(posedge clk) begin
      part_in_beat[h] <= route_beat;
      part_in_data[h] <= route_data;
      part_in_src[h] <= route_src;
      part_in_src_slot[h] <= route_src_slot;
      part_in_home_slot[h] <= route_home_slot;
      part_in_chunk[h] <= route_chunk;
    end
  end

endmodule
