`timescale 1ns/1ps

module dps_lane_tb;

// RUN SETTINGS
reg [8*16-1:0] test_name;
integer seed;
integer first_draw;
real core_period;
integer passes;
reg failed = 1'b0;
reg clocks_ready = 1'b0;

// DUT PORTS
reg core_clk = 1'b0;
reg core_rst_n = 1'b0;
reg rx_clk = 1'b0;
reg rx_rst_n = 1'b0;
reg [31:0] lane_data = 32'd0;
reg lane_ctrl = 1'b1;
reg seq_slot = 1'b0;
reg seq_rel = 1'b0;
reg [17:0] seq_pos = 18'd0;
reg seq_sync = 1'b1;
reg seq_acc = 1'b0;
reg seq_first = 1'b0;
reg [7:0] seq_acc_addr = 8'd0;
reg seq_sol = 1'b0;
reg [7:0] seq_sol_addr = 8'd0;
reg [127:0] bank_rdata = 128'd0;
reg [239:0] coef_data = 240'd0;
reg coef_valid = 1'b0;
reg res_pop = 1'b0;
wire [3:0] scan_out;
wire seq_have;
wire [3:0] seq_head_tag;
wire [2:0] seq_event;
wire [7:0] bank_addr;
wire bank_ce;
wire bank_we;
wire [127:0] bank_wdata;
wire [5:0] coef_bin;
wire coef_req;
wire [47:0] res_data;
wire res_valid;

dps_lane dut (
  .rx_clk       (rx_clk),
  .rx_rst_n     (rx_rst_n),
  .lane_data    (lane_data),
  .lane_ctrl    (lane_ctrl),
  .core_clk     (core_clk),
  .core_rst_n   (core_rst_n),
  .test_mode    (1'b0),
  .scan_en      (1'b0),
  .scan_in      (4'd0),
  .scan_out     (scan_out),
  .seq_slot     (seq_slot),
  .seq_rel      (seq_rel),
  .seq_pos      (seq_pos),
  .seq_sync     (seq_sync),
  .seq_acc      (seq_acc),
  .seq_first    (seq_first),
  .seq_acc_addr (seq_acc_addr),
  .seq_sol      (seq_sol),
  .seq_sol_addr (seq_sol_addr),
  .seq_have     (seq_have),
  .seq_head_tag (seq_head_tag),
  .seq_event    (seq_event),
  .bank_addr    (bank_addr),
  .bank_ce      (bank_ce),
  .bank_we      (bank_we),
  .bank_wdata   (bank_wdata),
  .bank_rdata   (bank_rdata),
  .coef_bin     (coef_bin),
  .coef_req     (coef_req),
  .coef_data    (coef_data),
  .coef_valid   (coef_valid),
  .res_data     (res_data),
  .res_valid    (res_valid),
  .res_pop      (res_pop)
);

// FAILURE AND PASS
// fail stops the run. A check after which the run can still go on uses
// report_failure instead, so that each case of the run shows its own result.
reg stopping = 1'b0;

task report_failure;
  input [8*64-1:0] reason;
  begin
    $display("BENCH FAIL %0s (test %0s, %0t ps)", reason, test_name, $time);
    failed = 1'b1;
  end
endtask

task fail;
  input [8*64-1:0] reason;
  begin
    if (!stopping)
      report_failure(reason);
    stopping = 1'b1;
    $finish;
  end
endtask

// CLOCKS
initial begin
  wait (clocks_ready);
  forever begin
    #(core_period / 2.0);
    core_clk = ~core_clk;
  end
end

// A lost lane stops its clock low, and the clock comes back at whatever
// phase the test restarts it
reg rx_run = 1'b1;
real rx_half = 5.0;

initial begin
  wait (clocks_ready);
  #(0.35);
  forever begin
    #(rx_half);
    rx_clk = ~rx_clk;
    if (!rx_clk && !rx_run)
      wait (rx_run);
  end
end

integer core_cycle = 0;
always @(posedge core_clk) core_cycle <= core_cycle + 1;

// REFERENCE
reg [127:0] bank [0:255];
reg [255:0] table_word [0:63];

function [5:0] pixel_bin;
  input [127:0] counts;
  integer g, ambient, gray_gate, half;
  reg [5:0] gray;
  begin
    ambient = counts[127:112];
    half = counts[111:96] - ambient;
    if (half < 0)
      half = 0;
    half = half / 2;
    for (g = 0; g < 6; g = g + 1) begin
      gray_gate = counts[16*g +: 16] - ambient;
      if (gray_gate < 0)
        gray_gate = 0;
      gray[g] = gray_gate > half;
    end
    pixel_bin[5] = gray[5];
    for (g = 4; g >= 0; g = g - 1)
      pixel_bin[g] = pixel_bin[g+1] ^ gray[g];
  end
endfunction

function [47:0] solve_pixel;
  input [127:0] counts;
  integer g;
  reg [5:0] bin;
  reg [255:0] coefficients;
  reg signed [9:0] c;
  reg signed [63:0] x0, x1, x2, n, fraction, amplitude, background;
  reg [7:0] f;
  begin
    bin = pixel_bin(counts);
    coefficients = table_word[bin];
    x0 = 0;
    x1 = 0;
    x2 = 0;
    for (g = 0; g < 8; g = g + 1) begin
      n = {48'd0, counts[16*g +: 16]};
      c = coefficients[10*g +: 10];
      x0 = x0 + c * n;
      c = coefficients[10*(8+g) +: 10];
      x1 = x1 + c * n;
      c = coefficients[10*(16+g) +: 10];
      x2 = x2 + c * n;
    end
    if (x2 <= 0 || x0 <= 0)
      f = 8'd0;
    else if (x2 >= x0)
      f = 8'd255;
    else begin
      fraction = (x2 * 256) / x0;
      f = fraction[7:0];
    end
    amplitude = x0 >>> 8;
    if (amplitude < 0)
      amplitude = 0;
    if (amplitude > 65535)
      amplitude = 65535;
    background = x1 >>> 8;
    if (background < 0)
      background = 0;
    if (background > 65535)
      background = 65535;
    solve_pixel = {1'b0, x0 > 0, background[15:0], amplitude[15:0], bin, f};
  end
endfunction

// STIMULUS PATTERNS
function [9:0] random_coefficient;
  input integer style;
  integer pick;
  begin
    pick = $urandom % 8;
    if (style == 0 || pick < 4)
      random_coefficient = $urandom;
    else if (pick == 4)
      random_coefficient = 10'h200;
    else if (pick == 5)
      random_coefficient = 10'h1FF;
    else if (pick == 6)
      random_coefficient = 10'h3FF;
    else
      random_coefficient = $urandom % 4;
  end
endfunction

task random_table;
  input integer style;
  integer bin, k;
  reg [9:0] c;
  begin
    for (bin = 0; bin < 64; bin = bin + 1) begin
      table_word[bin] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      for (k = 0; k < 24; k = k + 1) begin
        c = random_coefficient(style);
        table_word[bin][10*k +: 10] = c;
      end
    end
  end
endtask

// Rows 0 and 2 scaled by one factor per bin, so X_2 / X_0 = n1 / n0
task ratio_table;
  integer bin, k, scale;
  reg [9:0] c;
  begin
    for (bin = 0; bin < 64; bin = bin + 1) begin
      table_word[bin] = 256'd0;
      scale = (bin % 4 == 0) ? 511 : 1 + $urandom % 511;
      c = scale;
      table_word[bin][10*0 +: 10] = c;
      table_word[bin][10*17 +: 10] = c;
      for (k = 8; k < 16; k = k + 1) begin
        c = random_coefficient(1);
        table_word[bin][10*k +: 10] = c;
      end
    end
  end
endtask

// Rows 0 and 2 differ in one gate by one, so X_2 lies within one count of
// X_0, and large counts take X_0 up to the top of its range
task near_table;
  integer bin, g, k;
  reg [9:0] c;
  begin
    for (bin = 0; bin < 64; bin = bin + 1) begin
      table_word[bin] = 256'd0;
      k = $urandom % 8;
      for (g = 0; g < 8; g = g + 1) begin
        c = 300 + $urandom % 210;
        table_word[bin][10*g +: 10] = c;
        if (g == k)
          c = (bin % 2 == 0) ? c + 1 : c - 1;
        table_word[bin][10*(16+g) +: 10] = c;
        c = random_coefficient(1);
        table_word[bin][10*(8+g) +: 10] = c;
      end
    end
  end
endtask

function [15:0] random_count;
  input integer style;
  begin
    case (style)
      0: random_count = $urandom;
      1: random_count = $urandom % 30721;
      2: random_count = 16'hFFFF - $urandom % 4;
      default: random_count = $urandom % 64;
    endcase
  end
endfunction

task fill_bank;
  input integer pass_number;
  integer q, g, style, delta;
  reg [127:0] counts;
  begin
    for (q = 0; q < 256; q = q + 1) begin
      style = (pass_number + q) % 4;
      for (g = 0; g < 8; g = g + 1)
        counts[16*g +: 16] = random_count($urandom % 4 == 0 ? style : 0);
      if (test_name == "near") begin
        for (g = 0; g < 8; g = g + 1)
          counts[16*g +: 16] = ($urandom % 4 == 0) ? $urandom % 4096 : 16'hFFFF - $urandom % 8192;
      end
      if (test_name == "ratio") begin
        delta = $urandom % 7;
        case (delta)
          0: counts[31:16] = counts[15:0];
          1: counts[31:16] = counts[15:0] - 1;
          2: counts[31:16] = counts[15:0] + 1;
          3: counts[31:16] = counts[15:0] >> ($urandom % 16);
          4: counts[31:16] = 16'd1;
          default: ;
        endcase
      end
      bank[q] = counts;
    end
  end
endtask

// PIN SAMPLES
// Lane outputs are sampled at the falling edge and used at the next rising edge
reg sampled_ce = 1'b0;
reg sampled_we = 1'b0;
reg [7:0] sampled_addr = 8'd0;
reg [127:0] sampled_wdata = 128'd0;
reg sampled_req = 1'b0;
reg [5:0] sampled_bin = 6'd0;

always @(negedge core_clk) begin
  sampled_ce = bank_ce;
  sampled_we = bank_we;
  sampled_addr = bank_addr;
  sampled_wdata = bank_wdata;
  sampled_req = coef_req && core_rst_n;
  sampled_bin = coef_bin;
end

// BANK
// Read data is on the pins in the cycle after the access and unknown in others
always @(posedge core_clk) begin : bank_port
  reg read;
  reg [7:0] read_addr;
  read = sampled_ce && !sampled_we;
  read_addr = sampled_addr;
  if (sampled_ce && sampled_we)
    bank[sampled_addr] = sampled_wdata;
  #(core_period * 0.2);
  if (read)
    bank_rdata = bank[read_addr];
  else
    bank_rdata = {$urandom, $urandom, $urandom, $urandom};
end

// COEFFICIENT TABLE
// coef_valid and the bin's coefficients come in the second cycle after coef_req
reg [1:0] request_delay = 2'b00;
reg [5:0] request_bin [0:1];

always @(posedge core_clk) begin : table_port
  request_delay = {request_delay[0], sampled_req};
  request_bin[1] = request_bin[0];
  request_bin[0] = sampled_bin;
  #(core_period * 0.2);
  coef_valid = request_delay[1];
  if (request_delay[1])
    coef_data = table_word[request_bin[1]][239:0];
  else
    coef_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
end

// LANE STREAM
// Each queued entry leaves on one rx_clk edge, IDLE fills the gaps
localparam [31:0] WORD_IDLE = 32'h0000_0000;
localparam [31:0] WORD_SKIP = 32'h1000_0000;

reg [32:0] tx_word [0:511];
integer tx_count = 0;
integer tx_next = 0;
reg tx_hold = 1'b0;

always @(posedge rx_clk) begin : lane_driver
  reg [32:0] entry;
  entry = {1'b1, WORD_IDLE};
  if (!tx_hold && tx_next < tx_count) begin
    entry = tx_word[tx_next % 512];
    tx_next = tx_next + 1;
  end
  #(1.0);
  lane_ctrl = entry[32];
  lane_data = entry[31:0];
end

function [15:0] crc_word;
  input [15:0] crc;
  input [31:0] word;
  integer b;
  reg feedback;
  begin
    crc_word = crc;
    for (b = 31; b >= 0; b = b - 1) begin
      feedback = crc_word[15] ^ word[b];
      crc_word = {crc_word[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
  end
endfunction

task queue_word;
  input control;
  input [31:0] word;
  begin
    tx_word[tx_count % 512] = {control, word};
    tx_count = tx_count + 1;
  end
endtask

// Words of up to 16 packets, 32 each
reg [31:0] packet_word [0:511];

task make_words;
  input integer id;
  integer j;
  begin
    for (j = 0; j < 32; j = j + 1)
      packet_word[32*id + j] = $urandom;
  end
endtask

// PACKET FAULTS
localparam FAULT_NONE     = 0;
localparam FAULT_CRC      = 1;   // EOP field inverted
localparam FAULT_DATA     = 2;   // one data bit flipped after the CRC
localparam FAULT_SOP_BIT  = 3;   // one SOP position bit flipped after the CRC
localparam FAULT_SHORT    = 4;   // 31 data words with their own CRC
localparam FAULT_LONG     = 5;   // 33 data words
localparam FAULT_SOP      = 6;   // a cut packet, then the whole packet
localparam FAULT_CONTROL  = 7;   // an unknown control word after data word 10
localparam FAULT_STRAY    = 8;   // data words and an EOP outside packets, then the packet

// A SKIP and an IDLE sit inside every packet
task queue_packet_as;
  input integer id;
  input [17:0] position;
  input integer fault;
  input [3:0] control_type;
  reg [31:0] sop;
  reg [31:0] word;
  reg [15:0] crc;
  integer j, count, flipped;
  begin
    sop = {4'h2, position, 10'd0};
    if (fault == FAULT_SOP) begin
      queue_word(1'b1, sop);
      for (j = 0; j < 3; j = j + 1)
        queue_word(1'b0, packet_word[32*id + j]);
    end
    if (fault == FAULT_STRAY) begin
      queue_word(1'b0, packet_word[32*id]);
      queue_word(1'b1, {4'h3, 12'd0, crc_word(16'hFFFF, sop)});
      queue_word(1'b0, ~packet_word[32*id + 1]);
    end
    crc = crc_word(16'hFFFF, sop);
    if (fault == FAULT_SOP_BIT) begin
      flipped = 13 + $urandom % 11;
      sop[flipped] = ~sop[flipped];
    end
    queue_word(1'b1, sop);
    count = 32;
    if (fault == FAULT_SHORT)
      count = 31;
    if (fault == FAULT_LONG)
      count = 33;
    for (j = 0; j < count; j = j + 1) begin
      word = packet_word[32*id + j % 32];
      crc = crc_word(crc, word);
      if (fault == FAULT_DATA && j == 17)
        word[j] = ~word[j];
      queue_word(1'b0, word);
      if (j == 7)
        queue_word(1'b1, WORD_SKIP);
      if (j == 20)
        queue_word(1'b1, WORD_IDLE);
      if (fault == FAULT_CONTROL && j == 10) begin
        word = $urandom;
        word[31:28] = control_type;
        queue_word(1'b1, word);
      end
    end
    if (fault == FAULT_CRC)
      crc = ~crc;
    queue_word(1'b1, {4'h3, 12'd0, crc});
  end
endtask

task queue_packet;
  input integer id;
  input [17:0] position;
  input bad_crc;
  begin
    queue_packet_as(id, position, bad_crc ? FAULT_CRC : FAULT_NONE, 4'h0);
  end
endtask

task wait_sent;
  begin
    wait (tx_next == tx_count);
    repeat (4) @(posedge rx_clk);
  end
endtask

// STREAM SLOTS
// Commands queued by the test, idle slots with the next expected position
// and the resync level when the queue is empty
reg stream_mode = 1'b0;
reg cmd_rel [0:255];
reg [17:0] cmd_pos [0:255];
reg cmd_acc [0:255];
reg cmd_first [0:255];
reg [7:0] cmd_addr [0:255];
reg cmd_sync [0:255];
integer cmd_count = 0;
integer cmd_next = 0;
reg [17:0] idle_pos = 18'd0;
reg idle_sync = 1'b1;

task stream_slot;
  begin
    seq_sol = 1'b0;
    seq_sol_addr = $urandom;
    if (cmd_next < cmd_count) begin
      seq_rel = cmd_rel[cmd_next % 256];
      seq_pos = cmd_pos[cmd_next % 256];
      seq_acc = cmd_acc[cmd_next % 256];
      seq_first = cmd_first[cmd_next % 256];
      seq_acc_addr = cmd_addr[cmd_next % 256];
      seq_sync = cmd_sync[cmd_next % 256];
      cmd_next = cmd_next + 1;
    end else begin
      seq_rel = 1'b0;
      seq_pos = idle_pos;
      seq_acc = 1'b0;
      seq_first = $urandom;
      seq_acc_addr = $urandom;
      seq_sync = idle_sync;
    end
  end
endtask

task push_slot;
  input rel;
  input [17:0] position;
  input acc;
  input first;
  input [7:0] addr;
  input sync;
  begin
    cmd_rel[cmd_count % 256] = rel;
    cmd_pos[cmd_count % 256] = position;
    cmd_acc[cmd_count % 256] = acc;
    cmd_first[cmd_count % 256] = first;
    cmd_addr[cmd_count % 256] = addr;
    cmd_sync[cmd_count % 256] = sync;
    cmd_count = cmd_count + 1;
  end
endtask

function [127:0] word_counts;
  input [31:0] word;
  integer g;
  begin
    for (g = 0; g < 8; g = g + 1)
      word_counts[16*g +: 16] = {12'd0, word[4*g +: 4]};
  end
endfunction

function [127:0] add_counts;
  input [127:0] a;
  input [127:0] b;
  integer g;
  begin
    for (g = 0; g < 8; g = g + 1)
      add_counts[16*g +: 16] = a[16*g +: 16] + b[16*g +: 16];
  end
endfunction

reg [127:0] expected_bank [0:255];
integer releases = 0;

// One release and its 32 accumulates, which show the next expected position
// (after). With taken set the lane must use its head (the words of packet
// id), otherwise it zero-fills.
task push_release_to;
  input [17:0] position;
  input [17:0] after;
  input taken;
  input integer id;
  input first;
  input sync;
  integer j;
  reg [7:0] addr;
  reg [127:0] counts;
  begin
    push_slot(1'b1, position, 1'b0, first, 8'd0, sync);
    for (j = 0; j < 32; j = j + 1)
      push_slot(1'b0, after, 1'b1, first, 32 * position[2:0] + j, 1'b0);
    idle_pos = after;
    idle_sync = 1'b0;
    for (j = 0; j < 32; j = j + 1) begin
      addr = 32 * position[2:0] + j;
      counts = taken ? word_counts(packet_word[32*id + j]) : 128'd0;
      expected_bank[addr] = first ? counts : add_counts(expected_bank[addr], counts);
    end
    releases = releases + 1;
  end
endtask

task push_release;
  input [17:0] position;
  input taken;
  input integer id;
  input first;
  input sync;
  begin
    push_release_to(position, {position[17:14], position[13:0] + 14'd1}, taken, id, first, sync);
  end
endtask

task release_position;
  input [17:0] position;
  input taken;
  input integer id;
  input first;
  input sync;
  begin
    push_release(position, taken, id, first, sync);
    wait (cmd_next == cmd_count);
    repeat (16) @(posedge core_clk);
  end
endtask

// The last position of a frame, followed by subframe 0 of the next tag
task release_frame_end;
  input [17:0] position;
  input taken;
  input integer id;
  input first;
  begin
    push_release_to(position, {position[17:14] + 4'd1, 14'd0}, taken, id, first, 1'b0);
    wait (cmd_next == cmd_count);
    repeat (16) @(posedge core_clk);
  end
endtask

task check_bank;
  integer q;
  begin
    for (q = 0; q < 256; q = q + 1)
      if (bank[q] !== expected_bank[q]) begin
        $display("bank word %0d: %h, expected %h", q, bank[q], expected_bank[q]);
        fail("accumulated bank word differs");
      end
  end
endtask

task expect_have;
  input [3:0] tag;
  integer k;
  begin
    k = 0;
    while (!seq_have && k < 600) begin
      @(posedge core_clk);
      k = k + 1;
    end
    #(core_period * 0.5);
    if (!seq_have)
      fail("lane does not hold the expected position");
    if (seq_head_tag != tag)
      fail("seq_head_tag differs");
  end
endtask

// STREAM EVENTS
integer discard_events = 0;
integer fill_events = 0;
integer overflow_events = 0;
integer expected_discards = 0;
integer expected_fills = 0;
reg forbid_have = 1'b0;

// Level watches of the frame-end cases, reported once and without stopping.
// seq_have may be low from a release until the lane has taken its next
// slot, so the high watch skips that stretch and the 6 cycles (pin register,
// phase 0, 4 cycles) after the next strobe.
reg watch_low = 1'b0;
reg watch_high = 1'b0;
reg [3:0] watch_tag = 4'd0;
reg watch_reported = 1'b0;
integer release_settle = 0;

always @(negedge core_clk) begin : stream_monitor
  if (clocks_ready && core_rst_n && stream_mode) begin
    if (seq_event[0])
      discard_events = discard_events + 1;
    if (seq_event[1])
      fill_events = fill_events + 1;
    if (seq_event[2])
      overflow_events = overflow_events + 1;
    if (forbid_have && seq_have)
      fail("lane holds a packet that it must not have taken");
    if (watch_low && seq_have && !watch_reported) begin
      report_failure("lane holds a packet behind the next frame");
      watch_reported = 1'b1;
    end
    if (seq_slot && seq_rel)
      release_settle = -1;
    else if (seq_slot && release_settle < 0)
      release_settle = 6;
    else if (release_settle > 0)
      release_settle = release_settle - 1;
    if (watch_high && release_settle == 0 && (!seq_have || seq_head_tag != watch_tag) && !watch_reported) begin
      report_failure("lane let go of a head ahead of the next frame");
      watch_reported = 1'b1;
    end
  end
end

task check_events;
  input integer discards;
  input integer fills;
  input integer overflows;
  begin
    if (discard_events != discards || fill_events != fills || overflow_events != overflows) begin
      $display("events: %0d discarded, %0d zero-filled, %0d overflows; expected %0d, %0d, %0d",
               discard_events, fill_events, overflow_events, discards, fills, overflows);
      fail("seq_event counts differ");
    end
  end
endtask

// FRAME-END CHECKS
// These report a difference and go on. The expected counts and bank words
// then follow the lane, so that a later check reports only what is new.
task compare_events;
  input [8*64-1:0] reason;
  begin
    if (discard_events != expected_discards || fill_events != expected_fills) begin
      $display("events: %0d discarded, %0d zero-filled; expected %0d, %0d", discard_events, fill_events,
               expected_discards, expected_fills);
      report_failure(reason);
    end
    expected_discards = discard_events;
    expected_fills = fill_events;
  end
endtask

task compare_words;
  input [17:0] position;
  input [8*64-1:0] reason;
  integer j;
  reg [7:0] addr;
  reg differs;
  begin
    differs = 1'b0;
    for (j = 0; j < 32; j = j + 1) begin
      addr = 32 * position[2:0] + j;
      if (bank[addr] !== expected_bank[addr]) begin
        if (!differs)
          $display("bank word %0d: %h, expected %h", addr, bank[addr], expected_bank[addr]);
        differs = 1'b1;
        expected_bank[addr] = bank[addr];
      end
    end
    if (differs)
      report_failure(reason);
  end
endtask

// seq_have and seq_head_tag once the lane has taken the next slot's command:
// pin register, phase 0, then 4 cycles
task check_hold;
  input [3:0] tag;
  input [8*64-1:0] reason;
  output held;
  begin
    @(posedge seq_slot);
    repeat (6) @(posedge core_clk);
    #(core_period * 0.5);
    held = seq_have && seq_head_tag == tag;
    if (!seq_have)
      report_failure(reason);
    else if (seq_head_tag != tag) begin
      $display("seq_head_tag %0d, expected %0d", seq_head_tag, tag);
      report_failure(reason);
    end
  end
endtask

// SEQUENCER
// Solve slots q = 0 to 255 per pass, held back while 8 results are outstanding
reg [47:0] expected_result [0:4095];
reg [5:0] expected_bin [0:4095];
integer issued = 0;
integer requested = 0;
integer taken = 0;
integer slot_phase = -1;
integer pixel = 0;
integer pass_index = 0;
integer slots_held = 0;
reg sequencer_on = 1'b0;
reg solving = 1'b0;
reg pass_gap = 1'b0;

always @(posedge core_clk) begin : sequencer
  #(core_period * 0.2);
  if (!sequencer_on) begin
    seq_slot = 1'b0;
    seq_sol = 1'b0;
    slot_phase = -1;
  end else begin
    slot_phase = (slot_phase + 1) % 8;
    seq_slot = slot_phase == 0;
    if (slot_phase == 0 && stream_mode) begin
      stream_slot;
    end else if (slot_phase == 0) begin
      seq_sol_addr = $urandom;
      seq_acc_addr = $urandom;
      seq_first = $urandom;
      seq_pos = $urandom;
      seq_sol = 1'b0;
      // The clear of the last pixel lands in the first slot of the next pass,
      // so the bench refills its bank one slot later
      if (pass_gap) begin
        pass_gap = 1'b0;
      end else if (solving && issued - taken < 8) begin
        if (pixel == 0)
          fill_bank(pass_index);
        expected_result[issued % 4096] = solve_pixel(bank[pixel]);
        expected_bin[issued % 4096] = pixel_bin(bank[pixel]);
        seq_sol = 1'b1;
        seq_sol_addr = pixel;
        issued = issued + 1;
        pixel = pixel + 1;
        if (pixel == 256) begin
          pixel = 0;
          pass_gap = 1'b1;
          pass_index = pass_index + 1;
          if (pass_index == passes)
            solving = 1'b0;
        end
      end else if (solving) begin
        slots_held = slots_held + 1;
      end
    end
  end
end

// PORT CHECKS
// Phase 0 is the cycle after the strobe; solver read in phase 3, clear in phase 7
integer strobe_age = 99;
reg [7:0] slot_pixel [0:1];
reg slot_solve [0:1];
reg slot_acc [0:1];
reg [7:0] slot_acc_addr [0:1];

always @(negedge core_clk) begin : port_checks
  if (clocks_ready && core_rst_n && sequencer_on) begin
    if (strobe_age == 8)
      fail("bench slot strobe lost");
    if (stream_mode) begin
      if (strobe_age == 1 || strobe_age == 5) begin
        if (slot_acc[1] != bank_ce || (bank_ce && (bank_we != (strobe_age == 5) || bank_addr != slot_acc_addr[1])))
          fail("accumulate access not in phases 1 and 5");
      end else if (strobe_age < 8 && bank_ce) begin
        fail("bank access outside the accumulate phases");
      end
      if (coef_req || res_valid)
        fail("solver active without a solve slot");
    end else if (strobe_age == 3) begin
      if (slot_solve[1] != bank_ce || (bank_ce && (bank_we || bank_addr != slot_pixel[1])))
        fail("solver read not in phase 3");
    end else if (strobe_age == 7) begin
      if (slot_solve[1] != bank_ce || (bank_ce && (!bank_we || bank_addr != slot_pixel[1] || bank_wdata != 128'd0)))
        fail("solver clear not in phase 7");
    end else if (strobe_age < 8 && bank_ce) begin
      fail("bank access outside the solver phases");
    end
    if (coef_req) begin
      if (requested >= issued)
        fail("coef_req without a solve");
      else if (coef_bin != expected_bin[requested % 4096]) begin
        $display("pixel %0d: coef_bin %0d, expected %0d", requested, coef_bin, expected_bin[requested % 4096]);
        fail("bin decision");
      end
      requested = requested + 1;
    end
  end
  if (seq_slot) begin
    strobe_age = -1;
    slot_pixel[0] = seq_sol_addr;
    slot_solve[0] = seq_sol;
    slot_acc[0] = seq_acc;
    slot_acc_addr[0] = seq_acc_addr;
  end
  if (strobe_age == -1) begin
    slot_pixel[1] = slot_pixel[0];
    slot_solve[1] = slot_solve[0];
    slot_acc[1] = slot_acc[0];
    slot_acc_addr[1] = slot_acc_addr[0];
  end
  if (strobe_age < 99)
    strobe_age = strobe_age + 1;
end

// Outputs idle while the core side is held in reset
integer reset_cycles = 0;

always @(negedge core_clk) begin : reset_checks
  if (!clocks_ready || core_rst_n) begin
    reset_cycles = 0;
  end else begin
    reset_cycles = reset_cycles + 1;
    if (reset_cycles > 3 && (res_valid || coef_req || bank_ce))
      fail("lane output active during core reset");
  end
end

// RESULT TAKER
// One take per lane in at least 8 cycles, more when the run stalls the merge.
// A taken result may stay on the pins for 3 cycles.
integer take_wait = 0;
integer since_take = 99;
integer pass_start = 0;
integer solve_cycles_max = 0;
reg [47:0] held_data = 48'd0;
reg held_valid = 1'b0;
reg take = 1'b0;

always @(negedge core_clk) begin : taker
  take = 1'b0;
  if (clocks_ready && core_rst_n && sequencer_on) begin
    if (since_take > 3 && held_valid && (!res_valid || res_data != held_data))
      fail("result changed before it was taken");
    held_valid = res_valid;
    held_data = res_data;
    if (take_wait > 0)
      take_wait = take_wait - 1;
    if (since_take < 99)
      since_take = since_take + 1;
    if (res_valid && take_wait == 0 && since_take > 3) begin
      if (taken >= issued)
        fail("result without a solve");
      if (res_data != expected_result[taken % 4096]) begin
        $display("result %0d (pass %0d, pixel %0d): got %h expected %h", taken, taken / 256, taken % 256,
                 res_data, expected_result[taken % 4096]);
        fail("result word differs from the reference");
      end
      if (taken % 256 == 0)
        pass_start = core_cycle;
      else if (taken % 256 == 255 && core_cycle - pass_start > solve_cycles_max)
        solve_cycles_max = core_cycle - pass_start;
      taken = taken + 1;
      take = 1'b1;
      since_take = 0;
      take_wait = 8;
      if (test_name == "stall" && $urandom % 8 == 0)
        take_wait = 8 + $urandom % 64;
    end
  end else begin
    held_valid = 1'b0;
  end
end

always @(posedge core_clk) begin
  #(core_period * 0.2);
  res_pop = take;
end

// MAIN
task core_reset;
  input integer cycles;
  begin
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(core_period * 0.2);
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
  end
endtask

task start_stream;
  integer q;
  begin
    for (q = 0; q < 256; q = q + 1) begin
      bank[q] = {$urandom, $urandom, $urandom, $urandom};
      expected_bank[q] = bank[q];
    end
    stream_mode = 1'b1;
    sequencer_on = 1'b1;
    idle_sync = 1'b1;
    idle_pos = $urandom;
    repeat (30) @(posedge rx_clk);
  end
endtask

// RX RESET
// The receiver comes out of reset long after its flush handshake, so the
// release alone decides which words count.
task run_rx_reset;
  real release_time;
  begin
    core_reset(40);
    start_stream;

    // A packet that starts on the last rx_clk edge of the reset is ignored
    make_words(0);
    tx_hold = 1'b1;
    queue_packet(0, {4'd3, 11'd0, 3'd0}, 1'b0);
    @(posedge rx_clk);
    #(2.0);
    tx_hold = 1'b0;
    @(posedge rx_clk);
    // rx_rst_n rises 0.3 ns before the edge that samples the SOP. The SOP
    // was sent on an edge inside the reset, so it must still be ignored.
    #(9.7);
    rx_rst_n = 1'b1;
    forbid_have = 1'b1;
    wait_sent;
    repeat (200) @(posedge core_clk);
    forbid_have = 1'b0;

    // A packet cut by a reset of the minimum length is lost, and a packet
    // that starts at the flush bound after it is taken
    make_words(1);
    make_words(2);
    queue_packet(1, {4'd5, 11'd0, 3'd0}, 1'b0);
    wait (tx_next >= tx_count - 17);
    @(posedge rx_clk);
    #(3.0);
    rx_rst_n = 1'b0;
    tx_next = tx_count;
    #(50.0);
    rx_rst_n = 1'b1;
    release_time = $realtime;
    tx_hold = 1'b1;
    queue_packet(2, {4'd5, 11'd0, 3'd0}, 1'b0);
    #(release_time + 16.0 * core_period + 4.0 * 10.0 - $realtime);
    tx_hold = 1'b0;
    wait_sent;
    expect_have(4'd5);
    release_position({4'd5, 11'd0, 3'd0}, 1'b1, 2, 1'b1, 1'b1);
    check_bank;

    // The specification leaves open whether a packet cut by a reset is
    // reported as discarded, so only fills and overflows are checked.
    check_events(discard_events, 0, 0);
  end
endtask

// DESKEW
// Positions of tag 9 in order, packet ids naming the words
task run_deskew;
  integer id, index;
  reg [3:0] tag;
  reg held;
  begin
    for (id = 0; id < 13; id = id + 1)
      make_words(id);
    start_stream;

    // The frame start is released while the next packet arrives. It must go
    // before that packet completes, because in resync a lane keeps only its
    // newest frame start.
    queue_packet(0, {4'd9, 11'd0, 3'd0}, 1'b0);
    queue_packet(1, {4'd9, 11'd0, 3'd1}, 1'b0);
    expect_have(4'd9);
    release_position({4'd9, 11'd0, 3'd0}, 1'b1, 0, 1'b1, 1'b1);
    wait_sent;
    expect_have(4'd9);
    release_position({4'd9, 11'd0, 3'd1}, 1'b1, 1, 1'b1, 1'b0);
    check_events(0, 0, 0);

    // No packet, then a head ahead of E that waits for its own position
    release_position({4'd9, 11'd0, 3'd2}, 1'b0, 0, 1'b1, 1'b0);
    queue_packet(2, {4'd9, 11'd0, 3'd4}, 1'b0);
    wait_sent;
    expect_have(4'd9);
    release_position({4'd9, 11'd0, 3'd3}, 1'b0, 0, 1'b1, 1'b0);
    expect_have(4'd9);
    release_position({4'd9, 11'd0, 3'd4}, 1'b1, 2, 1'b1, 1'b0);
    check_events(0, 2, 0);

    // A packet behind E and a packet with a bad CRC are both dropped
    forbid_have = 1'b1;
    queue_packet(3, {4'd9, 11'd0, 3'd1}, 1'b0);
    queue_packet(4, {4'd9, 11'd0, 3'd5}, 1'b1);
    wait_sent;
    repeat (40) @(posedge core_clk);
    forbid_have = 1'b0;
    check_events(1, 2, 0);
    release_position({4'd9, 11'd0, 3'd5}, 1'b0, 0, 1'b1, 1'b0);
    release_position({4'd9, 11'd0, 3'd6}, 1'b0, 0, 1'b1, 1'b0);
    release_position({4'd9, 11'd0, 3'd7}, 1'b0, 0, 1'b1, 1'b0);

    // Subframe 1 adds to the bank
    queue_packet(5, {4'd9, 11'd1, 3'd0}, 1'b0);
    wait_sent;
    expect_have(4'd9);
    release_position({4'd9, 11'd1, 3'd0}, 1'b1, 5, 1'b0, 1'b0);

    // Two packets fill the FIFO and the third overflows
    queue_packet(6, {4'd9, 11'd1, 3'd1}, 1'b0);
    queue_packet(7, {4'd9, 11'd1, 3'd2}, 1'b0);
    queue_packet(8, {4'd9, 11'd1, 3'd3}, 1'b0);
    wait_sent;
    repeat (40) @(posedge core_clk);
    check_events(1, 5, 1);
    expect_have(4'd9);
    release_position({4'd9, 11'd1, 3'd1}, 1'b1, 6, 1'b0, 1'b0);
    expect_have(4'd9);
    release_position({4'd9, 11'd1, 3'd2}, 1'b1, 7, 1'b0, 1'b0);
    release_position({4'd9, 11'd1, 3'd3}, 1'b0, 0, 1'b0, 1'b0);
    check_events(1, 6, 1);
    check_bank;

    // FRAME END
    // Frame 9 ends after subframe 1. The lane has only seq_pos to tell it that
    // the next expected position is (10, 0, 0).
    for (index = 4; index < 7; index = index + 1)
      release_position({4'd9, 11'd1, index[2:0]}, 1'b0, 0, 1'b0, 1'b0);
    queue_packet(9, {4'd9, 11'd1, 3'd7}, 1'b0);
    wait_sent;
    expect_have(4'd9);
    release_frame_end({4'd9, 11'd1, 3'd7}, 1'b1, 9, 1'b0);
    check_events(1, 9, 1);
    expected_discards = 1;
    expected_fills = 9;

    // A sensor that still runs on the old SUBFRAMES sends subframe 2. The
    // packet is 15 tags behind (10, 0, 0) and is dropped without a count.
    watch_reported = 1'b0;
    watch_low = 1'b1;
    queue_packet(10, {4'd9, 11'd2, 3'd0}, 1'b0);
    wait_sent;
    repeat (40) @(posedge core_clk);
    @(posedge seq_slot);
    repeat (6) @(posedge core_clk);
    watch_low = 1'b0;
    compare_events("packet behind the next frame reported on seq_event");

    queue_packet(11, {4'd10, 14'd0}, 1'b0);
    wait_sent;
    repeat (40) @(posedge core_clk);
    check_hold(4'd10, "lane does not hold the next frame's first packet", held);
    release_position({4'd10, 14'd0}, 1'b1, 11, 1'b1, 1'b0);
    compare_words({4'd10, 14'd0}, "next frame's first packet not accumulated");
    compare_events("next frame's first position zero-filled");

    // Frame 10 has one subframe
    for (index = 1; index < 7; index = index + 1)
      release_position({4'd10, 11'd0, index[2:0]}, 1'b0, 0, 1'b1, 1'b0);
    release_frame_end({4'd10, 11'd0, 3'd7}, 1'b0, 0, 1'b1);
    expected_fills = expected_fills + 7;
    check_events(expected_discards, expected_fills, 1);

    // A head at (2, 0, 0) is 7 tags ahead of (11, 0, 0). It is held through
    // seven frames of one subframe, all zero-filled, and taken at its own
    // position.
    queue_packet(12, {4'd2, 14'd0}, 1'b0);
    wait_sent;
    repeat (40) @(posedge core_clk);
    check_hold(4'd2, "lane does not hold a head 7 tags ahead", held);
    watch_reported = 1'b0;
    watch_tag = 4'd2;
    watch_high = held;
    for (tag = 4'd11; tag != 4'd2; tag = tag + 4'd1) begin
      for (index = 0; index < 7; index = index + 1)
        release_position({tag, 11'd0, index[2:0]}, 1'b0, 0, 1'b1, 1'b0);
      release_frame_end({tag, 11'd0, 3'd7}, 1'b0, 0, 1'b1);
      expected_fills = expected_fills + 8;
    end
    watch_high = 1'b0;
    compare_events("zero-filled positions before the held head");
    release_position({4'd2, 14'd0}, 1'b1, 12, 1'b1, 1'b0);
    compare_words({4'd2, 14'd0}, "held head not accumulated at its own position");
    compare_events("held head zero-filled at its own position");
    check_events(expected_discards, expected_fills, 1);
    check_bank;
  end
endtask

// PACKETS BY POSITION
// Position index = 8 x subframe + packet, so a frame's positions count up
integer packet_id = 0;
real first_word_time = 0.0;

function [17:0] position_at;
  input [3:0] tag;
  input integer index;
  begin
    position_at = {tag, index[13:0]};
  end
endfunction

task next_words;
  begin
    packet_id = (packet_id + 1) % 16;
    make_words(packet_id);
  end
endtask

task wait_until;
  input real moment;
  begin
    if (moment > $realtime)
      #(moment - $realtime);
  end
endtask

task take_packet;
  input [17:0] position;
  input sync;
  begin
    next_words;
    queue_packet(packet_id, position, 1'b0);
    wait_sent;
    expect_have(position[17:14]);
    release_position(position, 1'b1, packet_id, position[13:3] == 11'd0, sync);
  end
endtask

// A packet with a fault is discarded and counted once, and its position is
// zero-filled. After a packet cut by an SOP, and after stray words, which
// count nothing, the whole packet is taken.
task place_packet;
  input [17:0] position;
  input integer fault;
  input [3:0] control_type;
  reg taken;
  begin
    next_words;
    taken = fault == FAULT_NONE || fault == FAULT_SOP || fault == FAULT_STRAY;
    if (fault != FAULT_NONE && fault != FAULT_STRAY)
      expected_discards = expected_discards + 1;
    forbid_have = !taken;
    queue_packet_as(packet_id, position, fault, control_type);
    wait_sent;
    repeat (40) @(posedge core_clk);
    check_events(expected_discards, expected_fills, 0);
    if (taken)
      expect_have(position[17:14]);
    release_position(position, taken, packet_id, position[13:3] == 11'd0, 1'b0);
    forbid_have = 1'b0;
    if (!taken)
      expected_fills = expected_fills + 1;
    check_events(expected_discards, expected_fills, 0);
  end
endtask

// RESETS WITHIN A FRAME
// The first word after an rx reset may come 16 core cycles plus 4 rx_clk
// cycles after the reset ends
task end_rx_reset;
  begin
    rx_rst_n = 1'b1;
    first_word_time = $realtime + 16.0 * core_period + 8.0 * rx_half;
  end
endtask

task pulse_rx_reset;
  input real release_phase;
  begin
    rx_rst_n = 1'b0;
    repeat (5) @(posedge rx_clk);
    #(release_phase);
    end_rx_reset;
  end
endtask

// The sensor drops the rest of a packet that an rx reset cuts, and the
// sequencer zero-fills its position while the next packet waits for the
// flush bound
task cut_by_rx_reset;
  input [17:0] position;
  input integer words_in;
  input real assert_phase;
  input real release_phase;
  reg [17:0] after;
  begin
    after = {position[17:14], position[13:0] + 14'd1};
    next_words;
    forbid_have = 1'b1;
    queue_packet(packet_id, position, 1'b0);
    wait (tx_next >= tx_count - 36 + words_in);
    @(posedge rx_clk);
    #(assert_phase);
    tx_next = tx_count;
    pulse_rx_reset(release_phase);
    next_words;
    tx_hold = 1'b1;
    queue_packet(packet_id, after, 1'b0);
    fork
      begin
        wait_until(first_word_time);
        tx_hold = 1'b0;
      end
      begin
        release_position(position, 1'b0, 0, position[13:3] == 11'd0, 1'b0);
        forbid_have = 1'b0;
      end
    join
    expected_fills = expected_fills + 1;
    wait_sent;
    expect_have(after[17:14]);
    release_position(after, 1'b1, packet_id, after[13:3] == 11'd0, 1'b0);
  end
endtask

// The core side and its sequencer restart in resync. The packet on the lane
// at the time is cut by the flush and must never be held.
task core_reset_in_flight;
  input integer words_in;
  input integer cycles_after_edge;
  begin
    wait (tx_next >= tx_count - 36 + words_in);
    @(posedge rx_clk);
    repeat (cycles_after_edge) @(posedge core_clk);
    #(0.2 * core_period);
    sequencer_on = 1'b0;
    forbid_have = 1'b1;
    cmd_next = cmd_count;
    idle_sync = 1'b1;
    idle_pos = $urandom;
    core_reset(32);
    sequencer_on = 1'b1;
    wait_sent;
    repeat (200) @(posedge core_clk);
    forbid_have = 1'b0;
  end
endtask

// RUN: PACKET ERRORS
task run_errors;
  integer index;
  begin
    start_stream;
    next_words;
    queue_packet(packet_id, position_at(4'd6, 0), 1'b0);
    wait_sent;
    expect_have(4'd6);
    release_position(position_at(4'd6, 0), 1'b1, packet_id, 1'b1, 1'b1);

    place_packet(position_at(4'd6, 1), FAULT_CRC, 4'h0);
    place_packet(position_at(4'd6, 2), FAULT_DATA, 4'h0);
    place_packet(position_at(4'd6, 3), FAULT_SOP_BIT, 4'h0);
    place_packet(position_at(4'd6, 4), FAULT_SHORT, 4'h0);
    place_packet(position_at(4'd6, 5), FAULT_LONG, 4'h0);
    place_packet(position_at(4'd6, 6), FAULT_SOP, 4'h0);
    place_packet(position_at(4'd6, 7), FAULT_STRAY, 4'h0);

    // Every unknown control type inside a packet, in subframes 1 and 2
    for (index = 8; index < 20; index = index + 1)
      place_packet(position_at(4'd6, index), FAULT_CONTROL, index - 4);
    place_packet(position_at(4'd6, 20), FAULT_NONE, 4'h0);
    check_bank;
  end
endtask

// RUN: LANE LOST AND RE-LOCKED, RESETS WITHIN A FRAME
task run_relock;
  integer index, k, held_id;
  begin
    start_stream;
    take_packet(position_at(4'd2, 0), 1'b1);
    take_packet(position_at(4'd2, 1), 1'b0);

    // The clock stops inside a packet and the reset comes while it is stopped
    next_words;
    forbid_have = 1'b1;
    queue_packet(packet_id, position_at(4'd2, 2), 1'b0);
    wait (tx_next >= tx_count - 20);
    @(posedge rx_clk);
    #(1.5);
    rx_run = 1'b0;
    #(23.0);
    rx_rst_n = 1'b0;
    tx_next = tx_count;
    release_position(position_at(4'd2, 2), 1'b0, 0, 1'b1, 1'b0);
    release_position(position_at(4'd2, 3), 1'b0, 0, 1'b1, 1'b0);
    expected_fills = expected_fills + 2;

    // Re-lock at another phase and 300 ppm slow
    rx_half = 5.0015;
    #(2.7);
    rx_run = 1'b1;
    repeat (5) @(posedge rx_clk);
    #(2.0);
    end_rx_reset;
    next_words;
    tx_hold = 1'b1;
    queue_packet(packet_id, position_at(4'd2, 4), 1'b0);
    wait_until(first_word_time);
    forbid_have = 1'b0;
    tx_hold = 1'b0;
    wait_sent;
    expect_have(4'd2);
    release_position(position_at(4'd2, 4), 1'b1, packet_id, 1'b1, 1'b0);
    check_events(0, expected_fills, 0);

    // rx resets inside packets at eight phases of the rx_clk cycle
    index = 5;
    for (k = 0; k < 8; k = k + 1) begin
      cut_by_rx_reset(position_at(4'd2, index), 2 + 4 * k, 0.2 + 1.25 * k, 0.2 + 1.25 * ((3 * k + 1) % 8));
      index = index + 2;
    end
    check_events(discard_events, expected_fills, 0);

    // The next head completes around the release decision of the one before.
    // The slow clock moves the lane's edges across the slot phases.
    for (k = 0; k < 40; k = k + 1) begin
      next_words;
      held_id = packet_id;
      queue_packet(packet_id, position_at(4'd2, index), 1'b0);
      next_words;
      queue_packet(packet_id, position_at(4'd2, index + 1), 1'b0);
      wait (tx_next >= tx_count - 36);
      expect_have(4'd2);
      wait (tx_next >= tx_count - 1);
      repeat (26 + k % 6) @(posedge core_clk);
      release_position(position_at(4'd2, index), 1'b1, held_id, 1'b0, 1'b0);
      wait_sent;
      expect_have(4'd2);
      release_position(position_at(4'd2, index + 1), 1'b1, packet_id, 1'b0, 1'b0);
      index = index + 2;
    end
    check_events(discard_events, expected_fills, 0);

    // A core reset during the accumulates of a position, with a packet on the
    // lane, then a whole new frame in resync
    next_words;
    held_id = packet_id;
    queue_packet(packet_id, position_at(4'd2, index), 1'b0);
    wait_sent;
    expect_have(4'd2);
    next_words;
    queue_packet(packet_id, position_at(4'd3, 0), 1'b0);
    fork
      release_position(position_at(4'd2, index), 1'b1, held_id, 1'b0, 1'b0);
      core_reset_in_flight(12, 3);
    join
    take_packet(position_at(4'd3, 0), 1'b1);
    for (index = 1; index < 8; index = index + 1)
      take_packet(position_at(4'd3, index), 1'b0);
    check_events(discard_events, expected_fills, 0);
    check_bank;
  end
endtask

// RUN: FRAME SYNC AND FLUSH AT THEIR EARLIEST TIMES
task run_early;
  integer index, k, first_id;
  reg [3:0] tag;
  begin
    start_stream;

    // Two heads held at once after the frame start, which goes alone because
    // in resync a lane keeps only its newest frame start. The first head is
    // released in the first slot that sees seq_have, the second in the slot
    // after the 32 accumulates.
    take_packet(position_at(4'd5, 0), 1'b1);
    next_words;
    first_id = packet_id;
    queue_packet(packet_id, position_at(4'd5, 1), 1'b0);
    next_words;
    queue_packet(packet_id, position_at(4'd5, 2), 1'b0);
    wait_sent;
    expect_have(4'd5);
    push_release(position_at(4'd5, 1), 1'b1, first_id, 1'b1, 1'b0);
    push_release(position_at(4'd5, 2), 1'b1, packet_id, 1'b1, 1'b0);
    wait (cmd_next == cmd_count);
    repeat (16) @(posedge core_clk);
    check_events(0, 0, 0);

    // Resync starts while a head is held, and heads not at packet 0 of
    // subframe 0 are dropped without a count
    next_words;
    queue_packet(packet_id, position_at(4'd5, 3), 1'b0);
    wait_sent;
    expect_have(4'd5);
    idle_sync = 1'b1;
    idle_pos = $urandom;
    repeat (16) @(posedge core_clk);
    forbid_have = 1'b1;
    next_words;
    queue_packet(packet_id, position_at(4'd5, 4), 1'b0);
    wait_sent;
    repeat (100) @(posedge core_clk);
    forbid_have = 1'b0;
    check_events(0, 0, 0);
    take_packet(position_at(4'd6, 0), 1'b1);

    // rx reset released at eight phases of the core clock, with the next SOP
    // at the flush bound
    index = 1;
    for (k = 0; k < 8; k = k + 1) begin
      @(posedge rx_clk);
      pulse_rx_reset(0.15 + 1.25 * k + 0.125 * k);
      next_words;
      tx_hold = 1'b1;
      queue_packet(packet_id, position_at(4'd6, index), 1'b0);
      wait_until(first_word_time);
      tx_hold = 1'b0;
      wait_sent;
      expect_have(4'd6);
      release_position(position_at(4'd6, index), 1'b1, packet_id, index < 8, 1'b0);
      index = index + 1;
    end

    // A second rx reset that starts during the flush handshake of the first
    for (k = 0; k < 16; k = k + 1) begin
      @(posedge rx_clk);
      pulse_rx_reset(2.0);
      #(0.3 + 4.1 * k);
      pulse_rx_reset(1.0 + 0.5 * (k % 8));
      next_words;
      tx_hold = 1'b1;
      queue_packet(packet_id, position_at(4'd6, index), 1'b0);
      wait_until(first_word_time);
      tx_hold = 1'b0;
      wait_sent;
      expect_have(4'd6);
      release_position(position_at(4'd6, index), 1'b1, packet_id, index < 8, 1'b0);
      index = index + 1;
    end
    check_events(0, 0, 0);

    // Core resets at ten offsets from a lane word, each followed by a new
    // frame in resync
    tag = 4'd7;
    for (k = 0; k < 10; k = k + 1) begin
      next_words;
      queue_packet(packet_id, position_at(tag, 0), 1'b0);
      core_reset_in_flight(10 + k, k);
      tag = tag + 4'd1;
      take_packet(position_at(tag, 0), 1'b1);
    end

    // rx resets that start during the flush handshake of a core reset
    for (k = 0; k < 24; k = k + 1) begin
      sequencer_on = 1'b0;
      cmd_next = cmd_count;
      idle_sync = 1'b1;
      idle_pos = $urandom;
      core_rst_n = 1'b0;
      repeat (32) @(posedge core_clk);
      #(0.2 * core_period);
      core_rst_n = 1'b1;
      fork
        begin
          repeat (4) @(posedge core_clk);
          sequencer_on = 1'b1;
        end
        begin
          #(0.3 + 2.5 * k);
          pulse_rx_reset(1.0 + 0.75 * (k % 8));
        end
      join
      tag = tag + 4'd1;
      next_words;
      tx_hold = 1'b1;
      queue_packet(packet_id, position_at(tag, 0), 1'b0);
      wait_until(first_word_time);
      tx_hold = 1'b0;
      wait_sent;
      expect_have(tag);
      release_position(position_at(tag, 0), 1'b1, packet_id, 1'b1, 1'b1);
    end
    check_events(discard_events, 0, 0);
    check_bank;
  end
endtask

initial begin : main
  integer k;
  test_name = "random";
  if (!$value$plusargs("test=%s", test_name))
    test_name = "random";
  seed = 1;
  if (!$value$plusargs("seed=%d", seed))
    seed = 1;
  first_draw = $urandom(seed);
  core_period = 1.0;
  if (!$value$plusargs("period_ns=%f", core_period))
    core_period = 1.0;
  passes = 8;

  if (test_name == "random")
    random_table(0);
  else if (test_name == "edges")
    random_table(1);
  else if (test_name == "ratio")
    ratio_table;
  else if (test_name == "near")
    near_table;
  else if (test_name == "stall")
    random_table(1);
  else if (test_name != "rx_reset" && test_name != "deskew" && test_name != "errors" &&
           test_name != "relock" && test_name != "early")
    fail("unknown test");

  clocks_ready = 1'b1;
  if (test_name == "rx_reset") begin
    run_rx_reset;
  end else begin
    repeat (6) @(posedge rx_clk);
    #(2.0);
    rx_rst_n = 1'b1;
    core_reset(40);
  end
  if (test_name == "deskew")
    run_deskew;
  else if (test_name == "errors")
    run_errors;
  else if (test_name == "relock")
    run_relock;
  else if (test_name == "early")
    run_early;
  if (!stream_mode) begin
    sequencer_on = 1'b1;
    repeat (20) @(posedge core_clk);
    solving = 1'b1;
    wait (!solving && taken == issued);
  end

  // A core reset between passes, then one more pass
  if (test_name == "stall") begin
    sequencer_on = 1'b0;
    core_reset(32);
    sequencer_on = 1'b1;
    passes = passes + 1;
    solving = 1'b1;
    wait (!solving && taken == issued);
  end
  repeat (64) @(posedge core_clk);
  if (res_valid)
    fail("result left over after the last pass");
  if (requested != issued)
    fail("coef_req count differs from the solve count");
  if (stream_mode)
    $display("%0d releases, %0d discarded, %0d zero-filled, %0d overflows", releases, discard_events,
             fill_events, overflow_events);
  else
    $display("%0d results checked, %0d slots held back", taken, slots_held);

  // Unpaused passes take one result per 8-cycle slot
  if (!stream_mode && slots_held == 0) begin
    $display("FIGURE solve_cycles %0d", solve_cycles_max);
    if (solve_cycles_max != 8 * 255)
      fail("solve pass not at one result per slot");
  end
  if (!failed)
    $display("BENCH PASS");
  $finish;
end

initial begin : watchdog
  wait (clocks_ready);
  #(200000.0 * core_period);
  $display("watchdog: %0d issued, %0d taken", issued, taken);
  fail("watchdog expired");
end

endmodule
