// Behavioural model of the fakeram_256x64 macro, in which a write replaces the word.
module fakeram_256x64 (
  input                clk,
  input                ce_in,
  input                we_in,
  input      [7:0]   addr_in,
  input      [63:0]  wd_in,
  output reg [63:0]  rd_out
);

  reg [63:0] memory [0:255];

  // PLANTED FAULT
  // With +mem_fault=TEXT, the instance whose path contains TEXT keeps bit 0 of
  // address 5 stuck at 1, so that the BIST run can be seen to catch a fault.
  reg stuck_fault;
  initial begin : fault_select
    string wanted;
    string path;
    stuck_fault = 1'b0;
    path = $sformatf("%m");
    if ($value$plusargs("mem_fault=%s", wanted)) begin
      for (int i = 0; i + wanted.len() <= path.len(); i++) begin
        if (path.substr(i, i + wanted.len() - 1) == wanted) stuck_fault = 1'b1;
      end
    end
  end

  // ACCESS
  // A write leaves rd_out as it was, and so does a cycle with ce_in low.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in] | {{($bits(rd_out) - 1){1'b0}}, stuck_fault && addr_in == 5};
      end
    end
  end

endmodule
