// AHB-Lite register block in the fabric clock domain.
module agg_ahb_regs (
  input  logic        clk,
  input  logic        rst_n,                // fabric reset, synchronized
  input  logic        rst_pin_n,            // rst_fabric_n pin, clears the hreadyout and irq flops
  input  logic        core_rst_n,           // core reset, synchronized into the fabric domain

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  // TO CORE DOMAIN
  output logic        start_toggle,
  output logic        keep_cache,
  output logic [1:0]  mode,
  output logic [31:0] num_rows,
  output logic [39:0] row_ptr_base,
  output logic [39:0] edge_base,
  output logic [39:0] feat_base,
  output logic [31:0] feat_stride,
  output logic [39:0] out_base,
  output logic [31:0] out_stride,
  output logic        bist_toggle,
  output logic [4:0]  bist_macro,

  // FROM CORE DOMAIN
  input  logic        done_toggle,          // unsynchronized
  input  logic        run_error,            // held while done_toggle is stable
  input  logic [31:0] run_cycles,           // held while done_toggle is stable
  input  logic [31:0] run_macs,             // held while done_toggle is stable
  input  logic        bist_done_toggle,     // unsynchronized
  input  logic        bist_fail,            // held while bist_done_toggle is stable
  input  logic [15:0] bist_cycles,          // held while bist_done_toggle is stable
  input  logic        core_busy,            // unsynchronized level
  input  logic        core_bist_busy,       // unsynchronized level
  input  logic        cache_valid           // unsynchronized level
);

  // REGISTER INDEX
  localparam logic [4:0] INDEX_ID = 5'd0;
  localparam logic [4:0] INDEX_CTRL = 5'd1;
  localparam logic [4:0] INDEX_STATUS = 5'd2;
  localparam logic [4:0] INDEX_IRQ_EN = 5'd3;
  localparam logic [4:0] INDEX_MODE = 5'd4;
  localparam logic [4:0] INDEX_NUM_ROWS = 5'd5;
  localparam logic [4:0] INDEX_ROW_PTR_LO = 5'd6;
  localparam logic [4:0] INDEX_ROW_PTR_HI = 5'd7;
  localparam logic [4:0] INDEX_EDGE_LO = 5'd8;
  localparam logic [4:0] INDEX_EDGE_HI = 5'd9;
  localparam logic [4:0] INDEX_FEAT_LO = 5'd10;
  localparam logic [4:0] INDEX_FEAT_HI = 5'd11;
  localparam logic [4:0] INDEX_FEAT_STRIDE = 5'd12;
  localparam logic [4:0] INDEX_OUT_LO = 5'd13;
  localparam logic [4:0] INDEX_OUT_HI = 5'd14;
  localparam logic [4:0] INDEX_OUT_STRIDE = 5'd15;
  localparam logic [4:0] INDEX_CYCLES = 5'd16;
  localparam logic [4:0] INDEX_MACS_LO = 5'd17;
  localparam logic [4:0] INDEX_BIST_CTRL = 5'd18;
  localparam logic [4:0] INDEX_BIST_CYCLES = 5'd19;

  localparam logic [31:0] ID_VALUE = 32'h4E41_4747;
  localparam logic [4:0] LAST_MACRO = 5'd16;

  // CORE STATUS SYNCHRONIZERS
  logic done_sync;
  logic bist_done_sync;
  logic core_busy_sync;
  logic core_bist_busy_sync;
  logic cache_valid_sync;

  agg_sync #(.WIDTH(5)) u_status_sync (
    .clk     (clk),
    .data_in ({done_toggle, bist_done_toggle, core_busy, core_bist_busy, cache_valid}),
    .data_out({done_sync, bist_done_sync, core_busy_sync, core_bist_busy_sync, cache_valid_sync})
  );

  // Handshake flops clear on either reset, so that a reset of one domain alone never
  // leaves the two ends of a toggle pair different.
  logic handshake_rst_n;

  assign handshake_rst_n = rst_n & core_rst_n;

  // STATE
  logic        run_pending;                 // start sent, done not yet seen
  logic        bist_pending;
  logic        done_seen;
  logic        bist_done_seen;
  logic        status_done;
  logic        status_error;
  logic        status_refused;
  logic        status_bist_done;
  logic        status_bist_fail;
  logic [1:0]  irq_enable;
  logic [26:0] row_ptr_low;
  logic [7:0]  row_ptr_high;
  logic [26:0] edge_low;
  logic [7:0]  edge_high;
  logic [26:0] feat_low;
  logic [7:0]  feat_high;
  logic [26:0] feat_stride_high;
  logic [25:0] out_low;
  logic [7:0]  out_high;
  logic [25:0] out_stride_high;
  logic [31:0] cycles_copy;
  logic [31:0] macs_copy;
  logic [15:0] bist_cycles_copy;
  logic        irq_q;
  logic        ready_q;
  logic        resp_q;

  logic busy;
  logic bist_busy;
  logic done_event;
  logic bist_done_event;

  assign busy = run_pending | core_busy_sync;
  assign bist_busy = bist_pending | core_bist_busy_sync;
  assign done_event = done_sync != done_seen;
  assign bist_done_event = bist_done_sync != bist_done_seen;

  // ADDRESS PHASE
  logic       transfer;
  logic       mapped;
  logic [4:0] index;
  logic       size_error;                   // not an aligned 32-bit access
  logic       config_write;
  logic       command_write;

  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign mapped = (ahb_haddr[11:7] == 5'd0) & (ahb_haddr[6:2] <= INDEX_BIST_CYCLES);
  assign index = ahb_haddr[6:2];
  assign size_error = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'd0);
  assign config_write = ahb_hwrite & mapped & (index >= INDEX_MODE) & (index <= INDEX_OUT_STRIDE);
  assign command_write = ahb_hwrite & mapped & ((index == INDEX_CTRL) | (index == INDEX_BIST_CTRL));

  // DATA PHASE
  logic       data_write;                   // write data phase, response OKAY
  logic       data_read;                    // read wait state
  logic       data_error;                   // first cycle of an ERROR response
  logic [4:0] data_index;
  logic       data_mapped;

  logic write_ctrl;
  logic write_status;
  logic write_bist_ctrl;
  logic start_request;
  logic start_accept;
  logic bist_request;
  logic bist_accept;

  assign write_ctrl = data_write & data_mapped & (data_index == INDEX_CTRL);
  assign write_status = data_write & data_mapped & (data_index == INDEX_STATUS);
  assign write_bist_ctrl = data_write & data_mapped & (data_index == INDEX_BIST_CTRL);
  assign start_request = write_ctrl & ahb_hwdata[0];
  assign start_accept = start_request & !busy & !bist_busy & core_rst_n;
  assign bist_request = write_bist_ctrl & ahb_hwdata[8];
  assign bist_accept = bist_request & !busy & !bist_busy & core_rst_n & (ahb_hwdata[4:0] <= LAST_MACRO);

  // A start taken in this data phase already makes the engine busy for the next
  // address phase.
  logic address_error;

  assign address_error = size_error | (config_write & (busy | start_accept)) | (command_write & !core_rst_n);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_write <= 1'b0;
      data_read <= 1'b0;
      data_error <= 1'b0;
      data_index <= 5'd0;
      data_mapped <= 1'b0;
      resp_q <= 1'b0;
    end else begin
      data_write <= 1'b0;
      data_read <= 1'b0;
      data_error <= 1'b0;
      resp_q <= 1'b0;
      if (data_error) begin
        resp_q <= 1'b1;
      end else if (transfer) begin
        data_index <= index;
        data_mapped <= mapped;
        if (address_error) begin
          data_error <= 1'b1;
          resp_q <= 1'b1;
        end else if (ahb_hwrite) begin
          data_write <= 1'b1;
        end else begin
          data_read <= 1'b1;
        end
      end
    end
  end

  // HANDSHAKES
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      start_toggle <= 1'b0;
      bist_toggle <= 1'b0;
      done_seen <= 1'b0;
      bist_done_seen <= 1'b0;
      run_pending <= 1'b0;
      bist_pending <= 1'b0;
    end else begin
      done_seen <= done_sync;
      bist_done_seen <= bist_done_sync;
      if (start_accept) begin
        start_toggle <= !start_toggle;
        run_pending <= 1'b1;
      end else if (done_event) begin
        run_pending <= 1'b0;
      end
      if (bist_accept) begin
        bist_toggle <= !bist_toggle;
        bist_pending <= 1'b1;
      end else if (bist_done_event) begin
        bist_pending <= 1'b0;
      end
    end
  end

  // COMMAND OPERANDS
  // Held from the accepted write until the core has copied them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep_cache <= 1'b0;
      bist_macro <= 5'd0;
    end else begin
      if (start_accept) begin
        keep_cache <= ahb_hwdata[1];
      end
      if (bist_accept) begin
        bist_macro <= ahb_hwdata[4:0];
      end
    end
  end

  // STATUS FLAGS
  // A completion is reported only to the fabric domain that started the work, so a
  // fabric reset during a run hides that run's DONE. A set wins over a clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_done <= 1'b0;
      status_error <= 1'b0;
      status_refused <= 1'b0;
      status_bist_done <= 1'b0;
      status_bist_fail <= 1'b0;
      cycles_copy <= 32'd0;
      macs_copy <= 32'd0;
      bist_cycles_copy <= 16'd0;
    end else begin
      if (write_status) begin
        if (ahb_hwdata[1]) begin
          status_done <= 1'b0;
        end
        if (ahb_hwdata[2]) begin
          status_error <= 1'b0;
        end
        if (ahb_hwdata[3]) begin
          status_refused <= 1'b0;
        end
        if (ahb_hwdata[5]) begin
          status_bist_done <= 1'b0;
        end
      end
      if ((start_request & !start_accept) | (bist_request & !bist_accept)) begin
        status_refused <= 1'b1;
      end
      if (done_event & run_pending) begin
        status_done <= 1'b1;
        cycles_copy <= run_cycles;
        macs_copy <= run_macs;
        if (run_error) begin
          status_error <= 1'b1;
        end
      end
      if (bist_done_event & bist_pending) begin
        status_bist_done <= 1'b1;
        status_bist_fail <= bist_fail;
        bist_cycles_copy <= bist_cycles;
      end
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= 2'd0;
      mode <= 2'd0;
      num_rows <= 32'd0;
      row_ptr_low <= 27'd0;
      row_ptr_high <= 8'd0;
      edge_low <= 27'd0;
      edge_high <= 8'd0;
      feat_low <= 27'd0;
      feat_high <= 8'd0;
      feat_stride_high <= 27'd0;
      out_low <= 26'd0;
      out_high <= 8'd0;
      out_stride_high <= 26'd0;
    end else if (data_write & data_mapped) begin
      case (data_index)
        INDEX_IRQ_EN: irq_enable <= ahb_hwdata[1:0];
        INDEX_MODE: mode <= ahb_hwdata[1:0];
        INDEX_NUM_ROWS: num_rows <= ahb_hwdata;
        INDEX_ROW_PTR_LO: row_ptr_low <= ahb_hwdata[31:5];
        INDEX_ROW_PTR_HI: row_ptr_high <= ahb_hwdata[7:0];
        INDEX_EDGE_LO: edge_low <= ahb_hwdata[31:5];
        INDEX_EDGE_HI: edge_high <= ahb_hwdata[7:0];
        INDEX_FEAT_LO: feat_low <= ahb_hwdata[31:5];
        INDEX_FEAT_HI: feat_high <= ahb_hwdata[7:0];
        INDEX_FEAT_STRIDE: feat_stride_high <= ahb_hwdata[31:5];
        INDEX_OUT_LO: out_low <= ahb_hwdata[31:6];
        INDEX_OUT_HI: out_high <= ahb_hwdata[7:0];
        INDEX_OUT_STRIDE: out_stride_high <= ahb_hwdata[31:6];
        default: ;
      endcase
    end
  end

  assign row_ptr_base = {row_ptr_high, row_ptr_low, 5'd0};
  assign edge_base = {edge_high, edge_low, 5'd0};
  assign feat_base = {feat_high, feat_low, 5'd0};
  assign feat_stride = {feat_stride_high, 5'd0};
  assign out_base = {out_high, out_low, 6'd0};
  assign out_stride = {out_stride_high, 6'd0};

  // READ DATA
  // Reads take one wait state, so the previous write has landed before the mux.
  logic [31:0] status_word;
  logic [31:0] read_word;

  assign status_word = {23'd0, cache_valid_sync, !core_rst_n, status_bist_fail, status_bist_done, bist_busy,
                        status_refused, status_error, status_done, busy};

  always_comb begin
    read_word = 32'd0;
    if (data_mapped) begin
      case (data_index)
        INDEX_ID: read_word = ID_VALUE;
        INDEX_STATUS: read_word = status_word;
        INDEX_IRQ_EN: read_word = {30'd0, irq_enable};
        INDEX_MODE: read_word = {30'd0, mode};
        INDEX_NUM_ROWS: read_word = num_rows;
        INDEX_ROW_PTR_LO: read_word = {row_ptr_low, 5'd0};
        INDEX_ROW_PTR_HI: read_word = {24'd0, row_ptr_high};
        INDEX_EDGE_LO: read_word = {edge_low, 5'd0};
        INDEX_EDGE_HI: read_word = {24'd0, edge_high};
        INDEX_FEAT_LO: read_word = {feat_low, 5'd0};
        INDEX_FEAT_HI: read_word = {24'd0, feat_high};
        INDEX_FEAT_STRIDE: read_word = feat_stride;
        INDEX_OUT_LO: read_word = {out_low, 6'd0};
        INDEX_OUT_HI: read_word = {24'd0, out_high};
        INDEX_OUT_STRIDE: read_word = out_stride;
        INDEX_CYCLES: read_word = cycles_copy;
        INDEX_MACS_LO: read_word = macs_copy;
        INDEX_BIST_CYCLES: read_word = {16'd0, bist_cycles_copy};
        default: read_word = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hrdata <= 32'd0;
    end else if (data_read) begin
      ahb_hrdata <= read_word;
    end
  end

  // READY AND INTERRUPT
  // hreadyout is low in a read's wait state and in the first cycle of an ERROR.
  logic ready_next;
  logic irq_next;

  assign ready_next = data_error | !transfer | (ahb_hwrite & !address_error);
  assign irq_next = (status_done & irq_enable[0]) | (status_bist_done & irq_enable[1]);

  // The reset pin clears these two port flops asynchronously, so both outputs fall
  // at once, with the clock stopped too, and leave nothing but a clock-to-output
  // path. Release of the pin is safe because the synchronized reset still holds
  // their inputs low for at least three more cycles.
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      ready_q <= 1'b0;
      irq_q <= 1'b0;
    end else if (!rst_n) begin
      ready_q <= 1'b0;
      irq_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      irq_q <= irq_next;
    end
  end

  // PORTS
  assign ahb_hreadyout = ready_q;
  assign ahb_hresp = resp_q;
  assign irq = irq_q;

endmodule
