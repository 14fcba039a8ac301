`timescale 1ns/1ps

module tb_axi_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [5:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [5:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,

  input  logic [5:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [5:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [255:0] UNMAPPED = {8{32'hDEAD_BEEF}};
  localparam logic [255:0] ERROR_DATA = {16{16'h7F7F}};

  typedef logic [34:0] line_t;

  typedef struct {
    logic [5:0] id;
    line_t      line;
    int         beats;
    int         sent;
    longint     due;
  } read_t;

  typedef struct {
    logic [5:0] id;
    line_t      line;
    int         beats;
  } write_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strb;
    logic         last;
  } beat_t;

  typedef struct {
    logic [5:0] id;
    logic [1:0] resp;
    longint     due;
  } response_t;

  // MEMORY AND SETTINGS
  logic [255:0] lines [line_t];
  int           extra_delay [line_t];
  bit           read_error [line_t];
  bit           write_error [line_t];

  int  ar_ready_percent = 100;
  int  r_valid_percent = 100;
  int  aw_ready_percent = 100;
  int  w_ready_percent = 100;
  int  b_valid_percent = 100;
  int  read_latency_min = 8;
  int  read_latency_max = 8;
  int  write_latency_min = 4;
  int  write_latency_max = 4;
  bit  reorder = 0;          // reads of different IDs return in any order
  bit  interleave = 0;       // beats of bursts with different IDs interleave
  bit  r_idle_noise = 1;     // random R payload while rvalid is low

  // OBSERVATION
  longint cycle = 0;
  int     ar_count = 0;
  int     fetch_count = 0;       // reads with ID 32 and above
  int     aw_count = 0;
  int     b_count = 0;
  int     error_responses = 0;
  bit     error_seen = 0;        // an error response was taken since clear_counts
  longint error_cycle = 0;
  int     late_writes = 0;       // write requests taken well after that error
  longint last_ar_cycle = 0;
  longint last_aw_cycle = 0;
  longint last_b_cycle = 0;
  realtime last_b_time = 0;
  int     line_reads [line_t];
  int     line_writes [line_t];

  read_t     reads [$];
  write_t    writes [$];
  beat_t     beats [$];
  response_t responses [$];
  int        current = -1;   // read whose beat is on R

  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;
  logic [63:0] noise_state = 64'h6A09_E667_F3BC_C908;

  // RANDOM NUMBERS
  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  // The idle payload draws from its own sequence, so that it leaves the
  // timing of every run as it was.
  function automatic logic [31:0] next_noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 7;
    noise_state ^= noise_state << 17;
    return noise_state[31:0];
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic int pick(int low, int high);
    return (high <= low) ? low : low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic void seed(logic [63:0] value);
    random_state = (value == 0) ? 64'h1 : value;
    noise_state = ~random_state;
  endfunction

  // SETTINGS
  function automatic void set_timing(int latency_min, int latency_max, int ready_percent, int valid_percent,
                                     bit out_of_order, bit interleaved);
    read_latency_min = latency_min;
    read_latency_max = latency_max;
    write_latency_min = latency_min / 2;
    write_latency_max = latency_max / 2;
    ar_ready_percent = ready_percent;
    aw_ready_percent = ready_percent;
    w_ready_percent = ready_percent;
    r_valid_percent = valid_percent;
    b_valid_percent = valid_percent;
    reorder = out_of_order;
    interleave = interleaved;
  endfunction

  function automatic void clear_injection();
    extra_delay.delete();
    read_error.delete();
    write_error.delete();
  endfunction

  function automatic void clear_counts();
    line_reads.delete();
    line_writes.delete();
    error_seen = 0;
    late_writes = 0;
  endfunction

  function automatic void note_error();
    if (!error_seen) begin
      error_seen = 1;
      error_cycle = cycle;
    end
  endfunction

  // MEMORY ACCESS
  function automatic void write_word(logic [39:0] address, logic [31:0] data);
    line_t line = address[39:5];
    logic [255:0] value = lines.exists(line) ? lines[line] : UNMAPPED;
    value[32 * address[4:2] +: 32] = data;
    lines[line] = value;
  endfunction

  function automatic logic [31:0] read_word(logic [39:0] address);
    line_t line = address[39:5];
    logic [255:0] value = lines.exists(line) ? lines[line] : UNMAPPED;
    return value[32 * address[4:2] +: 32];
  endfunction

  function automatic void copy_region(logic [39:0] source, logic [39:0] target, int bytes);
    for (int offset = 0; offset < bytes; offset += 32) begin
      if (lines.exists(line_t'((source + 40'(offset)) >> 5)))
        lines[line_t'((target + 40'(offset)) >> 5)] = lines[line_t'((source + 40'(offset)) >> 5)];
    end
  endfunction

  function automatic int reads_of(logic [39:0] address);
    return line_reads.exists(address[39:5]) ? line_reads[address[39:5]] : 0;
  endfunction

  function automatic int writes_of(logic [39:0] address);
    return line_writes.exists(address[39:5]) ? line_writes[address[39:5]] : 0;
  endfunction

  function automatic int pending();
    return reads.size() + writes.size() + beats.size() + responses.size();
  endfunction

  // READ SELECTION
  // Only the oldest read of each ID may return, which keeps AXI's order within an ID.
  function automatic bit eligible(int index);
    if (reads[index].due > cycle)
      return 0;
    for (int older = 0; older < index; older++)
      if (reads[older].id == reads[index].id)
        return 0;
    return 1;
  endfunction

  function automatic int choose_read();
    int candidates [$];
    for (int index = 0; index < reads.size(); index++) begin
      if (reads[index].sent > 0 && !interleave)
        return index;
    end
    for (int index = 0; index < reads.size(); index++) begin
      if (eligible(index)) begin
        if (!reorder)
          return (index == 0) ? 0 : -1;
        candidates.push_back(index);
      end
    end
    if (candidates.size() == 0)
      return -1;
    return candidates[next_random() % candidates.size()];
  endfunction

  function automatic void present_read(int index);
    line_t line = reads[index].line + line_t'(reads[index].sent);
    bit failed = read_error.exists(line);
    current = index;
    rvalid <= 1;
    rid <= reads[index].id;
    rlast <= (reads[index].sent == reads[index].beats - 1);
    rresp <= failed ? SLVERR : OKAY;
    if (failed)
      rdata <= ERROR_DATA;
    else
      rdata <= lines.exists(line) ? lines[line] : UNMAPPED;
    if (failed)
      error_responses++;
  endfunction

  // AXI leaves the payload free while rvalid is low. Random values there show
  // a manager that loads or counts an entry without a beat.
  function automatic void idle_read();
    logic [255:0] noise;
    for (int word = 0; word < 8; word++)
      noise[32 * word +: 32] = next_noise();
    rid <= 6'(next_noise());
    rresp <= 2'(next_noise());
    rlast <= 1'(next_noise());
    rdata <= noise;
  endfunction

  // WRITE COMPLETION
  function automatic void complete_writes();
    while (writes.size() > 0 && beats.size() >= writes[0].beats) begin
      write_t request = writes.pop_front();
      response_t response;
      bit failed = 0;
      for (int beat = 0; beat < request.beats; beat++) begin
        beat_t data = beats.pop_front();
        line_t line = request.line + line_t'(beat);
        logic [255:0] value = lines.exists(line) ? lines[line] : UNMAPPED;
        for (int byte_index = 0; byte_index < 32; byte_index++)
          if (data.strb[byte_index])
            value[8 * byte_index +: 8] = data.data[8 * byte_index +: 8];
        lines[line] = value;
        line_writes[line] = line_writes.exists(line) ? line_writes[line] + 1 : 1;
        if (write_error.exists(line))
          failed = 1;
      end
      response.id = request.id;
      response.resp = failed ? SLVERR : OKAY;
      response.due = cycle + longint'(pick(write_latency_min, write_latency_max));
      if (failed)
        error_responses++;
      responses.push_back(response);
    end
  endfunction

  // CHANNELS
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      reads.delete();
      writes.delete();
      beats.delete();
      responses.delete();
      current = -1;
      arready <= 0;
      awready <= 0;
      wready <= 0;
      rvalid <= 0;
      bvalid <= 0;
      rid <= '0;
      rdata <= '0;
      rresp <= OKAY;
      rlast <= 0;
      bid <= '0;
      bresp <= OKAY;
    end else begin
      // read address
      if (arvalid && arready) begin
        read_t request;
        line_t line;
        line = araddr[39:5];
        request.id = arid;
        request.line = line;
        request.beats = int'(arlen) + 1;
        request.sent = 0;
        request.due = cycle + longint'(pick(read_latency_min, read_latency_max))
                      + longint'(extra_delay.exists(line) ? extra_delay[line] : 0);
        reads.push_back(request);
        ar_count++;
        if (arid >= 6'd32)
          fetch_count++;
        last_ar_cycle = cycle;
        line_reads[line] = line_reads.exists(line) ? line_reads[line] + 1 : 1;
      end
      arready <= chance(ar_ready_percent);

      // read data
      if (rvalid && rready) begin
        if (rresp != OKAY)
          note_error();
        reads[current].sent++;
        if (reads[current].sent == reads[current].beats)
          reads.delete(current);
        current = -1;
      end
      if (!rvalid || rready) begin
        int index;
        index = choose_read();
        if (index >= 0 && chance(r_valid_percent))
          present_read(index);
        else begin
          rvalid <= 0;
          if (r_idle_noise)
            idle_read();
        end
      end

      // write address and data
      if (awvalid && awready) begin
        write_t request;
        request.id = awid;
        request.line = awaddr[39:5];
        request.beats = int'(awlen) + 1;
        writes.push_back(request);
        aw_count++;
        if (error_seen && cycle > error_cycle + 10)
          late_writes++;
        last_aw_cycle = cycle;
      end
      awready <= chance(aw_ready_percent);
      if (wvalid && wready) begin
        beat_t data;
        data.data = wdata;
        data.strb = wstrb;
        data.last = wlast;
        beats.push_back(data);
      end
      wready <= chance(w_ready_percent);
      complete_writes();

      // write response
      if (bvalid && bready) begin
        if (bresp != OKAY)
          note_error();
        void'(responses.pop_front());
        b_count++;
        last_b_cycle = cycle;
        last_b_time = $realtime;
      end
      if (!bvalid || bready) begin
        if (responses.size() > 0 && responses[0].due <= cycle && chance(b_valid_percent)) begin
          bvalid <= 1;
          bid <= responses[0].id;
          bresp <= responses[0].resp;
        end else begin
          bvalid <= 0;
        end
      end
    end
  end

endmodule
