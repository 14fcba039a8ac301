`timescale 1ps / 1ps

module agg_tile_xcheck_tb;

  localparam time CORE_HALF = 588;
  localparam time FABRIC_HALF = 1000;
  localparam time FABRIC_PHASE = 437;
  localparam time RESET_LENGTH = 20000;
  localparam time CHECK_START = RESET_LENGTH + 8 * 2 * FABRIC_HALF;
  localparam time CHECK_END = CHECK_START + 200 * 2 * CORE_HALF;

  // AXI SUBORDINATE, IDLE AND READY
  logic         m_axi_awready = 1'b1;
  logic         m_axi_wready = 1'b1;
  logic [5:0]   m_axi_bid = '0;
  logic [1:0]   m_axi_bresp = '0;
  logic         m_axi_bvalid = 1'b0;
  logic         m_axi_arready = 1'b1;
  logic [5:0]   m_axi_rid = '0;
  logic [255:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  logic         m_axi_rvalid = 1'b0;

  // AHB-LITE, IDLE
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;

  // TEST, CLOCKS AND RESETS
  logic [19:0]  scan_in = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fabric_n = 1'b0;

  // OUTPUTS
  logic [5:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_awvalid;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_bready;
  logic [5:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_arvalid;
  logic         m_axi_rready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic [19:0]  scan_out;

  agg_tile dut (.*);

  always #(CORE_HALF) clk_core = ~clk_core;

  // The fabric clock starts at an unrelated phase.
  initial begin
    #(FABRIC_PHASE) clk_fabric = 1'b1;
    forever #(FABRIC_HALF) clk_fabric = ~clk_fabric;
  end

  initial begin
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
  end

  // SAMPLED GROUPS
  logic [4:0] axi_handshake;
  logic [5:0] core_control;
  logic [2:0] fabric_control;
  logic [1:0] forced_low;

  assign axi_handshake = {m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, m_axi_bready, m_axi_rready};
  assign core_control = {axi_handshake, m_axi_wlast};
  assign fabric_control = {ahb_hreadyout, ahb_hresp, irq};
  assign forced_low = {ahb_hreadyout, irq};

  int reset_samples = 0;
  int reset_errors = 0;
  int run_samples = 0;
  int run_errors = 0;
  int aw_unknown = 0;
  int w_unknown = 0;
  int ar_unknown = 0;
  int hrdata_unknown = 0;
  int scan_unknown = 0;
  int messages = 0;

  function automatic bit unknown(input logic [511:0] value);
    return $isunknown(value);
  endfunction

  task automatic report(input string what, input string value);
    if (messages < 10) begin
      $display("xcheck: %s = %s at %0t ps", what, value, $time);
    end
    messages++;
  endtask

  // CORE DOMAIN
  // Sampled at the falling edge, so every value is settled.
  always @(negedge clk_core) begin
    if (!rst_core_n) begin
      reset_samples++;
      if (axi_handshake !== 5'b00000) begin
        reset_errors++;
        report("AXI valid/ready in reset {aw,w,ar,b,r}", $sformatf("%b", axi_handshake));
      end
    end else if ($time >= CHECK_START && $time <= CHECK_END) begin
      run_samples++;
      if (unknown(core_control)) begin
        run_errors++;
        report("AXI control {awvalid,wvalid,arvalid,bready,rready,wlast}", $sformatf("%b", core_control));
      end
      if (m_axi_awvalid !== 1'b0 && unknown({m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize,
                                            m_axi_awburst, m_axi_awcache, m_axi_awprot})) begin
        run_errors++;
        report("awvalid with unknown AW fields", $sformatf("%b", m_axi_awvalid));
      end
      if (m_axi_wvalid !== 1'b0 && unknown({m_axi_wdata, m_axi_wstrb})) begin
        run_errors++;
        report("wvalid with unknown W fields", $sformatf("%b", m_axi_wvalid));
      end
      if (m_axi_arvalid !== 1'b0 && unknown({m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize,
                                            m_axi_arburst, m_axi_arcache, m_axi_arprot})) begin
        run_errors++;
        report("arvalid with unknown AR fields", $sformatf("%b", m_axi_arvalid));
      end
      aw_unknown += unknown({m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize,
                             m_axi_awburst, m_axi_awcache, m_axi_awprot});
      w_unknown += unknown({m_axi_wdata, m_axi_wstrb});
      ar_unknown += unknown({m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize,
                             m_axi_arburst, m_axi_arcache, m_axi_arprot});
      hrdata_unknown += unknown(ahb_hrdata);
      scan_unknown += unknown(scan_out);
    end
  end

  // FABRIC DOMAIN
  always @(negedge clk_fabric) begin
    if (!rst_fabric_n) begin
      reset_samples++;
      if (forced_low !== 2'b00) begin
        reset_errors++;
        report("{hreadyout,irq} in reset", $sformatf("%b", forced_low));
      end
    end else if ($time >= CHECK_START && $time <= CHECK_END) begin
      run_samples++;
      if (unknown(fabric_control)) begin
        run_errors++;
        report("{hreadyout,hresp,irq}", $sformatf("%b", fabric_control));
      end
    end
  end

  // VERDICT
  initial begin
    #(CHECK_END + 2 * FABRIC_HALF);
    $display("xcheck: reset held %0d ps, checked from %0d ps to %0d ps", RESET_LENGTH, CHECK_START,
             CHECK_END);
    $display("xcheck: in reset, %0d samples, %0d findings of a forced-low output not 0",
             reset_samples, reset_errors);
    $display("xcheck: after reset, %0d samples, %0d findings of an unknown control output",
             run_samples, run_errors);
    $display("xcheck: core samples with unknown data, not a failure: AW %0d, W %0d, AR %0d, hrdata %0d, scan_out %0d",
             aw_unknown, w_unknown, ar_unknown, hrdata_unknown, scan_unknown);
    if (reset_samples > 0 && run_samples > 0 && reset_errors == 0 && run_errors == 0) begin
      $display("RESULT PASS");
    end else begin
      $display("RESULT FAIL");
    end
    $finish;
  end

endmodule
