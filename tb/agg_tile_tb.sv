`timescale 1ns/1ps

module agg_tile_tb;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_EN = 12'h00C;
  localparam logic [11:0] REG_MODE = 12'h010;
  localparam logic [11:0] REG_NUM_ROWS = 12'h014;
  localparam logic [11:0] REG_ROW_PTR_LO = 12'h018;
  localparam logic [11:0] REG_ROW_PTR_HI = 12'h01C;
  localparam logic [11:0] REG_EDGE_LO = 12'h020;
  localparam logic [11:0] REG_EDGE_HI = 12'h024;
  localparam logic [11:0] REG_FEAT_LO = 12'h028;
  localparam logic [11:0] REG_FEAT_HI = 12'h02C;
  localparam logic [11:0] REG_FEAT_STRIDE = 12'h030;
  localparam logic [11:0] REG_OUT_LO = 12'h034;
  localparam logic [11:0] REG_OUT_HI = 12'h038;
  localparam logic [11:0] REG_OUT_STRIDE = 12'h03C;
  localparam logic [11:0] REG_CYCLES = 12'h040;
  localparam logic [11:0] REG_MACS_LO = 12'h044;
  localparam logic [11:0] REG_BIST_CTRL = 12'h048;
  localparam logic [11:0] REG_BIST_CYCLES = 12'h04C;

  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int ERROR = 2;
  localparam int REFUSED = 3;
  localparam int BIST_BUSY = 4;
  localparam int BIST_DONE = 5;
  localparam int BIST_FAIL = 6;
  localparam int CORE_RESET = 7;
  localparam int CACHE_VALID = 8;

  localparam logic [31:0] ID_VALUE = 32'h4E41_4747;
  localparam int MACROS = 17;

  // CASE FILE FORMAT
  localparam int CASE_WORDS = 1 << 17;
  localparam int MAX_JOBS = 16;
  localparam logic [31:0] TAG_SEGMENT = 32'h5345_474D;
  localparam logic [31:0] TAG_JOB = 32'h4A4F_4220;
  localparam logic [31:0] TAG_PARAM = 32'h5041_5241;
  localparam logic [31:0] TAG_END = 32'h454E_4421;
  localparam int PARAM_DELAY = 1;
  localparam int PARAM_READ_ERROR = 2;
  localparam int PARAM_WRITE_ERROR = 3;
  localparam int PARAM_COPY = 4;
  localparam int PARAM_NODE = 5;

  // CLOCKS AND RESETS
  real    core_period = 1.176;
  real    fabric_period = 2.0;
  real    reset_length = 20.0;      // the specification's minimum for either reset
  logic   clk_core = 0;
  logic   clk_fabric = 0;
  logic   test_mode = 0;
  logic   scan_en = 0;
  logic   ahb_clock;
  logic   rst_core_n = 1;
  logic   rst_fabric_n = 1;
  longint core_cycle = 0;
  longint fabric_cycle = 0;

  string       test_name = "workload";
  logic [63:0] seed = 64'd1;
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;
  int          errors = 0;

  // DUT PORTS
  logic [5:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [5:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [5:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [5:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic [19:0]  scan_out;

  // DESIGN UNDER TEST
  agg_tile dut (
    .clk_core       (clk_core),
    .clk_fabric     (clk_fabric),
    .rst_core_n     (rst_core_n),
    .rst_fabric_n   (rst_fabric_n),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awcache  (m_axi_awcache),
    .m_axi_awprot   (m_axi_awprot),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arcache  (m_axi_arcache),
    .m_axi_arprot   (m_axi_arprot),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .irq            (irq),
    .scan_in        (20'h0),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  // BUS MODELS AND CHECKERS
  tb_axi_memory u_memory (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  tb_axi_checker u_axi_checker (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .awcache (m_axi_awcache),
    .awprot  (m_axi_awprot),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arcache (m_axi_arcache),
    .arprot  (m_axi_arprot),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  // The bridge follows the fabric domain onto clk_core in test mode.
  assign ahb_clock = test_mode ? clk_core : clk_fabric;

  tb_ahb_manager u_ahb (
    .clk    (ahb_clock),
    .hsel   (ahb_hsel),
    .haddr  (ahb_haddr),
    .htrans (ahb_htrans),
    .hwrite (ahb_hwrite),
    .hsize  (ahb_hsize),
    .hwdata (ahb_hwdata),
    .hready (ahb_hreadyout),
    .hresp  (ahb_hresp),
    .hrdata (ahb_hrdata)
  );

  tb_ahb_checker u_ahb_checker (
    .clk    (ahb_clock),
    .rst_n  (rst_fabric_n),
    .hsel   (ahb_hsel),
    .haddr  (ahb_haddr),
    .htrans (ahb_htrans),
    .hwrite (ahb_hwrite),
    .hsize  (ahb_hsize),
    .hwdata (ahb_hwdata),
    .hready (ahb_hreadyout),
    .hresp  (ahb_hresp),
    .irq    (irq)
  );

  // CLOCK GENERATION
  // clk_fabric starts at a phase drawn from the seed and the test name, so
  // every run meets the two clocks in another relation.
  initial begin
    real phase;
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    random_state ^= seed * 64'h9E37_79B9_7F4A_7C15;
    for (int index = 0; index < test_name.len(); index++)
      random_state = (random_state ^ 64'(test_name[index])) * 64'h0000_0100_0000_01B3;
    phase = real'(next_random() % 2000) / 1000.0;
    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(phase);
        forever #(fabric_period / 2.0) clk_fabric = ~clk_fabric;
      end
    join_none
  end

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(posedge clk_fabric)
    fabric_cycle <= fabric_cycle + 1;

  // IRQ WATCH
  realtime irq_rise_time = 0;
  int      irq_rises = 0;

  always @(posedge irq) begin
    irq_rise_time = $realtime;
    irq_rises++;
  end

  // Intervals are measured in time and converted, which avoids depending on
  // the order of processes at a clock edge.
  function automatic longint cycles_between(realtime from, realtime to);
    return longint'((to - from) / core_period);
  endfunction

  // UTILITIES
  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int pick(int low, int high);
    return (high <= low) ? low : low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("MISMATCH: %s (core cycle %0d)", message, core_cycle);
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge clk_fabric);
  endtask

  // CASE DATA
  logic [31:0] case_words [CASE_WORDS];
  int          jobs = 0;
  int          job_mode [MAX_JOBS];
  int          job_rows [MAX_JOBS];
  logic [39:0] job_row_ptr [MAX_JOBS];
  logic [39:0] job_edge [MAX_JOBS];
  logic [39:0] job_feat [MAX_JOBS];
  logic [31:0] job_feat_stride [MAX_JOBS];
  logic [39:0] job_out [MAX_JOBS];
  logic [31:0] job_out_stride [MAX_JOBS];
  int          job_edges [MAX_JOBS];
  int          job_expected [MAX_JOBS];
  int          param_key [$];
  int          param_job [$];
  logic [63:0] param_a [$];
  logic [63:0] param_b [$];
  int          param_c [$];

  task automatic load_case(string name);
    int position = 0;
    string folder = "tests/cases";
    string path;
    void'($value$plusargs("cases=%s", folder));
    path = {folder, "/", name, ".hex"};
    for (int index = 0; index < CASE_WORDS; index++)
      case_words[index] = TAG_END;
    $readmemh(path, case_words);
    while (case_words[position] != TAG_END && position < CASE_WORDS - 16) begin
      logic [31:0] tag = case_words[position];
      if (tag == TAG_SEGMENT) begin
        logic [39:0] address = {case_words[position + 1][7:0], case_words[position + 2]};
        int count = int'(case_words[position + 3]);
        for (int index = 0; index < count; index++)
          u_memory.write_word(address + 40'(4 * index), case_words[position + 4 + index]);
        position += 4 + count;
      end else if (tag == TAG_JOB) begin
        int job = int'(case_words[position + 1]);
        job_mode[job] = int'(case_words[position + 2]);
        job_rows[job] = int'(case_words[position + 3]);
        job_row_ptr[job] = {case_words[position + 4][7:0], case_words[position + 5]};
        job_edge[job] = {case_words[position + 6][7:0], case_words[position + 7]};
        job_feat[job] = {case_words[position + 8][7:0], case_words[position + 9]};
        job_feat_stride[job] = case_words[position + 10];
        job_out[job] = {case_words[position + 11][7:0], case_words[position + 12]};
        job_out_stride[job] = case_words[position + 13];
        job_edges[job] = int'(case_words[position + 14]);
        job_expected[job] = position + 15;
        jobs = job + 1;
        position += 15 + 16 * job_rows[job];
      end else if (tag == TAG_PARAM) begin
        param_key.push_back(int'(case_words[position + 1]));
        param_job.push_back(int'(case_words[position + 2]));
        param_a.push_back({case_words[position + 3], case_words[position + 4]});
        param_b.push_back({case_words[position + 5], case_words[position + 6]});
        param_c.push_back(int'(case_words[position + 7]));
        position += 8;
      end else begin
        fail($sformatf("case file %s: unknown record %h at word %0d", path, tag, position));
        break;
      end
    end
    if (jobs == 0)
      fail($sformatf("case file %s holds no job", path));
    $display("case %s: %0d jobs, %0d words", name, jobs, position);
  endtask

  function automatic int find_param(int key, int job);
    for (int index = 0; index < param_key.size(); index++)
      if (param_key[index] == key && (job < 0 || param_job[index] == job))
        return index;
    return -1;
  endfunction

  function automatic void apply_delays(int job);
    for (int index = 0; index < param_key.size(); index++)
      if (param_key[index] == PARAM_DELAY && param_job[index] == job)
        u_memory.extra_delay[param_a[index][39:5]] = param_c[index];
  endfunction

  // REGISTER ACCESS
  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic error;
    logic [31:0] ignored;
    u_ahb.access(1, address, data, ignored, error);
    if (error)
      fail($sformatf("write of %h to register %h got ERROR", data, address));
  endtask

  task automatic reg_write_response(logic [11:0] address, logic [31:0] data, output logic error);
    logic [31:0] ignored;
    u_ahb.access(1, address, data, ignored, error);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    logic error;
    u_ahb.access(0, address, 32'h0, data, error);
    if (error)
      fail($sformatf("read of register %h got ERROR", address));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  // Polls STATUS until the masked bits equal value; returns the last status.
  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int limit, string what,
                             output logic [31:0] status);
    int polls = 0;
    read_status(status);
    while ((status & mask) != value && polls < limit) begin
      fabric_cycles(4);
      read_status(status);
      polls++;
    end
    if ((status & mask) != value)
      fail($sformatf("%s: STATUS %h never matched %h under mask %h", what, status, value, mask));
  endtask

  // JOBS
  task automatic program_job(int job);
    logic [31:0] values [12];
    values[0] = 32'(job_mode[job]);
    values[1] = 32'(job_rows[job]);
    values[2] = job_row_ptr[job][31:0];
    values[3] = 32'(job_row_ptr[job][39:32]);
    values[4] = job_edge[job][31:0];
    values[5] = 32'(job_edge[job][39:32]);
    values[6] = job_feat[job][31:0];
    values[7] = 32'(job_feat[job][39:32]);
    values[8] = job_feat_stride[job];
    values[9] = job_out[job][31:0];
    values[10] = 32'(job_out[job][39:32]);
    values[11] = job_out_stride[job];
    for (int index = 0; index < 12; index++)
      reg_write(REG_MODE + 12'(4 * index), values[index]);
    reg_write(REG_IRQ_EN, 32'h3);
  endtask

  // Every output word starts as a marker, so a row that is never written shows.
  function automatic void prepare_output(int job);
    for (int row = 0; row < job_rows[job]; row++)
      for (int feature = 0; feature < 16; feature++)
        u_memory.write_word(job_out[job] + 40'(row) * 40'(job_out_stride[job]) + 40'(4 * feature),
                            32'hBAD0_0000 | 32'(row));
  endfunction

  realtime start_time = 0;
  bit     fabric_reset_in_run = 0;   // CACHE_VALID is not judged after a fabric reset

  task automatic start_job(int job, bit keep);
    u_memory.clear_counts();
    fabric_reset_in_run = 0;
    reg_write(REG_CTRL, {30'h0, keep, 1'b1});
    start_time = $realtime;
  endtask

  int run_limit = 0;   // cycle bound of every run, 0 for the default

  function automatic int job_timeout(int job);
    int longest = 0;
    if (run_limit > 0)
      return run_limit;
    for (int index = 0; index < param_key.size(); index++)
      if (param_key[index] == PARAM_DELAY && param_job[index] == job && param_c[index] > longest)
        longest = param_c[index];
    return 20000 + 60 * job_edges[job] + 40 * job_rows[job] + 2 * longest;
  endfunction

  // Waits for the done interrupt, then checks STATUS, the counters and that
  // the AXI port is idle, and clears DONE and ERROR.
  task automatic finish_job(int job, bit expect_error, bit expect_refused, output longint cycles);
    int waited = 0;
    int limit = job_timeout(job);
    logic [31:0] status;
    logic [31:0] value;
    while (!irq && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (!irq) begin
      fail($sformatf("job %0d: no done interrupt within %0d cycles", job, limit));
      cycles = 0;
      return;
    end
    cycles = cycles_between(start_time, irq_rise_time);
    if (u_memory.pending() != 0)
      fail($sformatf("job %0d: %0d AXI transactions still open at done", job, u_memory.pending()));
    if (u_axi_checker.unmatched_bursts() != 0)
      fail($sformatf("job %0d: W bursts and AW requests do not pair up at done", job));
    read_status(status);
    if (!status[DONE] || status[BUSY])
      fail($sformatf("job %0d: STATUS %h at done interrupt", job, status));
    if (status[ERROR] != expect_error)
      fail($sformatf("job %0d: STATUS.ERROR %b, expected %b", job, status[ERROR], expect_error));
    if (status[REFUSED] != expect_refused)
      fail($sformatf("job %0d: STATUS.REFUSED %b, expected %b", job, status[REFUSED], expect_refused));
    if (expect_error && status[CACHE_VALID])
      fail($sformatf("job %0d: CACHE_VALID still set after an AXI error", job));
    if (!expect_error && !status[CACHE_VALID] && !fabric_reset_in_run)
      fail($sformatf("job %0d: CACHE_VALID clear after a clean run", job));
    if (!expect_error) begin
      reg_read(REG_MACS_LO, value);
      if (value != 32'(16 * job_edges[job]))
        fail($sformatf("job %0d: MACS_LO %0d, expected %0d", job, value, 16 * job_edges[job]));
      reg_read(REG_CYCLES, value);
      if (longint'(value) > cycles + 2 || longint'(value) < cycles - 40)
        fail($sformatf("job %0d: CYCLES %0d against %0d measured from the pins", job, value, cycles));
    end
    if (expect_error) begin
      // each W1C bit clears alone
      reg_write(REG_STATUS, 32'h1 << DONE);
      read_status(status);
      if (status[DONE] || !status[ERROR])
        fail($sformatf("job %0d: STATUS %h after clearing DONE alone", job, status));
    end
    reg_write(REG_STATUS, 32'h0000_000E);
    read_status(status);
    if (status[DONE] || status[ERROR] || status[REFUSED])
      fail($sformatf("job %0d: STATUS %h after clearing DONE, ERROR and REFUSED", job, status));
    fabric_cycles(2);
    if (irq)
      fail($sformatf("job %0d: irq still high after DONE was cleared", job));
    u_memory.extra_delay.delete();
  endtask

  task automatic check_results(int job);
    int wrong = 0;
    for (int row = 0; row < job_rows[job]; row++) begin
      logic [39:0] address = job_out[job] + 40'(row) * 40'(job_out_stride[job]);
      for (int feature = 0; feature < 16; feature++) begin
        logic [31:0] expected = case_words[job_expected[job] + 16 * row + feature];
        logic [31:0] actual = u_memory.read_word(address + 40'(4 * feature));
        if (actual !== expected) begin
          wrong++;
          if (wrong <= 8)
            fail($sformatf("job %0d row %0d feature %0d: expected %h, got %h", job, row, feature,
                           expected, actual));
        end
      end
      if (u_memory.writes_of(address) != 1 || u_memory.writes_of(address + 40'd32) != 1)
        fail($sformatf("job %0d row %0d written %0d and %0d times", job, row,
                       u_memory.writes_of(address), u_memory.writes_of(address + 40'd32)));
    end
    if (wrong > 0)
      fail($sformatf("job %0d: %0d result words wrong", job, wrong));
  endtask

  // After an error, the rows that were written must be whole and right.
  task automatic check_written_rows(int job);
    int written = 0;
    for (int row = 0; row < job_rows[job]; row++) begin
      logic [39:0] address = job_out[job] + 40'(row) * 40'(job_out_stride[job]);
      int low = u_memory.writes_of(address);
      int high = u_memory.writes_of(address + 40'd32);
      if (low == 0 && high == 0)
        continue;
      written++;
      if (low != 1 || high != 1)
        fail($sformatf("job %0d row %0d written %0d and %0d times before an error", job, row, low, high));
      for (int feature = 0; feature < 16; feature++) begin
        logic [31:0] expected = case_words[job_expected[job] + 16 * row + feature];
        logic [31:0] actual = u_memory.read_word(address + 40'(4 * feature));
        if (actual !== expected)
          fail($sformatf("job %0d row %0d feature %0d written before an error: expected %h, got %h",
                         job, row, feature, expected, actual));
      end
    end
    $display("job %0d: %0d of %0d rows written before the error", job, written, job_rows[job]);
  endtask

  // JOB SERVER
  // Whole runs, completions and result checks execute in this one process;
  // the tests post commands to it, which keeps the simulator's inlined code small.
  localparam int COMMAND_RUN = 1;
  localparam int COMMAND_FINISH = 2;
  localparam int COMMAND_CHECK = 3;

  int     command = 0;
  int     command_job;
  bit     command_keep;
  bit     command_error;
  bit     command_refused;
  longint command_cycles;

  initial begin
    forever begin
      int fetches;
      wait (command != 0);
      fetches = u_memory.fetch_count;
      if (command == COMMAND_RUN) begin
        program_job(command_job);
        prepare_output(command_job);
        apply_delays(command_job);
        start_job(command_job, command_keep);
      end
      if (command != COMMAND_CHECK)
        finish_job(command_job, command_error, command_refused, command_cycles);
      if (command != COMMAND_FINISH)
        check_results(command_job);
      if (command == COMMAND_RUN)
        $display("job %0d (mode %0d, %0d rows, %0d edges, keep %0d): %0d cycles, %0d line fetches",
                 command_job, job_mode[command_job], job_rows[command_job], job_edges[command_job],
                 command_keep, command_cycles, u_memory.fetch_count - fetches);
      command = 0;
    end
  end

  task automatic post(int kind, int job, bit keep, bit expect_error, bit expect_refused, output longint cycles);
    wait (command == 0);
    command_job = job;
    command_keep = keep;
    command_error = expect_error;
    command_refused = expect_refused;
    command = kind;
    wait (command == 0);
    cycles = command_cycles;
  endtask

  task automatic run_job(int job, bit keep, output longint cycles);
    post(COMMAND_RUN, job, keep, 0, 0, cycles);
  endtask

  task automatic finish(int job, bit expect_error, bit expect_refused);
    longint cycles;
    post(COMMAND_FINISH, job, 0, expect_error, expect_refused, cycles);
  endtask

  task automatic check(int job);
    longint cycles;
    post(COMMAND_CHECK, job, 0, 0, 0, cycles);
  endtask

  task automatic run(int job, bit keep);
    longint cycles;
    run_job(job, keep, cycles);
  endtask

  // No AXI request may appear for count cycles.
  task automatic expect_quiet(int count, string why);
    int reads = u_memory.ar_count;
    int writes = u_memory.aw_count;
    core_cycles(count);
    if (u_memory.ar_count != reads || u_memory.aw_count != writes)
      fail($sformatf("%s: %0d reads and %0d writes issued while idle", why,
                     u_memory.ar_count - reads, u_memory.aw_count - writes));
  endtask

  // RESETS
  // Both pins fall 0.1 ns after time zero, so that flops cleared by a pin are
  // cleared from any start state before the checkers judge an output.
  initial begin
    #0.1;
    rst_core_n = 0;
    rst_fabric_n = 0;
  end

  // The reset pins move 0.1 ns after the call, never on a clock edge, so the
  // checkers see a settled value at each edge.
  task automatic pulse_reset(bit core, bit fabric, real length);
    #0.1;
    if (core)
      rst_core_n = 0;
    if (fabric) begin
      rst_fabric_n = 0;
      fabric_reset_in_run = 1;
    end
    #(length);
    if (core)
      rst_core_n = 1;
    if (fabric)
      rst_fabric_n = 1;
  endtask

  // Waits until the core is out of reset as seen from the registers and idle.
  task automatic settle(string why);
    logic [31:0] status;
    wait_status((32'h1 << CORE_RESET) | (32'h1 << BUSY) | (32'h1 << BIST_BUSY), 32'h0, 2000, why, status);
  endtask

  task automatic initial_reset();
    logic [31:0] value;
    #(real'(pick(25, 60)));
    rst_fabric_n = 1;
    #(real'(pick(0, 20)));
    rst_core_n = 1;
    reg_read(REG_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID reads %h", value));
    settle("after power-on reset");
  endtask

  // WORKLOAD
  task automatic test_workload();
    longint cold;
    longint warm;
    logic [31:0] registered;
    int fetches;
    real rate;
    int latency = 24;
    load_case("workload");
    void'($value$plusargs("axi_latency=%d", latency));
    u_memory.set_timing(latency, latency + 16, 100, 100, 0, 0);
    run_job(0, 0, cold);
    fetches = u_memory.fetch_count;
    run_job(0, 1, warm);
    if (u_memory.fetch_count != fetches)
      $display("note: %0d line fetches in the keep-cache run", u_memory.fetch_count - fetches);
    reg_read(REG_CYCLES, registered);
    rate = real'(16 * job_edges[0]) / real'(warm);
    $display("cold run %0d cycles, measured run %0d cycles (CYCLES register %0d), %0d edges",
             cold, warm, registered, job_edges[0]);
    $display("FIGURE macs_per_cycle %0.2f", rate);
  endtask

  // MISSES
  task automatic test_misses();
    load_case("misses");

    // misses joining fetches in flight
    u_memory.set_timing(100, 200, 90, 90, 1, 0);
    run(0, 0);
    u_memory.set_timing(8, 16, 100, 100, 1, 0);
    run(0, 1);

    // three lines on one index
    u_memory.set_timing(20, 60, 100, 100, 1, 0);
    run(1, 0);
    run(1, 1);

    // fills to both halves of one tag word, then hits under both tags
    u_memory.set_timing(12, 12, 100, 100, 0, 0);
    run(2, 0);
    run(3, 1);
    run(2, 1);
    run(3, 1);

    // a chunk all in bank 0 behind a queue full of misses
    u_memory.set_timing(250, 300, 100, 100, 1, 0);
    run(4, 0);

    // list heads hitting a line whose index has a fill waiting
    u_memory.set_timing(30, 60, 100, 100, 1, 0);
    run(5, 0);
    run(6, 1);
    run(6, 1);

    // fills to index 1 of bank 0 while hits on node 4 read their words
    u_memory.set_timing(6, 30, 100, 100, 1, 0);
    run(7, 0);
    run(8, 1);
    run(8, 1);
  endtask

  // SPLIT ROWS
  task automatic test_split();
    longint cycles;
    int late;
    load_case("split");
    late = find_param(PARAM_DELAY, 3);
    u_memory.set_timing(20, 40, 100, 100, 1, 0);
    run(0, 0);
    run(1, 1);
    run(2, 1);
    run_job(3, 0, cycles);
    if (late < 0 || u_memory.reads_of(param_a[late][39:0]) == 0 || cycles < 4000)
      fail("the late line of chunk 0 was not fetched late");
    // four chunks of one row close together on one slow line, so that their
    // partials meet at the home's side of the partial switch
    for (int job = 4; job < 6; job++) begin
      late = find_param(PARAM_DELAY, job);
      run_job(job, 0, cycles);
      if (late < 0 || u_memory.reads_of(param_a[late][39:0]) == 0 || cycles < 3000)
        fail($sformatf("the shared late line of job %0d was not fetched late", job));
    end
  endtask

  // REGISTERS
  // Each read-write register keeps exactly its documented bits.
  task automatic test_registers();
    logic [11:0] addresses [13] = '{REG_IRQ_EN, REG_MODE, REG_NUM_ROWS, REG_ROW_PTR_LO, REG_ROW_PTR_HI,
                                    REG_EDGE_LO, REG_EDGE_HI, REG_FEAT_LO, REG_FEAT_HI, REG_FEAT_STRIDE,
                                    REG_OUT_LO, REG_OUT_HI, REG_OUT_STRIDE};
    logic [31:0] masks [13] = '{32'h3, 32'h3, 32'hFFFF_FFFF, 32'hFFFF_FFE0, 32'hFF, 32'hFFFF_FFE0, 32'hFF,
                                32'hFFFF_FFE0, 32'hFF, 32'hFFFF_FFE0, 32'hFFFF_FFC0, 32'hFF, 32'hFFFF_FFC0};
    logic [31:0] value;
    logic [31:0] pattern;
    logic error;
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < 13; index++) begin
        pattern = round == 0 ? 32'hFFFF_FFFF : next_random();
        reg_write(addresses[index], pattern);
        reg_read(addresses[index], value);
        if (value != (pattern & masks[index]))
          fail($sformatf("register %h reads %h after writing %h", addresses[index], value, pattern));
      end
    end
    reg_write(REG_IRQ_EN, 32'h0);
    reg_read(REG_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID reads %h", value));
    reg_write(12'h050, 32'hFFFF_FFFF);
    reg_read(12'h050, value);
    if (value != 0)
      fail($sformatf("unmapped offset reads %h", value));
    u_ahb.access(0, REG_ID, 32'h0, value, error, 3'b001);
    if (!error)
      fail("16-bit read was not answered with ERROR");
    u_ahb.access(1, REG_MODE, 32'h2, value, error, 3'b000);
    if (!error)
      fail("8-bit write was not answered with ERROR");
    reg_read(REG_STATUS, value);
    if (value[7:0] != 8'h0)
      fail($sformatf("STATUS %h while idle", value));
    if (irq)
      fail("irq high while idle");
  endtask

  // MODES
  task automatic test_modes();
    logic [31:0] status;
    test_registers();
    load_case("modes");
    u_memory.set_timing(10, 30, 100, 100, 1, 0);
    run(0, 0);
    run(1, 1);
    run(2, 1);
    run(1, 0);
    job_mode[0] = 3;
    run(0, 1);

    // DONE without its interrupt enable, then the enable alone raises irq
    program_job(1);
    reg_write(REG_IRQ_EN, 32'h2);
    prepare_output(1);
    start_job(1, 1);
    wait_status(32'h1 << DONE, 32'h1 << DONE, 2000, "run with the done interrupt disabled", status);
    fabric_cycles(4);
    if (irq)
      fail("irq high with IRQ_EN[0] clear");
    reg_write(REG_IRQ_EN, 32'h1);
    fabric_cycles(4);
    if (!irq)
      fail("irq low with DONE and IRQ_EN[0] set");
    reg_write(REG_STATUS, 32'h1 << DONE);
    fabric_cycles(4);
    if (irq)
      fail("irq high after DONE was cleared");
    check(1);

    test_mode_access();
    run(1, 0);
  endtask

  // TEST MODE
  // The registers are reached on clk_core with test_mode high and the core
  // held in reset. test_mode moves only while both domains are in reset,
  // because the clock mux is not glitch free.
  task automatic test_mode_access();
    logic [31:0] value;
    logic [31:0] pattern = next_random();
    logic error;
    #0.1;
    rst_core_n = 0;
    rst_fabric_n = 0;
    #(reset_length);
    test_mode = 1;
    #(reset_length);
    rst_fabric_n = 1;
    reg_read(REG_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("test mode: ID reads %h", value));
    read_status(value);
    if (value[8:0] != 9'h080)
      fail($sformatf("test mode: STATUS %h with the core in reset", value));
    reg_write(REG_NUM_ROWS, pattern);
    reg_read(REG_NUM_ROWS, value);
    if (value != pattern)
      fail($sformatf("test mode: NUM_ROWS reads %h after writing %h", value, pattern));
    reg_write_response(REG_CTRL, 32'h1, error);
    if (!error)
      fail("test mode: START with the core in reset was not answered with ERROR");
    #0.1;
    rst_fabric_n = 0;
    #(reset_length);
    test_mode = 0;
    #(reset_length);
    rst_core_n = 1;
    rst_fabric_n = 1;
    settle("after test mode");
  endtask

  // AXI TIMING AND ERRORS
  task automatic test_axi();
    logic [31:0] status;
    int read_error;
    int write_error;
    int edge_error;
    load_case("axi");
    read_error = find_param(PARAM_READ_ERROR, 0);
    write_error = find_param(PARAM_WRITE_ERROR, -1);
    edge_error = find_param(PARAM_READ_ERROR, 1);

    u_memory.set_timing(20, 80, 60, 60, 1, 1);
    run(0, 0);
    run(1, 1);

    // read error on a line fetch
    u_memory.read_error[param_a[read_error][39:5]] = 1;
    program_job(0);
    prepare_output(0);
    start_job(0, 0);
    finish(0, 1, 0);
    if (u_memory.error_responses == 0)
      fail("the read error was never returned");
    if (u_memory.late_writes != 0)
      fail($sformatf("%0d rows written after the read error", u_memory.late_writes));
    if (irq_rises == 0)
      fail("no interrupt at the error");
    check_written_rows(0);
    u_memory.clear_injection();
    expect_quiet(300, "after the read error");

    // write response error
    u_memory.error_responses = 0;
    u_memory.write_error[param_a[write_error][39:5]] = 1;
    program_job(1);
    prepare_output(1);
    start_job(1, 1);
    finish(1, 1, 0);
    if (u_memory.error_responses == 0)
      fail("the write error was never returned");
    if (u_memory.late_writes != 0)
      fail($sformatf("%0d rows written after the write error", u_memory.late_writes));
    check_written_rows(1);
    u_memory.clear_injection();
    expect_quiet(300, "after the write error");

    // read error on an edge burst
    u_memory.error_responses = 0;
    u_memory.read_error[param_a[edge_error][39:5]] = 1;
    program_job(1);
    prepare_output(1);
    start_job(1, 0);
    finish(1, 1, 0);
    if (u_memory.error_responses == 0)
      fail("the edge read error was never returned");
    if (u_memory.late_writes != 0)
      fail($sformatf("%0d rows written after the edge read error", u_memory.late_writes));
    check_written_rows(1);
    u_memory.clear_injection();
    expect_quiet(300, "after the edge read error");

    // recovery, keep-cache is refused since the error cleared CACHE_VALID
    read_status(status);
    if (status[CACHE_VALID])
      fail("CACHE_VALID set after an AXI error");
    u_memory.set_timing(10, 30, 90, 90, 1, 1);
    run(0, 1);
    if (u_memory.reads_of(param_a[read_error][39:0]) == 0)
      fail("the line that failed was not fetched again");

    // AW held off for long stretches, so finished rows queue for the port
    u_memory.aw_ready_percent = 2;
    run(1, 1);
  endtask

  // RESETS
  // True when the core's run could be seen on AXI since the start write.
  function automatic bit run_seen(int reads_before);
    return u_memory.ar_count != reads_before;
  endfunction

  task automatic wait_rows_written(int job, int writes_before, int limit, output bit complete);
    int waited = 0;
    while (u_memory.b_count - writes_before < job_rows[job] && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    complete = (u_memory.b_count - writes_before >= job_rows[job]);
  endtask

  // A core reset aborts any run. A start is presented in the last cycle of the
  // reset, so the first edge after it samples the start. It gets either ERROR
  // (the core is still in reset as the registers see it) or OKAY, and then the
  // run must take place.
  task automatic core_reset_then_start(int job, real length, bit check_during, string why);
    logic error;
    logic [31:0] status;
    realtime began = $realtime;
    fork
      pulse_reset(1, 0, length);
      begin
        if (check_during) begin
          #(length / 2.0);
          reg_write_response(REG_CTRL, 32'h1, error);
          if (!error)
            fail({why, ": START during core reset was not answered with ERROR"});
          reg_write_response(REG_BIST_CTRL, 32'h100, error);
          if (!error)
            fail({why, ": BIST start during core reset was not answered with ERROR"});
          read_status(status);
          if (!status[CORE_RESET])
            fail($sformatf("%s: STATUS %h during core reset", why, status));
        end
        #(length - fabric_period - ($realtime - began));
        reg_write_response(REG_CTRL, 32'h3, error);
      end
    join
    start_time = $realtime;
    if (error)
      $display("%s: start in the reset's last cycle answered ERROR", why);
    else
      $display("%s: start in the reset's last cycle answered OKAY", why);
    if (error) begin
      expect_quiet(200, {why, ": start answered with ERROR"});
      settle(why);
      read_status(status);
      if (status[DONE] || status[CACHE_VALID])
        fail($sformatf("%s: STATUS %h after a core reset", why, status));
      prepare_output(job);
      start_job(job, 1);
    end else begin
      prepare_output(job);
      u_memory.clear_counts();
    end
    finish(job, 0, 0);
    check(job);
  endtask

  // The first access after a fabric reset is presented in the reset's last
  // cycle. It must wait for the registers, not vanish.
  task automatic fabric_reset_then_read(bit core, string why);
    logic [31:0] value;
    fork
      pulse_reset(core, 1, reset_length);
      begin
        #(reset_length - fabric_period);
        reg_read(REG_ID, value);
      end
    join
    if (value != ID_VALUE)
      fail($sformatf("%s: ID reads %h in the first access after reset", why, value));
    reg_write(REG_IRQ_EN, 32'h3);
    reg_read(REG_IRQ_EN, value);
    if (value[1:0] != 2'b11)
      fail($sformatf("%s: IRQ_EN reads %h", why, value));
  endtask

  task automatic mid_traffic_reset(int trial);
    bit core = (trial % 3) != 1;
    bit fabric = (trial % 3) != 0;
    int delay = pick(60, 600);
    int writes;
    logic [31:0] status;
    string why = $sformatf("mid-traffic reset %0d (core %0d, fabric %0d, after %0d cycles)",
                           trial, core, fabric, delay);
    program_job(1);
    prepare_output(1);
    writes = u_memory.b_count;
    start_job(1, 0);
    core_cycles(delay);
    #(real'(next_random() % 1000) / 1000.0);
    if (u_memory.b_count - writes >= job_rows[1])
      $display("note: %s came after the last row", why);
    if (core && !fabric) begin
      core_reset_then_start(1, reset_length, 0, why);
      return;
    end
    fabric_reset_then_read(core, why);
    if (!core) begin
      // the run goes on and completes, but its DONE is not reported
      wait_status(32'h1 << BUSY, 32'h0, job_timeout(1) / 3, why, status);
      check(1);
      read_status(status);
      if (status[DONE] || irq)
        fail($sformatf("%s: DONE or irq for a run that a fabric reset interrupted (STATUS %h)", why, status));
      expect_quiet(100, why);
      return;
    end
    settle(why);
    expect_quiet(200, why);
    read_status(status);
    if (status[DONE] || irq)
      fail($sformatf("%s: DONE or irq after both resets", why));
    run(1, 1);
  endtask

  task automatic start_handshake_core_reset(int offset);
    logic [31:0] status;
    int rises;
    string why = $sformatf("core reset %0d cycles after the start write", offset);
    int reads;
    program_job(0);
    prepare_output(0);
    reads = u_memory.ar_count;
    start_job(0, 0);
    rises = irq_rises;
    core_cycles(offset);
    pulse_reset(1, 0, reset_length);
    if (run_seen(reads))
      $display("%s: the run had started", why);
    else
      $display("%s: the run had not started", why);
    settle(why);
    expect_quiet(150, why);
    read_status(status);
    if (status[DONE] || irq_rises != rises)
      fail($sformatf("%s: done reported for an aborted run (STATUS %h)", why, status));
    if (status[REFUSED])
      fail($sformatf("%s: REFUSED set", why));
    run(0, 1);
  endtask

  task automatic start_handshake_fabric_reset(int offset);
    logic [31:0] status;
    logic [31:0] value;
    int reads;
    bit complete;
    string why = $sformatf("fabric reset %0d fabric cycles after the start write", offset);
    int writes;
    program_job(0);
    prepare_output(0);
    reads = u_memory.ar_count;
    writes = u_memory.b_count;
    start_job(0, 0);
    fabric_cycles(offset);
    fabric_reset_then_read(0, why);
    core_cycles(400);
    if (run_seen(reads))
      $display("%s: the run started and was not reported", why);
    else
      $display("%s: the run never started", why);
    if (run_seen(reads)) begin
      wait_rows_written(0, writes, job_timeout(0), complete);
      if (!complete)
        fail($sformatf("%s: the run that started never finished", why));
      settle(why);
      check(0);
    end
    expect_quiet(200, why);
    read_status(status);
    if (status[BUSY] || status[DONE] || irq)
      fail($sformatf("%s: STATUS %h with irq %b", why, status, irq));
  endtask

  task automatic done_handshake_reset(bit core, int offset);
    logic [31:0] status;
    logic [31:0] value;
    bit complete;
    int writes;
    string why = $sformatf("%0s reset %0d cycles after the last write response", core ? "core" : "fabric", offset);
    program_job(0);
    prepare_output(0);
    writes = u_memory.b_count;
    start_job(0, 1);
    wait_rows_written(0, writes, job_timeout(0), complete);
    if (!complete)
      fail($sformatf("%s: run did not finish", why));
    if (core)
      core_cycles(offset);
    else
      fabric_cycles(offset);
    if (core)
      pulse_reset(1, 0, reset_length);
    else
      fabric_reset_then_read(0, why);
    settle(why);
    expect_quiet(150, why);
    check(0);
    read_status(status);
    $display("%s: DONE %0d", why, status[DONE]);
    if (irq != (status[DONE] === 1'b1) || (!core && status[DONE]))
      fail($sformatf("%s: STATUS %h with irq %b", why, status, irq));
    reg_write(REG_STATUS, 32'h0000_000E);
  endtask

  task automatic test_resets();
    load_case("resets");
    u_memory.set_timing(10, 40, 90, 90, 1, 0);
    run(0, 0);
    run(1, 0);

    // register access during a long core reset, and a start in its last cycle
    program_job(0);
    core_reset_then_start(0, 120.0, 1, "core reset with accesses");

    // each reset alone and both together, in mid-traffic
    for (int trial = 0; trial < 6; trial++)
      mid_traffic_reset(trial);

    // the start and done handshakes, one reset in each cycle
    for (int offset = 0; offset < 20; offset++)
      start_handshake_core_reset(offset);
    for (int offset = 0; offset < 12; offset++)
      start_handshake_fabric_reset(offset);
    for (int offset = 0; offset < 24; offset++)
      done_handshake_reset(1, offset);
    for (int offset = 0; offset < 14; offset++)
      done_handshake_reset(0, offset);

    run(1, 0);
    $display("reset outputs checked in %0d core edges", u_axi_checker.reset_checks);
  endtask

  // MEMORY BIST
  function automatic int macro_words(int macro);
    return (macro == 14 || macro == 15) ? 128 : 256;
  endfunction

  task automatic bist_macro(int macro, bit expect_fail, output longint cycles);
    logic [31:0] status;
    logic [31:0] registered;
    realtime started;
    int waited = 0;
    reg_write(REG_BIST_CTRL, 32'h100 | 32'(macro));
    started = $realtime;
    while (!irq && waited < 20000) begin
      @(posedge clk_core);
      waited++;
    end
    read_status(status);
    cycles = cycles_between(started, $realtime);
    if (!status[BIST_DONE] || status[BIST_BUSY])
      fail($sformatf("BIST of macro %0d: STATUS %h", macro, status));
    if (status[BIST_FAIL] != expect_fail)
      fail($sformatf("BIST of macro %0d: BIST_FAIL %b, expected %b", macro, status[BIST_FAIL], expect_fail));
    reg_write(REG_STATUS, 32'h1 << BIST_DONE);
    reg_read(REG_BIST_CYCLES, registered);
    if (int'(registered) < 10 * macro_words(macro) || longint'(registered) > cycles)
      fail($sformatf("BIST of macro %0d: BIST_CYCLES %0d against %0d measured", macro, registered, cycles));
    $display("BIST macro %2d: %s, %0d cycles (BIST_CYCLES %0d)", macro, status[BIST_FAIL] ? "fail" : "pass",
             cycles, registered);
  endtask

  task automatic test_bist(bit with_fault);
    longint cycles;
    longint total = 0;
    string fault = "";
    int faulty_partition = -1;
    logic [31:0] status;
    load_case("bist");
    u_memory.set_timing(10, 30, 100, 100, 1, 0);
    if (with_fault) begin
      if (!$value$plusargs("mem_fault=%s", fault))
        fail("bist_fault needs +mem_fault");
      for (int partition = 0; partition < 4; partition++)
        for (int position = 0; position + 7 <= fault.len(); position++)
          if (fault.substr(position, position + 6) == $sformatf("u_part%0d", partition))
            faulty_partition = partition;
    end
    reg_write(REG_IRQ_EN, 32'h2);
    reg_write(REG_BIST_CTRL, 32'h100 | 32'd17);
    fabric_cycles(20);
    read_status(status);
    if (!status[REFUSED] || status[BIST_DONE] || status[BIST_BUSY] || irq)
      fail($sformatf("BIST of macro number 17: STATUS %h", status));
    reg_write(REG_STATUS, (32'h1 << REFUSED) | (32'h1 << BIST_DONE));
    for (int macro = 0; macro < MACROS; macro++) begin
      bit expect_fail = with_fault && (macro / 3 == faulty_partition) && macro < 12;
      bist_macro(macro, expect_fail, cycles);
      total += cycles;
    end
    if (!with_fault) begin
      $display("FIGURE mbist_cycles %0d", total);
      run(0, 0);
    end
  endtask

  // BIST AGAINST A WARM CACHE
  task automatic test_bist_cache();
    logic [31:0] status;
    logic [31:0] value;
    logic error;
    longint cycles;
    int copy;
    int save;
    int writes;
    load_case("bist_cache");
    u_memory.set_timing(10, 30, 100, 100, 1, 0);
    run(0, 0);
    read_status(status);
    if (!status[CACHE_VALID])
      fail("CACHE_VALID clear after a run");

    // BIST of one cache macro of u_part1 clears the cache
    reg_write(REG_IRQ_EN, 32'h2);
    bist_macro(3, 0, cycles);
    read_status(status);
    if (status[CACHE_VALID])
      fail("CACHE_VALID still set after BIST of a cache macro");
    run(0, 1);

    // start, BIST start and configuration writes while a run is busy
    program_job(0);
    prepare_output(0);
    start_job(0, 1);
    reg_write_response(REG_CTRL, 32'h3, error);
    reg_write_response(REG_BIST_CTRL, 32'h100 | 32'd16, error);
    reg_write_response(REG_MODE, 32'h1, error);
    if (!error)
      fail("MODE write while busy was not answered with ERROR");
    reg_read(REG_MODE, value);
    if (value[1:0] != job_mode[0][1:0])
      fail($sformatf("MODE changed to %0d while busy", value[1:0]));
    finish(0, 0, 1);
    check(0);

    // start and BIST start while BIST is busy
    reg_write(REG_BIST_CTRL, 32'h100 | 32'd16);
    reg_write_response(REG_CTRL, 32'h3, error);
    reg_write_response(REG_BIST_CTRL, 32'h100 | 32'd12, error);
    read_status(status);
    if (!status[REFUSED])
      fail($sformatf("STATUS %h after starts during BIST", status));
    wait_status(32'h1 << BIST_DONE, 32'h1 << BIST_DONE, 10000, "BIST of the write-back macro", status);
    if (status[BIST_FAIL] || !status[CACHE_VALID])
      fail($sformatf("STATUS %h after BIST of the write-back macro", status));
    expect_quiet(50, "starts refused during BIST");
    reg_write(REG_STATUS, 32'h0000_002E);
    run(0, 1);

    // core reset after a warm run, then new features under keep-cache
    pulse_reset(1, 0, reset_length);
    settle("core reset after a warm run");
    read_status(status);
    if (status[CACHE_VALID])
      fail("CACHE_VALID set after a core reset");
    save = find_param(PARAM_COPY, 2);
    u_memory.copy_region(param_a[save][39:0], param_b[save][39:0], param_c[save]);
    copy = find_param(PARAM_COPY, 1);
    u_memory.copy_region(param_a[copy][39:0], param_b[copy][39:0], param_c[copy]);
    run(1, 1);

    // a run of no rows still invalidates, so the first features are read again
    writes = u_memory.aw_count;
    run(2, 0);
    if (u_memory.aw_count != writes)
      fail($sformatf("a run of no rows wrote %0d rows", u_memory.aw_count - writes));
    u_memory.copy_region(param_b[save][39:0], param_a[save][39:0], param_c[save]);
    run(0, 1);

    // A run of no rows ends before its tag sweep does, so BIST of a tag macro
    // can start while the sweep still runs. BIST must own the macro.
    run(2, 0);
    bist_macro(14, 0, cycles);
    read_status(status);
    if (status[CACHE_VALID])
      fail("CACHE_VALID still set after BIST of a tag macro");
  endtask

  // RANDOM GRAPHS
  task automatic test_random();
    load_case("random");
    for (int job = 0; job < jobs; job++) begin
      int latency = pick(4, 60);
      u_memory.set_timing(latency, latency + pick(0, 100), pick(50, 100), pick(50, 100),
                          bit'(next_random() & 1), bit'(next_random() & 1));
      // keep-cache only where the feature table is the previous job's
      run(job, job > 0 && job_feat[job] == job_feat[job - 1] && job_feat_stride[job] == job_feat_stride[job - 1]);
      if (job >= 2) begin
        u_memory.set_timing(latency, latency + pick(0, 50), pick(70, 100), pick(70, 100), 1, 0);
        run(job, 1);
      end
    end
  endtask

  // EVICTIONS
  // Sixteen lines on two indices of every bank evict each other, and the
  // subordinate answers every read 7 cycles after its AR handshake, oldest
  // first, with B 2 cycles after the last W beat. Every fetch owner must still
  // get its address, so the run ends. It takes about 1,800 cycles, 7 an edge,
  // and the bound allows 16 an edge.
  localparam int EVICTION_LIMIT = 4096;

  task automatic test_evictions();
    longint cycles;
    int latency = 7;
    int fetches;
    load_case("evictions");
    void'($value$plusargs("axi_latency=%d", latency));

    // The model's latencies count to the edge that raises rvalid or bvalid,
    // one before the handshake.
    u_memory.set_timing(latency - 1, latency - 1, 100, 100, 0, 0);
    u_memory.write_latency_min = 1;
    u_memory.write_latency_max = 1;
    run_limit = EVICTION_LIMIT;
    fetches = u_memory.fetch_count;
    run_job(0, 0, cycles);
    $display("evictions: %0d cycles with reads answered after %0d, %0d line fetches for 16 lines",
             cycles, latency, u_memory.fetch_count - fetches);
  endtask

  // SCAN ENABLE IN FUNCTIONAL USE
  // scan_en may rise while test_mode is low, since another block's test can
  // drive the shared net. It must change nothing.
  task automatic test_scan_en();
    longint cycles;
    int writes;
    int written;
    load_case("scan_en");
    u_memory.set_timing(30, 60, 100, 100, 1, 0);
    program_job(0);
    prepare_output(0);
    writes = u_memory.b_count;
    start_job(0, 0);
    core_cycles(300);
    #0.1;
    written = u_memory.b_count - writes;
    if (irq || written >= job_rows[0])
      fail("the run ended before scan_en rose");
    scan_en = 1;
    @(posedge clk_core);
    #0.1;
    scan_en = 0;
    post(COMMAND_FINISH, 0, 0, 0, 0, cycles);
    check(0);
    $display("scan_en: high for one cycle after %0d rows of %0d, run of %0d cycles", written, job_rows[0], cycles);
  endtask

  // WATCHDOG
  initial begin
    real limit_us = 600.0;
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "bist" || test_name == "bist_fault")
      limit_us = 200.0;
    #(limit_us * 1000.0);
    $display("watchdog: test %s did not finish in %0.0f us", test_name, limit_us);
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    u_memory.seed(seed ^ 64'hC0FF_EE00);

    // The workload gives the activity for power, so its R holds the last beat
    // between beats, as a router that keeps its payload would.
    u_memory.r_idle_noise = test_name != "workload";

    $display("test %s, seed %0d, clk_core %0.3f ns", test_name, seed, core_period);
    initial_reset();
    case (test_name)
      "workload": test_workload();
      "misses": test_misses();
      "split": test_split();
      "modes": test_modes();
      "axi": test_axi();
      "resets": test_resets();
      "bist": test_bist(0);
      "bist_fault": test_bist(1);
      "bist_cache": test_bist_cache();
      "random": test_random();
      "evictions": test_evictions();
      "scan_en": test_scan_en();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    errors += u_axi_checker.errors + u_ahb_checker.errors + u_ahb.errors;
    if (errors == 0) begin
      $display("test %s finished at core cycle %0d", test_name, core_cycle);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
