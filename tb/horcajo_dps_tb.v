`timescale 1ns/1ps

module horcajo_dps_tb;

// SIZES AND CODES
localparam MAX_FRAMES   = 8;
localparam MAX_SUBS     = 4;
localparam STREAM_DEPTH = 8192;
localparam POSITIONS    = MAX_FRAMES * MAX_SUBS * 8;
localparam SLOTS        = POSITIONS * 8;
localparam QUEUE_DEPTH  = 128;
localparam PIXELS       = 2048;

localparam PACKET_GOOD        = 0;
localparam PACKET_LOST        = 1;
localparam PACKET_BAD_CRC     = 2;
localparam PACKET_BAD_DATA    = 3;
localparam PACKET_BAD_CONTROL = 4;
localparam PACKET_SHORT       = 5;
localparam PACKET_LONG        = 6;
localparam PACKET_SOP_INSIDE  = 7;
localparam PACKET_REPEAT      = 8;
localparam PACKET_SWAP_FIRST  = 9;
localparam PACKET_SWAP_SECOND = 10;
localparam PACKET_SKIPS       = 11;
localparam PACKET_UNMARKED    = 12;   // good, but not timed for the skew figure

localparam FATE_FULL   = 0;   // every result, in order
localparam FATE_PREFIX = 1;   // a reset may cut the results short
localparam FATE_DROP   = 2;   // results must be cut short by backpressure
localparam FATE_NONE   = 3;   // no results
localparam FATE_EITHER = 4;   // every result or none

localparam STALL_NONE      = 0;
localparam STALL_BLOCK     = 1;
localparam STALL_ALTERNATE = 2;
localparam STALL_RANDOM    = 3;

localparam [11:0] ADDR_ID             = 12'h000;
localparam [11:0] ADDR_CTRL           = 12'h004;
localparam [11:0] ADDR_SUBFRAMES      = 12'h008;
localparam [11:0] ADDR_STATUS         = 12'h00C;
localparam [11:0] ADDR_IRQ_STATUS     = 12'h010;
localparam [11:0] ADDR_IRQ_ENABLE     = 12'h014;
localparam [11:0] ADDR_FRAME_COUNT    = 12'h018;
localparam [11:0] ADDR_CRC_ERRORS     = 12'h020;
localparam [11:0] ADDR_FILL_PACKETS   = 12'h024;
localparam [11:0] ADDR_OVERFLOWS      = 12'h028;
localparam [11:0] ADDR_RESIDUE_ERRORS = 12'h02C;
localparam [11:0] ADDR_DROPPED_FRAMES = 12'h030;
localparam [11:0] ADDR_ABORTED_FRAMES = 12'h034;
localparam [11:0] ADDR_COUNTER_CLEAR  = 12'h038;
localparam [11:0] ADDR_COEF           = 12'h800;

localparam [31:0] WORD_IDLE = 32'h0000_0000;
localparam [31:0] WORD_SKIP = 32'h1000_0000;
localparam [31:0] WORD_FLOOD_SOP = {4'h2, 4'h0, 11'd1, 3'd5, 10'd0};   // subframe 1, packet 5
localparam [31:0] WORD_FLOOD_EOP = 32'h3000_0000;

localparam real AHB_DRIVE = 1.0;   // ns after the hclk edge
localparam real LANE_DRIVE = 1.5;  // ns after the rx_clk edge

// RUN SETTINGS
reg [8*16-1:0] test_name;
integer seed;
integer first_draw;
real core_period;
real hclk_period;
real scan_period;
real watchdog_ns;
reg failed = 1'b0;
reg clocks_ready = 1'b0;
reg common_clock = 1'b0;   // every clock is a copy of scan_clk
reg test_mode = 1'b0;
reg monitor_on = 1'b0;
reg hclk_run = 1'b1;

// DUT PORTS
reg core_clk;
reg core_rst_n;
reg scan_clk;
reg hclk;
reg hresetn;
reg [7:0] rx_rst_n;
wire [7:0] rx_clk;
wire [31:0] lane_data [0:7];
wire [7:0] lane_ctrl;
reg m_axis_tready;
wire [63:0] m_axis_tdata;
wire m_axis_tvalid;
wire m_axis_tlast;
wire m_axis_tuser;
wire frame_sync;
reg ahb_hsel;
reg [11:0] ahb_haddr;
reg [1:0] ahb_htrans;
reg ahb_hwrite;
reg [2:0] ahb_hsize;
reg [31:0] ahb_hwdata;
reg [2:0] ahb_hburst = 3'd0;      // ignored by the slave, so driven at random
reg [3:0] ahb_hprot = 4'd3;
wire [31:0] ahb_hrdata;
wire ahb_hreadyout;
wire ahb_hresp;
wire irq;
wire [7:0] scan_out;
wire ahb_in_reset = !hresetn;

horcajo_dps dut (
  .core_clk      (core_clk),
  .core_rst_n    (core_rst_n),
  .scan_clk      (scan_clk),
  .test_mode     (test_mode),
  .scan_en       (1'b0),
  .scan_in       (8'd0),
  .scan_out      (scan_out),
  .rx_clk0       (rx_clk[0]),
  .rx_rst_n0     (rx_rst_n[0]),
  .lane0_data    (lane_data[0]),
  .lane0_ctrl    (lane_ctrl[0]),
  .rx_clk1       (rx_clk[1]),
  .rx_rst_n1     (rx_rst_n[1]),
  .lane1_data    (lane_data[1]),
  .lane1_ctrl    (lane_ctrl[1]),
  .rx_clk2       (rx_clk[2]),
  .rx_rst_n2     (rx_rst_n[2]),
  .lane2_data    (lane_data[2]),
  .lane2_ctrl    (lane_ctrl[2]),
  .rx_clk3       (rx_clk[3]),
  .rx_rst_n3     (rx_rst_n[3]),
  .lane3_data    (lane_data[3]),
  .lane3_ctrl    (lane_ctrl[3]),
  .rx_clk4       (rx_clk[4]),
  .rx_rst_n4     (rx_rst_n[4]),
  .lane4_data    (lane_data[4]),
  .lane4_ctrl    (lane_ctrl[4]),
  .rx_clk5       (rx_clk[5]),
  .rx_rst_n5     (rx_rst_n[5]),
  .lane5_data    (lane_data[5]),
  .lane5_ctrl    (lane_ctrl[5]),
  .rx_clk6       (rx_clk[6]),
  .rx_rst_n6     (rx_rst_n[6]),
  .lane6_data    (lane_data[6]),
  .lane6_ctrl    (lane_ctrl[6]),
  .rx_clk7       (rx_clk[7]),
  .rx_rst_n7     (rx_rst_n[7]),
  .lane7_data    (lane_data[7]),
  .lane7_ctrl    (lane_ctrl[7]),
  .m_axis_tdata  (m_axis_tdata),
  .m_axis_tvalid (m_axis_tvalid),
  .m_axis_tready (m_axis_tready),
  .m_axis_tlast  (m_axis_tlast),
  .m_axis_tuser  (m_axis_tuser),
  .frame_sync    (frame_sync),
  .hclk          (hclk),
  .hresetn       (hresetn),
  .ahb_hsel      (ahb_hsel),
  .ahb_haddr     (ahb_haddr),
  .ahb_htrans    (ahb_htrans),
  .ahb_hwrite    (ahb_hwrite),
  .ahb_hsize     (ahb_hsize),
  .ahb_hburst    (ahb_hburst),
  .ahb_hprot     (ahb_hprot),
  .ahb_hready    (ahb_hreadyout),
  .ahb_hwdata    (ahb_hwdata),
  .ahb_hrdata    (ahb_hrdata),
  .ahb_hreadyout (ahb_hreadyout),
  .ahb_hresp     (ahb_hresp),
  .irq           (irq)
);

// FAILURE AND PASS
task fail;
  input [8*64-1:0] reason;
  begin
    if (!failed)
      $display("BENCH FAIL %0s (test %0s, %0t ps)", reason, test_name, $time);
    failed = 1'b1;
    $finish;
  end
endtask

task pass;
  begin
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end
endtask

// CORE, AHB AND SCAN CLOCKS
initial begin
  core_clk = 1'b0;
  wait (clocks_ready);
  while (!common_clock) begin
    #(core_period / 2.0);
    core_clk = ~core_clk;
  end
end

// A stopped hclk parks low and restarts half a period after hclk_run rises
initial begin
  hclk = 1'b0;
  wait (clocks_ready);
  #(0.7);
  while (!common_clock) begin
    if (!hclk_run && !hclk)
      wait (hclk_run);
    #(hclk_period / 2.0);
    hclk = ~hclk;
  end
end

always @(scan_clk) begin
  if (common_clock) begin
    core_clk = scan_clk;
    hclk = scan_clk;
  end
end

initial begin
  scan_clk = 1'b0;
  wait (clocks_ready);
  #(0.3);
  forever begin
    #(scan_period / 2.0);
    scan_clk = ~scan_clk;
  end
end

integer core_cycle;
initial core_cycle = 0;
always @(posedge core_clk) core_cycle <= core_cycle + 1;

// LANE STREAMS
reg [32:0] stream [0:8*STREAM_DEPTH-1];
integer stream_position [0:8*STREAM_DEPTH-1];
integer tx_len [0:7];
integer tx_ptr [0:7];
integer tx_skew [0:7];
real tx_base [0:7];
real tx_ref;
real tx_start;
reg [7:0] tx_on;

real rx_half [0:7];
real rx_phase [0:7];
reg [7:0] rx_run;

// Discard flood: each SOP word ends the packet that the one before it opened,
// and the EOP after the last ends that one short, so a lane that sends N SOP
// words and an EOP counts N discarded packets. It goes before the lane's
// stream.
integer flood_sops [0:7];
reg [7:0] flood_eop;

// Send time of each packet start per position, for the skew figure
real sop_first [0:POSITIONS-1];
real sop_last [0:POSITIONS-1];
integer sop_lanes [0:POSITIONS-1];

task note_sop;
  input integer position;
  begin
    if (sop_lanes[position] == 0) begin
      sop_first[position] = $realtime;
      sop_last[position] = $realtime;
    end
    if ($realtime < sop_first[position])
      sop_first[position] = $realtime;
    if ($realtime > sop_last[position])
      sop_last[position] = $realtime;
    sop_lanes[position] = sop_lanes[position] + 1;
  end
endtask

genvar lane_index;
generate
  for (lane_index = 0; lane_index < 8; lane_index = lane_index + 1) begin : lane
    reg clock;
    reg [31:0] data;
    reg control;
    real next_edge;

    assign rx_clk[lane_index] = clock;
    assign lane_data[lane_index] = data;
    assign lane_ctrl[lane_index] = control;

    // A stopped clock parks low and restarts half a period after rx_run rises
    initial begin
      clock = 1'b0;
      data = WORD_IDLE;
      control = 1'b1;
      wait (clocks_ready);
      next_edge = rx_phase[lane_index];
      if (common_clock)
        forever begin
          @(scan_clk);
          clock = scan_clk;
        end
      forever begin
        if (!rx_run[lane_index] && !clock) begin
          wait (rx_run[lane_index]);
          next_edge = $realtime + rx_half[lane_index];
        end
        if (next_edge > $realtime)
          #(next_edge - $realtime);
        clock = ~clock;
        next_edge = next_edge + rx_half[lane_index];
      end
    end

    // Each entry leaves no earlier than its due time, SKIP fills the rest
    always @(posedge clock) begin : sender
      reg [32:0] entry;
      integer position;
      entry = {1'b1, WORD_IDLE};
      if (flood_sops[lane_index] > 0) begin
        entry = {1'b1, WORD_FLOOD_SOP};
        flood_sops[lane_index] = flood_sops[lane_index] - 1;
        if (flood_sops[lane_index] == 0)
          flood_eop[lane_index] = 1'b1;
      end else if (flood_eop[lane_index]) begin
        entry = {1'b1, WORD_FLOOD_EOP};
        flood_eop[lane_index] = 1'b0;
      end else if (tx_on[lane_index] && tx_ptr[lane_index] < tx_len[lane_index]) begin
        if ($realtime >= tx_base[lane_index] + tx_ptr[lane_index] * tx_ref) begin
          entry = stream[lane_index * STREAM_DEPTH + tx_ptr[lane_index]];
          position = stream_position[lane_index * STREAM_DEPTH + tx_ptr[lane_index]];
          if (position >= 0)
            note_sop(position);
          tx_ptr[lane_index] = tx_ptr[lane_index] + 1;
        end else begin
          entry = {1'b1, WORD_SKIP};
        end
      end
      #(LANE_DRIVE);
      data = entry[31:0];
      control = entry[32];
    end
  end
endgenerate

task wait_rx_edge;
  input integer lane_number;
  begin
    case (lane_number)
      0: @(posedge rx_clk[0]);
      1: @(posedge rx_clk[1]);
      2: @(posedge rx_clk[2]);
      3: @(posedge rx_clk[3]);
      4: @(posedge rx_clk[4]);
      5: @(posedge rx_clk[5]);
      6: @(posedge rx_clk[6]);
      default: @(posedge rx_clk[7]);
    endcase
  end
endtask

function real entry_time;
  input integer lane_number;
  input integer index;
  begin
    entry_time = tx_base[lane_number] + index * tx_ref;
  end
endfunction

task wait_until;
  input real when;
  begin
    if (when < $realtime - 1.0)
      fail("bench event scheduled in the past");
    if (when > $realtime)
      #(when - $realtime);
  end
endtask

// FRAME PLAN
integer plan_frames;
integer frame_tag [0:MAX_FRAMES-1];
integer frame_subs [0:MAX_FRAMES-1];
integer frame_fate [0:MAX_FRAMES-1];
integer frame_gap [0:MAX_FRAMES-1];
integer frame_extra [0:MAX_FRAMES-1];   // packets sent past the last subframe
reg [31:0] word_mem [0:MAX_FRAMES*MAX_SUBS*PIXELS-1];
reg fill_mask [0:SLOTS-1];
reg fill_optional [0:SLOTS-1];   // either outcome meets the specification
integer packet_mode [0:SLOTS-1];
integer packet_entry [0:SLOTS-1];
integer position_gap [0:POSITIONS-1];
integer packet_gap;
integer expected_crc_errors;

function integer word_index;
  input integer frame, subframe, lane_number, pixel;
  begin
    word_index = ((frame * MAX_SUBS + subframe) * 8 + lane_number) * 256 + pixel;
  end
endfunction

function integer position_index;
  input integer frame, subframe, packet;
  begin
    position_index = (frame * MAX_SUBS + subframe) * 8 + packet;
  end
endfunction

function integer slot_index;
  input integer frame, subframe, packet, lane_number;
  begin
    slot_index = position_index(frame, subframe, packet) * 8 + lane_number;
  end
endfunction

task plan_clear;
  integer i;
  begin
    plan_frames = 0;
    packet_gap = 0;
    for (i = 0; i < SLOTS; i = i + 1) begin
      fill_mask[i] = 1'b0;
      fill_optional[i] = 1'b0;
      packet_mode[i] = PACKET_GOOD;
      packet_entry[i] = 0;
    end
    for (i = 0; i < POSITIONS; i = i + 1) begin
      position_gap[i] = 0;
      sop_lanes[i] = 0;
      sop_first[i] = 0.0;
      sop_last[i] = 0.0;
    end
    for (i = 0; i < MAX_FRAMES; i = i + 1) begin
      frame_gap[i] = 0;
      frame_extra[i] = 0;
      frame_tag[i] = 0;
      frame_subs[i] = 1;
      frame_fate[i] = FATE_NONE;
    end
    for (i = 0; i < 2 * MAX_FRAMES; i = i + 1) begin
      stall_kind[i] = STALL_NONE;
      stall_start[i] = 0;
      stall_length[i] = 0;
    end
  end
endtask

task plan_frame;
  input integer tag, subframes, fate;
  begin
    frame_tag[plan_frames] = tag;
    frame_subs[plan_frames] = subframes;
    frame_fate[plan_frames] = fate;
    plan_frames = plan_frames + 1;
  end
endtask

// The sensor sends packets of the next subframe with the old tag, as it does
// when SUBFRAMES is lowered while it runs. None of them may be counted.
task plan_extra;
  input integer frame, packets;
  integer lane_number, pixel;
  begin
    if (frame_subs[frame] >= MAX_SUBS || packets > 8)
      fail("extra packets outside the plan");
    frame_extra[frame] = packets;
    for (lane_number = 0; lane_number < 8; lane_number = lane_number + 1)
      for (pixel = 0; pixel < 32 * packets; pixel = pixel + 1)
        word_mem[word_index(frame, frame_subs[frame], lane_number, pixel)] = $urandom;
  end
endtask

task mark_fill;
  input integer frame, subframe, packet, lane_number;
  begin
    fill_mask[slot_index(frame, subframe, packet, lane_number)] = 1'b1;
  end
endtask

task mark_optional;
  input integer frame, subframe, packet, lane_number;
  begin
    fill_optional[slot_index(frame, subframe, packet, lane_number)] = 1'b1;
  end
endtask

task set_mode;
  input integer frame, subframe, packet, lane_number, mode;
  begin
    packet_mode[slot_index(frame, subframe, packet, lane_number)] = mode;
  end
endtask

// WORD PATTERNS
// Gates 3 to 5 stay at or below the laser-off gate, so every bin lies in 0 to 7
task words_random;
  input integer frame;
  integer subframe, lane_number, pixel;
  reg [3:0] gate [0:7];
  integer g;
  begin
    for (subframe = 0; subframe < frame_subs[frame]; subframe = subframe + 1)
      for (lane_number = 0; lane_number < 8; lane_number = lane_number + 1)
        for (pixel = 0; pixel < 256; pixel = pixel + 1) begin
          gate[7] = $urandom % 4;
          gate[6] = 8 + $urandom % 8;
          gate[0] = $urandom % 16;
          gate[1] = $urandom % 16;
          gate[2] = $urandom % 16;
          gate[3] = $urandom % (gate[7] + 1);
          gate[4] = $urandom % (gate[7] + 1);
          gate[5] = $urandom % (gate[7] + 1);
          for (g = 0; g < 8; g = g + 1)
            word_mem[word_index(frame, subframe, lane_number, pixel)][4*g +: 4] = gate[g];
        end
  end
endtask

// Gate 0 comes from subframe 0 only and gate 1 from subframe 1 only, each a
// value that differs between neighbouring pixels, packets, lanes and frames
task words_distinct;
  input integer frame;
  integer subframe, lane_number, pixel;
  reg [31:0] word;
  begin
    for (subframe = 0; subframe < frame_subs[frame]; subframe = subframe + 1)
      for (lane_number = 0; lane_number < 8; lane_number = lane_number + 1)
        for (pixel = 0; pixel < 256; pixel = pixel + 1) begin
          word = 32'd0;
          if (subframe == 0)
            word[3:0] = 1 + (pixel * 7 + lane_number * 3 + frame * 5) % 15;
          else
            word[7:4] = 1 + (pixel * 7 + lane_number * 3 + frame * 5 + subframe * 11) % 15;
          word[11:8] = $urandom % 16;
          word[27:24] = 15;
          word[31:28] = $urandom % 3;
          word_mem[word_index(frame, subframe, lane_number, pixel)] = word;
        end
  end
endtask

// STREAM BUILDING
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

task emit;
  input integer lane_number;
  input control;
  input [31:0] word;
  input integer position;
  begin
    if (tx_len[lane_number] >= STREAM_DEPTH)
      fail("stream memory too small");
    stream[lane_number * STREAM_DEPTH + tx_len[lane_number]] = {control, word};
    stream_position[lane_number * STREAM_DEPTH + tx_len[lane_number]] = position;
    tx_len[lane_number] = tx_len[lane_number] + 1;
  end
endtask

task emit_idle;
  input integer lane_number, count;
  integer i;
  begin
    for (i = 0; i < count; i = i + 1)
      emit(lane_number, 1'b1, WORD_IDLE, -1);
  end
endtask

// One packet with the words of (frame, subframe, packet); returns the words used
task emit_packet;
  input integer lane_number, frame, subframe, packet, mode;
  output integer used;
  reg [31:0] sop;
  reg [31:0] word;
  reg [15:0] crc;
  integer j, count, position;
  begin
    sop = {4'h2, frame_tag[frame][3:0], subframe[10:0], packet[2:0], 10'd0};
    position = (mode == PACKET_GOOD) ? position_index(frame, subframe, packet) : -1;
    used = 0;
    if (mode == PACKET_SOP_INSIDE) begin
      emit(lane_number, 1'b1, sop, -1);
      for (j = 0; j < 3; j = j + 1)
        emit(lane_number, 1'b0, word_mem[word_index(frame, subframe, lane_number, 32 * packet + j)], -1);
      used = used + 4;
    end
    crc = crc_word(16'hFFFF, sop);
    emit(lane_number, 1'b1, sop, position);
    count = 32;
    if (mode == PACKET_SHORT)
      count = 31;
    if (mode == PACKET_LONG)
      count = 33;
    for (j = 0; j < count; j = j + 1) begin
      word = word_mem[word_index(frame, subframe, lane_number, 32 * packet + (j % 32))];
      crc = crc_word(crc, word);
      if (mode == PACKET_BAD_DATA && j == 5)
        word[17] = ~word[17];
      emit(lane_number, 1'b0, word, -1);
      if (mode == PACKET_BAD_CONTROL && j == 10) begin
        emit(lane_number, 1'b1, 32'h5000_0000 | (j << 8), -1);
        used = used + 1;
      end
      if (mode == PACKET_SKIPS && j == 3) begin
        emit(lane_number, 1'b1, WORD_SKIP, -1);
        used = used + 1;
      end
      if (mode == PACKET_SKIPS && j == 20) begin
        emit(lane_number, 1'b1, WORD_IDLE, -1);
        used = used + 1;
      end
    end
    if (mode == PACKET_BAD_CRC)
      crc = crc ^ 16'h0001;
    emit(lane_number, 1'b1, {4'h3, 12'd0, crc}, -1);
    used = used + count + 2;
  end
endtask

// All lanes stay aligned: each packet slot takes 34 + packet_gap words
reg build_go = 1'b0;

task build_streams;
  integer i;
  begin
    build_go = 1'b1;
    wait (!build_go);
    expected_crc_errors = 0;
    for (i = 0; i < SLOTS; i = i + 1)
      case (packet_mode[i])
        PACKET_BAD_CRC, PACKET_BAD_DATA, PACKET_BAD_CONTROL, PACKET_SHORT, PACKET_LONG, PACKET_SOP_INSIDE:
          expected_crc_errors = expected_crc_errors + 1;
        default: ;
      endcase
  end
endtask

initial begin : stream_builder
  integer frame, subframe, packet, lane_number, mode, used, slot, i;
  forever begin
    wait (build_go);
    for (lane_number = 0; lane_number < 8; lane_number = lane_number + 1)
      tx_len[lane_number] = 0;
    for (frame = 0; frame < plan_frames; frame = frame + 1) begin
      for (subframe = 0; subframe < frame_subs[frame]; subframe = subframe + 1)
        for (packet = 0; packet < 8; packet = packet + 1) begin
          for (lane_number = 0; lane_number < 8; lane_number = lane_number + 1) begin
            slot = slot_index(frame, subframe, packet, lane_number);
            mode = packet_mode[slot];
            packet_entry[slot] = tx_len[lane_number];
            used = 0;
            case (mode)
              PACKET_LOST: begin
                emit_idle(lane_number, 34);
                used = 34;
                fill_mask[slot] = 1'b1;
              end
              PACKET_REPEAT: begin
                emit_packet(lane_number, frame, subframe, packet - 1, PACKET_UNMARKED, used);
                fill_mask[slot] = 1'b1;
              end
              // The early packet holds the next position from its release on, so the
              // deadline releases that position before the other lanes complete it
              PACKET_SWAP_FIRST: begin
                emit_packet(lane_number, frame, subframe, packet + 1, PACKET_UNMARKED, used);
                fill_mask[slot] = 1'b1;
                for (i = 0; i < 8; i = i + 1)
                  if (i != lane_number)
                    fill_mask[slot_index(frame, subframe, packet + 1, i)] = 1'b1;
              end
              PACKET_SWAP_SECOND: begin
                emit_packet(lane_number, frame, subframe, packet - 1, PACKET_UNMARKED, used);
              end
              default: begin
                emit_packet(lane_number, frame, subframe, packet, mode, used);
                if (mode == PACKET_BAD_CRC || mode == PACKET_BAD_DATA || mode == PACKET_BAD_CONTROL ||
                    mode == PACKET_SHORT || mode == PACKET_LONG)
                  fill_mask[slot] = 1'b1;
              end
            endcase
            if (used > 34 + packet_gap)
              fail("packet variant longer than its slot");
            emit_idle(lane_number, 34 + packet_gap - used + position_gap[position_index(frame, subframe, packet)]);
          end
        end
      for (packet = 0; packet < frame_extra[frame]; packet = packet + 1)
        for (lane_number = 0; lane_number < 8; lane_number = lane_number + 1) begin
          packet_entry[slot_index(frame, frame_subs[frame], packet, lane_number)] = tx_len[lane_number];
          emit_packet(lane_number, frame, frame_subs[frame], packet, PACKET_UNMARKED, used);
          emit_idle(lane_number, packet_gap);
        end
      for (lane_number = 0; lane_number < 8; lane_number = lane_number + 1)
        emit_idle(lane_number, frame_gap[frame]);
    end
    build_go = 1'b0;
  end
end

// Due time of word j of a packet slot (j = 0 is the SOP)
function real slot_time;
  input integer frame, subframe, packet, lane_number, word;
  begin
    slot_time = entry_time(lane_number, packet_entry[slot_index(frame, subframe, packet, lane_number)] + word);
  end
endfunction

task start_lanes;
  input real delay;
  integer n;
  begin
    tx_start = $realtime + delay;
    for (n = 0; n < 8; n = n + 1) begin
      tx_base[n] = tx_start + tx_skew[n] * tx_ref;
      tx_ptr[n] = 0;
    end
    tx_on = 8'hFF;
  end
endtask

// Jump every lane to just before a frame, across the idle words of a gap
task advance_lanes;
  input integer frame;
  integer n, index;
  begin
    for (n = 0; n < 8; n = n + 1) begin
      index = packet_entry[slot_index(frame, 0, 0, n)] - 5;
      tx_base[n] = $realtime + 100.0 + (tx_skew[n] - index) * tx_ref;
      tx_ptr[n] = index;
    end
  end
endtask

// Restart a lane at the entry that is due now, as a free-running sensor does
task resume_lane;
  input integer lane_number;
  integer index;
  begin
    index = 0;
    while (entry_time(lane_number, index) < $realtime)
      index = index + 1;
    tx_ptr[lane_number] = index;
  end
endtask

// REFERENCE MODEL
reg [255:0] model_table [0:63];
reg [255:0] model_staging = 256'd0;
reg [255:0] coef_source [0:63];
reg [63:0] expected_frame [0:PIXELS-1];
reg [63:0] expected_other [0:PIXELS-1];

function [47:0] solve_pixel;
  input [127:0] counts;
  integer g, ambient, gray_gate, half;
  reg [5:0] gray;
  reg [5:0] bin;
  reg [255:0] coefficients;
  reg signed [9:0] c;
  reg signed [63:0] x0, x1, x2, n, fraction, amplitude, background;
  reg [7:0] f;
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
    bin[5] = gray[5];
    for (g = 4; g >= 0; g = g - 1)
      bin[g] = bin[g+1] ^ gray[g];
    coefficients = model_table[bin];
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

// expected_other takes the optional fills, expected_frame leaves them out
task compute_expected;
  input integer frame;
  integer raster, lane_number, pixel, subframe, g, slot;
  reg [127:0] counts;
  reg [127:0] counts_other;
  reg [31:0] word;
  reg frame_error;
  reg frame_error_other;
  begin
    frame_error = 1'b0;
    frame_error_other = 1'b0;
    for (g = slot_index(frame, 0, 0, 0); g < slot_index(frame, frame_subs[frame], 0, 0); g = g + 1) begin
      frame_error = frame_error | fill_mask[g];
      frame_error_other = frame_error_other | fill_mask[g] | fill_optional[g];
    end
    for (raster = 0; raster < PIXELS; raster = raster + 1) begin
      lane_number = raster % 8;
      pixel = raster / 8;
      counts = 128'd0;
      counts_other = 128'd0;
      for (subframe = 0; subframe < frame_subs[frame]; subframe = subframe + 1) begin
        slot = slot_index(frame, subframe, pixel / 32, lane_number);
        word = word_mem[word_index(frame, subframe, lane_number, pixel)];
        for (g = 0; g < 8; g = g + 1) begin
          if (!fill_mask[slot])
            counts[16*g +: 16] = counts[16*g +: 16] + word[4*g +: 4];
          if (!fill_mask[slot] && !fill_optional[slot])
            counts_other[16*g +: 16] = counts_other[16*g +: 16] + word[4*g +: 4];
        end
      end
      expected_frame[raster] = {11'd0, frame_tag[frame][3:0], frame_error, solve_pixel(counts)};
      expected_other[raster] = {11'd0, frame_tag[frame][3:0], frame_error_other, solve_pixel(counts_other)};
    end
  end
endtask

function [255:0] bench_coefficients;
  input integer bin, variant;
  integer row, gate, value;
  begin
    bench_coefficients = 256'd0;
    for (row = 0; row < 3; row = row + 1)
      for (gate = 0; gate < 8; gate = gate + 1) begin
        value = 0;
        if (row == 0 && gate == 0)
          value = 256 - 8 * variant;
        if (row == 0 && gate == 7)
          value = -1 - variant;
        if (row == 1 && gate == 7)
          value = -6;
        if (row == 1 && gate == 1)
          value = 256;
        if (row == 2 && gate == 2)
          value = 64 + 8 * bin + 16 * variant;
        if (row == 2 && gate == 6)
          value = -20 - bin;
        if (row == 2 && gate == 7)
          value = 30;
        bench_coefficients[10*(8*row+gate) +: 10] = value[9:0];
      end
    bench_coefficients[255:240] = {8'hC0 + variant[7:0], bin[7:0]};
  end
endfunction

// RESULT MONITOR
// Scalars that several processes share start here and are never assigned by
// the main process, because Verilator may carry a value that the main process
// assigned across a wait in it
integer mon_frame = 0;
integer mon_beat = 0;
reg mon_in_frame = 1'b0;
integer mon_first_cycle = 0;
integer frames_checked = 0;
integer mismatches = 0;
integer mismatch_prints = 8;
integer optional_taken = 0;      // results that show an optional zero fill
reg frame_error_seen = 1'b0;
integer solve_cycles_max = 0;
reg previous_stall = 1'b0;
reg [63:0] previous_data = 64'd0;
reg previous_user = 1'b0;
reg previous_last = 1'b0;
reg check_case = 1'b0;
reg [63:0] case_expected [0:3*PIXELS-1];
integer lows_in_frame [0:MAX_FRAMES-1];
real first_result_time [0:MAX_FRAMES-1];

function integer next_expected;
  input integer frame;
  integer f;
  begin
    f = frame;
    while (f < plan_frames && frame_fate[f] == FATE_NONE)
      f = f + 1;
    next_expected = f;
  end
endfunction

task take_beat;
  integer raster;
  begin
    if (m_axis_tdata[63:53] != 11'd0)
      fail("tdata bits 63:53 not zero");
    if (m_axis_tuser) begin
      if (mon_in_frame) begin
        if (frame_fate[mon_frame] == FATE_FULL || frame_fate[mon_frame] == FATE_EITHER) begin
          $display("frame %0d ended after %0d results", mon_frame, mon_beat);
          fail("frame results cut short");
        end
        mon_frame = next_expected(mon_frame + 1);
      end
      while (mon_frame < plan_frames && (frame_fate[mon_frame] == FATE_NONE || (frame_fate[mon_frame] != FATE_FULL &&
             m_axis_tdata[52:49] != frame_tag[mon_frame][3:0])))
        mon_frame = next_expected(mon_frame + 1);
      if (mon_frame >= plan_frames) begin
        $display("unexpected frame with tag %0d", m_axis_tdata[52:49]);
        fail("more frames than planned");
      end
      if (m_axis_tdata[52:49] != frame_tag[mon_frame][3:0]) begin
        $display("frame with tag %0d where frame %0d (tag %0d) is due", m_axis_tdata[52:49], mon_frame,
                 frame_tag[mon_frame]);
        fail("result frame of another tag");
      end
      first_result_time[mon_frame] = $realtime;
      compute_expected(mon_frame);
      if (check_case) begin
        for (raster = 0; raster < PIXELS; raster = raster + 1)
          if (expected_frame[raster] != case_expected[mon_frame * PIXELS + raster]) begin
            $display("reference %h, case file %h at frame %0d pixel %0d", expected_frame[raster],
                     case_expected[mon_frame * PIXELS + raster], mon_frame, raster);
            fail("bench reference disagrees with the case file");
            raster = PIXELS;
          end
      end
      mon_in_frame = 1'b1;
      mon_beat = 0;
      mon_first_cycle = core_cycle;
    end else if (!mon_in_frame) begin
      fail("result beat outside a frame");
    end
    if (m_axis_tlast != (mon_beat == PIXELS - 1))
      fail("tlast not on raster pixel 2047 alone");
    if (mon_beat == 0)
      frame_error_seen = m_axis_tdata[48];
    if (m_axis_tdata[48] != frame_error_seen)
      fail("frame error bit changes inside a frame");
    if (m_axis_tdata[63:49] != expected_frame[mon_beat][63:49] ||
        (m_axis_tdata[48] != expected_frame[mon_beat][48] && m_axis_tdata[48] != expected_other[mon_beat][48]) ||
        (m_axis_tdata[47:0] != expected_frame[mon_beat][47:0] && m_axis_tdata[47:0] != expected_other[mon_beat][47:0])) begin
      mismatches = mismatches + 1;
      if (mismatches <= mismatch_prints)
        $display("mismatch frame %0d pixel %0d (lane %0d, lane pixel %0d): got %h expected %h",
                 mon_frame, mon_beat, mon_beat % 8, mon_beat / 8, m_axis_tdata, expected_frame[mon_beat]);
    end
    if (expected_frame[mon_beat] != expected_other[mon_beat] && m_axis_tdata[47:0] == expected_other[mon_beat][47:0] &&
        expected_frame[mon_beat][47:0] != expected_other[mon_beat][47:0])
      optional_taken = optional_taken + 1;
    mon_beat = mon_beat + 1;
    if (mon_beat == PIXELS) begin
      if (frame_fate[mon_frame] == FATE_DROP)
        fail("frame complete although its results should be dropped");
      if (stall_kind[2 * mon_frame] == STALL_NONE && stall_kind[2 * mon_frame + 1] == STALL_NONE &&
          core_cycle - mon_first_cycle > solve_cycles_max)
        solve_cycles_max = core_cycle - mon_first_cycle;
      if (frame_fate[mon_frame] == FATE_FULL && lows_in_frame[mon_frame] > 128)
        fail("bench stalled a full frame beyond the published limit");
      if (mismatches > 0)
        fail("result words differ from the reference");
      frames_checked = frames_checked + 1;
      mon_in_frame = 1'b0;
      mon_frame = next_expected(mon_frame + 1);
    end
  end
endtask

always @(negedge core_clk) begin
  if (monitor_on) begin
    if (!core_rst_n && m_axis_tvalid)
      fail("tvalid high during core reset");

    // A core reset ends the frame on the stream, the next one starts with tuser
    if (!core_rst_n && mon_in_frame) begin
      if (frame_fate[mon_frame] == FATE_FULL)
        fail("core reset cut the results of a full frame");
      mon_in_frame = 1'b0;
      mon_frame = next_expected(mon_frame + 1);
    end
    if (previous_stall && core_rst_n &&
        (!m_axis_tvalid || m_axis_tdata != previous_data ||
         m_axis_tuser != previous_user || m_axis_tlast != previous_last))
      fail("result beat changed while tready was low");
    previous_stall = m_axis_tvalid && !m_axis_tready && core_rst_n;
    previous_data = m_axis_tdata;
    previous_user = m_axis_tuser;
    previous_last = m_axis_tlast;
    if (m_axis_tvalid && m_axis_tready && core_rst_n)
      take_beat;
  end
end

// frame_sync pulses are 16 cycles, or two such pulses back to back
integer sync_length = 0;
integer sync_pulses = 0;
always @(negedge core_clk) begin
  if (!monitor_on || !core_rst_n) begin
    sync_length = 0;
  end else if (frame_sync) begin
    if (sync_length == 0)
      sync_pulses = sync_pulses + 1;
    sync_length = sync_length + 1;
    if (sync_length > 32)
      fail("frame_sync high for more than 32 cycles");
  end else begin
    if (sync_length != 0 && sync_length < 16)
      fail("frame_sync pulse shorter than 16 cycles");
    sync_length = 0;
  end
end

// BACKPRESSURE
integer stall_kind [0:2*MAX_FRAMES-1];
integer stall_start [0:2*MAX_FRAMES-1];
integer stall_length [0:2*MAX_FRAMES-1];
integer stall_elapsed [0:2*MAX_FRAMES-1];

task set_stall;
  input integer frame, schedule, kind, start, length;
  begin
    stall_kind[2 * frame + schedule] = kind;
    stall_start[2 * frame + schedule] = start;
    stall_length[2 * frame + schedule] = length;
  end
endtask

always @(posedge core_clk) begin : ready_driver
  reg ready;
  integer p, schedule;
  ready = 1'b1;
  if (mon_in_frame && mon_frame < MAX_FRAMES) begin
    for (p = 0; p < 2; p = p + 1) begin
      schedule = 2 * mon_frame + p;
      if (stall_kind[schedule] != STALL_NONE && stall_elapsed[schedule] < 0 && mon_beat >= stall_start[schedule])
        stall_elapsed[schedule] = 0;
      if (stall_elapsed[schedule] >= 0) begin
        case (stall_kind[schedule])
          STALL_BLOCK:
            if (stall_elapsed[schedule] < stall_length[schedule])
              ready = 1'b0;
          STALL_ALTERNATE:
            if (stall_elapsed[schedule] < stall_length[schedule] && stall_elapsed[schedule] % 2 == 0)
              ready = 1'b0;
          STALL_RANDOM:
            if (lows_in_frame[mon_frame] < stall_length[schedule] && $urandom % 4 == 0)
              ready = 1'b0;
          default: ;
        endcase
        stall_elapsed[schedule] = stall_elapsed[schedule] + 1;
      end
    end
    if (!ready)
      lows_in_frame[mon_frame] = lows_in_frame[mon_frame] + 1;
  end
  #(core_period * 0.2);
  m_axis_tready = ready;
end

// AHB-LITE MASTER
integer queue_count;
reg queue_write [0:QUEUE_DEPTH-1];
reg [11:0] queue_addr [0:QUEUE_DEPTH-1];
reg [31:0] queue_wdata [0:QUEUE_DEPTH-1];
reg [2:0] queue_size [0:QUEUE_DEPTH-1];
reg queue_select [0:QUEUE_DEPTH-1];
reg [31:0] queue_rdata [0:QUEUE_DEPTH-1];
reg queue_error [0:QUEUE_DEPTH-1];
reg queue_error_first [0:QUEUE_DEPTH-1];
integer queue_waits [0:QUEUE_DEPTH-1];
reg ahb_start_now;

task queue_add;
  input write;
  input [11:0] addr;
  input [31:0] wdata;
  input [2:0] size;
  begin
    if (queue_count >= QUEUE_DEPTH)
      fail("AHB queue full");
    queue_write[queue_count] = write;
    queue_addr[queue_count] = addr;
    queue_wdata[queue_count] = wdata;
    queue_size[queue_count] = size;
    queue_select[queue_count] = 1'b1;
    queue_count = queue_count + 1;
  end
endtask

task drive_address;
  input integer i;
  begin
    ahb_hsel = queue_select[i];
    ahb_hburst = $urandom % 8;
    ahb_hprot = $urandom % 16;
    ahb_htrans = 2'b10;
    ahb_haddr = queue_addr[i];
    ahb_hwrite = queue_write[i];
    ahb_hsize = queue_size[i];
  end
endtask

task drive_idle;
  begin
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  end
endtask

// Back-to-back transfers: each address phase overlaps the previous data phase
reg ahb_go = 1'b0;

task ahb_run;
  begin
    ahb_go = 1'b1;
    wait (!ahb_go);
  end
endtask

initial begin : ahb_master
  integer issued, data_slot, done, cycles, i;
  reg ready, response, address_active;
  reg [31:0] read_data;
  forever begin
    wait (ahb_go);
    issued = 0;
    done = 0;
    data_slot = -1;
    cycles = 0;
    address_active = 1'b0;
    for (i = 0; i < queue_count; i = i + 1) begin
      queue_waits[i] = 0;
      queue_error[i] = 1'b0;
      queue_error_first[i] = 1'b0;
      queue_rdata[i] = 32'd0;
    end
    if (!ahb_start_now) begin
      @(posedge hclk);
      #(AHB_DRIVE);
    end
    ahb_start_now = 1'b0;
    if (queue_count > 0) begin
      drive_address(0);
      address_active = 1'b1;
    end
    while (done < queue_count) begin
      @(negedge hclk);
      ready = ahb_hreadyout;
      response = ahb_hresp;
      read_data = ahb_hrdata;
      @(posedge hclk);
      #(AHB_DRIVE);
      cycles = cycles + 1;
      if (cycles > 4000)
        fail("AHB transfer never completed");
      if (ready) begin
        if (data_slot >= 0) begin
          queue_rdata[data_slot] = read_data;
          queue_error[data_slot] = response;
          if (response && !queue_error_first[data_slot])
            fail("ERROR response without its first cycle");
          done = done + 1;
        end
        if (address_active) begin
          data_slot = issued;
          issued = issued + 1;
          ahb_hwdata = queue_write[data_slot] ? queue_wdata[data_slot] : 32'd0;
        end else begin
          data_slot = -1;
        end
        if (issued < queue_count) begin
          drive_address(issued);
          address_active = 1'b1;
        end else begin
          drive_idle;
          address_active = 1'b0;
        end
      end else if (data_slot >= 0) begin
        if (response)
          queue_error_first[data_slot] = 1'b1;
        else
          queue_waits[data_slot] = queue_waits[data_slot] + 1;
      end
    end
    ahb_go = 1'b0;
  end
end

// Register accesses have no wait state; accepted window writes update the model
task queue_account;
  integer i, bin, word;
  begin
    for (i = 0; i < queue_count; i = i + 1) begin
      if (queue_addr[i] < ADDR_COEF && !queue_error[i] && queue_waits[i] != 0) begin
        $display("access to 0x%h took %0d wait states", queue_addr[i], queue_waits[i]);
        fail("register access with wait states");
      end
      if (queue_write[i] && !queue_error[i] && queue_addr[i] >= ADDR_COEF && queue_size[i] == 3'd2) begin
        bin = (queue_addr[i] - ADDR_COEF) / 32;
        word = (queue_addr[i] % 32) / 4;
        model_staging[32*word +: 32] = queue_wdata[i];
        if (word == 7)
          model_table[bin] = model_staging;
      end
    end
  end
endtask

task ahb_single;
  input write;
  input [11:0] addr;
  input [31:0] wdata;
  input [2:0] size;
  begin
    queue_count = 0;
    queue_add(write, addr, wdata, size);
    ahb_run;
  end
endtask

task wait_hclk;
  input integer cycles;
  begin
    repeat (cycles) @(posedge hclk);
    #(AHB_DRIVE);
  end
endtask

// AHB SERVICE
// One process serves every register helper, so each helper is a few lines at its call site
localparam OP_WRITE       = 0;
localparam OP_READ        = 1;
localparam OP_CHECK       = 2;
localparam OP_ERROR       = 3;
localparam OP_COUNTER     = 4;
localparam OP_READY       = 5;
localparam OP_IRQ         = 6;
localparam OP_TABLE_WRITE = 7;
localparam OP_TABLE_CHECK = 8;

reg service_go = 1'b0;
integer service_op;
reg service_write;
reg [11:0] service_addr;
reg [2:0] service_size;
reg [31:0] service_data;
reg [31:0] service_mask;
integer service_low;
integer service_high;
reg [31:0] service_result;

task service;
  input integer op;
  begin
    service_op = op;
    service_go = 1'b1;
    wait (!service_go);
  end
endtask

task ahb_write;
  input [11:0] addr;
  input [31:0] wdata;
  begin
    service_addr = addr;
    service_data = wdata;
    service(OP_WRITE);
  end
endtask

task ahb_read;
  input [11:0] addr;
  output [31:0] rdata;
  begin
    service_addr = addr;
    service(OP_READ);
    rdata = service_result;
  end
endtask

task ahb_check;
  input [11:0] addr;
  input [31:0] mask;
  input [31:0] value;
  begin
    service_addr = addr;
    service_mask = mask;
    service_data = value;
    service(OP_CHECK);
  end
endtask

task ahb_expect_error;
  input write;
  input [11:0] addr;
  input [2:0] size;
  begin
    service_write = write;
    service_addr = addr;
    service_size = size;
    service(OP_ERROR);
  end
endtask

// Event counters reach the hclk side within 64 hclk cycles
task check_counter;
  input [11:0] addr;
  input integer low, high;
  begin
    service_addr = addr;
    service_low = low;
    service_high = high;
    service(OP_COUNTER);
  end
endtask

task wait_core_ready;
  begin
    service(OP_READY);
  end
endtask

task check_irq;
  input [3:0] status_set;
  input [3:0] status_mask;
  begin
    service_data = {28'd0, status_set};
    service_mask = {28'd0, status_mask};
    service(OP_IRQ);
  end
endtask

task write_table;
  input integer first, count;
  begin
    service_low = first;
    service_high = count;
    service(OP_TABLE_WRITE);
  end
endtask

task check_table;
  input integer first, count;
  begin
    service_low = first;
    service_high = count;
    service(OP_TABLE_CHECK);
  end
endtask

initial begin : ahb_service
  integer tries, bin, word, i, done;
  reg [31:0] rdata;
  reg [31:0] enable;
  forever begin
    wait (service_go);
    case (service_op)
      OP_WRITE: begin
        ahb_single(1'b1, service_addr, service_data, 3'd2);
        if (queue_error[0]) begin
          $display("write of 0x%h to 0x%h", service_data, service_addr);
          fail("unexpected ERROR response");
        end
        queue_account;
      end
      OP_READ, OP_CHECK, OP_COUNTER: begin
        if (service_op == OP_COUNTER)
          wait_hclk(80);
        ahb_single(1'b0, service_addr, 32'd0, 3'd2);
        if (queue_error[0]) begin
          $display("read of 0x%h", service_addr);
          fail("unexpected ERROR response");
        end
        queue_account;
        service_result = queue_rdata[0];
        if (service_op == OP_CHECK && (queue_rdata[0] & service_mask) != (service_data & service_mask)) begin
          $display("register 0x%h read 0x%h, expected 0x%h under mask 0x%h", service_addr, queue_rdata[0],
                   service_data, service_mask);
          fail("register value");
        end
        if (service_op == OP_COUNTER && (queue_rdata[0][15:0] < service_low || queue_rdata[0][15:0] > service_high)) begin
          $display("counter 0x%h read %0d, expected %0d to %0d", service_addr, queue_rdata[0][15:0],
                   service_low, service_high);
          fail("event counter");
        end
      end
      OP_ERROR: begin
        ahb_single(service_write, service_addr, 32'hFFFF_FFFF, service_size);
        if (!queue_error[0]) begin
          $display("access to 0x%h of size %0d", service_addr, service_size);
          fail("ERROR response missing");
        end
      end
      OP_READY: begin
        rdata = 32'd0;
        tries = 0;
        while (!rdata[0] && !failed) begin
          ahb_single(1'b0, ADDR_STATUS, 32'd0, 3'd2);
          rdata = queue_error[0] ? 32'd0 : queue_rdata[0];
          tries = tries + 1;
          if (tries > 500)
            fail("STATUS core ready never set");
        end
      end
      OP_IRQ: begin
        ahb_single(1'b0, ADDR_IRQ_STATUS, 32'd0, 3'd2);
        rdata = queue_rdata[0];
        ahb_single(1'b0, ADDR_IRQ_ENABLE, 32'd0, 3'd2);
        enable = queue_rdata[0];
        if ((rdata[3:0] & service_mask[3:0]) != (service_data[3:0] & service_mask[3:0])) begin
          $display("IRQ_STATUS 0x%h, expected 0x%h under mask 0x%h", rdata[3:0], service_data[3:0],
                   service_mask[3:0]);
          fail("IRQ_STATUS");
        end
        if (irq != |(rdata[3:0] & enable[3:0]))
          fail("irq does not follow IRQ_STATUS and IRQ_ENABLE");
      end
      OP_TABLE_WRITE: begin
        done = 0;
        while (done < service_high) begin
          queue_count = 0;
          for (bin = service_low + done; bin < service_low + service_high && queue_count < QUEUE_DEPTH; bin = bin + 1) begin
            for (word = 0; word < 8; word = word + 1)
              queue_add(1'b1, ADDR_COEF + 32 * bin + 4 * word, coef_source[bin][32*word +: 32], 3'd2);
            done = done + 1;
          end
          ahb_run;
          for (i = 0; i < queue_count; i = i + 1)
            if (queue_error[i])
              fail("coefficient write refused");
          queue_account;
        end
      end
      default: begin
        queue_count = 0;
        for (bin = service_low; bin < service_low + service_high; bin = bin + 1)
          for (word = 0; word < 8; word = word + 1)
            queue_add(1'b0, ADDR_COEF + 32 * bin + 4 * word, 32'd0, 3'd2);
        ahb_run;
        for (i = 0; i < queue_count; i = i + 1) begin
          bin = service_low + i / 8;
          word = i % 8;
          if (queue_error[i] || queue_rdata[i] != model_table[bin][32*word +: 32]) begin
            $display("bin %0d word %0d read 0x%h, expected 0x%h", bin, word, queue_rdata[i],
                     model_table[bin][32*word +: 32]);
            fail("coefficient read back");
          end
        end
      end
    endcase
    service_go = 1'b0;
  end
end

// RESETS
task release_core_reset;
  begin
    @(posedge core_clk);
    #(core_period * 0.2);
    core_rst_n = 1'b1;
  end
endtask

task automatic pulse_core_reset;
  input integer cycles;
  begin
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(core_period * 0.2);
    core_rst_n = 1'b1;
  end
endtask

task automatic pulse_lane_reset;
  input integer lane_number, cycles;
  begin
    rx_rst_n[lane_number] = 1'b0;
    repeat (cycles) wait_rx_edge(lane_number);
    #(2.0);
    rx_rst_n[lane_number] = 1'b1;
  end
endtask

// The lane reset starts at word 16 of the packet before, so the flush handshake
// ends inside it, and is released 0.3 ns before the edge that samples the SOP.
// That SOP was sent on an edge inside the reset, so its packet must be ignored
// as well as the one that the reset cut.
task automatic release_before_sop;
  input integer lane_number, frame, packet;
  begin
    wait_until(slot_time(frame, 0, packet - 1, lane_number, 16) + 0.3);
    rx_rst_n[lane_number] = 1'b0;
    wait_until(slot_time(frame, 0, packet, lane_number, 0) - 0.01);
    wait_rx_edge(lane_number);
    #(9.7);
    rx_rst_n[lane_number] = 1'b1;
  end
endtask

task automatic pulse_ahb_reset;
  input integer cycles;
  begin
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #(AHB_DRIVE);
    hresetn = 1'b1;
  end
endtask

task reset_all;
  integer n;
  begin
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    rx_rst_n = 8'h00;
    clocks_ready = 1'b1;
    #(100.0 * core_period);
    release_core_reset;
    monitor_on = 1'b1;
    @(posedge hclk);
    #(AHB_DRIVE);
    hresetn = 1'b1;
    for (n = 0; n < 8; n = n + 1) begin
      wait_rx_edge(n);
      #(2.0);
      rx_rst_n[n] = 1'b1;
    end
  end
endtask

// SET-UP SHARED BY THE RUNS
task lanes_nominal;
  integer n;
  begin
    tx_ref = 10.0;
    for (n = 0; n < 8; n = n + 1) begin
      rx_half[n] = 5.0;
      rx_phase[n] = 0.3 + 1.1 * n;
      tx_skew[n] = 0;
    end
  end
endtask

task bench_table;
  input integer variant;
  integer bin;
  begin
    for (bin = 0; bin < 64; bin = bin + 1)
      coef_source[bin] = bench_coefficients(bin, variant);
  end
endtask

task configure;
  input integer subframes_field, bin_count;
  input [3:0] irq_mask;
  begin
    wait_core_ready;
    write_table(0, bin_count);
    ahb_write(ADDR_SUBFRAMES, subframes_field);
    ahb_write(ADDR_IRQ_ENABLE, {28'd0, irq_mask});
    ahb_write(ADDR_CTRL, 32'd1);
  end
endtask

task wait_frames;
  begin
    wait (mon_frame >= plan_frames);
  end
endtask

// The first result of a frame whose packets all came after the enable, or
// after the configuration reload, follows its last word within the limit
task check_latency;
  input integer frame, limit_cycles;
  integer n;
  real last_word, cycles;
  begin
    last_word = 0.0;
    for (n = 0; n < 8; n = n + 1)
      if (slot_time(frame, frame_subs[frame] - 1, 7, n, 33) > last_word)
        last_word = slot_time(frame, frame_subs[frame] - 1, 7, n, 33);
    if (first_result_time[frame] < 0.0)
      fail("no result time recorded");
    cycles = (first_result_time[frame] - last_word) / core_period;
    $display("frame %0d: first result %0.0f core cycles after its last word", frame, cycles);
    if (cycles > limit_cycles)
      fail("first result late after the last word");
  end
endtask

task check_clean_counters;
  begin
    check_counter(ADDR_CRC_ERRORS, 0, 0);
    check_counter(ADDR_FILL_PACKETS, 0, 0);
    check_counter(ADDR_OVERFLOWS, 0, 0);
    check_counter(ADDR_RESIDUE_ERRORS, 0, 0);
    check_counter(ADDR_DROPPED_FRAMES, 0, 0);
    check_counter(ADDR_ABORTED_FRAMES, 0, 0);
  end
endtask

// RUN: WORKLOAD
// Each file is read over a zero fill and over a ones fill: a line is present
// only where both reads agree, and the entry after the last must stay empty
reg [255:0] coef_zero [0:64];
reg [255:0] coef_ones [0:64];
reg [31:0] words_zero [0:12288];
reg [31:0] words_ones [0:12288];
reg [63:0] expected_zero [0:3*PIXELS];
reg [63:0] expected_ones [0:3*PIXELS];

task check_file;
  input [8*40-1:0] name;
  integer fd;
  begin
    fd = $fopen(name, "r");
    if (fd == 0) begin
      $display("%0s missing", name);
      fail("workload case file missing");
    end else begin
      $fclose(fd);
    end
  end
endtask

task load_case_files;
  integer i;
  begin
    check_file("tests/cases/workload/coef.hex");
    check_file("tests/cases/workload/words.hex");
    check_file("tests/cases/workload/expected.hex");
    for (i = 0; i <= 64; i = i + 1) begin
      coef_zero[i] = {256{1'b0}};
      coef_ones[i] = {256{1'b1}};
    end
    for (i = 0; i <= 12288; i = i + 1) begin
      words_zero[i] = 32'h0000_0000;
      words_ones[i] = 32'hFFFF_FFFF;
    end
    for (i = 0; i <= 3 * PIXELS; i = i + 1) begin
      expected_zero[i] = {64{1'b0}};
      expected_ones[i] = {64{1'b1}};
    end
    $readmemh("tests/cases/workload/coef.hex", coef_zero);
    $readmemh("tests/cases/workload/coef.hex", coef_ones);
    $readmemh("tests/cases/workload/words.hex", words_zero);
    $readmemh("tests/cases/workload/words.hex", words_ones);
    $readmemh("tests/cases/workload/expected.hex", expected_zero);
    $readmemh("tests/cases/workload/expected.hex", expected_ones);
    for (i = 0; i <= 64; i = i + 1)
      if ((coef_zero[i] == coef_ones[i]) != (i < 64))
        fail("coef.hex does not hold exactly 64 lines");
    for (i = 0; i <= 12288; i = i + 1)
      if ((words_zero[i] == words_ones[i]) != (i < 12288))
        fail("words.hex does not hold exactly 12288 lines");
    for (i = 0; i <= 3 * PIXELS; i = i + 1)
      if ((expected_zero[i] == expected_ones[i]) != (i < 3 * PIXELS))
        fail("expected.hex does not hold exactly 6144 lines");
    for (i = 0; i < 64; i = i + 1)
      coef_source[i] = coef_zero[i];
    for (i = 0; i < 12288; i = i + 1)
      word_mem[word_index(i / 4096, (i / 2048) % 2, (i / 32) % 8, ((i / 256) % 8) * 32 + i % 32)] = words_zero[i];
    for (i = 0; i < 3 * PIXELS; i = i + 1)
      case_expected[i] = expected_zero[i];
  end
endtask

task run_workload;
  integer f;
  begin
    plan_clear;
    lanes_nominal;
    for (f = 0; f < 3; f = f + 1)
      plan_frame(f, 2, FATE_FULL);
    load_case_files;
    check_case = 1'b1;
    build_streams;
    reset_all;
    configure(1, 64, 4'b0001);
    start_lanes(100.0);
    wait_frames;
    $display("FIGURE solve_cycles %0d", solve_cycles_max);
    if (sync_pulses < 3)
      fail("frame_sync not pulsed for each frame");
    if (solve_cycles_max != 2047)
      fail("solve pass not at one result per cycle");
    check_clean_counters;
    check_counter(ADDR_FRAME_COUNT, 3, 3);
    check_irq(4'b0001, 4'b1111);
  end
endtask

// RUN: SKEW AND PPM
task run_skew_ppm;
  integer f, n, p, late;
  real worst, period, first_edge;
  integer ppm [0:7];
  integer offsets [0:7];
  begin
    plan_clear;
    for (f = 0; f < 3; f = f + 1) begin
      plan_frame(9 + f, 2, FATE_FULL);
      words_distinct(f);
    end
    build_streams;
    ppm[0] = 300; ppm[1] = -300; ppm[2] = 217; ppm[3] = -150;
    ppm[4] = 300; ppm[5] = -300; ppm[6] = 40; ppm[7] = -260;
    offsets[0] = 0; offsets[1] = 11; offsets[2] = 4; offsets[3] = 8;
    offsets[4] = 2; offsets[5] = 10; offsets[6] = 6; offsets[7] = 1;
    // Rotate the lane assignment by the seed so each seed moves the extremes.
    // The word period is that of the slowest lane, so every other lane pads.
    tx_ref = 10.0031;
    for (n = 0; n < 8; n = n + 1) begin
      rx_half[n] = 5.0 / (1.0 + ppm[(n + seed) % 8] * 1.0e-6);
      tx_skew[n] = offsets[(n + seed) % 8];
      rx_phase[n] = 0.4 + 1.17 * n;
    end
    bench_table(0);
    reset_all;
    configure(1, 8, 4'b0000);
    start_lanes(100.0);

    // The latest lane is the slowest one. Its words fall due just after its own
    // clock edges, so each leaves a full period late and the skew to a lane that
    // sends at once reaches 12 words.
    late = (9 - seed % 8) % 8;
    period = 2.0 * rx_half[late];
    first_edge = rx_phase[late] + $floor((tx_start + 110.0 - rx_phase[late]) / period) * period;
    tx_base[late] = first_edge + 0.05;
    for (n = 0; n < 8; n = n + 1)
      if (n != late)
        tx_base[n] = first_edge + period - 119.9 + tx_skew[n] * tx_ref;
    wait_frames;
    worst = 0.0;
    for (p = 0; p < POSITIONS; p = p + 1)
      if (sop_lanes[p] == 8 && sop_last[p] - sop_first[p] > worst)
        worst = sop_last[p] - sop_first[p];
    $display("largest packet start skew %0.2f ns", worst);
    $display("FIGURE lane_skew_words %0d", $rtoi(worst / 10.0 + 0.5));
    $display("FIGURE lane_words_lost %0d", mismatches);
    if (worst > 121.0)
      fail("bench applied more than 12 words of skew");
    check_clean_counters;
  end
endtask

// RUN: PACKET ERRORS
task run_errors;
  integer f, n, pulses;
  begin
    plan_clear;
    lanes_nominal;
    packet_gap = 4;
    for (f = 0; f < 3; f = f + 1) begin
      plan_frame(3 + f, 2, FATE_FULL);
      words_random(f);
    end
    for (n = 0; n < 8; n = n + 1)
      tx_skew[n] = $urandom % 4;
    // Frame 0: format and CRC faults in their own lanes, and lost packets
    set_mode(0, 0, 2, 1, PACKET_BAD_CRC);
    set_mode(0, 0, 4, 2, PACKET_LOST);
    set_mode(0, 1, 1, 3, PACKET_BAD_DATA);
    set_mode(0, 1, 3, 4, PACKET_BAD_CONTROL);
    set_mode(0, 1, 5, 5, PACKET_SHORT);
    set_mode(0, 0, 6, 6, PACKET_SOP_INSIDE);
    set_mode(0, 0, 1, 7, PACKET_LONG);
    set_mode(0, 0, 3, 0, PACKET_SKIPS);
    set_mode(0, 1, 7, 0, PACKET_SKIPS);
    set_mode(0, 1, 4, 0, PACKET_LOST);
    // Frame 1: a repeat and a swap, late in the frame
    set_mode(1, 1, 3, 1, PACKET_GOOD);
    set_mode(1, 1, 4, 1, PACKET_REPEAT);
    set_mode(1, 1, 6, 2, PACKET_SWAP_FIRST);
    set_mode(1, 1, 7, 2, PACKET_SWAP_SECOND);
    frame_gap[1] = 40;
    // A whole subframe past frame 0 and one packet past frame 1
    plan_extra(0, 8);
    plan_extra(1, 1);
    build_streams;
    // Stray data words and an EOP between packets of lane 0 are ignored
    stream[0 * STREAM_DEPTH + packet_entry[slot_index(0, 0, 5, 0)] - 3] = {1'b0, 32'h1234_5678};
    stream[0 * STREAM_DEPTH + packet_entry[slot_index(0, 0, 5, 0)] - 2] = {1'b1, 32'h3000_BEEF};
    stream[0 * STREAM_DEPTH + packet_entry[slot_index(0, 1, 2, 0)] - 1] = {1'b0, 32'hFFFF_FFFF};
    bench_table(0);
    reset_all;
    configure(1, 8, 4'b1111);
    start_lanes(100.0);
    wait (mon_frame >= 1);
    check_counter(ADDR_CRC_ERRORS, 6, 6);
    check_counter(ADDR_FILL_PACKETS, 7, 7);
    check_irq(4'b0011, 4'b1111);
    ahb_write(ADDR_IRQ_STATUS, 32'h3);

    // The packet past frame 1 is behind frame 2's first position
    wait_until(slot_time(1, 2, 0, 0, 0));
    pulses = sync_pulses;
    wait_until(slot_time(2, 0, 0, 0, 0));
    if (sync_pulses != pulses)
      fail("frame_sync pulsed for a packet past the frame end");
    wait_frames;
    // Packets discarded for being behind are not counted
    check_counter(ADDR_CRC_ERRORS, expected_crc_errors, expected_crc_errors);
    check_counter(ADDR_FILL_PACKETS, 16, 16);
    check_counter(ADDR_OVERFLOWS, 0, 0);
    check_counter(ADDR_ABORTED_FRAMES, 0, 0);
    check_counter(ADDR_FRAME_COUNT, 3, 3);
    ahb_write(ADDR_COUNTER_CLEAR, 32'h1);
    check_counter(ADDR_CRC_ERRORS, 0, 0);
    check_counter(ADDR_FILL_PACKETS, 0, 0);
    check_counter(ADDR_FRAME_COUNT, 0, 0);

    // CRC_ERRORS counts on through 0x8000, then saturates at 0xFFFF
    flood_discards(4100);
    check_counter(ADDR_CRC_ERRORS, 32800, 32800);
    flood_discards(4100);
    check_counter(ADDR_CRC_ERRORS, 16'hFFFF, 16'hFFFF);
    check_counter(ADDR_FILL_PACKETS, 0, 0);
    check_counter(ADDR_OVERFLOWS, 0, 0);
  end
endtask

// Every lane sends a discard flood of count packets and the run waits for its end
task flood_discards;
  input integer count;
  integer n;
  begin
    for (n = 0; n < 8; n = n + 1)
      flood_sops[n] = count;
    for (n = 0; n < 8; n = n + 1)
      wait (flood_sops[n] == 0 && !flood_eop[n]);
  end
endtask

// RUN: LANE STOP
task run_lane_stop;
  integer f, pk, stopped;
  real restart;
  begin
    plan_clear;
    lanes_nominal;
    for (f = 0; f < 6; f = f + 1) begin
      plan_frame((13 + f) % 16, 1, FATE_FULL);
      words_random(f);
    end
    build_streams;
    stopped = 1 + $urandom % 7;
    for (pk = 3; pk < 8; pk = pk + 1)
      mark_fill(1, 0, pk, stopped);
    for (pk = 0; pk < 8; pk = pk + 1) begin
      mark_fill(2, 0, pk, stopped);
      mark_fill(3, 0, pk, stopped);
    end
    mark_fill(4, 0, 0, stopped);
    mark_fill(4, 0, 1, stopped);
    bench_table(0);
    reset_all;
    configure(0, 8, 4'b0000);
    start_lanes(100.0);
    $display("lane %0d stops", stopped);

    // Stop in the middle of a packet, then hold the reset with no clock
    wait_until(slot_time(1, 0, 3, stopped, 11) + 0.5);
    rx_run[stopped] = 1'b0;
    wait_until(slot_time(1, 0, 3, stopped, 14));
    rx_rst_n[stopped] = 1'b0;

    // Return 30 words before packet 2 of frame 4, reset held for 8 cycles
    restart = slot_time(4, 0, 2, stopped, 0) - 30.0 * tx_ref;
    wait_until(restart);
    resume_lane(stopped);
    rx_run[stopped] = 1'b1;
    repeat (8) wait_rx_edge(stopped);
    #(2.0);
    rx_rst_n[stopped] = 1'b1;
    wait_frames;
    check_counter(ADDR_FILL_PACKETS, 23, 23);
    check_counter(ADDR_OVERFLOWS, 0, 0);
    check_counter(ADDR_ABORTED_FRAMES, 0, 0);
    check_counter(ADDR_FRAME_COUNT, 6, 6);
  end
endtask

// RUN: BACKPRESSURE
task run_backpressure;
  integer f;
  begin
    plan_clear;
    lanes_nominal;
    for (f = 0; f < 5; f = f + 1) begin
      plan_frame(1 + f, 1, f == 2 ? FATE_DROP : FATE_FULL);
      words_random(f);
      frame_gap[f] = 80;
    end
    // 128 low cycles per frame at most, except frame 2
    set_stall(0, 0, STALL_BLOCK, 100, 64);
    set_stall(0, 1, STALL_ALTERNATE, 1000, 128);
    set_stall(1, 0, STALL_RANDOM, 0, 128);
    set_stall(2, 0, STALL_BLOCK, 300, 1600);
    set_stall(3, 0, STALL_ALTERNATE, 0, 256);
    build_streams;
    bench_table(0);
    reset_all;
    configure(0, 8, 4'b0100);
    start_lanes(100.0);
    wait (mon_frame >= 3);
    check_irq(4'b0100, 4'b0100);
    check_counter(ADDR_DROPPED_FRAMES, 1, 1);
    ahb_write(ADDR_IRQ_STATUS, 32'h4);
    check_irq(4'b0000, 4'b0100);
    wait_frames;
    check_counter(ADDR_DROPPED_FRAMES, 1, 1);
    check_counter(ADDR_FILL_PACKETS, 0, 0);
    check_counter(ADDR_OVERFLOWS, 0, 0);
    check_counter(ADDR_FRAME_COUNT, 5, 5);
  end
endtask

// RUN: AHB REGISTERS AND COEFFICIENT WINDOW
task run_ahb;
  integer f, i, bin;
  begin
    plan_clear;
    lanes_nominal;
    for (f = 0; f < 3; f = f + 1) begin
      plan_frame(7 + f, 1, FATE_FULL);
      words_random(f);
      frame_gap[f] = 20;
    end
    build_streams;
    reset_all;

    // Reset values
    ahb_check(ADDR_ID, 32'hFFFF_FFFF, 32'h4844_5053);
    ahb_check(ADDR_CTRL, 32'h1, 32'h0);
    ahb_check(ADDR_SUBFRAMES, 32'h7FF, 32'h7FF);
    ahb_check(ADDR_IRQ_STATUS, 32'hF, 32'h0);
    ahb_check(ADDR_IRQ_ENABLE, 32'hF, 32'h0);
    ahb_check(ADDR_FRAME_COUNT, 32'hFFFF, 32'h0);
    for (i = 0; i < 6; i = i + 1)
      ahb_check(ADDR_CRC_ERRORS + 4 * i, 32'hFFFF, 32'h0);
    ahb_check(12'h01C, 32'hFFFF_FFFF, 32'h0);
    ahb_check(12'h03C, 32'hFFFF_FFFF, 32'h0);
    ahb_check(12'h400, 32'hFFFF_FFFF, 32'h0);
    ahb_check(12'h7FC, 32'hFFFF_FFFF, 32'h0);
    wait_core_ready;
    ahb_check(ADDR_STATUS, 32'h3, 32'h1);
    if (irq)
      fail("irq high after reset");

    // Read and write
    ahb_write(ADDR_SUBFRAMES, 32'h123);
    ahb_check(ADDR_SUBFRAMES, 32'h7FF, 32'h123);
    ahb_write(ADDR_SUBFRAMES, 32'hFFFF_F800);
    ahb_check(ADDR_SUBFRAMES, 32'h7FF, 32'h0);
    ahb_write(ADDR_IRQ_ENABLE, 32'hA);
    ahb_check(ADDR_IRQ_ENABLE, 32'hF, 32'hA);
    ahb_write(ADDR_IRQ_ENABLE, 32'h5);
    ahb_check(ADDR_IRQ_ENABLE, 32'hF, 32'h5);
    ahb_write(ADDR_ID, 32'h0);
    ahb_check(ADDR_ID, 32'hFFFF_FFFF, 32'h4844_5053);
    ahb_write(ADDR_FRAME_COUNT, 32'hFFFF);
    ahb_write(ADDR_STATUS, 32'h0);
    ahb_write(12'h01C, 32'hFFFF_FFFF);
    ahb_check(12'h01C, 32'hFFFF_FFFF, 32'h0);
    ahb_check(ADDR_FRAME_COUNT, 32'hFFFF, 32'h0);
    ahb_check(ADDR_STATUS, 32'h3, 32'h1);
    ahb_write(ADDR_IRQ_STATUS, 32'hF);
    ahb_check(ADDR_IRQ_STATUS, 32'hF, 32'h0);

    // ERROR responses have no effect
    ahb_expect_error(1'b1, ADDR_CTRL, 3'd0);
    ahb_expect_error(1'b1, ADDR_SUBFRAMES, 3'd1);
    ahb_expect_error(1'b1, ADDR_IRQ_ENABLE, 3'd3);
    ahb_expect_error(1'b0, ADDR_ID, 3'd1);
    ahb_expect_error(1'b1, ADDR_COEF + 32 * 5 + 28, 3'd0);
    ahb_check(ADDR_CTRL, 32'h1, 32'h0);
    ahb_check(ADDR_SUBFRAMES, 32'h7FF, 32'h0);
    ahb_check(ADDR_IRQ_ENABLE, 32'hF, 32'h5);

    // Back-to-back transfers
    queue_count = 0;
    queue_add(1'b1, ADDR_IRQ_ENABLE, 32'h3, 3'd2);
    queue_add(1'b0, ADDR_IRQ_ENABLE, 32'h0, 3'd2);
    queue_add(1'b1, ADDR_SUBFRAMES, 32'h2A5, 3'd2);
    queue_add(1'b0, ADDR_SUBFRAMES, 32'h0, 3'd2);
    queue_add(1'b0, ADDR_ID, 32'h0, 3'd2);
    queue_add(1'b1, ADDR_IRQ_ENABLE, 32'h1, 3'd2);
    queue_add(1'b0, ADDR_IRQ_ENABLE, 32'h0, 3'd2);
    queue_add(1'b1, ADDR_SUBFRAMES, 32'h0, 3'd2);
    ahb_run;
    queue_account;
    if (queue_rdata[1][3:0] != 4'h3 || queue_rdata[3][10:0] != 11'h2A5 ||
        queue_rdata[4] != 32'h4844_5053 || queue_rdata[6][3:0] != 4'h1)
      fail("back-to-back register transfers");

    // A transfer with ahb_hsel low is not for this slave
    queue_count = 0;
    queue_add(1'b1, ADDR_IRQ_ENABLE, 32'hE, 3'd2);
    queue_select[0] = 1'b0;
    queue_add(1'b0, ADDR_IRQ_ENABLE, 32'h0, 3'd2);
    ahb_run;
    if (queue_rdata[1][3:0] != 4'h1)
      fail("write with ahb_hsel low took effect");

    // Coefficient window and its staging line
    bench_table(0);
    write_table(0, 8);
    check_table(0, 8);
    coef_source[9] = bench_coefficients(9, 3);
    write_table(9, 1);
    queue_count = 0;
    queue_add(1'b1, ADDR_COEF + 32 * 10 + 8, 32'hA5A5_0002, 3'd2);
    queue_add(1'b1, ADDR_COEF + 32 * 10 + 28, 32'hA5A5_0007, 3'd2);
    ahb_run;
    queue_account;
    queue_count = 0;
    queue_add(1'b1, ADDR_COEF + 32 * 9 + 0, 32'h5A5A_0000, 3'd2);
    ahb_run;
    queue_account;
    check_table(9, 2);
    if (model_table[10][95:64] != 32'hA5A5_0002 || model_table[10][63:32] != coef_source[9][63:32])
      fail("bench staging model");

    // Coefficients written in a solve pass apply from the next pass
    ahb_write(ADDR_CTRL, 32'h1);
    start_lanes(100.0);
    wait (mon_frame == 0 && mon_in_frame && mon_beat > 100);
    bench_table(1);
    queue_count = 0;
    for (bin = 0; bin < 8; bin = bin + 1) begin
      for (i = 0; i < 8; i = i + 1)
        queue_add(1'b1, ADDR_COEF + 32 * bin + 4 * i, coef_source[bin][32*i +: 32], 3'd2);
      if (bin == 0)
        queue_add(1'b0, ADDR_STATUS, 32'd0, 3'd2);
    end
    ahb_run;
    for (i = 0; i < queue_count; i = i + 1)
      if (queue_error[i])
        fail("coefficient write refused");
    if (!queue_rdata[8][1])
      fail("STATUS table access pending not set after a posted commit");
    if (queue_waits[7] != 0)
      fail("posted commit waited");
    if (queue_waits[16] == 0)
      fail("second commit in a solve pass did not wait");
    queue_account;
    wait (mon_frame == 1 && mon_in_frame && mon_beat > 100);
    queue_count = 0;
    queue_add(1'b0, ADDR_COEF + 32 * 3, 32'd0, 3'd2);
    ahb_run;
    if (queue_error[0] || queue_rdata[0] != model_table[3][31:0])
      fail("coefficient read during a solve pass");
    if (queue_waits[0] == 0)
      fail("coefficient read did not wait for the solve pass");
    wait_frames;
    check_table(0, 8);

    // Frame done interrupt and W1C
    check_irq(4'b0001, 4'b1111);
    if (!irq)
      fail("irq low with frame done enabled");
    ahb_write(ADDR_IRQ_STATUS, 32'h0);
    check_irq(4'b0001, 4'b1111);
    ahb_write(ADDR_IRQ_STATUS, 32'h1);
    check_irq(4'b0000, 4'b1111);
    if (irq)
      fail("irq high after W1C");
    check_counter(ADDR_FRAME_COUNT, 3, 3);
    ahb_write(ADDR_COUNTER_CLEAR, 32'h0);
    check_counter(ADDR_FRAME_COUNT, 0, 0);

    // Core reset: registers served, coefficient window refused
    core_rst_n = 1'b0;
    wait_hclk(2);
    ahb_check(ADDR_STATUS, 32'h1, 32'h0);
    ahb_expect_error(1'b0, ADDR_COEF + 32 * 3, 3'd2);
    ahb_expect_error(1'b1, ADDR_COEF + 32 * 3 + 28, 3'd2);
    ahb_check(ADDR_ID, 32'hFFFF_FFFF, 32'h4844_5053);
    ahb_check(ADDR_CTRL, 32'h1, 32'h1);
    repeat (40) @(posedge core_clk);
    release_core_reset;
    wait_core_ready;
    check_table(0, 8);
    check_counter(ADDR_FRAME_COUNT, 0, 0);
  end
endtask

// RUN: EACH RESET ALONE IN TRAFFIC
task run_resets;
  integer f, n, pk;
  begin
    plan_clear;
    lanes_nominal;
    for (f = 0; f < 5; f = f + 1) begin
      plan_frame(3 + f, 1, f == 3 ? FATE_NONE : FATE_FULL);
      words_random(f);
    end
    plan_frame(8, 1, FATE_EITHER);
    plan_frame(9, 1, FATE_FULL);
    words_random(5);
    words_random(6);
    // Frame 4's results and their counter reads end in this gap, before hclk stops
    frame_gap[4] = 420;
    for (pk = 0; pk < 8; pk = pk + 1)
      for (n = 0; n < 8; n = n + 1)
        mark_optional(5, 0, pk, n);
    // Frame 0 loses two packets of each lane to a late reset release
    for (n = 0; n < 8; n = n + 1) begin
      mark_fill(0, 0, 1 + n % 6, n);
      mark_fill(0, 0, 2 + n % 6, n);
    end
    frame_gap[2] = 60;
    mark_fill(2, 0, 5, 2);
    mark_fill(2, 0, 1, 6);
    mark_optional(2, 0, 2, 6);
    build_streams;
    bench_table(0);
    reset_all;
    configure(0, 8, 4'b0000);
    start_lanes(100.0);

    // Every lane in frame 0: a long reset released just before an SOP
    fork
      release_before_sop(0, 0, 2);
      release_before_sop(1, 0, 3);
      release_before_sop(2, 0, 4);
      release_before_sop(3, 0, 5);
      release_before_sop(4, 0, 6);
      release_before_sop(5, 0, 7);
      release_before_sop(6, 0, 2);
      release_before_sop(7, 0, 3);
    join
    wait_until(slot_time(1, 0, 0, 0, 20));
    check_counter(ADDR_FILL_PACKETS, 16, 16);

    // AHB reset in frame 1: ignored transfer, then a read in its first cycle
    wait_until(slot_time(1, 0, 2, 0, 10));
    fork
      pulse_ahb_reset(8);
      begin
        @(negedge hclk);
        ahb_write(ADDR_IRQ_ENABLE, 32'hF);
        while (ahb_in_reset) begin
          @(negedge hclk);
          if (ahb_in_reset && (!ahb_hreadyout || ahb_hresp))
            fail("AHB busy or ERROR during hresetn");
        end
      end
    join
    ahb_start_now = 1'b1;
    queue_count = 0;
    queue_add(1'b0, ADDR_ID, 32'd0, 3'd2);
    queue_add(1'b0, ADDR_IRQ_ENABLE, 32'd0, 3'd2);
    queue_add(1'b0, ADDR_CTRL, 32'd0, 3'd2);
    ahb_run;
    if (queue_error[0] || queue_rdata[0] != 32'h4844_5053)
      fail("ID read in the first cycle after hresetn");
    if (queue_rdata[1][3:0] != 4'h0 || queue_rdata[2][0] != 1'b0)
      fail("AHB registers not at reset values after hresetn");

    // Lane 6 reset that ends in the cycle that carries an SOP
    wait_until(slot_time(2, 0, 1, 6, 25) + 0.3);
    rx_rst_n[6] = 1'b0;
    wait_until(slot_time(2, 0, 2, 6, 0) - 0.01);
    wait_rx_edge(6);
    #(2.0);
    rx_rst_n[6] = 1'b1;

    // The core runs frame 2 on its kept configuration. The registers are
    // written again before the core reset reloads them.
    wait_until(slot_time(2, 0, 3, 0, 0));
    ahb_check(ADDR_SUBFRAMES, 32'h7FF, 32'h7FF);
    ahb_write(ADDR_SUBFRAMES, 32'h0);
    ahb_write(ADDR_CTRL, 32'h1);

    // Lane 2 reset inside a packet
    wait_until(slot_time(2, 0, 5, 2, 12) + 0.3);
    pulse_lane_reset(2, 5);
    wait_until(slot_time(2, 0, 7, 0, 0));
    check_counter(ADDR_FILL_PACKETS, 18, 19);

    // Core reset in frame 3, then accesses in the first cycle after it
    wait_until(slot_time(3, 0, 6, 0, 16));
    pulse_core_reset(40);
    queue_count = 0;
    queue_add(1'b0, ADDR_COEF + 32 * 2, 32'd0, 3'd2);
    queue_add(1'b0, ADDR_ID, 32'd0, 3'd2);
    ahb_run;
    if (!queue_error[0] && queue_rdata[0] != model_table[2][31:0])
      fail("coefficient read after core reset returned wrong data");
    if (queue_error[1] || queue_rdata[1] != 32'h4844_5053)
      fail("ID read after core reset");
    wait_core_ready;
    ahb_check(ADDR_SUBFRAMES, 32'h7FF, 32'h0);
    wait (mon_frame >= 5);
    $display("%0d results show the optional zero fill", optional_taken);
    check_counter(ADDR_FRAME_COUNT, 1, 1);
    check_counter(ADDR_FILL_PACKETS, 0, 0);
    check_counter(ADDR_ABORTED_FRAMES, 0, 0);

    // Core reset while hclk is stopped, so the configuration reload waits for
    // hclk. Frame 5 arrives before the reload and may be solved or skipped.
    hclk_run = 1'b0;
    wait_until(slot_time(5, 0, 0, 0, 0) - 200.0);
    pulse_core_reset(40);
    wait_until(slot_time(5, 0, 4, 0, 0));
    hclk_run = 1'b1;
    check_counter(ADDR_OVERFLOWS, 0, 0);
    wait_frames;
    check_latency(6, 600);
    check_counter(ADDR_OVERFLOWS, 0, 0);
    check_counter(ADDR_ABORTED_FRAMES, 0, 0);
    check_counter(ADDR_FRAME_COUNT, 1, 2);
  end
endtask

// RUN: GAP TIMEOUT AND RESYNCHRONIZATION
// The sensor runs before CTRL.enable is set inside frame 3. Frames 0 to 2
// must leave nothing behind, and frame 3 may be solved or skipped.
task run_gap_abort;
  integer f, n, pk;
  reg [31:0] fills;
  begin
    plan_clear;
    lanes_nominal;
    for (f = 0; f < 3; f = f + 1)
      plan_frame(f, 1, FATE_NONE);
    plan_frame(3, 1, FATE_EITHER);
    plan_frame(4, 1, FATE_FULL);
    plan_frame(5, 1, FATE_NONE);
    plan_frame(11, 1, FATE_FULL);
    plan_frame(12, 1, FATE_FULL);
    for (f = 0; f < 8; f = f + 1)
      words_random(f);
    for (pk = 0; pk < 8; pk = pk + 1)
      for (n = 0; n < 8; n = n + 1)
        mark_optional(3, 0, pk, n);
    position_gap[position_index(5, 0, 3)] = 260;
    build_streams;
    bench_table(0);

    // Power-up order of the integration notes
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    rx_rst_n = 8'h00;
    clocks_ready = 1'b1;
    #(100.0 * core_period);
    @(posedge hclk);
    #(AHB_DRIVE);
    hresetn = 1'b1;
    release_core_reset;
    monitor_on = 1'b1;
    for (n = 0; n < 8; n = n + 1) begin
      wait_rx_edge(n);
      #(2.0);
      rx_rst_n[n] = 1'b1;
    end
    wait_core_ready;
    write_table(0, 8);
    ahb_write(ADDR_SUBFRAMES, 32'h0);
    ahb_write(ADDR_IRQ_ENABLE, 32'h8);
    start_lanes(100.0);

    // Enable 10 words into frame 3
    wait_until(slot_time(2, 0, 6, 0, 0));
    check_counter(ADDR_OVERFLOWS, 0, 0);
    check_counter(ADDR_FRAME_COUNT, 0, 0);
    wait_until(slot_time(3, 0, 0, 0, 10));
    ahb_write(ADDR_CTRL, 32'h1);

    // Frame 3 may show zero fills, frame 4 none
    wait_until(slot_time(4, 0, 0, 0, 20));
    wait_hclk(80);
    ahb_read(ADDR_FILL_PACKETS, fills);
    wait_until(slot_time(6, 0, 0, 0, 0));
    check_irq(4'b1000, 4'b1000);
    check_counter(ADDR_ABORTED_FRAMES, 1, 1);
    wait_frames;
    check_latency(4, 600);
    check_counter(ADDR_ABORTED_FRAMES, 1, 1);
    check_counter(ADDR_FILL_PACKETS, fills[15:0], fills[15:0]);
    check_counter(ADDR_OVERFLOWS, 0, 0);
    check_counter(ADDR_FRAME_COUNT, 3, 4);
  end
endtask

// RUN: RESETS AT MINIMUM LENGTH AND PHASE SWEEPS
task reprogram;
  begin
    ahb_write(ADDR_SUBFRAMES, 32'h0);
    ahb_write(ADDR_CTRL, 32'h1);
  end
endtask

task run_reset_sweep;
  integer f, k, swept, offset, first_phase;
  begin
    plan_clear;
    lanes_nominal;
    plan_frame(2, 1, FATE_PREFIX);
    plan_frame(3, 1, FATE_NONE);
    for (f = 2; f < 7; f = f + 1)
      plan_frame(2 + f, 1, FATE_FULL);
    for (f = 0; f < 7; f = f + 1)
      words_random(f);
    frame_gap[5] = 2000;
    swept = 1 + $urandom % 7;
    for (k = 0; k < 8; k = k + 1)
      mark_fill(3 + k / 4, 0, 1 + 2 * (k % 4), swept);
    build_streams;
    bench_table(0);
    reset_all;
    configure(0, 8, 4'b0000);
    start_lanes(100.0);

    // All resets together at their minimum lengths, at a random point of frame 1
    wait_until(slot_time(1, 0, 0, 0, 0) + 100.0 + ($urandom % 1700));
    $display("all resets at %0t ps", $time);
    fork
      pulse_core_reset(32);
      pulse_ahb_reset(8);
      pulse_lane_reset(0, 5);
      pulse_lane_reset(1, 5);
      pulse_lane_reset(2, 5);
      pulse_lane_reset(3, 5);
      pulse_lane_reset(4, 5);
      pulse_lane_reset(5, 5);
      pulse_lane_reset(6, 5);
      pulse_lane_reset(7, 5);
      begin
        wait (ahb_in_reset);
        wait (!ahb_in_reset);
        ahb_start_now = 1'b1;
        reprogram;
      end
    join
    wait_core_ready;

    // Lane resets at eight phases of the rx_clk cycle
    for (k = 0; k < 8; k = k + 1) begin
      wait_until(slot_time(3 + k / 4, 0, 1 + 2 * (k % 4), swept, 8 + k) - 8.0);
      wait_rx_edge(swept);
      #(0.2 + 1.25 * k);
      pulse_lane_reset(swept, 5);
    end

    // Core resets across the configuration crossing, one core cycle apart
    wait (mon_frame >= 6);
    $display("core reset sweep from %0t ps", $time);
    first_phase = (seed % 2) * 12;
    for (k = 0; k < 12; k = k + 1) begin
      offset = first_phase + k;
      fork
        begin
          if (k % 2 == 0) begin
            ahb_write(ADDR_SUBFRAMES, 32'h0);
          end else begin
            ahb_single(1'b0, ADDR_COEF + 32 * (k % 8), 32'd0, 3'd2);
            if (!queue_error[0] && queue_rdata[0] != model_table[k % 8][31:0])
              fail("coefficient read cut by core reset returned wrong data");
          end
        end
        begin
          @(posedge hclk);
          repeat (offset) @(posedge core_clk);
          #(0.1);
          pulse_core_reset(32);
        end
      join
      wait_core_ready;
      check_table(k % 8, 1);
    end

    // AHB resets across a coefficient read, one hclk cycle apart
    $display("AHB reset sweep from %0t ps", $time);
    for (k = 0; k < 8; k = k + 1) begin
      fork
        ahb_single(1'b0, ADDR_COEF + 32 * k + 4, 32'd0, 3'd2);
        begin
          @(posedge hclk);
          repeat (k) @(posedge hclk);
          #(0.5 + 2.0 * (seed % 2));
          pulse_ahb_reset(8);
        end
      join
      if (ahb_in_reset)
        wait (!ahb_in_reset);
      reprogram;
      check_table(k, 1);
    end
    $display("sweeps done at %0t ps", $time);
    if ($realtime > slot_time(6, 0, 0, 0, 0) - 500.0)
      fail("reset sweep ran into the last frame");
    advance_lanes(6);
    wait_frames;
    check_counter(ADDR_FRAME_COUNT, 1, 1);
    check_counter(ADDR_FILL_PACKETS, 0, 0);
    check_counter(ADDR_ABORTED_FRAMES, 0, 0);
  end
endtask

// RUN: TEST MODE WITH SCAN ENABLE LOW
// scan_clk drives every tree, and the bench makes all clocks copies of it. A
// lane word then comes every core cycle, so each packet slot is padded to 274
// words to keep to one packet per 33 accumulate slots.
task run_test_mode;
  integer f;
  begin
    plan_clear;
    lanes_nominal;
    packet_gap = 240;
    for (f = 0; f < 2; f = f + 1) begin
      plan_frame(6 + f, 1, FATE_FULL);
      words_random(f);
    end
    build_streams;
    bench_table(2);
    reset_all;
    configure(0, 8, 4'b0001);
    start_lanes(100.0);
    wait_frames;
    check_clean_counters;
    check_counter(ADDR_FRAME_COUNT, 2, 2);
    check_irq(4'b0001, 4'b1111);
  end
endtask

// MAIN
initial begin : main
  integer n;
  core_rst_n = 1'b0;
  hresetn = 1'b0;
  rx_rst_n = 8'h00;
  rx_run = 8'hFF;
  tx_on = 8'h00;
  tx_ref = 10.0;
  tx_start = 0.0;
  flood_eop = 8'h00;
  m_axis_tready = 1'b1;
  ahb_start_now = 1'b0;
  ahb_hwdata = 32'd0;
  ahb_haddr = 12'd0;
  ahb_hsize = 3'd2;
  drive_idle;
  queue_count = 0;
  for (n = 0; n < 8; n = n + 1) begin
    tx_len[n] = 0;
    tx_ptr[n] = 0;
    flood_sops[n] = 0;
    tx_skew[n] = 0;
    tx_base[n] = 0.0;
    rx_half[n] = 5.0;
    rx_phase[n] = 0.3 + 1.1 * n;
  end
  for (n = 0; n < 64; n = n + 1) begin
    model_table[n] = 256'd0;
    coef_source[n] = 256'd0;
  end
  for (n = 0; n < MAX_FRAMES; n = n + 1) begin
    lows_in_frame[n] = 0;
    first_result_time[n] = -1.0;
  end
  for (n = 0; n < 2 * MAX_FRAMES; n = n + 1)
    stall_elapsed[n] = -1;

  test_name = "workload";
  if (!$value$plusargs("test=%s", test_name))
    test_name = "workload";
  if ($test$plusargs("verbose"))
    mismatch_prints = 100000;
  seed = 1;
  if (!$value$plusargs("seed=%d", seed))
    seed = 1;
  first_draw = $urandom(seed);
  core_period = 1.0;
  if (!$value$plusargs("period_ns=%f", core_period))
    core_period = 1.0;
  hclk_period = 4.0;
  scan_period = 10.0;
  watchdog_ns = 60000.0;
  if (test_name == "errors")
    watchdog_ns = 150000.0;
  if (test_name == "test_mode") begin
    common_clock = 1'b1;
    test_mode = 1'b1;
    core_period = scan_period;
    hclk_period = scan_period;
    watchdog_ns = 160000.0;
  end

  if (test_name == "workload")
    run_workload;
  else if (test_name == "skew_ppm")
    run_skew_ppm;
  else if (test_name == "errors")
    run_errors;
  else if (test_name == "lane_stop")
    run_lane_stop;
  else if (test_name == "backpressure")
    run_backpressure;
  else if (test_name == "ahb")
    run_ahb;
  else if (test_name == "resets")
    run_resets;
  else if (test_name == "gap_abort")
    run_gap_abort;
  else if (test_name == "reset_sweep")
    run_reset_sweep;
  else if (test_name == "test_mode")
    run_test_mode;
  else
    fail("unknown test");
  $display("%0d frames checked", frames_checked);
  pass;
end

initial begin : watchdog
  wait (clocks_ready);
  #(watchdog_ns);
  $display("watchdog: frame %0d, result %0d", mon_frame, mon_beat);
  fail("watchdog expired");
end

endmodule
