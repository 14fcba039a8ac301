// Feature-cache bank of one partition with its read, fill and BIST paths.
module agg_bank (
  input  logic         clk,
  input  logic         rst_n,

  // command from the cmd port register
  input  logic         cmd_valid,
  input  logic         cmd_read,
  input  logic [6:0]   cmd_index,
  input  logic [1:0]   cmd_word,
  input  logic [1:0]   cmd_dest,
  input  logic [15:0]  cmd_weight,
  input  logic [1:0]   cmd_slot,
  input  logic         cmd_ctx,
  input  logic         cmd_close,

  // fill beat from the fill port register
  input  logic         fill_valid,
  input  logic [6:0]   fill_index,
  input  logic         fill_half,
  input  logic [127:0] fill_data,

  // BIST from the bist port registers
  input  logic         bist_active,
  input  logic [1:0]   bist_sel,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  output logic         bist_mismatch,

  // crossbar output register
  output logic         xbar_out_valid,
  output logic         xbar_out_read,
  output logic [63:0]  xbar_out_data,
  output logic [1:0]   xbar_out_dest,
  output logic [15:0]  xbar_out_weight,
  output logic [1:0]   xbar_out_slot,
  output logic         xbar_out_ctx,
  output logic         xbar_out_close,
  output logic [1:0]   xbar_out_word
);

  // MACRO PIN REGISTERS
  // Macro A holds the even words and macro B the odd words of a line, at {index, word[1]}.
  logic [1:0]       macro_ce;
  logic [1:0]       macro_we;
  logic [1:0][7:0]  macro_addr;
  logic [1:0][63:0] macro_wdata;
  logic [1:0][63:0] macro_rdata;
  logic [1:0][63:0] capture;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic       read_here;
    logic       func_ce;
    logic [7:0] func_addr;
    logic       test_ce;

    assign read_here = cmd_valid & cmd_read & (cmd_word[0] == m[0]);
    assign func_ce = fill_valid | read_here;
    assign func_addr = fill_valid ? {fill_index, fill_half} : {cmd_index, cmd_word[1]};
    assign test_ce = (bist_sel == 2'(m)) & (bist_we | bist_re);

    // BIST mux ahead of the pin register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        macro_ce[m] <= 1'b0;
        macro_we[m] <= 1'b0;
      end else begin
        macro_ce[m] <= bist_active ? test_ce : func_ce;
        macro_we[m] <= bist_active ? (test_ce & bist_we) : fill_valid;
      end
    end

    always_ff @(posedge clk) begin
      macro_addr[m] <= bist_active ? bist_addr : func_addr;
      macro_wdata[m] <= bist_active ? {64{bist_data}} : fill_data[64*m +: 64];
    end

    agg_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (macro_ce[m]),
      .we    (macro_we[m]),
      .addr  (macro_addr[m]),
      .wdata (macro_wdata[m]),
      .rdata (macro_rdata[m])
    );

    // functional capture flop, the only load of the read data
    always_ff @(posedge clk) begin
      capture[m] <= macro_rdata[m];
    end
  end

  // SIDEBAND PIPELINE
  // stage 2 runs beside the pin registers, stage 4 beside the capture flops
  logic        issue_valid;
  logic        issue_read;
  logic [1:0]  issue_dest;
  logic [15:0] issue_weight;
  logic [1:0]  issue_slot;
  logic        issue_ctx;
  logic        issue_close;
  logic [1:0]  issue_word;

  logic        access_valid;
  logic        access_read;
  logic [1:0]  access_dest;
  logic [15:0] access_weight;
  logic [1:0]  access_slot;
  logic        access_ctx;
  logic        access_close;
  logic [1:0]  access_word;

  logic        capture_valid;
  logic        capture_read;
  logic [1:0]  capture_dest;
  logic [15:0] capture_weight;
  logic [1:0]  capture_slot;
  logic        capture_ctx;
  logic        capture_close;
  logic [1:0]  capture_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      access_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      issue_valid <= cmd_valid & ~bist_active;
      access_valid <= issue_valid;
      capture_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_read <= cmd_read;
    issue_dest <= cmd_dest;
    issue_weight <= cmd_weight;
    issue_slot <= cmd_slot;
    issue_ctx <= cmd_ctx;
    issue_close <= cmd_close;
    issue_word <= cmd_word;

    access_read <= issue_read;
    access_dest <= issue_dest;
    access_weight <= issue_weight;
    access_slot <= issue_slot;
    access_ctx <= issue_ctx;
    access_close <= issue_close;
    access_word <= issue_word;

    capture_read <= access_read;
    capture_dest <= access_dest;
    capture_weight <= access_weight;
    capture_slot <= access_slot;
    capture_ctx <= access_ctx;
    capture_close <= access_close;
    capture_word <= access_word;
  end

  // CROSSBAR OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_out_valid <= 1'b0;
      xbar_out_read <= 1'b0;
    end else begin
      xbar_out_valid <= capture_valid;
      xbar_out_read <= capture_valid & capture_read;
    end
  end

  always_ff @(posedge clk) begin
    xbar_out_data <= capture[capture_word[0]];
    xbar_out_dest <= capture_dest;
    xbar_out_weight <= capture_weight;
    xbar_out_slot <= capture_slot;
    xbar_out_ctx <= capture_ctx;
    xbar_out_close <= capture_close;
    xbar_out_word <= capture_word;
  end

  // BIST COMPARE
  logic       check_issue;
  logic       check_access;
  logic       check_capture;
  logic       macro_issue;
  logic       macro_access;
  logic       macro_capture;
  logic       expect_issue;
  logic       expect_access;
  logic       expect_capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_issue <= 1'b0;
      check_access <= 1'b0;
      check_capture <= 1'b0;
      bist_mismatch <= 1'b0;
    end else begin
      check_issue <= bist_active & bist_re & ~bist_we & ~bist_sel[1];
      check_access <= check_issue;
      check_capture <= check_access;
      bist_mismatch <= check_capture & (capture[macro_capture] != {64{expect_capture}});
    end
  end

  always_ff @(posedge clk) begin
    macro_issue <= bist_sel[0];
    macro_access <= macro_issue;
    macro_capture <= macro_access;
    expect_issue <= bist_data;
    expect_access <= expect_issue;
    expect_capture <= expect_access;
  end

endmodule
