// Partial-row buffer of one partition: the 256x128 macro, its port arbiter and BIST path.
module agg_partial_buffer #(
  parameter int LANES = agg_pkg::LANES
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_en,

  // partial from another chunk, from the part_in port register
  input  logic                    in_valid,
  input  logic [1:0]              in_beat,
  input  logic [1:0]              in_src,
  input  logic [1:0]              in_src_slot,
  input  logic [127:0]            in_data,

  // bank partials from the lanes
  input  logic [LANES-1:0]        lane_req,
  input  logic [LANES-1:0][1:0]   lane_slot,
  input  logic [LANES-1:0][1:0]   lane_bank,
  input  logic [LANES-1:0][1:0]   lane_beat,
  input  logic [LANES-1:0][127:0] lane_data,
  output logic [LANES-1:0]        lane_grant,

  // row-close port
  input  logic                    close_req,
  input  logic                    close_write,
  input  logic [7:0]              close_addr,
  input  logic [127:0]            close_wdata,
  output logic                    close_grant,
  output logic                    close_rvalid,
  output logic [127:0]            close_rdata,

  // BIST from the bist port registers
  input  logic                    bist_active,
  input  logic [1:0]              bist_sel,
  input  logic                    bist_we,
  input  logic                    bist_re,
  input  logic [7:0]              bist_addr,
  input  logic                    bist_data,
  output logic                    bist_mismatch
);

  // PORT ARBITER
  // Incoming partials are never held, lanes come next (lowest index first), row close last.
  // BIST takes the macro from all three.
  logic             in_pick;
  logic [LANES-1:0] lane_pick;
  logic             close_pick;
  logic             func_ce;
  logic             func_we;
  logic [7:0]       func_addr;
  logic [127:0]     func_wdata;

  always_comb begin
    in_pick = in_valid & ~bist_active;
    for (int j = 0; j < LANES; j++) begin
      lane_pick[j] = lane_req[j] & ~in_valid & ~bist_active & ~(|(lane_req & LANES'((1 << j) - 1)));
    end
    close_pick = close_req & ~in_valid & ~(|lane_req) & ~bist_active;
  end

  assign lane_grant = lane_pick;
  assign close_grant = close_pick;
  assign func_ce = in_valid | (|lane_req) | close_req;
  assign func_we = in_valid | (|lane_req) | close_write;

  always_comb begin
    func_addr = ({8{in_pick}} & {2'b10, in_src, in_src_slot, in_beat}) | ({8{close_pick}} & close_addr);
    func_wdata = ({128{in_pick}} & in_data) | ({128{close_pick}} & close_wdata) | {128{bist_active & bist_data}};
    for (int j = 0; j < LANES; j++) begin
      func_addr = func_addr | ({8{lane_pick[j]}} & {2'b00, lane_slot[j], lane_bank[j], lane_beat[j]});
      func_wdata = func_wdata | ({128{lane_pick[j]}} & lane_data[j]);
    end
  end

  // MACRO PIN REGISTERS
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;
  logic [127:0] capture;
  logic         test_ce;

  assign test_ce = (bist_sel == 2'd2) & (bist_we | bist_re);

  // BIST mux ahead of the pin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_ce <= 1'b0;
      macro_we <= 1'b0;
    end else begin
      macro_ce <= bist_active ? test_ce : func_ce;
      macro_we <= bist_active ? (test_ce & bist_we) : func_we;
    end
  end

  always_ff @(posedge clk) begin
    macro_addr <= bist_active ? bist_addr : func_addr;
    macro_wdata <= func_wdata;
  end

  agg_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (macro_wdata),
    .rdata (macro_rdata)
  );

  // FUNCTIONAL CAPTURE FLOP
  // The flop is the only load of the read data. It loads only after a read, so row close
  // can use a word for several cycles without a copy.
  logic macro_read;
  logic capture_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_read <= 1'b0;
    end else begin
      macro_read <= macro_ce & ~macro_we;
    end
  end

  agg_clock_gate u_capture_gate (
    .clk     (clk),
    .en      (macro_read | ~rst_n),
    .test_en (test_en),
    .gclk    (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture <= macro_rdata;
  end

  assign close_rdata = capture;

  // ROW-CLOSE READ TRACKING
  logic close_read_issue;
  logic close_read_access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_read_issue <= 1'b0;
      close_read_access <= 1'b0;
      close_rvalid <= 1'b0;
    end else begin
      close_read_issue <= close_grant & ~close_write;
      close_read_access <= close_read_issue;
      close_rvalid <= close_read_access;
    end
  end

  // BIST COMPARE
  logic check_issue;
  logic check_access;
  logic check_capture;
  logic expect_issue;
  logic expect_access;
  logic expect_capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_issue <= 1'b0;
      check_access <= 1'b0;
      check_capture <= 1'b0;
      bist_mismatch <= 1'b0;
    end else begin
      check_issue <= bist_active & bist_re & ~bist_we & (bist_sel == 2'd2);
      check_access <= check_issue;
      check_capture <= check_access;
      bist_mismatch <= check_capture & (capture != {128{expect_capture}});
    end
  end

  always_ff @(posedge clk) begin
    expect_issue <= bist_data;
    expect_access <= expect_issue;
    expect_capture <= expect_access;
  end

endmodule
