// AXI4 manager port of the engine with read arbitration and response routing.
module agg_axi_manager (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_async_n,           // rst_core_n pin, forces valids and readies low
  input  logic         test_en,               // test_mode, opens the clock gates

  // row scheduler reads (ARID 0 row pointers, 1 edges)
  input  logic         rs_ar_valid,
  output logic         rs_ar_ready,
  input  logic         rs_ar_id,
  input  logic [39:0]  rs_ar_addr,
  input  logic [7:0]   rs_ar_len,
  output logic         rs_r_valid,            // RID 0
  input  logic         rs_r_ready,
  output logic [255:0] rs_r_data,
  output logic         rs_r_last,
  output logic         rs_r_err,
  output logic         el_r_valid,            // RID 1
  input  logic         el_r_ready,
  output logic [255:0] el_r_data,
  output logic         el_r_last,
  output logic         el_r_err,

  // gather queue line fetches (ARID 32 + entry, one beat)
  input  logic         gq_ar_valid,
  output logic         gq_ar_ready,
  input  logic [4:0]   gq_ar_entry,
  input  logic [39:0]  gq_ar_addr,
  output logic         gq_r_valid,
  input  logic         gq_r_ready,
  output logic [4:0]   gq_r_entry,
  output logic [255:0] gq_r_data,
  output logic         gq_r_err,

  // write-back (AWID 0, two beats a row)
  input  logic         wb_aw_valid,
  output logic         wb_aw_ready,
  input  logic [39:0]  wb_aw_addr,
  input  logic         wb_w_valid,
  output logic         wb_w_ready,
  input  logic [255:0] wb_w_data,
  input  logic         wb_w_last,
  output logic         wb_b_valid,            // always taken

  // status
  output logic         axi_error,             // pulse per error response
  output logic         axi_idle,              // nothing queued or outstanding

  // AXI4 manager pins
  output logic [5:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [5:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [5:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [5:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready
);

  // Assertions judge nothing until the reset has acted: from a random start
  // rst_n can read high for the cycles before the reset pipeline clears.
  logic checking = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  // FIXED FIELDS
  assign m_axi_awid = 6'd0;
  assign m_axi_awlen = 8'd1;
  assign m_axi_awsize = 3'd5;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot = 3'b000;
  assign m_axi_wstrb = '1;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot = 3'b000;

  // ERROR HALT
  // After the first error response no new read or write is taken, so the engine
  // only drains what is already outstanding before it is flushed.
  logic       halted;
  logic       read_error;
  logic       write_error;
  logic       r_push;
  logic       b_push;
  logic       bready_q;
  logic       rready_q;

  // Handshakes use the port flops and never the forced pins, so the reset pin
  // reaches no flop or clock-gate enable. A transfer that the pin blocks in the
  // cycles before the engine reset may still be counted here, and the engine
  // reset then clears it along with the router, which shares rst_core_n.
  assign r_push = m_axi_rvalid && rready_q;
  assign b_push = m_axi_bvalid && bready_q;
  assign read_error = r_push && (m_axi_rresp != 2'b00);
  assign write_error = b_push && (m_axi_bresp != 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halted <= 1'b0;
      axi_error <= 1'b0;
    end else begin
      halted <= halted || read_error || write_error;
      axi_error <= read_error || write_error;
    end
  end

  // READ ADDRESS ARBITER
  // Row scheduler and gather queue alternate when both ask.
  logic        ar_open;
  logic        ar_pick_gather;
  logic        ar_take;
  logic        ar_last_gather;
  logic [5:0]  ar_in_id;
  logic [39:0] ar_in_addr;
  logic [7:0]  ar_in_len;

  assign ar_pick_gather = gq_ar_valid && (!rs_ar_valid || !ar_last_gather);
  assign rs_ar_ready = ar_open && !ar_pick_gather;
  assign gq_ar_ready = ar_open && ar_pick_gather;
  assign ar_take = ar_open && (rs_ar_valid || gq_ar_valid);
  assign ar_in_id = ar_pick_gather ? {1'b1, gq_ar_entry} : {5'd0, rs_ar_id};
  assign ar_in_addr = ar_pick_gather ? gq_ar_addr : rs_ar_addr;
  assign ar_in_len = ar_pick_gather ? 8'd0 : rs_ar_len;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_last_gather <= 1'b0;
    end else if (ar_take) begin
      ar_last_gather <= ar_pick_gather;
    end
  end

  // READ ADDRESS PORT REGISTER AND SKID
  logic        ar_valid_q;
  logic [5:0]  ar_id_q;
  logic [39:0] ar_addr_q;
  logic [7:0]  ar_len_q;
  logic        ar_skid_valid;
  logic [5:0]  ar_skid_id;
  logic [39:0] ar_skid_addr;
  logic [7:0]  ar_skid_len;
  logic        ar_sent;
  logic        ar_port_free;

  assign ar_open = !ar_skid_valid && !halted;
  assign ar_sent = ar_valid_q && m_axi_arready;
  assign ar_port_free = !ar_valid_q || ar_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid_q <= 1'b0;
      ar_skid_valid <= 1'b0;
    end else if (ar_port_free) begin
      ar_valid_q <= ar_skid_valid || ar_take;
      ar_skid_valid <= 1'b0;
    end else if (ar_take) begin
      ar_skid_valid <= 1'b1;
    end
  end

  // Wide registers load through clock gates in place of enable muxes.
  logic ar_load;
  logic ar_skid_load;
  logic ar_clock;
  logic ar_skid_clock;

  assign ar_load = ar_port_free && (ar_skid_valid || ar_take);
  assign ar_skid_load = !ar_port_free && ar_take;

  agg_clock_gate u_ar_gate (
    .clk    (clk),
    .en     (ar_load || !rst_n),
    .test_en(test_en),
    .gclk   (ar_clock)
  );

  agg_clock_gate u_ar_skid_gate (
    .clk    (clk),
    .en     (ar_skid_load || !rst_n),
    .test_en(test_en),
    .gclk   (ar_skid_clock)
  );

  always_ff @(posedge ar_clock) begin
    if (ar_skid_valid) begin
      ar_id_q <= ar_skid_id;
      ar_addr_q <= ar_skid_addr;
      ar_len_q <= ar_skid_len;
    end else begin
      ar_id_q <= ar_in_id;
      ar_addr_q <= ar_in_addr;
      ar_len_q <= ar_in_len;
    end
  end

  always_ff @(posedge ar_skid_clock) begin
    ar_skid_id <= ar_in_id;
    ar_skid_addr <= ar_in_addr;
    ar_skid_len <= ar_in_len;
  end

  assign m_axi_arid = ar_id_q;
  assign m_axi_araddr = ar_addr_q;
  assign m_axi_arlen = ar_len_q;
  assign m_axi_arvalid = ar_valid_q & rst_async_n;

  // WRITE ADDRESS PORT REGISTER
  // No skid here, because the write-back offers at most one row in 16 cycles.
  logic        aw_valid_q;
  logic [39:0] aw_addr_q;
  logic        aw_take;

  assign wb_aw_ready = !aw_valid_q && !halted;
  assign aw_take = wb_aw_valid && wb_aw_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid_q <= 1'b0;
    end else if (aw_take) begin
      aw_valid_q <= 1'b1;
    end else if (aw_valid_q && m_axi_awready) begin
      aw_valid_q <= 1'b0;
    end
  end

  logic aw_clock;

  agg_clock_gate u_aw_gate (
    .clk    (clk),
    .en     (aw_take || !rst_n),
    .test_en(test_en),
    .gclk   (aw_clock)
  );

  always_ff @(posedge aw_clock) begin
    aw_addr_q <= wb_aw_addr;
  end

  assign m_axi_awaddr = aw_addr_q;
  assign m_axi_awvalid = aw_valid_q & rst_async_n;

  // WRITE DATA PORT REGISTER
  // No skid here either, because a beat takes four reads of the staging macro.
  logic         w_valid_q;
  logic [255:0] w_data_q;
  logic         w_last_q;
  logic         w_take;

  assign wb_w_ready = !w_valid_q;
  assign w_take = wb_w_valid && wb_w_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid_q <= 1'b0;
    end else if (w_take) begin
      w_valid_q <= 1'b1;
    end else if (w_valid_q && m_axi_wready) begin
      w_valid_q <= 1'b0;
    end
  end

  logic w_clock;

  agg_clock_gate u_w_gate (
    .clk    (clk),
    .en     (w_take || !rst_n),
    .test_en(test_en),
    .gclk   (w_clock)
  );

  always_ff @(posedge w_clock) begin
    w_data_q <= wb_w_data;
    w_last_q <= wb_w_last;
  end

  assign m_axi_wdata = w_data_q;
  assign m_axi_wlast = w_last_q;
  assign m_axi_wvalid = w_valid_q & rst_async_n;

  // WRITE RESPONSE
  // The write-back never stalls a response, so bready stays high out of reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bready_q <= 1'b0;
      wb_b_valid <= 1'b0;
    end else begin
      bready_q <= 1'b1;
      wb_b_valid <= b_push;
    end
  end

  assign m_axi_bready = bready_q & rst_async_n;

  // Every write uses AWID 0.
  always @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!b_push || (m_axi_bid == 6'd0));
    end
  end

  // READ DATA BUFFER
  // Two entries written straight from the pins. rready for the next cycle is
  // raised only if an entry will be free whatever the consumers do, which keeps
  // one beat a cycle flowing while the head is taken every cycle.
  // The free entry loads in every cycle that rready is high, beat or not, so
  // that its gate's enable comes from flops. Gates are clocked ahead of the
  // registers that the input budget counts from, and an enable from
  // m_axi_rvalid missed setup. A load without a beat is not counted, so it is
  // never taken as the head.
  logic [1:0]         r_count;
  logic               r_write_ptr;
  logic               r_read_ptr;
  logic [1:0][5:0]    r_id;
  logic [1:0][255:0]  r_data;
  logic [1:0]         r_err;
  logic [1:0]         r_last;
  logic [1:0]         r_load;
  logic               r_pop;
  logic [1:0]         r_count_next;

  for (genvar e = 0; e < 2; e++) begin : g_r_entry
    logic entry_clock;

    assign r_load[e] = rready_q && (r_write_ptr == 1'(e));

    agg_clock_gate u_gate (
      .clk    (clk),
      .en     (r_load[e] || !rst_n),
      .test_en(test_en),
      .gclk   (entry_clock)
    );

    logic [5:0]   id;
    logic [255:0] data;
    logic         err;
    logic         last;

    always_ff @(posedge entry_clock) begin
      id <= m_axi_rid;
      data <= m_axi_rdata;
      err <= m_axi_rresp != 2'b00;
      last <= m_axi_rlast;
    end

    assign r_id[e] = id;
    assign r_data[e] = data;
    assign r_err[e] = err;
    assign r_last[e] = last;
  end

  assign r_count_next = r_count + 2'(r_push) - 2'(r_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_count <= 2'd0;
      r_write_ptr <= 1'b0;
      r_read_ptr <= 1'b0;
      rready_q <= 1'b0;
    end else begin
      r_count <= r_count_next;
      r_write_ptr <= r_write_ptr ^ r_push;
      r_read_ptr <= r_read_ptr ^ r_pop;
      rready_q <= r_count_next != 2'd2;
    end
  end

  assign m_axi_rready = rready_q & rst_async_n;

  // No load lands on a head that holds a beat.
  always @(posedge clk) begin
    if (rst_n && checking) begin
      assert (r_count != 2'd3);
      assert (r_write_ptr == (r_read_ptr ^ r_count[0]));
      assert ((r_count == 2'd0) || !r_load[r_read_ptr]);
    end
  end

  // RESPONSE ROUTING
  // RID 0 to the row scheduler, 1 to the edge list, 32 and up to the gather
  // queue. After a halt, beats without an error are dropped here so that no
  // consumer can hold the drain.
  logic         head_valid;
  logic [5:0]   head_id;
  logic         head_err;
  logic         head_last;
  logic [255:0] head_data;
  logic         head_drop;

  assign head_valid = r_count != 2'd0;
  assign head_id = r_id[r_read_ptr];
  assign head_err = r_err[r_read_ptr];
  assign head_last = r_last[r_read_ptr];
  assign head_data = r_data[r_read_ptr];
  assign head_drop = halted && !head_err;

  assign rs_r_valid = head_valid && !head_drop && !head_id[5] && !head_id[0];
  assign el_r_valid = head_valid && !head_drop && !head_id[5] && head_id[0];
  assign gq_r_valid = head_valid && !head_drop && head_id[5];

  assign r_pop = head_valid && (head_drop || (head_id[5] ? gq_r_ready : (head_id[0] ? el_r_ready : rs_r_ready)));

  assign rs_r_data = head_data;
  assign rs_r_last = head_last;
  assign rs_r_err = head_err;
  assign el_r_data = head_data;
  assign el_r_last = head_last;
  assign el_r_err = head_err;
  assign gq_r_entry = head_id[4:0];
  assign gq_r_data = head_data;
  assign gq_r_err = head_err;

  // OUTSTANDING TRANSACTIONS
  // A read counts from its arbiter grant to its last beat leaving the buffer, a
  // write from its address being taken to its response.
  logic [6:0] reads_open;
  logic [5:0] writes_open;
  logic [6:0] reads_open_next;
  logic [5:0] writes_open_next;

  assign reads_open_next = reads_open + 7'(ar_take) - 7'(r_pop && head_last);
  assign writes_open_next = writes_open + 6'(aw_take) - 6'(wb_b_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_open <= '0;
      writes_open <= '0;
      axi_idle <= 1'b1;
    end else begin
      reads_open <= reads_open_next;
      writes_open <= writes_open_next;
      axi_idle <= (reads_open_next == 7'd0) && (writes_open_next == 6'd0);
    end
  end

endmodule
