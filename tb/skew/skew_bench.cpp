#include "Vskew_top.h"
#include "verilated.h"

#include <algorithm>
#include <chrono>
#include <cinttypes>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <random>
#include <string>
#include <vector>

// RUN SETTINGS
struct Settings {
    std::string run_case = "extremes";
    unsigned seed = 1;
    int subframes = 2048;
    int frames = 4;
    bool unpadded = false;     // lane 0 sends on every edge, breaking the padding rule
    bool verbose = false;
};

static Settings settings;
static Vskew_top* top;
static VerilatedContext* context;
static double now_ns = 0.0;
static bool failed = false;
static std::string fail_reason;

static void fail(const std::string& reason) {
    if (!failed) {
        printf("first failure at %.3f us: %s\n", now_ns / 1000.0, reason.c_str());
        fail_reason = reason;
    }
    failed = true;
}

static void parse_arguments(int argc, char** argv) {
    for (int i = 1; i < argc; i++) {
        std::string argument = argv[i];
        auto value = [&](const char* name) -> const char* {
            size_t length = strlen(name);
            return argument.compare(0, length, name) == 0 ? argument.c_str() + length : nullptr;
        };
        if (const char* text = value("+case="))
            settings.run_case = text;
        else if (const char* text = value("+seed="))
            settings.seed = strtoul(text, nullptr, 10);
        else if (const char* text = value("+subframes="))
            settings.subframes = atoi(text);
        else if (const char* text = value("+frames="))
            settings.frames = atoi(text);
        else if (argument == "+fault=unpadded")
            settings.unpadded = true;
        else if (argument == "+verbose")
            settings.verbose = true;
        else {
            fprintf(stderr, "unknown argument %s\n", argv[i]);
            exit(2);
        }
    }
    if (settings.run_case != "extremes" && settings.run_case != "seed") {
        fprintf(stderr, "+case must be extremes or seed\n");
        exit(2);
    }
    if (settings.subframes < 2 || settings.subframes > 2048 || settings.frames < 1 || settings.frames > 8) {
        fprintf(stderr, "+subframes must be 2 to 2048 and +frames 1 to 8\n");
        exit(2);
    }
}

// LANE WORDS
// Amplitude and ambient read back the sums of gates 0 and 1 exactly. Gate 0
// is never zero, so a lost or added word always changes amplitude. Two words
// of one pixel agree in both gates only 70 or more subframes apart, two
// pixels of one subframe only 15 or more pixels apart, and words of
// neighbouring frames never. Gate 0 takes 15 in the last subframe alone, so
// a lane that slips by whole subframes changes its sum as well. Gates 2 to 7
// carry the word's identity, so the trace can name every increment that
// reaches a bank.
static int subframes;
static int frame_count;
static int first_tag;

static int frame_tag(int frame) {
    return (first_tag + frame) & 15;
}

static uint32_t lane_word(int lane, int frame, int subframe, int pixel) {
    uint32_t gate0 = (subframe == subframes - 1) ? 15 : 1 + (subframe + 5 * frame + pixel) % 14;
    uint32_t gate1 = 1 + (8 * pixel + lane + 3 * subframe + 7 * frame) % 15;
    uint32_t identity = (uint32_t(frame & 3) << 22) | (uint32_t(subframe) << 11) | (uint32_t(pixel) << 3) | uint32_t(lane);
    return gate0 | (gate1 << 4) | (identity << 8);
}

static uint16_t crc_word(uint16_t crc, uint32_t word) {
    for (int bit = 31; bit >= 0; bit--) {
        bool feedback = ((crc >> 15) & 1) ^ ((word >> bit) & 1);
        crc = uint16_t(crc << 1) ^ (feedback ? 0x1021 : 0);
    }
    return crc;
}

// COEFFICIENT TABLE
// Rows 0 and 1 are the same in every bin, so amplitude is gate 0's counter
// and ambient gate 1's, both exact. Row 2 changes with the bin.
struct TableWord {
    uint32_t word[8];
};

static TableWord table[64];

static void set_coefficient(TableWord& entry, int row, int gate, int value) {
    int low = 10 * (8 * row + gate);
    uint32_t field = uint32_t(value) & 0x3ff;
    for (int bit = 0; bit < 10; bit++) {
        int position = low + bit;
        uint32_t mask = 1u << (position % 32);
        if ((field >> bit) & 1)
            entry.word[position / 32] |= mask;
        else
            entry.word[position / 32] &= ~mask;
    }
}

static int coefficient(const TableWord& entry, int row, int gate) {
    int low = 10 * (8 * row + gate);
    int value = 0;
    for (int bit = 0; bit < 10; bit++) {
        int position = low + bit;
        value |= int((entry.word[position / 32] >> (position % 32)) & 1) << bit;
    }
    return value >= 512 ? value - 1024 : value;
}

static void build_table() {
    for (int bin = 0; bin < 64; bin++) {
        TableWord& entry = table[bin];
        memset(&entry, 0, sizeof entry);
        set_coefficient(entry, 0, 0, 256);
        set_coefficient(entry, 1, 1, 256);
        set_coefficient(entry, 2, 2, 16 + 3 * bin);
        set_coefficient(entry, 2, 5, 12 - 4 * (bin % 8));
        set_coefficient(entry, 2, 7, -20);
        entry.word[7] |= uint32_t(0x5c00 | bin) << 16;
    }
}

// REFERENCE SOLVER
static uint64_t solve_pixel(const uint32_t counts[8]) {
    int64_t ambient = counts[7];
    int64_t half = std::max<int64_t>(int64_t(counts[6]) - ambient, 0) / 2;
    int gray = 0;
    for (int gate = 0; gate < 6; gate++) {
        int64_t gate_signal = std::max<int64_t>(int64_t(counts[gate]) - ambient, 0);
        if (gate_signal > half)
            gray |= 1 << gate;
    }
    int bin = gray & 0x20;
    for (int bit = 4; bit >= 0; bit--)
        bin |= (((bin >> (bit + 1)) ^ (gray >> bit)) & 1) << bit;

    int64_t x[3] = {0, 0, 0};
    for (int row = 0; row < 3; row++)
        for (int gate = 0; gate < 8; gate++)
            x[row] += int64_t(coefficient(table[bin], row, gate)) * counts[gate];

    int64_t fraction;
    if (x[2] <= 0 || x[0] <= 0)
        fraction = 0;
    else if (x[2] >= x[0])
        fraction = 255;
    else
        fraction = (256 * x[2]) / x[0];

    auto scaled = [](int64_t value) -> uint64_t {
        int64_t shifted = value >> 8;
        return uint64_t(std::min<int64_t>(std::max<int64_t>(shifted, 0), 65535));
    };
    uint64_t result = uint64_t(bin) << 8 | uint64_t(fraction);
    result |= scaled(x[0]) << 14;
    result |= scaled(x[1]) << 30;
    result |= uint64_t(x[0] > 0) << 46;
    return result;
}

// CLOCKS
enum ClockKind { CORE, AHB, LANE };

struct Clock {
    ClockKind kind;
    int lane;
    double first_edge;
    double half_period;
    uint64_t edges;
    uint8_t* pin;
    double next() const { return first_edge + double(edges) * half_period; }
};

static std::vector<Clock> clocks;
static uint64_t core_cycles = 0;

// LANE SENDERS
// Every lane sends from one reference of 10.0031 ns per word, just slower
// than a lane at -300 ppm (10.0030 ns). A word due at time T leaves on the
// lane's first edge at or after T, and SKIP (IDLE between packets) fills the
// edges before it, so the lanes keep their start skew however far they drift.
static const double reference_period = 10.0031;
static const double word_ns = 10.0;
static const int packet_words = 34;

struct Lane {
    int ppm;
    double phase;              // first rising edge of rx_clk, ns
    double offset;             // start skew, ns
    double base;               // due time of entry 0
    uint64_t entry;            // next entry to send
    uint64_t entries;
    uint16_t crc;
    uint32_t* data;
    uint8_t* control;
    uint64_t data_words;
    uint64_t sop_words;
    uint64_t eop_words;
    uint64_t skip_words;       // padding inside a packet
    uint64_t gap_words;        // IDLE padding between packets
};

static Lane lanes[8];
static bool lanes_started = false;

// Receiver skew: per position, the edges at which the lanes' pin registers
// take the SOP and the EOP
struct PositionSkew {
    double sop_first, sop_last, eop_first, eop_last;
    uint8_t sop_lanes, eop_lanes;
};

static std::vector<PositionSkew> position_skew;
static double skew_max_ns = 0.0;
static int64_t skew_max_position = -1;
static uint64_t skew_violations = 0;

static void note_capture(int64_t position, bool sop, double capture) {
    PositionSkew& entry = position_skew[position];
    double& first = sop ? entry.sop_first : entry.eop_first;
    double& last = sop ? entry.sop_last : entry.eop_last;
    uint8_t& count = sop ? entry.sop_lanes : entry.eop_lanes;
    if (count == 0 || capture < first)
        first = capture;
    if (count == 0 || capture > last)
        last = capture;
    count++;
    if (count < 8)
        return;
    double spread = last - first;
    if (spread > skew_max_ns) {
        skew_max_ns = spread;
        skew_max_position = position;
    }
    if (spread > 12.0 * word_ns) {
        if (skew_violations == 0)
            printf("position %" PRId64 ": lanes %.2f ns apart at the receiver\n", position, spread);
        skew_violations++;
    }
}

static void send_word(int n, double edge, double next_edge) {
    Lane& lane = lanes[n];
    uint32_t word = 0x00000000;
    bool control = true;
    if (lanes_started && lane.entry < lane.entries) {
        double due = lane.base + double(lane.entry) * reference_period;
        if (settings.unpadded && n == 0)
            due = lane.base;
        int64_t position = int64_t(lane.entry / packet_words);
        int index = int(lane.entry % packet_words);
        if (edge >= due) {
            int packet = int(position % 8);
            int subframe = int((position / 8) % subframes);
            int frame = int(position / (8 * int64_t(subframes)));
            if (index == 0) {
                word = 0x20000000u | uint32_t(frame_tag(frame)) << 24 | uint32_t(subframe) << 13 | uint32_t(packet) << 10;
                lane.crc = crc_word(0xffff, word);
                lane.sop_words++;
                note_capture(position, true, next_edge);
            } else if (index <= 32) {
                word = lane_word(n, frame, subframe, 32 * packet + index - 1);
                control = false;
                lane.crc = crc_word(lane.crc, word);
                lane.data_words++;
            } else {
                word = 0x30000000u | lane.crc;
                lane.eop_words++;
                note_capture(position, false, next_edge);
            }
            lane.entry++;
        } else if (index == 0 && lane.entry > 0) {
            lane.gap_words++;
        } else if (index != 0) {
            word = 0x10000000;
            lane.skip_words++;
        }
    }
    *lane.data = word;
    *lane.control = control;
}

// WORD TRACE
// Every change that an accumulate write makes to a bank word is read back as
// a lane word and matched to the word that was sent. The slot it stands in is
// (frame, subframe, pixel): the frame counts the pixel's subframe-0 writes and
// the subframe counts its accumulates since then.
struct LaneTrace {
    uint16_t shadow[256][8];
    int frame[256];
    int slots[256];
    int solves[256];
};

static LaneTrace traces[8];
static std::vector<uint8_t> credits;      // per sent word, times credited
static std::vector<uint8_t> misplaced;    // per sent word, credited somewhere else
static uint64_t unmatched_increments = 0;
static uint64_t slot_errors = 0;
static uint64_t accumulate_writes = 0;
static uint64_t zero_writes = 0;

static size_t word_index(int lane, int frame, int subframe, int pixel) {
    return ((size_t(frame) * subframes + subframe) * 8 + lane) * 256 + pixel;
}

static void trace_accumulate(int n, bool writing, int pixel, bool first, const uint16_t written[8]) {
    LaneTrace& trace = traces[n];
    uint16_t base[8];
    for (int gate = 0; gate < 8; gate++)
        base[gate] = first ? 0 : trace.shadow[pixel][gate];
    if (first) {
        trace.frame[pixel]++;
        trace.slots[pixel] = 0;
    }
    int slot_frame = trace.frame[pixel];
    int slot_subframe = trace.slots[pixel]++;
    accumulate_writes++;
    if (!writing) {
        zero_writes++;
        fail("accumulate slot that wrote nothing");
        return;
    }

    uint32_t word = 0;
    bool zero = true;
    for (int gate = 0; gate < 8; gate++) {
        uint16_t increment = uint16_t(written[gate] - base[gate]);
        if (increment > 15) {
            if (unmatched_increments++ < 8)
                printf("lane %d pixel %d: bank increment 0x%04x on gate %d is no lane word\n", n, pixel, increment, gate);
            fail("bank increment that matches no word");
            return;
        }
        zero = zero && increment == 0;
        word |= uint32_t(increment) << (4 * gate);
    }
    if (zero) {
        zero_writes++;
        fail("accumulate slot that added nothing");
        return;
    }

    int lane = (word >> 8) & 7;
    int word_pixel = (word >> 11) & 255;
    int subframe = (word >> 19) & 2047;
    int frame = slot_frame + int(((word >> 30) - unsigned(slot_frame)) & 3);
    if (frame > slot_frame + 2)
        frame -= 4;
    if (lane != n || frame < 0 || frame >= frame_count || subframe >= subframes ||
        lane_word(lane, frame, subframe, word_pixel) != word) {
        if (unmatched_increments++ < 8)
            printf("lane %d pixel %d: bank increment 0x%08x is no word that was sent\n", n, pixel, word);
        fail("bank increment that matches no word");
        return;
    }
    size_t index = word_index(lane, frame, subframe, word_pixel);
    if (credits[index] < 255)
        credits[index]++;
    if (frame != slot_frame || subframe != slot_subframe || word_pixel != pixel) {
        if (!misplaced[index] && settings.verbose)
            printf("lane %d: word of frame %d subframe %d pixel %d credited to frame %d subframe %d pixel %d\n", n, frame,
                   subframe, word_pixel, slot_frame, slot_subframe, pixel);
        misplaced[index] = 1;
        fail("word credited to another frame, subframe or pixel");
    }
}

static void trace_solve(int n, int pixel) {
    LaneTrace& trace = traces[n];
    int pass = trace.solves[pixel]++;
    if (trace.frame[pixel] != pass || trace.slots[pixel] != subframes) {
        if (slot_errors++ < 8)
            printf("lane %d pixel %d: solve pass %d reads frame %d after %d accumulates\n", n, pixel, pass,
                   trace.frame[pixel], trace.slots[pixel]);
        fail("solve read with a wrong slot count");
    }
}

static void trace_cycle() {
    uint8_t write_mask = top->trace_write;
    uint8_t read_mask = top->trace_read;
    uint8_t bank_write_mask = top->bank_ce & top->bank_we;
    if (!(write_mask | read_mask | bank_write_mask))
        return;
    uint8_t first_mask = top->trace_first;
    uint64_t addresses = top->bank_addr;
    uint64_t pixels = top->trace_pixel;
    for (int n = 0; n < 8; n++) {
        bool writing = (bank_write_mask >> n) & 1;
        int address = int((addresses >> (8 * n)) & 255);
        uint16_t written[8];
        for (int gate = 0; gate < 8; gate++)
            written[gate] = uint16_t(top->bank_wdata[4 * n + gate / 2] >> (16 * (gate % 2)));
        if ((write_mask >> n) & 1)
            trace_accumulate(n, writing, writing ? address : int((pixels >> (8 * n)) & 255), (first_mask >> n) & 1, written);
        if ((read_mask >> n) & 1)
            trace_solve(n, address);
        if (writing)
            memcpy(traces[n].shadow[address], written, sizeof written);
    }
}

// RESULT MONITOR
static std::vector<uint64_t> expected(2048);
static int result_frame = 0;
static int result_beat = 0;
static bool in_frame = false;
static uint64_t results_checked = 0;
static uint64_t results_differ = 0;
static int frames_done = 0;
static bool run_over = false;
static std::chrono::steady_clock::time_point wall_start;

static double wall_seconds() {
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
}

// The counts come from the word function alone, not from what the senders sent
static void expect_frame(int frame) {
    for (int raster = 0; raster < 2048; raster++) {
        int lane = raster % 8;
        int pixel = raster / 8;
        uint32_t counts[8] = {0, 0, 0, 0, 0, 0, 0, 0};
        for (int subframe = 0; subframe < subframes; subframe++) {
            uint32_t word = lane_word(lane, frame, subframe, pixel);
            for (int gate = 0; gate < 8; gate++)
                counts[gate] += (word >> (4 * gate)) & 15;
        }
        expected[raster] = uint64_t(frame_tag(frame)) << 49 | solve_pixel(counts);
    }
}

static void take_result(uint64_t data, bool user, bool last) {
    if (user) {
        if (in_frame)
            fail("frame " + std::to_string(result_frame) + " ended after " + std::to_string(result_beat) + " results");
        if (result_frame >= frame_count) {
            fail("result frame beyond the frames sent");
            return;
        }
        expect_frame(result_frame);
        in_frame = true;
        result_beat = 0;
    } else if (!in_frame) {
        fail("result outside a frame");
        return;
    }
    if (last != (result_beat == 2047))
        fail("tlast not on raster pixel 2047 alone");
    uint64_t want = expected[result_beat];
    results_checked++;
    if (data != want) {
        if (results_differ++ < 10) {
            long amplitude = long((data >> 14) & 0xffff) - long((want >> 14) & 0xffff);
            long ambient = long((data >> 30) & 0xffff) - long((want >> 30) & 0xffff);
            printf("frame %d pixel %d (lane %d, lane pixel %d): got %016" PRIx64 " expected %016" PRIx64
                   ", gate 0 %+ld, gate 1 %+ld\n",
                   result_frame, result_beat, result_beat % 8, result_beat / 8, data, want, amplitude, ambient);
        }
        fail("results differ from the reference");
    }
    result_beat++;
    if (result_beat == 2048) {
        in_frame = false;
        printf("frame %d tag %d: 2048 results, %" PRIu64 " differ so far, %.1f us simulated, %.0f s\n", result_frame,
               frame_tag(result_frame), results_differ, now_ns / 1000.0, wall_seconds());
        fflush(stdout);
        result_frame++;
        frames_done = result_frame;
        if (frames_done == frame_count || failed)
            run_over = true;
    }
}

// AHB-LITE MASTER
struct Transfer {
    bool write;
    uint32_t address;
    uint32_t data;
    std::function<void(uint32_t, bool)> done;
};

static std::vector<Transfer> ahb_queue;
static size_t ahb_head = 0;
enum AhbPhase { AHB_FREE, AHB_ADDRESS, AHB_DATA };
static AhbPhase ahb_phase = AHB_FREE;
static bool ahb_ready_seen = true;
static bool ahb_error_seen = false;
static uint32_t ahb_read_seen = 0;
static int ahb_waits = 0;

static void ahb_access(bool write, uint32_t address, uint32_t data, std::function<void(uint32_t, bool)> done) {
    ahb_queue.push_back({write, address, data, done});
}

static void ahb_write(uint32_t address, uint32_t data) {
    ahb_access(true, address, data, [address](uint32_t, bool error) {
        if (error) {
            char text[48];
            snprintf(text, sizeof text, "ERROR response to a write of 0x%03x", address);
            fail(text);
        }
    });
}

static bool ahb_idle() {
    return ahb_phase == AHB_FREE && ahb_head == ahb_queue.size();
}

static void ahb_sample() {
    ahb_ready_seen = top->ahb_hreadyout;
    ahb_error_seen = top->ahb_hresp;
    ahb_read_seen = top->ahb_hrdata;
}

static void ahb_drive() {
    if (ahb_phase == AHB_DATA) {
        if (!ahb_ready_seen) {
            if (++ahb_waits > 20000)
                fail("AHB transfer never completed");
            return;
        }
        Transfer done = ahb_queue[ahb_head++];
        ahb_phase = AHB_FREE;
        if (ahb_head == ahb_queue.size()) {
            ahb_queue.clear();
            ahb_head = 0;
        }
        done.done(ahb_read_seen, ahb_error_seen);
    } else if (ahb_phase == AHB_ADDRESS && ahb_ready_seen) {
        const Transfer& transfer = ahb_queue[ahb_head];
        top->ahb_hwdata = transfer.write ? transfer.data : 0;
        top->ahb_hsel = 0;
        top->ahb_htrans = 0;
        ahb_phase = AHB_DATA;
        ahb_waits = 0;
        return;
    }
    if (ahb_phase == AHB_FREE && ahb_head < ahb_queue.size()) {
        const Transfer& transfer = ahb_queue[ahb_head];
        top->ahb_hsel = 1;
        top->ahb_htrans = 2;
        top->ahb_hwrite = transfer.write;
        top->ahb_hsize = 2;
        top->ahb_haddr = transfer.address;
        ahb_phase = AHB_ADDRESS;
    }
}

// REGISTERS
enum Register : uint32_t {
    REG_CTRL = 0x004,
    REG_SUBFRAMES = 0x008,
    REG_STATUS = 0x00c,
    REG_IRQ_STATUS = 0x010,
    REG_IRQ_ENABLE = 0x014,
    REG_FRAME_COUNT = 0x018,
    REG_CRC_ERRORS = 0x020,
    REG_FILL_PACKETS = 0x024,
    REG_OVERFLOWS = 0x028,
    REG_RESIDUE_ERRORS = 0x02c,
    REG_DROPPED_FRAMES = 0x030,
    REG_ABORTED_FRAMES = 0x034,
    REG_COEF = 0x800,
};

struct Counter {
    const char* name;
    uint32_t address;
    uint32_t mask;
    long value;
};

static Counter counters[] = {
    {"FRAME_COUNT", REG_FRAME_COUNT, 0xffff, -1},   {"CRC_ERRORS", REG_CRC_ERRORS, 0xffff, -1},
    {"FILL_PACKETS", REG_FILL_PACKETS, 0xffff, -1}, {"OVERFLOWS", REG_OVERFLOWS, 0xffff, -1},
    {"RESIDUE_ERRORS", REG_RESIDUE_ERRORS, 0xffff, -1}, {"DROPPED_FRAMES", REG_DROPPED_FRAMES, 0xffff, -1},
    {"ABORTED_FRAMES", REG_ABORTED_FRAMES, 0xffff, -1}, {"IRQ_STATUS", REG_IRQ_STATUS, 0xf, -1},
};

static uint64_t table_mismatches = 0;

// RUN CONTROL
enum Step { STEP_RESET, STEP_READY, STEP_PROGRAM, STEP_RUN, STEP_SETTLE, STEP_READS, STEP_DONE };
static Step step = STEP_RESET;
static bool core_ready = false;
static bool status_pending = false;
static bool programmed = false;
static bool reads_done = false;
static double settle_until = 0.0;
static double watchdog_ns = 400000.0;
static bool watchdog_fired = false;

static double next_rise(const Lane& lane, double half_period, double after) {
    double period = 2.0 * half_period;
    return lane.phase + std::ceil((after - lane.phase) / period) * period;
}

// The latest lane's first due time falls just after one of its own edges, so
// its words leave a whole period late and the receiver sees the full skew
// from the first packet on.
static void start_lanes(const std::vector<double>& half_periods) {
    int latest = 0;
    for (int n = 1; n < 8; n++)
        if (lanes[n].offset > lanes[latest].offset)
            latest = n;
    double start = now_ns + 500.0;
    double common = next_rise(lanes[latest], half_periods[latest], start + lanes[latest].offset) + 0.05 -
                    lanes[latest].offset;
    for (int n = 0; n < 8; n++) {
        lanes[n].base = common + lanes[n].offset;
        lanes[n].entry = 0;
    }
    lanes_started = true;
    double run_ns = double(frame_count) * subframes * 8 * packet_words * reference_period;
    watchdog_ns = common + 1.05 * run_ns + 100000.0;
    printf("lanes start at %.3f us, last word due at %.1f us\n", common / 1000.0, (common + run_ns) / 1000.0);
}

static void control(const std::vector<double>& half_periods) {
    switch (step) {
    case STEP_RESET:
        break;
    case STEP_READY:
        if (core_ready) {
            step = STEP_PROGRAM;
            for (int bin = 0; bin < 64; bin++)
                for (int word = 0; word < 8; word++)
                    ahb_write(REG_COEF + 32 * bin + 4 * word, table[bin].word[word]);
            for (int bin = 0; bin < 64; bin++)
                for (int word = 0; word < 8; word++)
                    ahb_access(false, REG_COEF + 32 * bin + 4 * word, 0, [bin, word](uint32_t data, bool error) {
                        if (error || data != table[bin].word[word]) {
                            if (table_mismatches++ < 4)
                                printf("table bin %d word %d read 0x%08x, written 0x%08x\n", bin, word, data,
                                       table[bin].word[word]);
                            fail("coefficient table read back");
                        }
                    });
            ahb_write(REG_SUBFRAMES, uint32_t(subframes - 1));
            ahb_write(REG_IRQ_ENABLE, 0xf);
            ahb_access(true, REG_CTRL, 1, [](uint32_t, bool error) {
                if (error)
                    fail("ERROR response to the CTRL write");
                programmed = true;
            });
        } else if (!status_pending) {
            status_pending = true;
            ahb_access(false, REG_STATUS, 0, [](uint32_t data, bool error) {
                status_pending = false;
                core_ready = !error && (data & 1);
            });
        }
        break;
    case STEP_PROGRAM:
        if (programmed) {
            start_lanes(half_periods);
            step = STEP_RUN;
        }
        break;
    case STEP_RUN:
        if (run_over) {
            settle_until = now_ns + 1000.0;
            step = STEP_SETTLE;
        }
        break;
    case STEP_SETTLE:
        if (now_ns >= settle_until) {
            step = STEP_READS;
            for (Counter& counter : counters) {
                Counter* target = &counter;
                ahb_access(false, counter.address, 0, [target](uint32_t data, bool error) {
                    if (error)
                        fail(std::string("ERROR response to a read of ") + target->name);
                    target->value = long(data & target->mask);
                });
            }
            ahb_access(false, REG_STATUS, 0, [](uint32_t, bool) { reads_done = true; });
        }
        break;
    case STEP_READS:
        if (reads_done)
            step = STEP_DONE;
        break;
    case STEP_DONE:
        break;
    }
}

// CASES
static void set_up_case() {
    if (settings.run_case == "extremes") {
        const int ppm[8] = {300, -120, 75, -260, 210, -45, 150, -300};
        const double offset[8] = {0.0, 35.0, 80.2, 12.5, 97.1, 55.4, 68.8, 109.9};
        for (int n = 0; n < 8; n++) {
            lanes[n].ppm = ppm[n];
            lanes[n].offset = offset[n];
            lanes[n].phase = 0.4 + 1.17 * n;
        }
        first_tag = 9;
        return;
    }

    // Offsets reach 109.9 ns, so with up to one period of phase the receiver
    // sees at most 12 words
    std::mt19937 random(settings.seed);
    int earliest = int(random() % 8);
    int latest = (earliest + 1 + int(random() % 7)) % 8;
    for (int n = 0; n < 8; n++) {
        lanes[n].ppm = int(random() % 601) - 300;
        lanes[n].offset = double(random() % 1100) / 10.0;
        lanes[n].phase = double(random() % 10000) / 1000.0;
    }
    lanes[earliest].offset = 0.0;
    lanes[latest].offset = 109.9;
    first_tag = int(random() % 16);
}

// FIGURES
static void report() {
    uint64_t words_total = 0, accounted = 0, lost = 0, duplicated = 0, wrong_place = 0;
    for (int frame = 0; frame < frames_done; frame++)
        for (int subframe = 0; subframe < subframes; subframe++)
            for (int lane = 0; lane < 8; lane++)
                for (int pixel = 0; pixel < 256; pixel++) {
                    size_t index = word_index(lane, frame, subframe, pixel);
                    words_total++;
                    if (credits[index] == 0)
                        lost++;
                    else if (misplaced[index])
                        wrong_place++;
                    else if (credits[index] > 1)
                        duplicated++;
                    else
                        accounted++;
                }

    printf("\ncase: %s", settings.run_case.c_str());
    if (settings.run_case == "seed")
        printf(" %u", settings.seed);
    if (settings.unpadded)
        printf(", lane 0 unpadded");
    printf("\nppm per lane:");
    for (int n = 0; n < 8; n++)
        printf(" %+d", lanes[n].ppm);
    printf("\nstart skew per lane (ns):");
    for (int n = 0; n < 8; n++)
        printf(" %.1f", lanes[n].offset);
    printf("\nframes: %d of %d (tags", frames_done, frame_count);
    for (int frame = 0; frame < frame_count; frame++)
        printf(" %d", frame_tag(frame));
    printf(")\nsubframes: %d per frame, %d in all\n", subframes, frames_done * subframes);
    printf("data words sent per lane:");
    for (int n = 0; n < 8; n++)
        printf(" %" PRIu64, lanes[n].data_words);
    printf("\nSOP and EOP words sent per lane:");
    for (int n = 0; n < 8; n++)
        printf(" %" PRIu64, lanes[n].sop_words + lanes[n].eop_words);
    printf("\npadding words sent per lane, SKIP/IDLE:");
    for (int n = 0; n < 8; n++)
        printf(" %" PRIu64 "/%" PRIu64, lanes[n].skip_words, lanes[n].gap_words);
    printf("\nwords traced: %" PRIu64 " of completed frames, %" PRIu64 " accumulate slots, %" PRIu64 " empty\n", words_total,
           accumulate_writes, zero_writes);
    printf("words accounted for: %" PRIu64 "\n", accounted);
    printf("words lost: %" PRIu64 "\n", lost);
    printf("words duplicated: %" PRIu64 "\n", duplicated);
    printf("words misplaced: %" PRIu64 "\n", wrong_place);
    printf("bank increments matching no word: %" PRIu64 "\n", unmatched_increments);
    printf("solve reads with a wrong slot count: %" PRIu64 "\n", slot_errors);
    printf("results checked: %" PRIu64 ", differing: %" PRIu64 "\n", results_checked, results_differ);
    printf("largest lane-to-lane skew at the receiver: %.2f words (%.2f ns, position %" PRId64 ")\n",
           skew_max_ns / word_ns, skew_max_ns, skew_max_position);
    printf("positions with skew above 12 words: %" PRIu64 "\n", skew_violations);
    printf("registers:");
    for (const Counter& counter : counters)
        printf(" %s %ld", counter.name, counter.value);
    printf("\nsimulated: %.1f us (%" PRIu64 " core cycles) in %.0f s\n", now_ns / 1000.0, core_cycles, wall_seconds());

    if (watchdog_fired)
        fail("watchdog: the run did not finish");
    if (frames_done != frame_count)
        fail("not every frame was solved");
    if (lost || duplicated || wrong_place || unmatched_increments || slot_errors)
        fail("words lost, duplicated or misplaced");
    if (accounted != uint64_t(frame_count) * subframes * 2048)
        fail("not every word sent was accounted for");
    if (skew_violations)
        fail("lane-to-lane skew above 12 words at the receiver");
    for (const Counter& counter : counters) {
        long want = 0;
        if (std::string(counter.name) == "FRAME_COUNT")
            want = frame_count;
        if (std::string(counter.name) == "IRQ_STATUS")
            want = 1;
        if (counter.value != want)
            fail(std::string("register ") + counter.name + " reads " + std::to_string(counter.value) + ", expected " +
                 std::to_string(want));
    }
    if (failed)
        printf("SKEW FAIL: %s\n", fail_reason.c_str());
    else
        printf("SKEW PASS\n");
}

// MAIN
int main(int argc, char** argv) {
    parse_arguments(argc, argv);
    subframes = settings.subframes;
    frame_count = settings.frames;
    wall_start = std::chrono::steady_clock::now();

    context = new VerilatedContext;
    context->fatalOnError(false);
    top = new Vskew_top(context);
    build_table();
    set_up_case();

    size_t words = size_t(frame_count) * subframes * 2048;
    credits.assign(words, 0);
    misplaced.assign(words, 0);
    position_skew.assign(size_t(frame_count) * subframes * 8, PositionSkew{0, 0, 0, 0, 0, 0});
    for (int n = 0; n < 8; n++)
        for (int pixel = 0; pixel < 256; pixel++) {
            traces[n].frame[pixel] = -1;
            traces[n].slots[pixel] = 0;
            traces[n].solves[pixel] = 0;
        }

    uint32_t* lane_data[8] = {&top->lane0_data, &top->lane1_data, &top->lane2_data, &top->lane3_data,
                              &top->lane4_data, &top->lane5_data, &top->lane6_data, &top->lane7_data};
    uint8_t* lane_control[8] = {&top->lane0_ctrl, &top->lane1_ctrl, &top->lane2_ctrl, &top->lane3_ctrl,
                                &top->lane4_ctrl, &top->lane5_ctrl, &top->lane6_ctrl, &top->lane7_ctrl};
    uint8_t* lane_clock[8] = {&top->rx_clk0, &top->rx_clk1, &top->rx_clk2, &top->rx_clk3,
                              &top->rx_clk4, &top->rx_clk5, &top->rx_clk6, &top->rx_clk7};
    uint8_t* lane_reset[8] = {&top->rx_rst_n0, &top->rx_rst_n1, &top->rx_rst_n2, &top->rx_rst_n3,
                              &top->rx_rst_n4, &top->rx_rst_n5, &top->rx_rst_n6, &top->rx_rst_n7};

    // CLOCKS AND RESETS
    std::vector<double> half_periods(8);
    clocks.push_back({CORE, -1, 0.25, 0.5, 0, &top->core_clk});
    clocks.push_back({AHB, -1, 0.7, 2.0, 0, &top->hclk});
    for (int n = 0; n < 8; n++) {
        Lane& lane = lanes[n];
        lane.data = lane_data[n];
        lane.control = lane_control[n];
        lane.entries = uint64_t(frame_count) * subframes * 8 * packet_words;
        half_periods[n] = 5.0 / (1.0 + lane.ppm * 1.0e-6);
        clocks.push_back({LANE, n, lane.phase, half_periods[n], 0, lane_clock[n]});
        *lane.data = 0;
        *lane.control = 1;
        *lane_reset[n] = 0;
    }
    top->core_clk = 0;
    top->hclk = 0;
    top->core_rst_n = 0;
    top->hresetn = 0;
    top->m_axis_tready = 1;
    top->ahb_hsel = 0;
    top->ahb_htrans = 0;
    top->ahb_hwrite = 0;
    top->ahb_hsize = 2;
    top->ahb_haddr = 0;
    top->ahb_hwdata = 0;
    top->eval();

    printf("case %s, %d subframes, %d frames\n", settings.run_case.c_str(), subframes, frame_count);
    fflush(stdout);

    const double reset_release = 300.0;
    while (step != STEP_DONE) {
        Clock* clock = &clocks[0];
        double when = clock->next();
        for (Clock& candidate : clocks) {
            double candidate_time = candidate.next();
            if (candidate_time < when) {
                when = candidate_time;
                clock = &candidate;
            }
        }
        now_ns = when;
        context->time(uint64_t(now_ns * 1000.0));
        bool rising = (clock->edges % 2) == 0;

        if (rising && clock->kind == CORE && top->m_axis_tvalid && top->m_axis_tready)
            take_result(top->m_axis_tdata, top->m_axis_tuser, top->m_axis_tlast);
        if (rising && clock->kind == AHB)
            ahb_sample();

        *clock->pin = rising;
        top->eval();
        clock->edges++;
        if (context->gotFinish() || context->gotError()) {
            fail("the simulation stopped on an error");
            break;
        }
        if (!rising)
            continue;

        switch (clock->kind) {
        case CORE:
            core_cycles++;
            if (now_ns > reset_release)
                top->core_rst_n = 1;
            trace_cycle();
            break;
        case AHB:
            if (now_ns > reset_release) {
                if (top->hresetn && step == STEP_RESET)
                    step = STEP_READY;
                top->hresetn = 1;
            }
            if (top->hresetn)
                ahb_drive();
            if (ahb_idle())
                control(half_periods);
            break;
        case LANE:
            if (now_ns > reset_release)
                *lane_reset[clock->lane] = 1;
            send_word(clock->lane, now_ns, now_ns + 2.0 * clock->half_period);
            break;
        }

        if (now_ns > watchdog_ns) {
            watchdog_fired = true;
            break;
        }
    }

    report();
    top->final();
    delete top;
    delete context;
    return failed ? 1 : 0;
}
