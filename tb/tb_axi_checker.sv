`timescale 1ns/1ps

module tb_axi_checker (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [5:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic         awvalid,
  input  logic         awready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  input  logic         wready,
  input  logic         bvalid,
  input  logic         bready,
  input  logic [5:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic         arvalid,
  input  logic         arready,
  input  logic         rvalid,
  input  logic         rready
);

  int errors = 0;
  int reset_checks = 0;

  logic         ar_waiting = 0;
  logic         aw_waiting = 0;
  logic         w_waiting = 0;
  logic [63:0]  ar_payload;
  logic [63:0]  aw_payload;
  logic [288:0] w_payload;
  int           aw_lengths [$];
  int           w_lengths [$];
  int           w_count = 0;
  int           since_reset = 0;
  bit           bready_note = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("AXI CHECK: %s at %0t", message, $time);
  endfunction

  function automatic logic [63:0] ar_fields();
    return {arid, araddr, arlen, arsize, arburst, arcache, arprot};
  endfunction

  function automatic logic [63:0] aw_fields();
    return {awid, awaddr, awlen, awsize, awburst, awcache, awprot};
  endfunction

  // OUTPUTS LOW IN RESET
  function automatic void check_reset_outputs(string when);
    reset_checks++;
    if (arvalid || awvalid || wvalid || rready || bready)
      fail($sformatf("%s: AXI valid or ready high in reset (ar %b aw %b w %b r %b b %b)",
                     when, arvalid, awvalid, wvalid, rready, bready));
  endfunction

  always @(negedge rst_n) begin
    #0.001;
    if (!rst_n)
      check_reset_outputs("reset assertion");
  end

  always @(negedge clk) begin
    if (!rst_n)
      check_reset_outputs("reset, falling edge");
  end

  // BURST RULES
  function automatic void check_read_address();
    if (arsize != 3'd5 || arburst != 2'b01)
      fail($sformatf("AR size %0d burst %0d", arsize, arburst));
    if (arcache != 4'b0011 || arprot != 3'b000)
      fail($sformatf("AR cache %b prot %b", arcache, arprot));
    if (araddr[4:0] != 0)
      fail($sformatf("AR address %h not 32-byte aligned", araddr));
    if (int'(araddr[11:0]) + 32 * (int'(arlen) + 1) > 4096)
      fail($sformatf("AR burst at %h length %0d crosses 4 KB", araddr, arlen));
    if (!(arid == 0 || arid == 1 || arid >= 32))
      fail($sformatf("AR ID %0d", arid));
    if (arid >= 32 && arlen != 0)
      fail($sformatf("line fetch with ARLEN %0d", arlen));
  endfunction

  function automatic void check_write_address();
    if (awsize != 3'd5 || awburst != 2'b01 || awlen != 8'd1)
      fail($sformatf("AW size %0d burst %0d len %0d", awsize, awburst, awlen));
    if (awid != 0)
      fail($sformatf("AW ID %0d", awid));
    if (awcache != 4'b0011 || awprot != 3'b000)
      fail($sformatf("AW cache %b prot %b", awcache, awprot));
    if (awaddr[4:0] != 0)
      fail($sformatf("AW address %h not 32-byte aligned", awaddr));
    if (int'(awaddr[11:0]) + 32 * (int'(awlen) + 1) > 4096)
      fail($sformatf("AW burst at %h crosses 4 KB", awaddr));
  endfunction

  function automatic void match_write_bursts();
    while (aw_lengths.size() > 0 && w_lengths.size() > 0) begin
      int expected = aw_lengths.pop_front();
      int seen = w_lengths.pop_front();
      if (expected != seen)
        fail($sformatf("W burst of %0d beats for AWLEN + 1 = %0d", seen, expected));
    end
  endfunction

  // HANDSHAKES
  always @(posedge clk) begin
    if (!rst_n) begin
      check_reset_outputs("reset, rising edge");
      ar_waiting <= 0;
      aw_waiting <= 0;
      w_waiting <= 0;
      aw_lengths.delete();
      w_lengths.delete();
      w_count = 0;
      since_reset <= 0;
    end else begin
      since_reset <= since_reset + 1;
      if (bvalid && !bready && since_reset > 12)
        fail("a write response waited for BREADY outside reset");
      if (!bready && since_reset > 12 && !bready_note) begin
        $display("note: BREADY low outside reset with no response waiting at %0t", $time);
        bready_note = 1;
      end
      if (ar_waiting && (!arvalid || ar_fields() != ar_payload))
        fail("AR dropped or changed before ARREADY");
      if (aw_waiting && (!awvalid || aw_fields() != aw_payload))
        fail("AW dropped or changed before AWREADY");
      if (w_waiting && (!wvalid || {wdata, wstrb, wlast} != w_payload))
        fail("W dropped or changed before WREADY");

      if (arvalid)
        check_read_address();
      if (awvalid)
        check_write_address();
      if (wvalid && wstrb != '1)
        fail($sformatf("WSTRB %h", wstrb));

      if (awvalid && awready)
        aw_lengths.push_back(int'(awlen) + 1);
      if (wvalid && wready) begin
        w_count++;
        if (wlast) begin
          w_lengths.push_back(w_count);
          w_count = 0;
        end else if (w_count > 256) begin
          fail("W burst without WLAST");
          w_count = 0;
        end
      end
      match_write_bursts();

      ar_waiting <= arvalid && !arready;
      aw_waiting <= awvalid && !awready;
      w_waiting <= wvalid && !wready;
      ar_payload <= ar_fields();
      aw_payload <= aw_fields();
      w_payload <= {wdata, wstrb, wlast};
    end
  end

  // a W burst ahead of its AW is legal, but every W burst needs an AW eventually
  function automatic int unmatched_bursts();
    return aw_lengths.size() + w_lengths.size() + (w_count > 0 ? 1 : 0);
  endfunction

endmodule
