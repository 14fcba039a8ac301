// March C- memory BIST controller, one macro at a time.
module agg_mbist (
  input  logic        clk,
  input  logic        rst_n,

  // COMMAND
  input  logic        start,
  input  logic [4:0]  select,               // macro number, 0 to 16
  output logic        done,                 // one cycle
  output logic        fail,                 // held until the next start
  output logic [15:0] cycles,               // held until the next start

  // UNIT COMMAND BUS
  // Units 0 to 3 are u_part0 to u_part3, 4 the edge list, 5 the tag array and
  // 6 the write-back unit. Only the unit whose bist_active is set acts on the bus.
  output logic [6:0]  bist_active,
  output logic [1:0]  bist_sel,
  output logic        bist_we,
  output logic        bist_re,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_clear,
  input  logic [6:0]  bist_fail
);

  // Every unit's sticky fail flag follows a read within 8 cycles, so the flag is
  // sampled 12 cycles after the last read to leave margin.
  localparam int DRAIN_CYCLES = 12;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_MARCH,
    STATE_DRAIN
  } state_t;

  // MACRO DECODE
  logic [2:0] unit;
  logic [1:0] unit_sel;

  always_comb begin
    unit = 3'd0;
    unit_sel = 2'd0;
    case (select)
      5'd0, 5'd1, 5'd2: begin
        unit = 3'd0;
        unit_sel = 2'(select);
      end
      5'd3, 5'd4, 5'd5: begin
        unit = 3'd1;
        unit_sel = 2'(select - 5'd3);
      end
      5'd6, 5'd7, 5'd8: begin
        unit = 3'd2;
        unit_sel = 2'(select - 5'd6);
      end
      5'd9, 5'd10, 5'd11: begin
        unit = 3'd3;
        unit_sel = 2'(select - 5'd9);
      end
      5'd12, 5'd13: begin
        unit = 3'd4;
        unit_sel = 2'(select - 5'd12);
      end
      5'd14, 5'd15: begin
        unit = 3'd5;
        unit_sel = 2'(select - 5'd14);
      end
      default: begin
        unit = 3'd6;
        unit_sel = 2'd0;
      end
    endcase
  end

  // MARCH STATE
  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  state_t     state;
  logic [2:0] element;
  logic       second_operation;             // second read or write of the element
  logic [7:0] address;
  logic [7:0] last_address;                 // 255, or 127 for a tag macro
  logic [2:0] active_unit;
  logic [3:0] drain_count;

  logic       two_operations;
  logic       descending;
  logic       next_descending;
  logic       element_end;
  logic       march_end;
  logic       step_write;
  logic       step_data;

  assign two_operations = (element != 3'd0) & (element != 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign next_descending = (element == 3'd2) | (element == 3'd3);
  assign element_end = descending ? (address == 8'd0) : (address == last_address);
  assign march_end = (element == 3'd5) & element_end;
  assign step_write = (element == 3'd0) | second_operation;
  assign step_data = ((element == 3'd1) | (element == 3'd3)) ? second_operation
                   : ((element == 3'd2) | (element == 3'd4)) ? !second_operation
                   : 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      element <= 3'd0;
      second_operation <= 1'b0;
      address <= 8'd0;
      last_address <= 8'd0;
      active_unit <= 3'd0;
      drain_count <= 4'd0;
      done <= 1'b0;
      bist_active <= 7'd0;
      bist_sel <= 2'd0;
      bist_we <= 1'b0;
      bist_re <= 1'b0;
      bist_addr <= 8'd0;
      bist_data <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      done <= 1'b0;
      bist_we <= 1'b0;
      bist_re <= 1'b0;
      bist_clear <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_MARCH;
            element <= 3'd0;
            second_operation <= 1'b0;
            address <= 8'd0;
            last_address <= (unit == 3'd5) ? 8'd127 : 8'd255;
            active_unit <= unit;
            bist_active <= 7'(1) << unit;
            bist_sel <= unit_sel;
            bist_clear <= 1'b1;
          end
        end
        STATE_MARCH: begin
          bist_we <= step_write;
          bist_re <= !step_write;
          bist_addr <= address;
          bist_data <= step_data;
          if (two_operations & !second_operation) begin
            second_operation <= 1'b1;
          end else begin
            second_operation <= 1'b0;
            if (march_end) begin
              state <= STATE_DRAIN;
              drain_count <= 4'd0;
            end else if (element_end) begin
              element <= element + 3'd1;
              address <= next_descending ? last_address : 8'd0;
            end else if (descending) begin
              address <= address - 8'd1;
            end else begin
              address <= address + 8'd1;
            end
          end
        end
        default: begin
          drain_count <= drain_count + 4'd1;
          if (drain_count == 4'(DRAIN_CYCLES - 1)) begin
            state <= STATE_IDLE;
            bist_active <= 7'd0;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // RESULT
  // No reset: the fabric copies these only on a done toggle, and a start clears them.
  always_ff @(posedge clk) begin
    if ((state == STATE_IDLE) & start) begin
      fail <= 1'b0;
      cycles <= 16'd0;
    end else if (state != STATE_IDLE) begin
      cycles <= cycles + 16'd1;
      if ((state == STATE_DRAIN) & (drain_count == 4'(DRAIN_CYCLES - 1))) begin
        fail <= bist_fail[active_unit];
      end
    end
  end

endmodule
