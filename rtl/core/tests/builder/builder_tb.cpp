#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <optional>
#include <random>
#include <string>
#include <utility>
#include <vector>

#include "Vevent_builder.h"
#include "Vevent_builder___024root.h"
#include "verilated.h"

#include "mtf/event_builder.h"
#include "mtf/frames.h"

#if !defined(BUILDER_W) || !defined(BUILDER_NEIGHBOR) || !defined(BUILDER_STATION)
#error "BUILDER_W, BUILDER_NEIGHBOR and BUILDER_STATION must be defined"
#endif

constexpr int W = BUILDER_W;
constexpr bool NEIGHBOR = BUILDER_NEIGHBOR != 0;
constexpr unsigned STATION = BUILDER_STATION;  // station link index, station minus one
constexpr int ENTRIES = 2 * W;
constexpr int ENTRY_BITS = 23;
constexpr int FIRST_AGE = NEIGHBOR ? 3 : 0;
constexpr int LAST_AGE = NEIGHBOR ? W + 2 : W;
constexpr int SLOTS = NEIGHBOR ? W : 2;

constexpr unsigned LATE = 1, EARLY = 2, OVERFLOW = 4, STATION_ERROR = 8, EDGE_LATE = 16;

// Ownership window position of label offset k, slot s (slots 0 to W-1-k), or -1
int owned_position(int k, unsigned s) {
    if (static_cast<int>(s) > W - 1 - k) return -1;
    return k * W - (k * (k - 1)) / 2 + static_cast<int>(s);
}

using Window = std::vector<uint32_t>;
using mtf::FrameType;

// FRAMES
uint64_t make_frame(FrameType type, unsigned station, unsigned label, unsigned phi) {
    mtf::StationFrame fields;
    fields.type = type;
    fields.station = station;
    fields.phi = phi & 0xFFF;
    fields.bend = static_cast<int>((phi * 7) & 31) - 16;
    fields.quality = (phi >> 3) & 7;
    fields.label = label & 15;
    return mtf::pack_station(fields);
}

uint32_t entry_of(uint64_t frame) { return (1u << 22) | static_cast<uint32_t>((frame >> 12) & 0x3FFFFF); }

// DEVICE UNDER TEST
struct Outputs {
    Window window, ownership;
    unsigned pulses = 0;
};

struct Inputs {
    bool tick0 = false, reset = false, lc_valid = false, frame_valid = false;
    unsigned lc = 0;
    uint64_t frame = 0;
};

template <typename T>
uint32_t field(const T& value, int low, int width) {
    uint32_t result = 0;
    for (int i = 0; i < width; ++i) {
        const int bit = low + i;
        if ((value[bit / 32] >> (bit % 32)) & 1u) result |= 1u << i;
    }
    return result;
}

class Bench {
public:
    Bench() : dut_(new Vevent_builder) {
        dut_->clk = 0;
        dut_->edge_left = 0x10;
        dut_->edge_right = 0xF0;
        dut_->eval();
    }
    ~Bench() { dut_->final(); }

    // LC is taught by the first tick 0 with lc_valid after a reset and counts on from
    // there, so a later lc must follow the count. In tick 1 learn is held high, so that
    // every noise label reaches the label compare.
    Outputs cycle(const Inputs& in) {
        if (in.tick0 && !in.reset && learned_ && (!in.lc_valid || (in.lc & 15) != count_)) {
            std::printf("FAIL testbench: lc %u (valid %d) out of step with the count %u\n", in.lc & 15, in.lc_valid,
                        count_);
            std::exit(1);
        }
        dut_->tick0 = in.tick0;
        dut_->core_reset = in.reset;
        dut_->learn = in.tick0 ? in.lc_valid && !learned_ : 1;
        dut_->learn_label = in.lc & 15;
        dut_->lc_valid = in.lc_valid;
        dut_->frame_valid = in.frame_valid;
        dut_->frame = in.frame & 0xFFFFFFFFFull;
        dut_->clk = 0;
        dut_->eval();
        dut_->clk = 1;
        dut_->eval();
        if (in.reset) {
            learned_ = false;
        } else if (in.tick0 && in.lc_valid) {
            count_ = ((learned_ ? count_ : in.lc) + 1) & 15;
            learned_ = true;
        }
        Outputs out;
        for (int k = 0; k < ENTRIES; ++k) {
            out.window.push_back(field(dut_->window, ENTRY_BITS * k, ENTRY_BITS));
            out.ownership.push_back(field(dut_->ownership_window, ENTRY_BITS * k, ENTRY_BITS));
        }
        out.pulses = (dut_->late ? LATE : 0) | (dut_->early ? EARLY : 0) | (dut_->overflow ? OVERFLOW : 0) |
                     (dut_->station_error ? STATION_ERROR : 0) | (dut_->edge_late ? EDGE_LATE : 0);
        return out;
    }

    bool valid(unsigned label, unsigned slot) const {
        const uint64_t bits = static_cast<uint64_t>(dut_->rootp->event_builder__DOT__valid);
        return slot < SLOTS && ((bits >> (16 * slot + (label & 15))) & 1u);
    }

    // Tick-1 inputs are never used by the builder, so they are random
    Inputs noise(bool reset) {
        Inputs in;
        in.reset = reset;
        in.lc = noise_() & 15;
        in.lc_valid = noise_() & 1;
        in.frame_valid = noise_() & 1;
        in.frame = (static_cast<uint64_t>(noise_()) << 32 | noise_()) & 0xFFFFFFFFFull;
        return in;
    }

private:
    std::unique_ptr<Vevent_builder> dut_;
    std::mt19937 noise_{12345};
    bool learned_ = false;
    unsigned count_ = 0;
};

std::string describe(const Window& window) {
    std::string text;
    char buffer[32];
    for (size_t k = 0; k < window.size(); ++k) {
        std::snprintf(buffer, sizeof buffer, "%s%06x", k ? " " : "", window[k]);
        text += buffer;
    }
    return text;
}

// DIRECTED CASES
class Case {
public:
    Case(Bench& bench, std::string name) : bench_(bench), name_(std::move(name)) { reset_crossing(); }

    void fail(const char* format, ...) {
        if (!failure_.empty()) return;
        char buffer[512];
        va_list args;
        va_start(args, format);
        std::vsnprintf(buffer, sizeof buffer, format, args);
        va_end(args);
        failure_ = buffer;
    }

    void reset_crossing() {
        Inputs in;
        in.tick0 = true;
        in.reset = true;
        bench_.cycle(in);
        bench_.cycle(bench_.noise(true));
    }

    // One crossing: the frame is handed over in tick 0, tick 1 gets noise
    Outputs crossing(long slot, std::optional<uint64_t> frame, unsigned pulses = 0, bool lc_valid = true,
                     bool reset0 = false, bool reset1 = false) {
        Inputs in;
        in.tick0 = true;
        in.reset = reset0;
        in.lc = lc_valid ? static_cast<unsigned>(slot & 15) : 0;
        in.lc_valid = lc_valid;
        in.frame_valid = frame.has_value();
        in.frame = frame.value_or(0x5A5A5A5A5ull);
        const Outputs first = bench_.cycle(in);
        if (first.pulses != pulses) fail("slot %ld: counter pulses %x, expected %x", slot, first.pulses, pulses);
        if (reset0 && (!empty(first.window) || !empty(first.ownership))) fail("slot %ld: window not cleared by reset", slot);

        const Outputs second = bench_.cycle(bench_.noise(reset1));
        if (second.pulses != 0) fail("slot %ld: counter pulse %x held into tick 1", slot, second.pulses);
        if (reset1 && (!empty(second.window) || !empty(second.ownership)))
            fail("slot %ld: window not cleared by reset in tick 1", slot);
        if (!reset1 && (second.window != first.window || second.ownership != first.ownership))
            fail("slot %ld: window changed in tick 1", slot);
        return first;
    }

    void expect_window(long slot, const Window& got, const char* what, std::vector<std::pair<int, uint64_t>> entries) {
        Window expected(ENTRIES, 0);
        for (const auto& item : entries) expected[item.first] = entry_of(item.second);
        if (got != expected)
            fail("slot %ld: %s [%s], expected [%s]", slot, what, describe(got).c_str(), describe(expected).c_str());
    }

    // The core takes only station 2 from an ownership window
    void expect_owned(long slot, const Window& got, std::vector<std::pair<int, uint64_t>> entries) {
        Window owned(ENTRIES, 0), expected(ENTRIES, 0);
        for (int k = 0; k < ENTRIES; ++k)
            if ((got[k] >> 22) & 1 && ((got[k] >> 20) & 3) == 1) owned[k] = got[k];
        for (const auto& item : entries) expected[item.first] = entry_of(item.second);
        if (owned != expected)
            fail("slot %ld: station-2 ownership entries [%s], expected [%s]", slot, describe(owned).c_str(),
                 describe(expected).c_str());
    }

    void expect_label(long slot, unsigned label, bool slot0, bool slot1) {
        if (bench_.valid(label, 0) != slot0 || bench_.valid(label, 1) != slot1)
            fail("after slot %ld: label %u valid %d%d, expected %d%d", slot, label, bench_.valid(label, 1),
                 bench_.valid(label, 0), slot1, slot0);
    }

    void expect_all_clear(long slot) {
        for (unsigned label = 0; label < 16; ++label)
            if (bench_.valid(label, 0) || bench_.valid(label, 1)) {
                fail("after slot %ld: label %u still valid", slot, label);
                return;
            }
    }

    static bool empty(const Window& window) {
        for (uint32_t entry : window)
            if (entry) return false;
        return true;
    }

    bool report() const {
        if (failure_.empty())
            std::printf("PASS %s\n", name_.c_str());
        else
            std::printf("FAIL %s: %s\n", name_.c_str(), failure_.c_str());
        return failure_.empty();
    }

private:
    Bench& bench_;
    std::string name_;
    std::string failure_;
};

unsigned own() { return STATION + 1; }

// Offsets of crossing c in the windows read in slot n
int station_offset(long n, long c) { return static_cast<int>(c - (n - W)); }
int main_offset(long n, long c) { return static_cast<int>(c - (n - W - 1)); }

std::optional<uint64_t> station_empty(long slot) { return mtf::empty_frame(own(), slot & 15); }
std::optional<uint64_t> neighbor_idle(long slot) { return mtf::idle_frame(slot & 15, false); }

// T1: second segment of the oldest label (A), and its B form
bool t1(Bench& bench) {
    Case c(bench, "T1");
    const uint64_t a = make_frame(FrameType::Seg1, own(), 5, 0x101);
    const uint64_t b = make_frame(FrameType::Seg1, own(), 6, 0x102);
    const uint64_t b7 = make_frame(FrameType::Seg1, own(), 7, 0x104);
    const uint64_t second = make_frame(FrameType::Seg2, own(), 5, 0x103);
    for (long n = 0; n <= 12; ++n) {
        std::optional<uint64_t> frame = station_empty(n);
        if (n == 5) frame = a;
        if (n == 6) frame = b;
        if (W == 2 && n == 7) frame = second;
        if (W == 3 && n == 7) frame = b7;
        if (W == 3 && n == 8) frame = second;
        const Outputs out = c.crossing(n, frame);
        if (W == 2) {
            if (n == 6) c.expect_window(n, out.window, "window of pass 4", {{2, a}});
            if (n == 7) c.expect_window(n, out.window, "window of pass 5", {{0, a}, {1, second}, {2, b}});
            if (n == 8) c.expect_window(n, out.window, "window of pass 6", {{0, b}});
            if (n == 7) c.expect_label(n, 5, true, true), c.expect_label(n, 6, true, false);
        } else {
            if (n == 6) c.expect_window(n, out.window, "window of pass 3", {{4, a}});
            if (n == 7) c.expect_window(n, out.window, "window of pass 4", {{2, a}, {4, b}});
            if (n == 8) c.expect_window(n, out.window, "window of pass 5", {{0, a}, {1, second}, {2, b}, {4, b7}});
            if (n == 9) c.expect_window(n, out.window, "window of pass 6", {{0, b}, {2, b7}});
            if (n == 8) c.expect_label(n, 5, true, true), c.expect_label(n, 6, true, false);
        }
    }
    return c.report();
}

// T2: second segment of the newest label. On a neighbor builder a frame of age 2 is early,
// since no forwarder delivers one before age 3, and the same label at age 3 is filed.
bool t2(Bench& bench) {
    Case c(bench, "T2");
    const uint64_t b = make_frame(FrameType::Seg1, own(), 6, 0x201);
    const uint64_t d = make_frame(FrameType::Seg2, own(), 6, 0x202);
    const uint64_t e = make_frame(FrameType::Seg2, 3, 6, 0x203);
    const uint64_t e3 = make_frame(FrameType::Seg2, 3, 6, 0x204);
    for (long n = 0; n <= 11; ++n) {
        if (!NEIGHBOR) {
            std::optional<uint64_t> frame = station_empty(n);
            if (n == 6) frame = b;
            if (n == 7) frame = d;
            const Outputs out = c.crossing(n, frame);
            if (n == 7) c.expect_window(n, out.window, "window of pass 5", {{2, b}, {3, d}});
            if (n == 8) c.expect_window(n, out.window, "window of pass 6", {{0, b}, {1, d}});
        } else {
            std::optional<uint64_t> frame = neighbor_idle(n);
            if (n == 8) frame = e;
            if (n == 9) frame = e3;
            const Outputs out = c.crossing(n, frame, n == 8 ? EARLY : 0);
            if (n == 8) c.expect_window(n, out.window, "main window of pass 5", {});
            if (n == 8) c.expect_label(n, 6, false, false);
            if (n == 9) c.expect_window(n, out.window, "main window of pass 6", {{0, e3}});
            if (n == 9) c.expect_window(n, out.ownership, "ownership window of pass 5", {{2, e3}});
            if (n == 10) c.expect_window(n, out.ownership, "ownership window of pass 6", {{0, e3}});
        }
    }
    return c.report();
}

// T3: a label is cleared only after its last read, so it is free when it comes round
bool t3(Bench& bench) {
    Case c(bench, "T3");
    if (!NEIGHBOR) {
        const uint64_t a = make_frame(FrameType::Seg1, own(), 5, 0x301);
        const uint64_t b = make_frame(FrameType::Seg1, own(), 6, 0x302);
        const uint64_t second = make_frame(FrameType::Seg2, own(), 5, 0x303);
        const uint64_t d = make_frame(FrameType::Seg1, own(), 5, 0x304);
        for (long n = 0; n <= 25; ++n) {
            std::optional<uint64_t> frame = station_empty(n);
            if (n == 5) frame = a;
            if (n == 6) frame = b;
            if (n == 7) frame = second;
            if (n == 21) frame = d;
            const Outputs out = c.crossing(n, frame);
            if (n == 7) c.expect_label(n, 5, true, true);
            if (n >= 8 && n <= 20) c.expect_label(n, 5, false, false);
            if (n == 22) c.expect_window(n, out.window, "window of pass 20", {{2, d}});
            if (n == 23) c.expect_window(n, out.window, "window of pass 21", {{0, d}});
        }
    } else {
        const uint64_t first = make_frame(FrameType::Seg1, 1, 5, 0x311);
        const uint64_t late2 = make_frame(FrameType::Seg2, 2, 5, 0x312);
        const uint64_t f = make_frame(FrameType::Seg1, 3, 5, 0x313);
        for (long n = 0; n <= 26; ++n) {
            std::optional<uint64_t> frame = neighbor_idle(n);
            if (n == 8) frame = first;
            if (n == 9) frame = late2;
            if (n == 24) frame = f;
            const Outputs out = c.crossing(n, frame);
            if (n == 9) c.expect_label(n, 5, true, true);
            if (n == 9) c.expect_window(n, out.ownership, "ownership window of pass 5", {{0, first}, {1, late2}});
            if (n >= 10 && n <= 23) c.expect_label(n, 5, false, false);
            if (n == 23) c.expect_window(n, out.window, "main window of pass 20", {});
            if (n == 24) c.expect_window(n, out.window, "main window of pass 21", {{0, f}});
            if (n == 24) c.expect_window(n, out.ownership, "ownership window of pass 20", {{2, f}});
            if (n == 25) c.expect_window(n, out.ownership, "ownership window of pass 21", {{0, f}});
        }
    }
    return c.report();
}

// T4: neighbor segments at age W+2, other stations and station 2
bool t4(Bench& bench) {
    Case c(bench, "T4");
    const uint64_t left = make_frame(FrameType::Seg2, 1, 5, 0x401);
    const uint64_t right = make_frame(FrameType::Seg2, 2, 5, 0x402);
    for (int side = 0; side < 2; ++side) {
        c.reset_crossing();
        for (long n = 0; n <= 12; ++n) {
            std::optional<uint64_t> frame = neighbor_idle(n);
            if (n == 9) frame = side == 0 ? left : right;
            const Outputs out = c.crossing(n, frame, n == 9 && side == 0 ? LATE : 0);
            if (side == 0) {
                if (n == 9) c.expect_label(n, 5, false, false);
                if (n == 9) c.expect_window(n, out.ownership, "ownership window of pass 5 (left)", {});
            } else {
                if (n == 9) c.expect_label(n, 5, true, false);
                if (n == 9) c.expect_window(n, out.ownership, "ownership window of pass 5 (right)", {{0, right}});
                if (n >= 9) c.expect_window(n, out.window, "main window after arrival", {});
                if (n == 10) c.expect_label(n, 5, false, false);
                if (n >= 10) c.expect_window(n, out.ownership, "ownership window after pass 5", {});
            }
        }
    }
    return c.report();
}

// T5: LC learned in slot 40 while station link 1 sends IDLE
bool t5(Bench& bench) {
    Case c(bench, "T5");
    const uint64_t x = make_frame(FrameType::Seg1, own(), 8, 0x501);
    for (long n = 36; n <= 44; ++n) {
        const bool learned = n >= 40;
        std::optional<uint64_t> frame;
        if (STATION == 0) frame = mtf::idle_frame(n & 15, false);
        if (STATION != 0 && n == 40) frame = x;
        if (STATION != 0 && n > 40) frame = station_empty(n);
        const Outputs out = c.crossing(n, frame, 0, learned);
        if (STATION == 0) {
            c.expect_all_clear(n);
            c.expect_window(n, out.window, "window with IDLE frames only", {});
        } else {
            if (n == 40) c.expect_label(n, 8, true, false);
            if (n == 42) c.expect_window(n, out.window, "window of pass 8", {{0, x}});
        }
    }
    return c.report();
}

// T6: frames before LC is learned are dropped and not counted
bool t6(Bench& bench) {
    Case c(bench, "T6");
    const uint64_t taught = make_frame(FrameType::Seg1, 3, 9, 0x601);
    for (long n = 40; n <= 47; ++n) {
        const bool learned = n >= 44;
        std::optional<uint64_t> frame;
        if (NEIGHBOR && n < 44) frame = make_frame(FrameType::Seg1, 1 + (n & 3), (n - 1) & 15, 0x610 + n);
        if (NEIGHBOR && n == 44) frame = taught;
        if (!NEIGHBOR && n == 44) frame = mtf::empty_frame(own(), 12);
        const Outputs out = c.crossing(n, frame, 0, learned);
        if (n < 44) {
            c.expect_all_clear(n);
            c.expect_window(n, out.window, "window before LC is learned", {});
            c.expect_window(n, out.ownership, "ownership window before LC is learned", {});
        }
        if (NEIGHBOR && n == 44) c.expect_label(n, 9, true, false);
        if (NEIGHBOR && n == 44) c.expect_window(n, out.window, "main window of pass 9", {{0, taught}});
        if (NEIGHBOR && n == 45) c.expect_window(n, out.ownership, "ownership window of pass 9", {{0, taught}});
        if (!NEIGHBOR && n >= 44) c.expect_all_clear(n);
    }
    return c.report();
}

// T7: a core reset held for three crossings with traffic on the link
bool t7(Bench& bench) {
    Case c(bench, "T7");
    uint64_t kept = 0;
    for (long n = 36; n <= 48; ++n) {
        const bool reset = n >= 40 && n <= 42;
        std::optional<uint64_t> frame;
        if (NEIGHBOR) {
            const unsigned station = 1 + (n & 3);
            const unsigned age = reset ? (n == 40 ? 1 : n == 41 ? 9 : 13) : 3;
            frame = make_frame(FrameType::Seg2, station, (n - age) & 15, 0x700 + n);
        } else {
            if (n == 40) frame = make_frame(FrameType::Seg1, own(), n & 15, 0x700 + n);
            if (n == 41) frame = make_frame(FrameType::Seg2, own(), (n - 13) & 15, 0x700 + n);
            if (n == 42) frame = make_frame(FrameType::Seg2, (own() & 3) + 1, (n - 1) & 15, 0x700 + n);
            if (!reset) frame = make_frame(FrameType::Seg1, own(), n & 15, 0x700 + n);
        }
        const Outputs out = c.crossing(n, frame, 0, true, reset, reset);
        if (reset) c.expect_all_clear(n);
        if (n == 43) kept = *frame;
        if (n == 43) c.expect_label(n, NEIGHBOR ? 8 : 11, true, false);
        if (NEIGHBOR && n == 43)
            c.expect_window(n, out.window, "main window after the release", {{2 * main_offset(43, 40), kept}});
        if (!NEIGHBOR && n == 44)
            c.expect_window(n, out.window, "window after the release", {{2 * station_offset(44, 43), kept}});
    }
    return c.report();
}

// T8: a second segment held for 12 crossings is counted early
bool t8(Bench& bench) {
    Case c(bench, "T8");
    std::vector<uint64_t> firsts(32, 0);
    for (long n = 5; n <= 16; ++n) firsts[n] = make_frame(FrameType::Seg1, own(), n & 15, 0x800 + n);
    const uint64_t held = make_frame(FrameType::Seg2, own(), 5, 0x8FF);
    for (long n = 0; n <= 24; ++n) {
        std::optional<uint64_t> frame = station_empty(n);
        if (firsts[n]) frame = firsts[n];
        if (n == 17) frame = held;
        const Outputs out = c.crossing(n, frame, n == 17 ? EARLY : 0);
        std::vector<std::pair<int, uint64_t>> expected;
        for (int k = 0; k < W; ++k)
            if (n - W + k >= 0 && firsts[n - W + k]) expected.push_back({2 * k, firsts[n - W + k]});
        c.expect_window(n, out.window, "window", expected);
        if (n == 17) c.expect_label(n, 5, false, false);
    }
    return c.report();
}

// T9: a second segment sent as SEG1 is filed in slot 1
bool t9(Bench& bench) {
    Case c(bench, "T9");
    const uint64_t a = make_frame(FrameType::Seg1, own(), 5, 0x901);
    const uint64_t b = make_frame(FrameType::Seg1, own(), 5, 0x902);
    for (long n = 0; n <= 9; ++n) {
        std::optional<uint64_t> frame = station_empty(n);
        if (n == 5) frame = a;
        if (n == 6) frame = b;
        const Outputs out = c.crossing(n, frame);
        if (n == 6) c.expect_label(n, 5, true, true);
        if (n == 6) c.expect_window(n, out.window, "window of pass 4", {{2, a}, {3, b}});
        if (n == 7) c.expect_window(n, out.window, "window of pass 5", {{0, a}, {1, b}});
    }
    return c.report();
}

// T10: one neighbor label in every slot from age 2 to W+2. Age 2 is early, and ages 3 and 4
// fill both slots, which is all that the link can deliver.
bool t10(Bench& bench) {
    Case c(bench, "T10");
    const uint64_t a = make_frame(FrameType::Seg1, 1, 5, 0xA01);
    const uint64_t b = make_frame(FrameType::Seg2, 3, 5, 0xA02);
    const uint64_t third = make_frame(FrameType::Seg2, 2, 5, 0xA03);
    for (long n = 0; n <= 12; ++n) {
        std::optional<uint64_t> frame = neighbor_idle(n);
        if (n == 7) frame = a;
        if (n == 8) frame = b;
        if (n == 9) frame = third;
        const Outputs out = c.crossing(n, frame, n == 7 ? EARLY : 0);
        if (n == 7) c.expect_label(n, 5, false, false);
        if (n == 8) c.expect_window(n, out.window, "main window of pass 5", {{0, b}});
        if (n == 8) c.expect_window(n, out.ownership, "ownership window of pass 4", {{2, b}});
        if (n == 9) c.expect_window(n, out.ownership, "ownership window of pass 5", {{0, b}, {1, third}});
        if (n == 9) c.expect_owned(n, out.ownership, {{1, third}});
        if (n == 9) c.expect_label(n, 5, true, true);
        if (n != 8) c.expect_window(n, out.window, "main window", {});
    }
    return c.report();
}

// T11: a station-2 neighbor segment at age W+2 in the third slot of its label (B)
bool t11(Bench& bench) {
    Case c(bench, "T11");
    const uint64_t s = make_frame(FrameType::Seg1, 2, 5, 0xB01);
    const uint64_t t = make_frame(FrameType::Seg2, 3, 5, 0xB02);
    const uint64_t u = make_frame(FrameType::Seg2, 2, 5, 0xB03);
    for (long n = 0; n <= 13; ++n) {
        std::optional<uint64_t> frame = neighbor_idle(n);
        if (n == 8) frame = s;
        if (n == 9) frame = t;
        if (n == 10) frame = u;
        const Outputs out = c.crossing(n, frame);
        if (n == 9) c.expect_window(n, out.window, "main window of pass 5", {{0, s}, {1, t}});
        if (n == 10) c.expect_window(n, out.ownership, "ownership window of pass 5", {{0, s}, {1, t}, {2, u}});
        if (n == 10) c.expect_owned(n, out.ownership, {{0, s}, {2, u}});
    }
    return c.report();
}

// T12: timeout boundaries of a station and a neighbor label
bool t12(Bench& bench) {
    Case c(bench, "T12");
    if (!NEIGHBOR) {
        const uint64_t a = make_frame(FrameType::Seg1, own(), 5, 0xC01);
        const uint64_t x6 = make_frame(FrameType::Seg1, own(), 6, 0xC02);
        const uint64_t x7 = make_frame(FrameType::Seg1, own(), 7, 0xC03);
        const uint64_t second = make_frame(FrameType::Seg2, own(), 5, 0xC04);
        for (long n = 0; n <= 12; ++n) {
            std::optional<uint64_t> frame = station_empty(n);
            if (n == 5) frame = a;
            if (n == 6) frame = x6;
            if (n == 7) frame = x7;
            if (n == 8) frame = second;
            const Outputs out = c.crossing(n, frame, n == 8 ? LATE : 0);
            if (n == 5) c.expect_window(n, out.window, "window of pass 3", {});
            if (n == 6) c.expect_window(n, out.window, "window of pass 4", {{2, a}});
            if (n == 7) c.expect_window(n, out.window, "window of pass 5", {{0, a}, {2, x6}});
            if (n == 8) c.expect_window(n, out.window, "window of pass 6", {{0, x6}, {2, x7}});
            if (n == 9) c.expect_window(n, out.window, "window of pass 7", {{0, x7}});
            if (n == 7) c.expect_label(n, 5, true, false);
            if (n >= 8) c.expect_label(n, 5, false, false);
        }
    } else {
        const uint64_t g = make_frame(FrameType::Seg1, 3, 5, 0xC11);
        const uint64_t h = make_frame(FrameType::Seg2, 2, 5, 0xC12);
        for (long n = 0; n <= 13; ++n) {
            std::optional<uint64_t> frame = neighbor_idle(n);
            if (n == 8) frame = g;
            if (n == 9) frame = h;
            const Outputs out = c.crossing(n, frame);
            if (n == 7) c.expect_window(n, out.window, "main window of pass 4", {});
            if (n == 8) c.expect_window(n, out.window, "main window of pass 5", {{0, g}});
            if (n == 9) c.expect_window(n, out.window, "main window of pass 6", {});
            if (n == 8) c.expect_window(n, out.ownership, "ownership window of pass 4", {{2, g}});
            if (n == 9) c.expect_window(n, out.ownership, "ownership window of pass 5", {{0, g}, {1, h}});
            if (n == 10) c.expect_window(n, out.ownership, "ownership window of pass 6", {});
            if (n == 8) c.expect_owned(n, out.ownership, {});
            if (n == 9) c.expect_owned(n, out.ownership, {{1, h}});
            if (n == 9) c.expect_label(n, 5, true, true);
            if (n >= 10) c.expect_label(n, 5, false, false);
        }
    }
    return c.report();
}

// T13: a one-cycle core reset in tick 1, then in tick 0, of the slot that delivers a segment
bool t13(Bench& bench) {
    Case c(bench, "T13");
    for (int tick = 1; tick >= 0; --tick) {
        c.reset_crossing();
        std::vector<uint64_t> frames(48, 0);
        for (long n = 36; n <= 44; ++n)
            frames[n] = make_frame(FrameType::Seg1, NEIGHBOR ? 2 : own(), (n - (NEIGHBOR ? 3 : 0)) & 15, 0xD10 + n + 16 * tick);
        for (long n = 36; n <= 44; ++n) {
            const Outputs out = c.crossing(n, frames[n], 0, true, n == 40 && tick == 0, n == 40 && tick == 1);
            if (n == 40) c.expect_all_clear(n);
            if (n == 41) c.expect_label(n, NEIGHBOR ? 6 : 9, true, false);
            if (!NEIGHBOR) {
                if (n == 42) c.expect_window(n, out.window, "window after the reset", {{2, frames[41]}});
                if (n == 43) c.expect_window(n, out.window, "window after the reset", {{0, frames[41]}, {2, frames[42]}});
            } else {
                if (n == 41) c.expect_window(n, out.window, "main window after the reset", {{0, frames[41]}});
                if (n == 42) c.expect_window(n, out.window, "main window after the reset", {{0, frames[42]}});
                if (n == 42) c.expect_window(n, out.ownership, "ownership window after the reset", {{0, frames[41]}, {2, frames[42]}});
            }
        }
    }
    return c.report();
}

// T14: a segment bypassed in the crossing that relearns LC after a reset, at a new offset
bool t14(Bench& bench) {
    Case c(bench, "T14");
    const unsigned age = NEIGHBOR ? 3 : 1;  // newest label of the main window that the link can fill
    const int offset = NEIGHBOR ? W - 2 : W - 1;
    const unsigned station = NEIGHBOR ? 3 : own();
    for (long n = 40; n <= 45; ++n) {
        const uint64_t frame = make_frame(FrameType::Seg1, station, (n - age) & 15, 0xE00 + n);
        c.crossing(n, frame, 0, true, n == 45);
    }
    const uint64_t first = make_frame(FrameType::Seg1, station, (103 - age) & 15, 0xE67);
    const uint64_t second = make_frame(FrameType::Seg1, station, (104 - age) & 15, 0xE68);
    for (long n = 103; n <= 104; ++n) {
        const Outputs out = c.crossing(n, n == 103 ? first : second);
        if (n == 103) {
            c.expect_window(n, out.window, "window of the teaching crossing", {{2 * offset, first}});
            c.expect_label(n, (103 - age) & 15, true, false);
        } else if (offset > 0) {
            c.expect_window(n, out.window, "window after the teaching crossing", {{2 * (offset - 1), first}, {2 * offset, second}});
        } else {
            c.expect_window(n, out.window, "window after the teaching crossing", {{0, second}});
        }
    }
    return c.report();
}

// RANDOM TRAFFIC AGAINST THE MODEL
struct Coverage {
    long filed = 0, filed_at[8] = {}, late = 0, early = 0, overflow = 0, station_error = 0, edge_late = 0;
    long reset_tick0 = 0, reset_tick1_write = 0, learning = 0, wraps = 0;
};

class RandomTest {
public:
    RandomTest(Bench& bench, uint32_t seed) : bench_(bench), random_(seed),
        model_(W == 2 ? mtf::Variant::A : mtf::Variant::B, NEIGHBOR ? mtf::kLeftLink : static_cast<int>(STATION)) {}

    bool run(long crossings) {
        start_reset();
        for (long n = 0; n < crossings; ++n) crossing(n);
        return report(crossings);
    }

private:
    unsigned draw(unsigned bound) { return static_cast<unsigned>(random_() % bound); }
    bool chance(unsigned percent) { return draw(100) < percent; }

    void start_reset() {
        Inputs in;
        in.tick0 = true;
        in.reset = true;
        bench_.cycle(in);
        bench_.cycle(bench_.noise(true));
        model_.clear();
        learned_ = false;
        unlearned_left_ = draw(4);
    }

    unsigned draw_age() {
        const unsigned pick = draw(100);
        if (pick < 55) return draw(LAST_AGE + 1);
        if (pick < 75) return LAST_AGE + 1 - draw(3);
        if (pick < 85) return 11 + draw(5);
        return draw(16);
    }

    unsigned draw_station() {
        if (NEIGHBOR) return chance(50) ? 2 : 1 + draw(4);
        return chance(93) ? STATION + 1 : 1 + draw(4);
    }

    // Frame of one crossing: nullopt when the link is not aligned
    std::optional<uint64_t> draw_frame(unsigned lc, bool& crc_ok) {
        crc_ok = true;
        if (chance(3)) return std::nullopt;
        const unsigned pick = draw(100);
        uint64_t frame;
        if (pick < 25)
            frame = mtf::empty_frame(NEIGHBOR ? 1 + draw(4) : STATION + 1, lc);
        else if (pick < 30)
            frame = mtf::idle_frame(draw(16), chance(50));
        else {
            const unsigned label = chance(25) ? last_label_ : (lc - draw_age()) & 15;
            last_label_ = label;
            frame = make_frame(pick < 65 ? FrameType::Seg1 : FrameType::Seg2, draw_station(), label, random_());
        }
        if (chance(3)) {
            crc_ok = false;
            frame ^= 1ull << draw(7);
        }
        return frame;
    }

    // Main and station windows take slots 0 and 1 of each label, the ownership window slots 0 to
    // W-1-k of label offset k. An edge station-2 segment is left out of the window of its own slot.
    Window expected_window(long first, long slot, bool ownership) const {
        Window window(ENTRIES, 0);
        for (int k = 0; k < W; ++k)
            for (const auto& segment : model_.read(first + k)) {
                if (segment.edge && segment.received == slot) continue;
                const int position = ownership ? owned_position(k, segment.slot)
                                               : segment.slot < 2 ? 2 * k + static_cast<int>(segment.slot) : -1;
                if (position < 0) continue;
                const uint32_t phi = segment.phi, bend = static_cast<uint32_t>(segment.bend) & 31;
                window[position] = (1u << 22) | ((segment.station - 1) << 20) | (phi << 8) | (bend << 3) | segment.quality;
            }
        return window;
    }

    void mismatch(std::string& failure, long n, const char* what, const Window& got, const Window& expected) {
        if (!failure.empty()) return;
        char buffer[512];
        std::snprintf(buffer, sizeof buffer, "crossing %ld: %s [%s], expected [%s]", n, what, describe(got).c_str(),
                      describe(expected).c_str());
        failure = buffer;
    }

    void check_valid_bits(long n, long slot) {
        if (!valid_failure_.empty()) return;
        for (unsigned age = 0; age < 16; ++age) {
            const unsigned label = static_cast<unsigned>((slot - age) & 15);
            bool model_slot[3] = {false, false, false};
            if (age <= LAST_AGE)
                for (const auto& segment : model_.read(slot - age)) model_slot[segment.slot] = true;
            else if (age == LAST_AGE + 1)
                continue;  // cleared in tick 1 of this slot
            for (unsigned s = 0; s < 3; ++s)
                if (bench_.valid(label, s) != model_slot[s]) {
                    char buffer[256];
                    std::snprintf(buffer, sizeof buffer, "crossing %ld: label %u (age %u) slot %u valid %d, model %d", n,
                                  label, age, s, bench_.valid(label, s), model_slot[s]);
                    valid_failure_ = buffer;
                    return;
                }
        }
    }

    void crossing(long n) {
        const bool reset0 = chance(1) && draw(3) == 0;
        const bool reset1 = !reset0 && chance(1) && draw(3) == 0;

        if (!learned_ && !reset0 && unlearned_left_ == 0) {
            learned_ = true;
            offset_ = static_cast<long>(draw(16)) + 16 * static_cast<long>(draw(1000));
            ++coverage_.learning;
        }
        const long slot = n + offset_;
        const unsigned lc = learned_ ? static_cast<unsigned>(slot & 15) : 0;
        if (learned_ && (slot & 15) == 0) ++coverage_.wraps;
        if (learned_) check_valid_bits(n, slot);

        bool crc_ok = true;
        const std::optional<uint64_t> frame = draw_frame(lc, crc_ok);

        Inputs in;
        in.tick0 = true;
        in.reset = reset0;
        in.lc = lc;
        in.lc_valid = learned_;
        in.frame_valid = frame.has_value() && crc_ok;
        in.frame = frame.value_or(random_());
        const Outputs first = bench_.cycle(in);

        Window window(ENTRIES, 0), ownership(ENTRIES, 0);
        unsigned pulses = 0;
        bool filed_now = false;
        if (reset0) {
            ++coverage_.reset_tick0;
            start_over();
        } else if (learned_) {
            const mtf::Filing filing = model_.file(slot, frame);
            if (filing == mtf::Filing::Filed) filed_now = true, ++coverage_.filed;
            if (filing == mtf::Filing::Late) pulses = LATE, ++coverage_.late;
            if (filing == mtf::Filing::Early) pulses = EARLY, ++coverage_.early;
            if (filing == mtf::Filing::Overflow) pulses = OVERFLOW, ++coverage_.overflow;
            if (filing == mtf::Filing::StationError) pulses = STATION_ERROR, ++coverage_.station_error;
            if (filing == mtf::Filing::EdgeLate) pulses = EDGE_LATE, ++coverage_.edge_late;
            if (filed_now) {
                const unsigned age = mtf::age_of(slot, mtf::frame_label(*frame));
                if (age <= 7) ++coverage_.filed_at[age];
            }
            if (NEIGHBOR) {
                window = expected_window(slot - W - 1, slot, false);
                ownership = expected_window(slot - W - 2, slot, true);
            } else {
                window = expected_window(slot - W, slot, false);
            }
            model_.expire(slot);
        } else if (unlearned_left_ > 0) {
            --unlearned_left_;
        }

        if (first.window != window) mismatch(window_failure_, n, "window", first.window, window);
        if (first.ownership != ownership) mismatch(ownership_failure_, n, "ownership window", first.ownership, ownership);
        if (first.pulses != pulses && pulse_failure_.empty()) {
            char buffer[128];
            std::snprintf(buffer, sizeof buffer, "crossing %ld: pulses %x, model %x", n, first.pulses, pulses);
            pulse_failure_ = buffer;
        }

        const Outputs second = bench_.cycle(bench_.noise(reset1));
        if (reset1) {
            if (filed_now) ++coverage_.reset_tick1_write;
            start_over();
            window.assign(ENTRIES, 0);
            ownership.assign(ENTRIES, 0);
        }
        if (second.window != window) mismatch(window_failure_, n, "window in tick 1", second.window, window);
        if (second.ownership != ownership)
            mismatch(ownership_failure_, n, "ownership window in tick 1", second.ownership, ownership);
        if (second.pulses != 0 && pulse_failure_.empty()) {
            char buffer[128];
            std::snprintf(buffer, sizeof buffer, "crossing %ld: pulses %x in tick 1", n, second.pulses);
            pulse_failure_ = buffer;
        }
    }

    void start_over() {
        model_.clear();
        learned_ = false;
        unlearned_left_ = draw(4);
    }

    bool verdict(const char* name, const std::string& failure) {
        if (failure.empty())
            std::printf("PASS %s\n", name);
        else
            std::printf("FAIL %s: %s\n", name, failure.c_str());
        return failure.empty();
    }

    bool report(long crossings) {
        const Coverage& c = coverage_;
        std::printf("random: %ld crossings, %ld filed, by age", crossings, c.filed);
        for (int age = 0; age <= LAST_AGE; ++age) std::printf(" %ld", c.filed_at[age]);
        std::printf(", late %ld, edge late %ld, early %ld, overflow %ld, station error %ld, resets in tick 0 %ld, "
                    "resets on a write %ld, learnings %ld, label wraps %ld\n",
                    c.late, c.edge_late, c.early, c.overflow, c.station_error, c.reset_tick0, c.reset_tick1_write,
                    c.learning, c.wraps);
        std::string coverage;
        for (int age = FIRST_AGE; age <= LAST_AGE; ++age)
            if (c.filed_at[age] == 0) coverage = "no segment filed at age " + std::to_string(age);
        if (!c.late || !c.early || !c.reset_tick0 || !c.reset_tick1_write || c.wraps < 2)
            coverage = "a counter, reset or wrap class was never reached";
        if (!NEIGHBOR && !c.station_error) coverage = "no station error";
        if (!NEIGHBOR && !c.overflow) coverage = "no overflow";
        if (!NEIGHBOR && STATION == 1 && !c.edge_late) coverage = "no edge station-2 segment at age W";
        bool ok = verdict("random window", window_failure_);
        ok = verdict("random ownership window", ownership_failure_) && ok;
        ok = verdict("random pulses", pulse_failure_) && ok;
        ok = verdict("random valid bits", valid_failure_) && ok;
        ok = verdict("random coverage", coverage) && ok;
        return ok;
    }

    Bench& bench_;
    std::mt19937 random_;
    mtf::EventBuilder model_;
    bool learned_ = false;
    unsigned unlearned_left_ = 0;
    long offset_ = 0;
    unsigned last_label_ = 0;
    Coverage coverage_;
    std::string window_failure_, ownership_failure_, pulse_failure_, valid_failure_;
};

// MAIN
int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    uint32_t seed = 1;
    long crossings = 200000;
    for (int i = 1; i + 1 < argc; ++i) {
        if (!std::strcmp(argv[i], "--seed")) seed = static_cast<uint32_t>(std::strtoul(argv[++i], nullptr, 0));
        else if (!std::strcmp(argv[i], "--crossings")) crossings = std::strtol(argv[++i], nullptr, 0);
    }
    Verilated::randReset(2);
    Verilated::randSeed(static_cast<int>(seed));
    std::printf("event_builder W=%d NEIGHBOR=%d STATION=%u seed %u\n", W, NEIGHBOR, STATION, seed);

    bool ok = true;
    {
        Bench bench;
        const bool station1 = !NEIGHBOR && STATION == 0, station2 = !NEIGHBOR && STATION == 1;
        if (station2) ok = t1(bench) && ok;
        if (W == 2 && (station2 || NEIGHBOR)) ok = t2(bench) && ok;
        if (W == 2 && (station2 || NEIGHBOR)) ok = t3(bench) && ok;
        if (W == 2 && NEIGHBOR) ok = t4(bench) && ok;
        if (W == 2 && (station1 || station2)) ok = t5(bench) && ok;
        if (W == 2 && (station1 || NEIGHBOR)) ok = t6(bench) && ok;
        ok = t7(bench) && ok;
        if (W == 2 && station1) ok = t8(bench) && ok;
        if (W == 2 && station1) ok = t9(bench) && ok;
        if (W == 2 && NEIGHBOR) ok = t10(bench) && ok;
        if (W == 3 && NEIGHBOR) ok = t11(bench) && ok;
        if (W == 2 && (station1 || NEIGHBOR)) ok = t12(bench) && ok;
        if (W == 2 && (station1 || NEIGHBOR)) ok = t13(bench) && ok;
        ok = t14(bench) && ok;
    }
    {
        Bench bench;
        RandomTest test(bench, seed);
        ok = test.run(crossings) && ok;
    }
    std::printf("%s\n", ok ? "PASS" : "FAIL");
    return ok ? 0 : 1;
}
