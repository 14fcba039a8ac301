// Core-domain run control, counters and the core ends of the fabric handshakes.
module agg_core_ctrl (
  input  logic        clk,
  input  logic        rst_n,                // core reset, synchronized
  input  logic        fabric_rst_n,         // fabric reset, synchronized into the core domain

  // FROM FABRIC DOMAIN
  input  logic        start_toggle,         // unsynchronized
  input  logic        keep_cache,           // held while start_toggle is stable
  input  logic [1:0]  mode,
  input  logic [31:0] num_rows,
  input  logic [39:0] row_ptr_base,
  input  logic [39:0] edge_base,
  input  logic [39:0] feat_base,
  input  logic [31:0] feat_stride,
  input  logic [39:0] out_base,
  input  logic [31:0] out_stride,
  input  logic        bist_toggle,          // unsynchronized
  input  logic [4:0]  bist_macro,           // held while bist_toggle is stable

  // TO FABRIC DOMAIN
  output logic        done_toggle,
  output logic        run_error,            // held with done_toggle
  output logic [31:0] run_cycles,           // held with done_toggle
  output logic [31:0] run_macs,             // held with done_toggle
  output logic        bist_done_toggle,
  output logic        core_busy,
  output logic        core_bist_busy,
  output logic        cache_valid,

  // RUN CONFIGURATION
  output logic [31:0] cfg_num_rows,
  output logic [39:0] cfg_row_ptr_base,
  output logic [39:0] cfg_edge_base,
  output logic [39:0] cfg_feat_base,
  output logic [31:0] cfg_feat_stride,
  output logic [39:0] cfg_out_base,
  output logic [31:0] cfg_out_stride,
  output logic [1:0]  cfg_mode,

  // ENGINE CONTROL
  output logic        run_start,            // one cycle, configuration already valid
  output logic        run_invalidate,       // held for the run
  input  logic        run_done,             // every row written and every slot free
  input  logic        invalidate_done,      // every tag word cleared
  input  logic        axi_error,
  input  logic        axi_idle,
  output logic        engine_flush,         // four cycles, clears the engine
  input  logic [3:0]  issue_read,           // a word read issued to bank q

  // MEMORY BIST
  output logic        bist_start,
  output logic [4:0]  bist_select,
  input  logic        bist_done
);

  localparam int FLUSH_CYCLES = 4;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_RUN,
    STATE_DRAIN,
    STATE_FLUSH
  } state_t;

  // FABRIC SYNCHRONIZERS
  logic start_sync;
  logic bist_sync;

  agg_sync #(.WIDTH(2)) u_command_sync (
    .clk     (clk),
    .data_in ({start_toggle, bist_toggle}),
    .data_out({start_sync, bist_sync})
  );

  // Handshake flops clear on either reset, so that a reset of one domain alone never
  // leaves the two ends of a toggle pair different.
  logic handshake_rst_n;

  assign handshake_rst_n = rst_n & fabric_rst_n;

  logic start_seen;
  logic bist_seen;
  logic start_event;
  logic bist_event;

  assign start_event = (start_sync != start_seen) & handshake_rst_n;
  assign bist_event = (bist_sync != bist_seen) & handshake_rst_n;

  // RUN SEQUENCE
  state_t     state;
  logic [1:0] flush_count;
  logic       start_take;
  logic       bist_take;
  logic       run_finish;

  assign start_take = start_event & (state == STATE_IDLE) & !core_bist_busy;
  assign bist_take = bist_event & (state == STATE_IDLE) & !core_bist_busy;
  assign run_finish = ((state == STATE_RUN) & run_done & !axi_error)
                    | ((state == STATE_FLUSH) & (flush_count == 2'(FLUSH_CYCLES - 1)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      flush_count <= 2'd0;
      core_busy <= 1'b0;
      run_start <= 1'b0;
      engine_flush <= 1'b0;
    end else begin
      run_start <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (start_take) begin
            state <= STATE_RUN;
            core_busy <= 1'b1;
            run_start <= 1'b1;
          end
        end
        STATE_RUN: begin
          if (axi_error) begin
            state <= STATE_DRAIN;
          end else if (run_done) begin
            state <= STATE_IDLE;
            core_busy <= 1'b0;
          end
        end
        STATE_DRAIN: begin
          if (axi_idle) begin
            state <= STATE_FLUSH;
            engine_flush <= 1'b1;
            flush_count <= 2'd0;
          end
        end
        default: begin
          flush_count <= flush_count + 2'd1;
          if (run_finish) begin
            state <= STATE_IDLE;
            core_busy <= 1'b0;
            engine_flush <= 1'b0;
          end
        end
      endcase
    end
  end

  // CONFIGURATION COPY
  // The fabric holds these registers from the start write until the start is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_num_rows <= 32'd0;
      cfg_row_ptr_base <= 40'd0;
      cfg_edge_base <= 40'd0;
      cfg_feat_base <= 40'd0;
      cfg_feat_stride <= 32'd0;
      cfg_out_base <= 40'd0;
      cfg_out_stride <= 32'd0;
      cfg_mode <= 2'd0;
      run_invalidate <= 1'b0;
    end else if (start_take) begin
      cfg_num_rows <= num_rows;
      cfg_row_ptr_base <= row_ptr_base;
      cfg_edge_base <= edge_base;
      cfg_feat_base <= feat_base;
      cfg_feat_stride <= feat_stride;
      cfg_out_base <= out_base;
      cfg_out_stride <= out_stride;
      cfg_mode <= mode;
      run_invalidate <= !(keep_cache & cache_valid);
    end
  end

  // CACHE VALID FLAG
  logic bist_on_cache;

  assign bist_on_cache = ((bist_macro < 5'd12) & (bist_macro != 5'd2) & (bist_macro != 5'd5)
                          & (bist_macro != 5'd8) & (bist_macro != 5'd11))
                       | (bist_macro == 5'd14) | (bist_macro == 5'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_valid <= 1'b0;
    end else if ((bist_take & bist_on_cache) | ((state == STATE_RUN) & axi_error)) begin
      cache_valid <= 1'b0;
    end else if ((state == STATE_RUN) & invalidate_done) begin
      cache_valid <= 1'b1;
    end
  end

  // RESULT COUNTERS
  // No reset: the fabric copies them only on a done toggle, and a start clears them.
  logic [2:0] issue_count;

  always_ff @(posedge clk) begin
    issue_count <= 3'(issue_read[0]) + 3'(issue_read[1]) + 3'(issue_read[2]) + 3'(issue_read[3]);
    if (start_take) begin
      run_cycles <= 32'd0;
      run_macs <= 32'd0;
      run_error <= 1'b0;
    end else if (core_busy) begin
      run_cycles <= run_cycles + 32'd1;
      run_macs <= run_macs + {27'd0, issue_count, 2'd0};
      if ((state == STATE_RUN) & axi_error) begin
        run_error <= 1'b1;
      end
    end
  end

  // MEMORY BIST COMMAND
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_bist_busy <= 1'b0;
      bist_start <= 1'b0;
      bist_select <= 5'd0;
    end else begin
      bist_start <= bist_take;
      if (bist_take) begin
        core_bist_busy <= 1'b1;
        bist_select <= bist_macro;
      end else if (bist_done) begin
        core_bist_busy <= 1'b0;
      end
    end
  end

  // HANDSHAKES
  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      start_seen <= 1'b0;
      bist_seen <= 1'b0;
      done_toggle <= 1'b0;
      bist_done_toggle <= 1'b0;
    end else begin
      start_seen <= start_sync;
      bist_seen <= bist_sync;
      if (run_finish) begin
        done_toggle <= !done_toggle;
      end
      if (bist_done & core_bist_busy) begin
        bist_done_toggle <= !bist_done_toggle;
      end
    end
  end

endmodule
