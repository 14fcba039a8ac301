// Aggregation tile: spine logic and the four partitions.
module agg_tile (
  // AXI4 MANAGER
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
  output logic         m_axi_rready,

  // AHB-LITE SUBORDINATE
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         irq,

  // TEST
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode,

  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         clk_fabric,
  input  logic         rst_core_n,
  input  logic         rst_fabric_n
);

  // CLOCKS
  logic clk_fabric_domain;                  // clk_core in test mode
  logic test_en;

  agg_clock_mux u_fabric_clock_mux (
    .clk_a  (clk_fabric),
    .clk_b  (clk_core),
    .sel    (test_mode),
    .clk_out(clk_fabric_domain)
  );

  assign test_en = test_mode;

  // RESET SYNCHRONIZERS
  logic core_rst_n;                         // core reset on clk_core
  logic fabric_rst_n;                       // fabric reset on the fabric clock
  logic core_rst_fabric_n;                  // core reset on the fabric clock
  logic fabric_rst_core_n;                  // fabric reset on clk_core

  agg_reset_sync u_core_reset_sync (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .rst_out_n(core_rst_n)
  );

  agg_reset_sync u_fabric_reset_sync (
    .clk      (clk_fabric_domain),
    .rst_in_n (rst_fabric_n),
    .rst_out_n(fabric_rst_n)
  );

  agg_reset_sync u_core_reset_fabric_sync (
    .clk      (clk_fabric_domain),
    .rst_in_n (rst_core_n),
    .rst_out_n(core_rst_fabric_n)
  );

  agg_reset_sync u_fabric_reset_core_sync (
    .clk      (clk_core),
    .rst_in_n (rst_fabric_n),
    .rst_out_n(fabric_rst_core_n)
  );

  // ENGINE RESET
  // One register for the spine engine and the partitions' rst_core_n, which also
  // carries the flush after an AXI error.
  logic engine_flush;
  logic engine_rst_n;

  always_ff @(posedge clk_core) begin
    engine_rst_n <= core_rst_n & !engine_flush;
  end

  // AHB-LITE REGISTERS
  logic        start_toggle;
  logic        keep_cache;
  logic [1:0]  mode;
  logic [31:0] num_rows;
  logic [39:0] row_ptr_base;
  logic [39:0] edge_base;
  logic [39:0] feat_base;
  logic [31:0] feat_stride;
  logic [39:0] out_base;
  logic [31:0] out_stride;
  logic        bist_toggle;
  logic [4:0]  bist_macro;
  logic        done_toggle;
  logic        run_error;
  logic [31:0] run_cycles;
  logic [31:0] run_macs;
  logic        bist_done_toggle;
  logic        bist_result_fail;
  logic [15:0] bist_cycles;
  logic        core_busy;
  logic        core_bist_busy;
  logic        cache_valid;

  agg_ahb_regs u_ahb_regs (
    .clk             (clk_fabric_domain),
    .rst_n           (fabric_rst_n),
    .rst_pin_n       (rst_fabric_n),
    .core_rst_n      (core_rst_fabric_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .irq             (irq),
    .start_toggle    (start_toggle),
    .keep_cache      (keep_cache),
    .mode            (mode),
    .num_rows        (num_rows),
    .row_ptr_base    (row_ptr_base),
    .edge_base       (edge_base),
    .feat_base       (feat_base),
    .feat_stride     (feat_stride),
    .out_base        (out_base),
    .out_stride      (out_stride),
    .bist_toggle     (bist_toggle),
    .bist_macro      (bist_macro),
    .done_toggle     (done_toggle),
    .run_error       (run_error),
    .run_cycles      (run_cycles),
    .run_macs        (run_macs),
    .bist_done_toggle(bist_done_toggle),
    .bist_fail       (bist_result_fail),
    .bist_cycles     (bist_cycles),
    .core_busy       (core_busy),
    .core_bist_busy  (core_bist_busy),
    .cache_valid     (cache_valid)
  );

  // RUN CONTROL
  logic [31:0] cfg_num_rows;
  logic [39:0] cfg_row_ptr_base;
  logic [39:0] cfg_edge_base;
  logic [39:0] cfg_feat_base;
  logic [31:0] cfg_feat_stride;
  logic [39:0] cfg_out_base;
  logic [31:0] cfg_out_stride;
  logic [1:0]  cfg_mode;
  logic        run_start;
  logic        run_invalidate;
  logic        run_done;
  logic        invalidate_done;
  logic        axi_error;
  logic        axi_idle;
  logic [3:0]  issue_read;
  logic        bist_start;
  logic [4:0]  bist_select;
  logic        bist_done;

  agg_core_ctrl u_core_ctrl (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .fabric_rst_n    (fabric_rst_core_n),
    .start_toggle    (start_toggle),
    .keep_cache      (keep_cache),
    .mode            (mode),
    .num_rows        (num_rows),
    .row_ptr_base    (row_ptr_base),
    .edge_base       (edge_base),
    .feat_base       (feat_base),
    .feat_stride     (feat_stride),
    .out_base        (out_base),
    .out_stride      (out_stride),
    .bist_toggle     (bist_toggle),
    .bist_macro      (bist_macro),
    .done_toggle     (done_toggle),
    .run_error       (run_error),
    .run_cycles      (run_cycles),
    .run_macs        (run_macs),
    .bist_done_toggle(bist_done_toggle),
    .core_busy       (core_busy),
    .core_bist_busy  (core_bist_busy),
    .cache_valid     (cache_valid),
    .cfg_num_rows    (cfg_num_rows),
    .cfg_row_ptr_base(cfg_row_ptr_base),
    .cfg_edge_base   (cfg_edge_base),
    .cfg_feat_base   (cfg_feat_base),
    .cfg_feat_stride (cfg_feat_stride),
    .cfg_out_base    (cfg_out_base),
    .cfg_out_stride  (cfg_out_stride),
    .cfg_mode        (cfg_mode),
    .run_start       (run_start),
    .run_invalidate  (run_invalidate),
    .run_done        (run_done),
    .invalidate_done (invalidate_done),
    .axi_error       (axi_error),
    .axi_idle        (axi_idle),
    .engine_flush    (engine_flush),
    .issue_read      (issue_read),
    .bist_start      (bist_start),
    .bist_select     (bist_select),
    .bist_done       (bist_done)
  );

  // MEMORY BIST
  logic [6:0] bist_active;                  // u_part0..3, edge list, tags, write-back
  logic [1:0] bist_sel;
  logic       bist_we;
  logic       bist_re;
  logic [7:0] bist_addr;
  logic       bist_data;
  logic       bist_clear;
  logic [6:0] bist_fail;

  agg_mbist u_mbist (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .start      (bist_start),
    .select     (bist_select),
    .done       (bist_done),
    .fail       (bist_result_fail),
    .cycles     (bist_cycles),
    .bist_active(bist_active),
    .bist_sel   (bist_sel),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail)
  );

  // PARTITION NETS
  logic [3:0]        cmd_valid;
  logic [3:0]        cmd_read;
  logic [3:0][6:0]   cmd_index;
  logic [3:0][1:0]   cmd_word;
  logic [3:0][1:0]   cmd_dest;
  logic [3:0][15:0]  cmd_weight;
  logic [3:0][1:0]   cmd_slot;
  logic [3:0]        cmd_ctx;
  logic [3:0]        cmd_close;
  logic [3:0]        fill_valid;
  logic [3:0][6:0]   fill_index;
  logic [3:0]        fill_half;
  logic [3:0][127:0] fill_data;
  logic [3:0]        xbar_out_valid;
  logic [3:0]        xbar_out_read;
  logic [3:0][63:0]  xbar_out_data;
  logic [3:0][1:0]   xbar_out_dest;
  logic [3:0][15:0]  xbar_out_weight;
  logic [3:0][1:0]   xbar_out_slot;
  logic [3:0]        xbar_out_ctx;
  logic [3:0]        xbar_out_close;
  logic [3:0][1:0]   xbar_out_word;
  logic [3:0]        xbar_in_valid;
  logic [3:0]        xbar_in_read;
  logic [3:0][63:0]  xbar_in_data;
  logic [3:0][1:0]   xbar_in_bank;
  logic [3:0][15:0]  xbar_in_weight;
  logic [3:0][1:0]   xbar_in_slot;
  logic [3:0]        xbar_in_ctx;
  logic [3:0]        xbar_in_close;
  logic [3:0][1:0]   xbar_in_word;
  logic [3:0]        row_valid;
  logic [3:0][1:0]   row_slot;
  logic [3:0][4:0]   row_chunk;
  logic [3:0]        row_home;
  logic [3:0][1:0]   row_home_part;
  logic [3:0][1:0]   row_home_slot;
  logic [3:0][1:0]   row_mode;
  logic [3:0][31:0]  row_degree;
  logic [3:0][31:0]  row_index;
  logic [3:0][3:0]   row_ctx_free;         // [partition][bank]
  logic [3:0][3:0]   row_ctx_free_id;
  logic [3:0]        row_free_valid;
  logic [3:0][1:0]   row_free_part;
  logic [3:0][1:0]   row_free_slot;
  logic [3:0]        part_out_valid;
  logic [3:0][1:0]   part_out_beat;
  logic [3:0][127:0] part_out_data;
  logic [3:0][1:0]   part_out_home;
  logic [3:0][1:0]   part_out_home_slot;
  logic [3:0][4:0]   part_out_chunk;
  logic [3:0][1:0]   part_out_src_slot;
  logic [3:0]        part_out_credit;
  logic [3:0]        part_in_valid;
  logic [3:0][1:0]   part_in_beat;
  logic [3:0][127:0] part_in_data;
  logic [3:0][1:0]   part_in_src;
  logic [3:0][1:0]   part_in_src_slot;
  logic [3:0][1:0]   part_in_home_slot;
  logic [3:0][4:0]   part_in_chunk;
  logic [3:0]        res_valid;
  logic [3:0][2:0]   res_beat;
  logic [3:0][63:0]  res_data;
  logic [3:0][31:0]  res_row;
  logic [3:0]        res_credit;

  assign issue_read = cmd_valid & cmd_read;

  // The tags report no end of invalidation, so a clean end of the run stands for it.
  // A run with no edges makes no lookup and can end while the sweep still runs (zero
  // rows end after about 12 cycles), so DONE and CACHE_VALID may come before the tags
  // are clear. The sweep goes on and holds off every lookup and fill of the next run,
  // and BIST on a tag macro takes the macro from it.
  assign invalidate_done = run_done;

  // PARTITIONS
  agg_part u_part0 (
    .clk_core          (clk_core),
    .rst_core_n        (engine_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .cmd_valid         (cmd_valid[0]),
    .cmd_read          (cmd_read[0]),
    .cmd_index         (cmd_index[0]),
    .cmd_word          (cmd_word[0]),
    .cmd_dest          (cmd_dest[0]),
    .cmd_weight        (cmd_weight[0]),
    .cmd_slot          (cmd_slot[0]),
    .cmd_ctx           (cmd_ctx[0]),
    .cmd_close         (cmd_close[0]),
    .fill_valid        (fill_valid[0]),
    .fill_index        (fill_index[0]),
    .fill_half         (fill_half[0]),
    .fill_data         (fill_data[0]),
    .xbar_out_valid    (xbar_out_valid[0]),
    .xbar_out_read     (xbar_out_read[0]),
    .xbar_out_data     (xbar_out_data[0]),
    .xbar_out_dest     (xbar_out_dest[0]),
    .xbar_out_weight   (xbar_out_weight[0]),
    .xbar_out_slot     (xbar_out_slot[0]),
    .xbar_out_ctx      (xbar_out_ctx[0]),
    .xbar_out_close    (xbar_out_close[0]),
    .xbar_out_word     (xbar_out_word[0]),
    .xbar_in_valid     (xbar_in_valid[0]),
    .xbar_in_read      (xbar_in_read[0]),
    .xbar_in_data      (xbar_in_data[0]),
    .xbar_in_bank      (xbar_in_bank[0]),
    .xbar_in_weight    (xbar_in_weight[0]),
    .xbar_in_slot      (xbar_in_slot[0]),
    .xbar_in_ctx       (xbar_in_ctx[0]),
    .xbar_in_close     (xbar_in_close[0]),
    .xbar_in_word      (xbar_in_word[0]),
    .row_valid         (row_valid[0]),
    .row_slot          (row_slot[0]),
    .row_chunk         (row_chunk[0]),
    .row_home          (row_home[0]),
    .row_home_part     (row_home_part[0]),
    .row_home_slot     (row_home_slot[0]),
    .row_mode          (row_mode[0]),
    .row_degree        (row_degree[0]),
    .row_index         (row_index[0]),
    .row_ctx_free      (row_ctx_free[0]),
    .row_ctx_free_id   (row_ctx_free_id[0]),
    .row_free_valid    (row_free_valid[0]),
    .row_free_part     (row_free_part[0]),
    .row_free_slot     (row_free_slot[0]),
    .part_out_valid    (part_out_valid[0]),
    .part_out_beat     (part_out_beat[0]),
    .part_out_data     (part_out_data[0]),
    .part_out_home     (part_out_home[0]),
    .part_out_home_slot(part_out_home_slot[0]),
    .part_out_chunk    (part_out_chunk[0]),
    .part_out_src_slot (part_out_src_slot[0]),
    .part_out_credit   (part_out_credit[0]),
    .part_in_valid     (part_in_valid[0]),
    .part_in_beat      (part_in_beat[0]),
    .part_in_data      (part_in_data[0]),
    .part_in_src       (part_in_src[0]),
    .part_in_src_slot  (part_in_src_slot[0]),
    .part_in_home_slot (part_in_home_slot[0]),
    .part_in_chunk     (part_in_chunk[0]),
    .res_valid         (res_valid[0]),
    .res_beat          (res_beat[0]),
    .res_data          (res_data[0]),
    .res_row           (res_row[0]),
    .res_credit        (res_credit[0]),
    .bist_active       (bist_active[0]),
    .bist_sel          (bist_sel),
    .bist_we           (bist_we),
    .bist_re           (bist_re),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[0])
  );

  agg_part u_part1 (
    .clk_core          (clk_core),
    .rst_core_n        (engine_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .cmd_valid         (cmd_valid[1]),
    .cmd_read          (cmd_read[1]),
    .cmd_index         (cmd_index[1]),
    .cmd_word          (cmd_word[1]),
    .cmd_dest          (cmd_dest[1]),
    .cmd_weight        (cmd_weight[1]),
    .cmd_slot          (cmd_slot[1]),
    .cmd_ctx           (cmd_ctx[1]),
    .cmd_close         (cmd_close[1]),
    .fill_valid        (fill_valid[1]),
    .fill_index        (fill_index[1]),
    .fill_half         (fill_half[1]),
    .fill_data         (fill_data[1]),
    .xbar_out_valid    (xbar_out_valid[1]),
    .xbar_out_read     (xbar_out_read[1]),
    .xbar_out_data     (xbar_out_data[1]),
    .xbar_out_dest     (xbar_out_dest[1]),
    .xbar_out_weight   (xbar_out_weight[1]),
    .xbar_out_slot     (xbar_out_slot[1]),
    .xbar_out_ctx      (xbar_out_ctx[1]),
    .xbar_out_close    (xbar_out_close[1]),
    .xbar_out_word     (xbar_out_word[1]),
    .xbar_in_valid     (xbar_in_valid[1]),
    .xbar_in_read      (xbar_in_read[1]),
    .xbar_in_data      (xbar_in_data[1]),
    .xbar_in_bank      (xbar_in_bank[1]),
    .xbar_in_weight    (xbar_in_weight[1]),
    .xbar_in_slot      (xbar_in_slot[1]),
    .xbar_in_ctx       (xbar_in_ctx[1]),
    .xbar_in_close     (xbar_in_close[1]),
    .xbar_in_word      (xbar_in_word[1]),
    .row_valid         (row_valid[1]),
    .row_slot          (row_slot[1]),
    .row_chunk         (row_chunk[1]),
    .row_home          (row_home[1]),
    .row_home_part     (row_home_part[1]),
    .row_home_slot     (row_home_slot[1]),
    .row_mode          (row_mode[1]),
    .row_degree        (row_degree[1]),
    .row_index         (row_index[1]),
    .row_ctx_free      (row_ctx_free[1]),
    .row_ctx_free_id   (row_ctx_free_id[1]),
    .row_free_valid    (row_free_valid[1]),
    .row_free_part     (row_free_part[1]),
    .row_free_slot     (row_free_slot[1]),
    .part_out_valid    (part_out_valid[1]),
    .part_out_beat     (part_out_beat[1]),
    .part_out_data     (part_out_data[1]),
    .part_out_home     (part_out_home[1]),
    .part_out_home_slot(part_out_home_slot[1]),
    .part_out_chunk    (part_out_chunk[1]),
    .part_out_src_slot (part_out_src_slot[1]),
    .part_out_credit   (part_out_credit[1]),
    .part_in_valid     (part_in_valid[1]),
    .part_in_beat      (part_in_beat[1]),
    .part_in_data      (part_in_data[1]),
    .part_in_src       (part_in_src[1]),
    .part_in_src_slot  (part_in_src_slot[1]),
    .part_in_home_slot (part_in_home_slot[1]),
    .part_in_chunk     (part_in_chunk[1]),
    .res_valid         (res_valid[1]),
    .res_beat          (res_beat[1]),
    .res_data          (res_data[1]),
    .res_row           (res_row[1]),
    .res_credit        (res_credit[1]),
    .bist_active       (bist_active[1]),
    .bist_sel          (bist_sel),
    .bist_we           (bist_we),
    .bist_re           (bist_re),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[1])
  );

  agg_part u_part2 (
    .clk_core          (clk_core),
    .rst_core_n        (engine_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .cmd_valid         (cmd_valid[2]),
    .cmd_read          (cmd_read[2]),
    .cmd_index         (cmd_index[2]),
    .cmd_word          (cmd_word[2]),
    .cmd_dest          (cmd_dest[2]),
    .cmd_weight        (cmd_weight[2]),
    .cmd_slot          (cmd_slot[2]),
    .cmd_ctx           (cmd_ctx[2]),
    .cmd_close         (cmd_close[2]),
    .fill_valid        (fill_valid[2]),
    .fill_index        (fill_index[2]),
    .fill_half         (fill_half[2]),
    .fill_data         (fill_data[2]),
    .xbar_out_valid    (xbar_out_valid[2]),
    .xbar_out_read     (xbar_out_read[2]),
    .xbar_out_data     (xbar_out_data[2]),
    .xbar_out_dest     (xbar_out_dest[2]),
    .xbar_out_weight   (xbar_out_weight[2]),
    .xbar_out_slot     (xbar_out_slot[2]),
    .xbar_out_ctx      (xbar_out_ctx[2]),
    .xbar_out_close    (xbar_out_close[2]),
    .xbar_out_word     (xbar_out_word[2]),
    .xbar_in_valid     (xbar_in_valid[2]),
    .xbar_in_read      (xbar_in_read[2]),
    .xbar_in_data      (xbar_in_data[2]),
    .xbar_in_bank      (xbar_in_bank[2]),
    .xbar_in_weight    (xbar_in_weight[2]),
    .xbar_in_slot      (xbar_in_slot[2]),
    .xbar_in_ctx       (xbar_in_ctx[2]),
    .xbar_in_close     (xbar_in_close[2]),
    .xbar_in_word      (xbar_in_word[2]),
    .row_valid         (row_valid[2]),
    .row_slot          (row_slot[2]),
    .row_chunk         (row_chunk[2]),
    .row_home          (row_home[2]),
    .row_home_part     (row_home_part[2]),
    .row_home_slot     (row_home_slot[2]),
    .row_mode          (row_mode[2]),
    .row_degree        (row_degree[2]),
    .row_index         (row_index[2]),
    .row_ctx_free      (row_ctx_free[2]),
    .row_ctx_free_id   (row_ctx_free_id[2]),
    .row_free_valid    (row_free_valid[2]),
    .row_free_part     (row_free_part[2]),
    .row_free_slot     (row_free_slot[2]),
    .part_out_valid    (part_out_valid[2]),
    .part_out_beat     (part_out_beat[2]),
    .part_out_data     (part_out_data[2]),
    .part_out_home     (part_out_home[2]),
    .part_out_home_slot(part_out_home_slot[2]),
    .part_out_chunk    (part_out_chunk[2]),
    .part_out_src_slot (part_out_src_slot[2]),
    .part_out_credit   (part_out_credit[2]),
    .part_in_valid     (part_in_valid[2]),
    .part_in_beat      (part_in_beat[2]),
    .part_in_data      (part_in_data[2]),
    .part_in_src       (part_in_src[2]),
    .part_in_src_slot  (part_in_src_slot[2]),
    .part_in_home_slot (part_in_home_slot[2]),
    .part_in_chunk     (part_in_chunk[2]),
    .res_valid         (res_valid[2]),
    .res_beat          (res_beat[2]),
    .res_data          (res_data[2]),
    .res_row           (res_row[2]),
    .res_credit        (res_credit[2]),
    .bist_active       (bist_active[2]),
    .bist_sel          (bist_sel),
    .bist_we           (bist_we),
    .bist_re           (bist_re),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[2])
  );

  agg_part u_part3 (
    .clk_core          (clk_core),
    .rst_core_n        (engine_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .cmd_valid         (cmd_valid[3]),
    .cmd_read          (cmd_read[3]),
    .cmd_index         (cmd_index[3]),
    .cmd_word          (cmd_word[3]),
    .cmd_dest          (cmd_dest[3]),
    .cmd_weight        (cmd_weight[3]),
    .cmd_slot          (cmd_slot[3]),
    .cmd_ctx           (cmd_ctx[3]),
    .cmd_close         (cmd_close[3]),
    .fill_valid        (fill_valid[3]),
    .fill_index        (fill_index[3]),
    .fill_half         (fill_half[3]),
    .fill_data         (fill_data[3]),
    .xbar_out_valid    (xbar_out_valid[3]),
    .xbar_out_read     (xbar_out_read[3]),
    .xbar_out_data     (xbar_out_data[3]),
    .xbar_out_dest     (xbar_out_dest[3]),
    .xbar_out_weight   (xbar_out_weight[3]),
    .xbar_out_slot     (xbar_out_slot[3]),
    .xbar_out_ctx      (xbar_out_ctx[3]),
    .xbar_out_close    (xbar_out_close[3]),
    .xbar_out_word     (xbar_out_word[3]),
    .xbar_in_valid     (xbar_in_valid[3]),
    .xbar_in_read      (xbar_in_read[3]),
    .xbar_in_data      (xbar_in_data[3]),
    .xbar_in_bank      (xbar_in_bank[3]),
    .xbar_in_weight    (xbar_in_weight[3]),
    .xbar_in_slot      (xbar_in_slot[3]),
    .xbar_in_ctx       (xbar_in_ctx[3]),
    .xbar_in_close     (xbar_in_close[3]),
    .xbar_in_word      (xbar_in_word[3]),
    .row_valid         (row_valid[3]),
    .row_slot          (row_slot[3]),
    .row_chunk         (row_chunk[3]),
    .row_home          (row_home[3]),
    .row_home_part     (row_home_part[3]),
    .row_home_slot     (row_home_slot[3]),
    .row_mode          (row_mode[3]),
    .row_degree        (row_degree[3]),
    .row_index         (row_index[3]),
    .row_ctx_free      (row_ctx_free[3]),
    .row_ctx_free_id   (row_ctx_free_id[3]),
    .row_free_valid    (row_free_valid[3]),
    .row_free_part     (row_free_part[3]),
    .row_free_slot     (row_free_slot[3]),
    .part_out_valid    (part_out_valid[3]),
    .part_out_beat     (part_out_beat[3]),
    .part_out_data     (part_out_data[3]),
    .part_out_home     (part_out_home[3]),
    .part_out_home_slot(part_out_home_slot[3]),
    .part_out_chunk    (part_out_chunk[3]),
    .part_out_src_slot (part_out_src_slot[3]),
    .part_out_credit   (part_out_credit[3]),
    .part_in_valid     (part_in_valid[3]),
    .part_in_beat      (part_in_beat[3]),
    .part_in_data      (part_in_data[3]),
    .part_in_src       (part_in_src[3]),
    .part_in_src_slot  (part_in_src_slot[3]),
    .part_in_home_slot (part_in_home_slot[3]),
    .part_in_chunk     (part_in_chunk[3]),
    .res_valid         (res_valid[3]),
    .res_beat          (res_beat[3]),
    .res_data          (res_data[3]),
    .res_row           (res_row[3]),
    .res_credit        (res_credit[3]),
    .bist_active       (bist_active[3]),
    .bist_sel          (bist_sel),
    .bist_we           (bist_we),
    .bist_re           (bist_re),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[3])
  );
  assign scan_out[19:16] = 4'd0;

  // ROW SCHEDULER
  logic        rs_ar_valid;
  logic        rs_ar_ready;
  logic        rs_ar_id;
  logic [39:0] rs_ar_addr;
  logic [7:0]  rs_ar_len;
  logic        rs_r_valid;
  logic        rs_r_ready;
  logic [255:0] rs_r_data;
  logic        rs_r_err;
  logic        el_chunk_valid;
  logic [1:0]  el_chunk_part;
  logic [1:0]  el_chunk_slot;
  logic [1:0]  el_chunk_skip;
  logic [6:0]  el_chunk_count;
  logic        el_chunk_last;
  logic        el_chunk_ready;
  logic [3:0][7:0] el_free_words;
  logic        wb_credit;
  logic        wb_idle;
  logic        zero_valid;
  logic        zero_ready;
  logic [31:0] zero_row;

  agg_row_sched u_row_sched (
    .clk             (clk_core),
    .rst_n           (engine_rst_n),
    .run_start       (run_start),
    .cfg_num_rows    (cfg_num_rows),
    .cfg_row_ptr_base(cfg_row_ptr_base),
    .cfg_edge_base   (cfg_edge_base),
    .cfg_mode        (cfg_mode),
    .axi_error       (axi_error),
    .rs_done         (run_done),
    .rs_ar_valid     (rs_ar_valid),
    .rs_ar_ready     (rs_ar_ready),
    .rs_ar_id        (rs_ar_id),
    .rs_ar_addr      (rs_ar_addr),
    .rs_ar_len       (rs_ar_len),
    .rs_r_valid      (rs_r_valid),
    .rs_r_ready      (rs_r_ready),
    .rs_r_data       (rs_r_data),
    .rs_r_err        (rs_r_err),
    .el_chunk_valid  (el_chunk_valid),
    .el_chunk_part   (el_chunk_part),
    .el_chunk_slot   (el_chunk_slot),
    .el_chunk_skip   (el_chunk_skip),
    .el_chunk_count  (el_chunk_count),
    .el_chunk_last   (el_chunk_last),
    .el_chunk_ready  (el_chunk_ready),
    .el_free_words   (el_free_words),
    .row_valid       (row_valid),
    .row_slot        (row_slot),
    .row_chunk       (row_chunk),
    .row_home        (row_home),
    .row_home_part   (row_home_part),
    .row_home_slot   (row_home_slot),
    .row_mode        (row_mode),
    .row_degree      (row_degree),
    .row_index       (row_index),
    .row_free_valid  (row_free_valid),
    .row_free_part   (row_free_part),
    .row_free_slot   (row_free_slot),
    .wb_credit       (wb_credit),
    .wb_idle         (wb_idle),
    .zero_valid      (zero_valid),
    .zero_ready      (zero_ready),
    .zero_row        (zero_row)
  );

  // EDGE LIST
  logic         el_r_valid;
  logic         el_r_ready;
  logic [255:0] el_r_data;
  logic         el_r_last;
  logic         el_r_err;
  logic [15:0]  el_nonempty;
  logic [15:0][1:0] el_head_slot;
  logic         gq_pop_valid;
  logic [3:0]   gq_pop_list;
  logic         el_rec_valid;
  logic [3:0]   el_rec_list;
  logic [31:0]  el_rec_u;
  logic [15:0]  el_rec_weight;
  logic [1:0]   el_rec_slot;
  logic         el_rec_close;

  agg_edge_list u_edge_list (
    .clk           (clk_core),
    .rst_n         (engine_rst_n),
    .el_chunk_valid(el_chunk_valid),
    .el_chunk_part (el_chunk_part),
    .el_chunk_slot (el_chunk_slot),
    .el_chunk_skip (el_chunk_skip),
    .el_chunk_count(el_chunk_count),
    .el_chunk_last (el_chunk_last),
    .el_chunk_ready(el_chunk_ready),
    .el_free_words (el_free_words),
    .el_r_valid    (el_r_valid),
    .el_r_ready    (el_r_ready),
    .el_r_data     (el_r_data),
    .el_r_last     (el_r_last),
    .el_r_err      (el_r_err),
    .el_nonempty   (el_nonempty),
    .el_head_slot  (el_head_slot),
    .gq_pop_valid  (gq_pop_valid),
    .gq_pop_list   (gq_pop_list),
    .el_rec_valid  (el_rec_valid),
    .el_rec_list   (el_rec_list),
    .el_rec_u      (el_rec_u),
    .el_rec_weight (el_rec_weight),
    .el_rec_slot   (el_rec_slot),
    .el_rec_close  (el_rec_close),
    .bist_active   (bist_active[4]),
    .bist_sel      (bist_sel[0]),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[4])
  );

  // GATHER QUEUE AND TAGS
  logic         gq_ar_valid;
  logic         gq_ar_ready;
  logic [4:0]   gq_ar_entry;
  logic [39:0]  gq_ar_addr;
  logic         gq_r_valid;
  logic         gq_r_ready;
  logic [4:0]   gq_r_entry;
  logic [255:0] gq_r_data;
  logic         gq_r_err;

  agg_gather_queue u_gather_queue (
    .clk            (clk_core),
    .rst_n          (engine_rst_n),
    .test_en        (test_en),
    .run_start      (run_start),
    .run_invalidate (run_invalidate),
    .cfg_feat_base  (cfg_feat_base),
    .cfg_feat_stride(cfg_feat_stride),
    .gq_idle        (),
    .el_nonempty    (el_nonempty),
    .el_head_slot   (el_head_slot),
    .gq_pop_valid   (gq_pop_valid),
    .gq_pop_list    (gq_pop_list),
    .el_rec_valid   (el_rec_valid),
    .el_rec_list    (el_rec_list),
    .el_rec_u       (el_rec_u),
    .el_rec_weight  (el_rec_weight),
    .el_rec_slot    (el_rec_slot),
    .el_rec_close   (el_rec_close),
    .gq_ar_valid    (gq_ar_valid),
    .gq_ar_ready    (gq_ar_ready),
    .gq_ar_entry    (gq_ar_entry),
    .gq_ar_addr     (gq_ar_addr),
    .gq_r_valid     (gq_r_valid),
    .gq_r_ready     (gq_r_ready),
    .gq_r_entry     (gq_r_entry),
    .gq_r_data      (gq_r_data),
    .gq_r_err       (gq_r_err),
    .cmd_valid      (cmd_valid),
    .cmd_read       (cmd_read),
    .cmd_index      (cmd_index),
    .cmd_word       (cmd_word),
    .cmd_dest       (cmd_dest),
    .cmd_weight     (cmd_weight),
    .cmd_slot       (cmd_slot),
    .cmd_ctx        (cmd_ctx),
    .cmd_close      (cmd_close),
    .fill_valid     (fill_valid),
    .fill_index     (fill_index),
    .fill_half      (fill_half),
    .fill_data      (fill_data),
    .row_ctx_free   (row_ctx_free),
    .row_ctx_free_id(row_ctx_free_id),
    .bist_active    (bist_active[5]),
    .bist_sel       (bist_sel[0]),
    .bist_we        (bist_we),
    .bist_re        (bist_re),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail[5])
  );



  // CROSSBAR
  agg_xbar u_xbar (
    .clk            (clk_core),
    .rst_n          (engine_rst_n),
    .xbar_out_valid (xbar_out_valid),
    .xbar_out_read  (xbar_out_read),
    .xbar_out_data  (xbar_out_data),
    .xbar_out_dest  (xbar_out_dest),
    .xbar_out_weight(xbar_out_weight),
    .xbar_out_slot  (xbar_out_slot),
    .xbar_out_ctx   (xbar_out_ctx),
    .xbar_out_close (xbar_out_close),
    .xbar_out_word  (xbar_out_word),
    .xbar_in_valid  (xbar_in_valid),
    .xbar_in_read   (xbar_in_read),
    .xbar_in_data   (xbar_in_data),
    .xbar_in_bank   (xbar_in_bank),
    .xbar_in_weight (xbar_in_weight),
    .xbar_in_slot   (xbar_in_slot),
    .xbar_in_ctx    (xbar_in_ctx),
    .xbar_in_close  (xbar_in_close),
    .xbar_in_word   (xbar_in_word)
  );

  // PARTIAL SWITCH
  agg_partial_switch u_partial_switch (
    .clk               (clk_core),
    .rst_n             (engine_rst_n),
    .test_en           (test_en),
    .part_out_valid    (part_out_valid),
    .part_out_beat     (part_out_beat),
    .part_out_data     (part_out_data),
    .part_out_home     (part_out_home),
    .part_out_home_slot(part_out_home_slot),
    .part_out_chunk    (part_out_chunk),
    .part_out_src_slot (part_out_src_slot),
    .part_out_credit   (part_out_credit),
    .part_in_valid     (part_in_valid),
    .part_in_beat      (part_in_beat),
    .part_in_data      (part_in_data),
    .part_in_src       (part_in_src),
    .part_in_src_slot  (part_in_src_slot),
    .part_in_home_slot (part_in_home_slot),
    .part_in_chunk     (part_in_chunk)
  );

  // WRITE-BACK
  logic         wb_aw_valid;
  logic         wb_aw_ready;
  logic [39:0]  wb_aw_addr;
  logic         wb_w_valid;
  logic         wb_w_ready;
  logic [255:0] wb_w_data;
  logic         wb_w_last;
  logic         wb_b_valid;

  agg_writeback u_writeback (
    .clk           (clk_core),
    .rst_n         (engine_rst_n),
    .test_en       (test_en),
    .cfg_out_base  (cfg_out_base),
    .cfg_out_stride(cfg_out_stride),
    .res_valid     (res_valid),
    .res_beat      (res_beat),
    .res_data      (res_data),
    .res_row       (res_row),
    .res_credit    (res_credit),
    .zero_valid    (zero_valid),
    .zero_ready    (zero_ready),
    .zero_row      (zero_row),
    .wb_credit     (wb_credit),
    .wb_idle       (wb_idle),
    .wb_aw_valid   (wb_aw_valid),
    .wb_aw_ready   (wb_aw_ready),
    .wb_aw_addr    (wb_aw_addr),
    .wb_w_valid    (wb_w_valid),
    .wb_w_ready    (wb_w_ready),
    .wb_w_data     (wb_w_data),
    .wb_w_last     (wb_w_last),
    .wb_b_valid    (wb_b_valid),
    .bist_active   (bist_active[6]),
    .bist_we       (bist_we),
    .bist_re       (bist_re),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[6])
  );

  // AXI MANAGER
  agg_axi_manager u_axi_manager (
    .clk          (clk_core),
    .rst_n        (engine_rst_n),
    .rst_async_n  (rst_core_n),
    .test_en      (test_en),
    .rs_ar_valid  (rs_ar_valid),
    .rs_ar_ready  (rs_ar_ready),
    .rs_ar_id     (rs_ar_id),
    .rs_ar_addr   (rs_ar_addr),
    .rs_ar_len    (rs_ar_len),
    .rs_r_valid   (rs_r_valid),
    .rs_r_ready   (rs_r_ready),
    .rs_r_data    (rs_r_data),
    .rs_r_last    (),
    .rs_r_err     (rs_r_err),
    .el_r_valid   (el_r_valid),
    .el_r_ready   (el_r_ready),
    .el_r_data    (el_r_data),
    .el_r_last    (el_r_last),
    .el_r_err     (el_r_err),
    .gq_ar_valid  (gq_ar_valid),
    .gq_ar_ready  (gq_ar_ready),
    .gq_ar_entry  (gq_ar_entry),
    .gq_ar_addr   (gq_ar_addr),
    .gq_r_valid   (gq_r_valid),
    .gq_r_ready   (gq_r_ready),
    .gq_r_entry   (gq_r_entry),
    .gq_r_data    (gq_r_data),
    .gq_r_err     (gq_r_err),
    .wb_aw_valid  (wb_aw_valid),
    .wb_aw_ready  (wb_aw_ready),
    .wb_aw_addr   (wb_aw_addr),
    .wb_w_valid   (wb_w_valid),
    .wb_w_ready   (wb_w_ready),
    .wb_w_data    (wb_w_data),
    .wb_w_last    (wb_w_last),
    .wb_b_valid   (wb_b_valid),
    .axi_error    (axi_error),
    .axi_idle     (axi_idle),
    .m_axi_awid   (m_axi_awid),
    .m_axi_awaddr (m_axi_awaddr),
    .m_axi_awlen  (m_axi_awlen),
    .m_axi_awsize (m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_awcache(m_axi_awcache),
    .m_axi_awprot (m_axi_awprot),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata  (m_axi_wdata),
    .m_axi_wstrb  (m_axi_wstrb),
    .m_axi_wlast  (m_axi_wlast),
    .m_axi_wvalid (m_axi_wvalid),
    .m_axi_wready (m_axi_wready),
    .m_axi_bid    (m_axi_bid),
    .m_axi_bresp  (m_axi_bresp),
    .m_axi_bvalid (m_axi_bvalid),
    .m_axi_bready (m_axi_bready),
    .m_axi_arid   (m_axi_arid),
    .m_axi_araddr (m_axi_araddr),
    .m_axi_arlen  (m_axi_arlen),
    .m_axi_arsize (m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arcache(m_axi_arcache),
    .m_axi_arprot (m_axi_arprot),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rid    (m_axi_rid),
    .m_axi_rdata  (m_axi_rdata),
    .m_axi_rresp  (m_axi_rresp),
    .m_axi_rlast  (m_axi_rlast),
    .m_axi_rvalid (m_axi_rvalid),
    .m_axi_rready (m_axi_rready)
  );

endmodule
