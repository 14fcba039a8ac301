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

  // ACCESS
  // A write leaves rd_out as it was, and so does a cycle with ce_in low.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
