`timescale 1ns/1ps

module tb_ahb_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hresp,
  input  logic        irq
);

  localparam int RESET_GRACE = 10;   // cycles after reset in which HREADYOUT may still be low
  localparam int WAIT_LIMIT = 2000;

  int errors = 0;

  logic        data_phase = 0;
  logic        error_first = 0;
  logic        address_held = 0;
  logic [17:0] address_fields;
  int          since_reset = 0;
  int          wait_states = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("AHB CHECK: %s at %0t", message, $time);
  endfunction

  // OUTPUTS LOW IN RESET
  always @(negedge rst_n) begin
    #0.001;
    if (!rst_n && (hready || irq))
      fail($sformatf("reset assertion: hreadyout %b irq %b", hready, irq));
  end

  always @(negedge clk) begin
    if (!rst_n && (hready || irq))
      fail($sformatf("in reset: hreadyout %b irq %b", hready, irq));
  end

  // TRANSFER RULES
  always @(posedge clk) begin
    if (!rst_n) begin
      if (hready || irq)
        fail($sformatf("in reset: hreadyout %b irq %b", hready, irq));
      data_phase <= 0;
      error_first <= 0;
      address_held <= 0;
      since_reset <= 0;
      wait_states <= 0;
    end else begin
      since_reset <= since_reset + 1;

      // two-cycle ERROR response
      if (error_first && !(hresp && hready))
        fail("ERROR response without its second cycle");
      if (hresp && hready && !error_first)
        fail("ERROR response without its first cycle");
      if (hresp && !data_phase)
        fail("HRESP high outside a data phase");
      if (!data_phase && !hready && since_reset > RESET_GRACE)
        fail("HREADYOUT low with no transfer in progress");

      // wait states
      if (data_phase && !hready) begin
        wait_states <= wait_states + 1;
        if (wait_states == WAIT_LIMIT)
          fail("data phase stalled");
      end else begin
        wait_states <= 0;
      end

      // manager side: an address phase is held while HREADY is low
      if (address_held && {hsel, haddr, htrans, hwrite, hsize[1:0]} != address_fields)
        fail($sformatf("address phase changed while HREADY was low (%h, was %h)",
                       {hsel, haddr, htrans, hwrite, hsize[1:0]}, address_fields));

      error_first <= hresp && !hready;
      address_held <= hsel && htrans[1] && !hready;
      address_fields <= {hsel, haddr, htrans, hwrite, hsize[1:0]};
      if (hready)
        data_phase <= hsel && htrans[1];
    end
  end

endmodule
