`timescale 1ns/1ps

module tb_ahb_manager (
  input  logic        clk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int WAIT_LIMIT = 4000;

  int     errors = 0;
  int     transfers = 0;
  longint accepted_time = 0;    // time of the edge that ended the last address phase
  longint completed_time = 0;   // time of the edge that ended the last data phase

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'b010;
    hwdata = '0;
  end

  // The manager drives and samples at the falling edge. The subordinate's
  // outputs change only at rising edges, so the value seen at a falling edge is
  // the one that the next rising edge samples. This avoids a race with the
  // design's own updates at the rising edge.
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          input logic [2:0] size, output logic [31:0] read_data, output logic error);
    int waited = 0;
    @(negedge clk);
    hsel = 1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize = size;
    while (!hready && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    accepted_time = $time;
    hsel = 0;
    htrans = IDLE;
    hwrite = 0;
    hwdata = write ? data : 32'h0;
    while (!hready && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    read_data = hrdata;
    error = hresp;
    @(posedge clk);
    completed_time = $time;
    if (waited >= WAIT_LIMIT) begin
      errors++;
      $display("AHB CHECK: transfer at %h waited %0d cycles without HREADY at %0t", address, waited, $time);
    end
    transfers++;
  endtask

  // ACCESS SERVER
  // Callers post one request and wait for it. Every transfer runs from this
  // single process, which keeps the simulator's inlined code small.
  logic        request = 0;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [2:0]  request_size = 3'b010;
  logic [31:0] response_data;
  logic        response_error;

  bit trace = 0;

  initial begin
    trace = $test$plusargs("trace");
    forever begin
      wait (request);
      transfer(request_write, request_address, request_data, request_size, response_data, response_error);
      if (trace)
        $display("ahb %s %h %h%s at %0t", request_write ? "write" : "read ", request_address,
                 request_write ? request_data : response_data, response_error ? " ERROR" : "", $time);
      request = 0;
    end
  end

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error, input logic [2:0] size = 3'b010);
    wait (!request);
    request_size = size;
    request_write = write;
    request_address = address;
    request_data = data;
    request = 1;
    wait (!request);
    read_data = response_data;
    error = response_error;
  endtask

endmodule
