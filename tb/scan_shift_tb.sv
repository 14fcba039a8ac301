`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TILE
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam time SHIFT_HALF = 5;

  // TEST PINS
  // Resets stay released and the fabric clock stays low, so a fabric flop
  // shifts only if the clock mux hands it clk_core.
  logic              clk_core = 1'b0;
  logic              clk_fabric = 1'b0;
  logic              rst_core_n = 1'b1;
  logic              rst_fabric_n = 1'b1;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Every other input is left open and reads 0.
`ifdef SCAN_TILE
  agg_tile dut (
    .clk_core    (clk_core),
    .clk_fabric  (clk_fabric),
    .rst_core_n  (rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  agg_part dut (
    .clk_core  (clk_core),
    .rst_core_n(rst_core_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  always #(SHIFT_HALF) clk_core = ~clk_core;

  // SHIFT
  // Each cycle takes a fresh pseudo-random bit per chain on the falling edge
  // and records it with scan_out just before the rising edge, so a chain of
  // L flops returns cycle k's input in cycle k + L.
  int unsigned cycles;
  int unsigned stretch = 0;         // cycles with test_mode low after the shift
  int unsigned unload = 0;          // shift cycles after the stretch
  bit          stretch_scan_en = 1'b1;
  int unsigned state;
  string       trace_path;
  int          trace;

  task automatic step(bit mode, bit enable);
    @(negedge clk_core);
    test_mode = mode;
    scan_en = enable;
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    scan_in = state[CHAINS-1:0];
    #(SHIFT_HALF - 1);
    $fwrite(trace, "%h %h\n", scan_in, scan_out);
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", trace_path)) begin
      $display("scan_shift_tb: +cycles=N and +trace=FILE are needed");
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", state) || state == 0) begin
      state = 32'h1d872b41;
    end
    void'($value$plusargs("stretch=%d", stretch));
    void'($value$plusargs("unload=%d", unload));
    void'($value$plusargs("stretch_scan_en=%d", stretch_scan_en));
    trace = $fopen(trace_path, "w");
    if (trace == 0) begin
      $display("scan_shift_tb: cannot write %s", trace_path);
      $fatal(1);
    end

    repeat (cycles) step(1'b1, 1'b1);

    // FUNCTIONAL STRETCH
    // test_mode and scan_en move while both clocks are low, so the clock mux
    // passes no edge. With test_mode low the core flops capture their
    // functional inputs and the chains' contents change, but scan_en must
    // change nothing: the trace of the stretch and of the unload after it
    // must equal that of a run with scan_en low.
    repeat (stretch) step(1'b0, stretch_scan_en);
    repeat (unload) step(1'b1, 1'b1);

    $fclose(trace);
    $display("scan_shift_tb: %0d shift cycles on %0d chains, %0d cycles with test_mode low and scan_en %0d, %0d unload cycles",
             cycles, CHAINS, stretch, stretch_scan_en, unload);
    $finish;
  end

endmodule
