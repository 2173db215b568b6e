#pragma once

#include <array>
#include <cstdint>
#include <optional>
#include <vector>

#include "mtf/types.h"

namespace mtf {

struct Segment {
    unsigned station = 1;  // 1..4
    Origin origin = Origin::Local;
    int64_t crossing = 0;  // crossing of its label
    unsigned slot = 0;     // 0 for the first segment filed under its label, 1 for the second
    unsigned phi = 0;
    int bend = 0;
    unsigned quality = 0;
    int64_t received = 0;  // slot in which the frame was received
    bool edge = false;     // edge station-2 segment on its own board

    int extended_phi() const {
        const int base = static_cast<int>(phi);
        return origin == Origin::Left ? base - 4096 : origin == Origin::Right ? base + 4096 : base;
    }
    bool same(const Segment& other) const {
        return station == other.station && origin == other.origin && crossing == other.crossing && slot == other.slot;
    }
};

enum class Filing { Filed, NotAligned, CrcError, NoSegment, StationError, Late, EdgeLate, Early, Overflow };

struct LinkCounters {
    uint64_t frames = 0;
    uint64_t not_aligned = 0;
    uint64_t crc_errors = 0;
    uint64_t segments = 0;
    uint64_t filed = 0;
    uint64_t late = 0;
    uint64_t edge_late = 0;  // edge station-2 segments at age W
    uint64_t early = 0;
    uint64_t overflow = 0;
    uint64_t station_errors = 0;
    uint64_t label_errors = 0;
};

class EventBuilder {
public:
    EventBuilder(Variant variant, int link, const Config& config = Config());

    // Frame received in this slot; LC(slot) = slot mod 16
    Filing file(int64_t slot, const std::optional<uint64_t>& frame);
    // Segments stored under the label of this crossing, in slot order, slots below the limit
    std::vector<Segment> read(int64_t crossing, unsigned slots = 3) const;
    // Timeout at the end of the slot
    void expire(int64_t slot);
    void clear();

    bool neighbor() const { return link_ >= kLeftLink; }
    unsigned first_accepted_age() const { return neighbor() ? 3 : 0; }
    unsigned last_accepted_age() const { return neighbor() ? window_ + 2 : window_; }
    unsigned slots() const { return neighbor() ? window_ : 2; }
    bool edge(unsigned phi) const { return (phi >> 4) < config_.edge_left || (phi >> 4) >= config_.edge_right; }
    const LinkCounters& counters() const { return counters_; }

private:
    struct Entry {
        bool valid = false;
        Segment segment;
    };

    int link_;
    unsigned window_;
    Origin origin_;
    Config config_;
    std::array<std::array<Entry, 3>, 16> store_{};
    LinkCounters counters_;
};

}  // namespace mtf
