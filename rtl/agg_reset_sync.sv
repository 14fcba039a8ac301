// Reset synchronizer with asynchronous assertion and a two-flop output pipeline.
module agg_reset_sync (
  input  logic clk,
  input  logic rst_in_n,  // reset pin, asynchronous
  output logic rst_out_n  // synchronous reset for logic on clk
);

  logic [1:0] sync;
  logic [1:0] pipeline;

  // SYNCHRONIZER
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      sync <= 2'b00;
    end else begin
      sync <= {sync[0], 1'b1};
    end
  end

  // OUTPUT PIPELINE
  // Ordinary flops, so the reset tree starts from scannable registers and gets a
  // whole cycle to reach its loads.
  always_ff @(posedge clk) begin
    pipeline <= {pipeline[0], sync[1]};
  end

  assign rst_out_n = pipeline[1];

endmodule
