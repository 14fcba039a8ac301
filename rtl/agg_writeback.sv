// Result staging and AXI write-back of finished rows.
module agg_writeback (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,             // test_mode, opens the clock gates

  // run configuration
  input  logic [39:0]       cfg_out_base,
  input  logic [31:0]       cfg_out_stride,      // bytes, bits 5:0 zero

  // result words from partition p (res port registers), never stalled
  input  logic [3:0]        res_valid,
  input  logic [3:0][2:0]   res_beat,
  input  logic [3:0][63:0]  res_data,
  input  logic [3:0][31:0]  res_row,
  output logic [3:0]        res_credit,          // the last word of a row of partition p is taken

  // empty rows from the row scheduler
  input  logic              zero_valid,
  output logic              zero_ready,
  input  logic [31:0]       zero_row,

  // row buffer credits, the row scheduler starts with 16
  output logic              wb_credit,           // one row acknowledged, its buffer is free
  output logic              wb_idle,             // no row held, every write acknowledged

  // AXI manager write side
  output logic              wb_aw_valid,
  input  logic              wb_aw_ready,
  output logic [39:0]       wb_aw_addr,
  output logic              wb_w_valid,
  input  logic              wb_w_ready,
  output logic [255:0]      wb_w_data,
  output logic              wb_w_last,
  input  logic              wb_b_valid,

  // memory BIST of the staging macro
  input  logic              bist_active,
  input  logic              bist_we,
  input  logic              bist_re,
  input  logic [7:0]        bist_addr,
  input  logic              bist_data,
  input  logic              bist_clear,
  output logic              bist_fail
);

  // Assertions judge nothing until the reset has acted: from a random start
  // rst_n can read high for the cycles before the reset pipeline clears.
  logic checking = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // Row buffer b holds data words {0, b, beat} and its row number in word 128 + b.
  // Writes go first, then reads for W, then row-number reads for AW.

  // BIST PORT REGISTERS
  logic        bist_active_q;
  logic        bist_we_q;
  logic        bist_re_q;
  logic [7:0]  bist_addr_q;
  logic        bist_data_q;
  logic        bist_clear_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active_q <= 1'b0;
      bist_we_q <= 1'b0;
      bist_re_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_active_q <= bist_active;
      bist_we_q <= bist_we;
      bist_re_q <= bist_re;
      bist_clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  // RESULT FIFOS
  // Each partition's FIFO sits beside that partition, far from the macro at the
  // east end. Only registers drive the wires between them: the grant travels west
  // in take, the word returns east in send_data and lands in landing. A word is
  // granted in cycle t, read from its FIFO in t + 2, lands in t + 3 and is in the
  // macro registers in t + 4. A partition holds one result credit, returned on
  // res_credit when its last word is granted, so a FIFO holds at most one row.
  logic [3:0]       take;                  // grant to source s, towards the west
  logic             take_row;              // the grant is for the row number
  logic [3:0][63:0] send_data;             // word read from the FIFO, towards the east

  for (genvar s = 0; s < 4; s++) begin : g_source
    logic [7:0][63:0] fifo;
    logic [3:0]       write_ptr;
    logic [3:0]       read_ptr;
    logic [31:0]      row_number;
    logic             take_q;
    logic             take_row_q;

    // Wide registers load through clock gates in place of enable muxes.
    for (genvar e = 0; e < 8; e++) begin : g_entry
      logic        entry_clock;
      logic [63:0] entry;

      agg_clock_gate u_gate (
        .clk    (clk),
        .en     ((res_valid[s] && (write_ptr[2:0] == 3'(e))) || !rst_n),
        .test_en(test_en),
        .gclk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry <= res_data[s];
      end

      assign fifo[e] = entry;
    end

    logic row_clock;

    agg_clock_gate u_row_gate (
      .clk    (clk),
      .en     ((res_valid[s] && (res_beat[s] == 3'd0)) || !rst_n),
      .test_en(test_en),
      .gclk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_number <= res_row[s];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr <= '0;
        read_ptr <= '0;
        take_q <= 1'b0;
      end else begin
        write_ptr <= write_ptr + 4'(res_valid[s]);
        read_ptr <= read_ptr + 4'(take_q && !take_row_q);
        take_q <= take[s];
      end
    end

    always_ff @(posedge clk) begin
      take_row_q <= take_row;
    end

    // head word register
    logic send_clock;

    agg_clock_gate u_send_gate (
      .clk    (clk),
      .en     (take_q || !rst_n),
      .test_en(test_en),
      .gclk   (send_clock)
    );

    always_ff @(posedge send_clock) begin
      send_data[s] <= take_row_q ? {32'd0, row_number} : fifo[read_ptr[2:0]];
    end

    always @(posedge clk) begin
      if (rst_n && checking) begin
        assert (!res_valid[s] || (write_ptr != {~read_ptr[3], read_ptr[2:0]}));
      end
    end
  end

  // WORDS WAITING PER SOURCE
  // Counted at the east end from a copy of res_valid, so the arbiter reads only
  // local registers. The count runs a cycle behind the FIFO, which is safe.
  logic [3:0]      arrived;
  logic [3:0][3:0] pending;
  logic [3:0]      pending_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= '0;
      pending <= '0;
    end else begin
      arrived <= res_valid;
      for (int s = 0; s < 4; s++) begin
        pending[s] <= pending[s] + 4'(arrived[s]) - 4'(pending_take[s]);
      end
    end
  end

  // EMPTY ROWS
  // The request is copied here. After zero_ready the copy stays high for two
  // more cycles, until the scheduler's release arrives, and is ignored then.
  logic        zero_valid_q;
  logic [31:0] zero_row_q;
  logic        zero_settle;
  logic        zero_request;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_valid_q <= 1'b0;
      zero_settle <= 1'b0;
    end else begin
      zero_valid_q <= zero_valid;
      zero_settle <= zero_ready;
    end
  end

  always_ff @(posedge clk) begin
    zero_row_q <= zero_row;
  end

  assign zero_request = zero_valid_q && !zero_ready && !zero_settle;

  // BUFFER ALLOCATION
  // The row scheduler's 16 credits guarantee a free buffer at every allocation.
  logic [15:0] buffer_free;
  logic [3:0]  alloc_buffer;
  logic        alloc;
  logic        release_buffer;
  logic [3:0]  release_index;

  always_comb begin
    alloc_buffer = '0;
    for (int b = 15; b >= 0; b--) begin
      if (buffer_free[b]) begin
        alloc_buffer = 4'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_free <= '1;
    end else begin
      for (int b = 0; b < 16; b++) begin
        if (alloc && (alloc_buffer == 4'(b))) begin
          buffer_free[b] <= 1'b0;
        end else if (release_buffer && (release_index == 4'(b))) begin
          buffer_free[b] <= 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!alloc || (buffer_free != 16'd0));
    end
  end

  // WRITE ARBITER
  // Round robin over the four partitions and the empty-row request. A source
  // first writes the row number, which allocates its buffer, then its 8 words.
  logic [4:0]  write_request;
  logic [4:0]  write_grant;
  logic [2:0]  write_last;
  logic [3:0]  row_open;
  logic [3:0][3:0] row_buffer;
  logic [3:0][2:0] row_beat;
  logic        zero_open;
  logic [3:0]  zero_buffer;
  logic [2:0]  zero_beat;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      write_request[s] = pending[s] != 4'd0;
    end
    write_request[4] = zero_request;
    write_grant = '0;
    for (int k = 4; k >= 0; k--) begin
      for (int j = 0; j < 5; j++) begin
        if (write_last == 3'(j) && write_request[(j + 1 + k) % 5]) begin
          write_grant = '0;
          write_grant[(j + 1 + k) % 5] = 1'b1;
        end
      end
    end
    if (bist_active_q) begin
      write_grant = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_last <= 3'd4;
    end else begin
      for (int j = 0; j < 5; j++) begin
        if (write_grant[j]) begin
          write_last <= 3'(j);
        end
      end
    end
  end

  // WRITE OPERATION
  // The select names the word's origin four cycles later: a landing register,
  // the empty row's number, or zero for the empty row's data.
  logic [7:0]  write_addr;
  logic [4:0]  write_select;
  logic        write_ring;
  logic        write_row;

  always_comb begin
    write_addr = '0;
    write_select = '0;
    write_ring = 1'b0;
    write_row = 1'b0;
    alloc = 1'b0;
    pending_take = '0;
    for (int s = 0; s < 4; s++) begin
      if (write_grant[s]) begin
        write_select[s] = 1'b1;
        if (row_open[s]) begin
          write_addr = {1'b0, row_buffer[s], row_beat[s]};
          write_ring = row_beat[s] == 3'd7;
          pending_take[s] = 1'b1;
        end else begin
          write_addr = {4'b1000, alloc_buffer};
          write_row = 1'b1;
          alloc = 1'b1;
        end
      end
    end
    if (write_grant[4]) begin
      if (zero_open) begin
        write_addr = {1'b0, zero_buffer, zero_beat};
        write_ring = zero_beat == 3'd7;
      end else begin
        write_addr = {4'b1000, alloc_buffer};
        write_select[4] = 1'b1;
        alloc = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_open <= '0;
      row_beat <= '0;
      zero_open <= 1'b0;
      zero_beat <= '0;
      take <= '0;
      zero_ready <= 1'b0;
      res_credit <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (write_grant[s]) begin
          row_open[s] <= !row_open[s] || (row_beat[s] != 3'd7);
          row_beat[s] <= row_open[s] ? row_beat[s] + 3'd1 : 3'd0;
        end
        res_credit[s] <= write_grant[s] && row_open[s] && (row_beat[s] == 3'd7);
      end
      if (write_grant[4]) begin
        zero_open <= !zero_open || (zero_beat != 3'd7);
        zero_beat <= zero_open ? zero_beat + 3'd1 : 3'd0;
      end
      take <= write_grant[3:0];
      zero_ready <= write_grant[4] && zero_open && (zero_beat == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    take_row <= write_row;
    for (int s = 0; s < 4; s++) begin
      if (write_grant[s] && !row_open[s]) begin
        row_buffer[s] <= alloc_buffer;
      end
    end
    if (write_grant[4] && !zero_open) begin
      zero_buffer <= alloc_buffer;
    end
  end

  // WRITE PIPELINE
  // Stage 3 holds the write while its word lands, stage 4 feeds the macro registers.
  logic [4:1]       stage_valid;
  logic [4:1]       stage_ring;
  logic [4:1][7:0]  stage_addr;
  logic [4:1][4:0]  stage_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], write_grant != 5'd0};
    end
  end

  always_ff @(posedge clk) begin
    stage_ring <= {stage_ring[3:1], write_ring};
    stage_addr <= {stage_addr[3:1], write_addr};
    stage_select <= {stage_select[3:1], write_select};
  end

  // LANDING REGISTERS
  logic [3:0][63:0] landing;

  for (genvar s = 0; s < 4; s++) begin : g_landing
    logic        landing_clock;
    logic [63:0] word;

    agg_clock_gate u_gate (
      .clk    (clk),
      .en     ((stage_valid[3] && stage_select[3][s]) || !rst_n),
      .test_en(test_en),
      .gclk   (landing_clock)
    );

    always_ff @(posedge landing_clock) begin
      word <= send_data[s];
    end

    assign landing[s] = word;
  end

  logic [63:0] write_data;

  always_comb begin
    write_data = {32'd0, zero_row_q & {32{stage_select[4][4]}}};
    for (int s = 0; s < 4; s++) begin
      write_data |= landing[s] & {64{stage_select[4][s]}};
    end
  end

  logic       ring_push;
  logic [3:0] ring_push_buffer;

  assign ring_push = stage_valid[4] && stage_ring[4];
  assign ring_push_buffer = stage_addr[4][6:3];

  // ROW RING
  // Finished rows in order. The address, data and response pointers follow
  // the tail in that order, and responses return in order on AWID 0.
  logic [15:0][3:0] ring;
  logic [4:0]       ring_tail;
  logic [4:0]       address_ptr;
  logic [4:0]       data_ptr;
  logic [4:0]       response_ptr;
  logic             address_done;
  logic             data_done;

  always_ff @(posedge clk) begin
    if (ring_push) begin
      ring[ring_tail[3:0]] <= ring_push_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_tail <= '0;
      address_ptr <= '0;
      data_ptr <= '0;
      response_ptr <= '0;
    end else begin
      ring_tail <= ring_tail + 5'(ring_push);
      address_ptr <= address_ptr + 5'(address_done);
      data_ptr <= data_ptr + 5'(data_done);
      response_ptr <= response_ptr + 5'(wb_b_valid);
    end
  end

  assign release_buffer = wb_b_valid;
  assign release_index = ring[response_ptr[3:0]];

  // READ PIPELINE TAGS
  logic        data_read_request;
  logic        row_read_request;
  logic        data_read_grant;
  logic        row_read_grant;
  logic [7:0]  data_read_addr;
  logic [7:0]  row_read_addr;
  logic [1:0]  data_word;
  logic        data_beat;

  assign data_read_grant = data_read_request && !stage_valid[4] && !bist_active_q;
  assign row_read_grant = row_read_request && !data_read_request && !stage_valid[4] && !bist_active_q;
  assign data_read_addr = {1'b0, ring[data_ptr[3:0]], data_beat, data_word};
  assign row_read_addr = {4'b1000, ring[address_ptr[3:0]]};

  // MACRO ADDRESS REGISTER
  // The BIST mux sits ahead of this register, so BIST adds no cycle.
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;
  logic        access_data;
  logic        access_row;
  logic        access_bist;
  logic [1:0]  access_word;
  logic        access_expect;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      access_data <= 1'b0;
      access_row <= 1'b0;
      access_bist <= 1'b0;
    end else begin
      sram_ce <= bist_active_q ? (bist_we_q || bist_re_q) : (stage_valid[4] || data_read_grant || row_read_grant);
      sram_we <= bist_active_q ? bist_we_q : stage_valid[4];
      access_data <= data_read_grant;
      access_row <= row_read_grant;
      access_bist <= bist_active_q && bist_re_q;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_active_q) begin
      sram_addr <= bist_addr_q;
      sram_wdata <= {64{bist_data_q}};
    end else begin
      sram_addr <= stage_valid[4] ? stage_addr[4] : (data_read_grant ? data_read_addr : row_read_addr);
      sram_wdata <= write_data;
    end
    access_word <= data_word;
    access_expect <= bist_data_q;
  end

  agg_sram_256x64 u_sram (
    .clk  (clk),
    .ce   (sram_ce),
    .we   (sram_we),
    .addr (sram_addr),
    .wdata(sram_wdata),
    .rdata(sram_rdata)
  );

  // CAPTURE
  logic        read_data;
  logic        read_row;
  logic        read_bist;
  logic [1:0]  read_word;
  logic        read_expect;
  logic [63:0] capture;
  logic        capture_data;
  logic        capture_row;
  logic        capture_bist;
  logic [1:0]  capture_word;
  logic        capture_expect;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data <= 1'b0;
      read_row <= 1'b0;
      read_bist <= 1'b0;
      capture_data <= 1'b0;
      capture_row <= 1'b0;
      capture_bist <= 1'b0;
    end else begin
      read_data <= access_data;
      read_row <= access_row;
      read_bist <= access_bist;
      capture_data <= read_data;
      capture_row <= read_row;
      capture_bist <= read_bist;
    end
  end

  always_ff @(posedge clk) begin
    read_word <= access_word;
    read_expect <= access_expect;
    capture <= sram_rdata;
    capture_word <= read_word;
    capture_expect <= read_expect;
  end

  // BIST COMPARE
  logic mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      mismatch <= capture_bist && (capture != {64{capture_expect}});
      bist_fail <= !bist_clear_q && (bist_fail || mismatch);
    end
  end

  // ADDRESS STAGE
  // Reads the row number back and forms cfg_out_base + row * cfg_out_stride,
  // one bit of the row a cycle, stopping once the remaining bits are zero. The
  // sum is kept as two 20-bit halves with a registered carry between them to
  // keep the adder short, so the last carry takes one more cycle.
  typedef enum logic [1:0] {
    ADDRESS_IDLE,
    ADDRESS_READ,
    ADDRESS_MULTIPLY,
    ADDRESS_OFFER
  } address_state_t;

  address_state_t address_state;
  logic [31:0]    multiply_row;
  logic [39:0]    multiply_stride;
  logic [39:0]    multiply_sum;
  logic           multiply_carry;
  logic [20:0]    multiply_low;
  logic [39:0]    multiply_addend;

  assign multiply_addend = multiply_stride & {40{multiply_row[0]}};
  assign multiply_low = {1'b0, multiply_sum[19:0]} + {1'b0, multiply_addend[19:0]};

  assign row_read_request = (address_state == ADDRESS_IDLE) && (address_ptr != ring_tail);
  assign wb_aw_valid = address_state == ADDRESS_OFFER;
  assign wb_aw_addr = multiply_sum;
  assign address_done = wb_aw_valid && wb_aw_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_state <= ADDRESS_IDLE;
    end else begin
      case (address_state)
        ADDRESS_IDLE: begin
          if (row_read_grant) begin
            address_state <= ADDRESS_READ;
          end
        end
        ADDRESS_READ: begin
          if (capture_row) begin
            address_state <= ADDRESS_MULTIPLY;
          end
        end
        ADDRESS_MULTIPLY: begin
          if ((multiply_row == 32'd0) && !multiply_carry) begin
            address_state <= ADDRESS_OFFER;
          end
        end
        default: begin
          if (wb_aw_ready) begin
            address_state <= ADDRESS_IDLE;
          end
        end
      endcase
    end
  end

  logic multiply_clock;

  agg_clock_gate u_multiply_gate (
    .clk    (clk),
    .en     (capture_row || (address_state == ADDRESS_MULTIPLY) || !rst_n),
    .test_en(test_en),
    .gclk   (multiply_clock)
  );

  always_ff @(posedge multiply_clock) begin
    if (capture_row) begin
      multiply_row <= capture[31:0];
      multiply_stride <= {8'd0, cfg_out_stride};
      multiply_sum <= cfg_out_base;
      multiply_carry <= 1'b0;
    end else begin
      multiply_row <= {1'b0, multiply_row[31:1]};
      multiply_stride <= {multiply_stride[38:0], 1'b0};
      multiply_sum[19:0] <= multiply_low[19:0];
      multiply_sum[39:20] <= multiply_sum[39:20] + multiply_addend[39:20] + 20'(multiply_carry);
      multiply_carry <= multiply_low[20];
    end
  end

  // DATA STAGE
  // A beat is read only while the manager's W register is empty, so the beat is
  // taken in the cycle its last word reaches the capture flop.
  typedef enum logic [1:0] {
    DATA_IDLE,
    DATA_READ,
    DATA_WAIT
  } data_state_t;

  data_state_t      data_state;
  logic [2:0][63:0] assemble;

  assign data_read_request = data_state == DATA_READ;
  assign wb_w_valid = capture_data && (capture_word == 2'd3);
  assign wb_w_data = {capture, assemble[2], assemble[1], assemble[0]};
  assign wb_w_last = data_beat;
  assign data_done = wb_w_valid && data_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_state <= DATA_IDLE;
      data_word <= '0;
      data_beat <= 1'b0;
    end else begin
      case (data_state)
        DATA_IDLE: begin
          if ((data_ptr != address_ptr) && wb_w_ready) begin
            data_state <= DATA_READ;
          end
        end
        DATA_READ: begin
          if (data_read_grant) begin
            data_word <= data_word + 2'd1;
            if (data_word == 2'd3) begin
              data_state <= DATA_WAIT;
            end
          end
        end
        default: begin
          if (wb_w_valid) begin
            data_state <= DATA_IDLE;
            data_beat <= !data_beat;
          end
        end
      endcase
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_assemble
    logic        word_clock;
    logic [63:0] word;

    agg_clock_gate u_gate (
      .clk    (clk),
      .en     ((capture_data && (capture_word == 2'(k))) || !rst_n),
      .test_en(test_en),
      .gclk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word <= capture;
    end

    assign assemble[k] = word;
  end

  always @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!wb_w_valid || wb_w_ready);
    end
  end

  // CREDITS AND STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_credit <= 1'b0;
      wb_idle <= 1'b1;
    end else begin
      wb_credit <= wb_b_valid;
      wb_idle <= (buffer_free == 16'hFFFF) && (pending == '0) && !zero_valid_q;
    end
  end

endmodule
