#pragma once

#include <array>
#include <cstdint>
#include <optional>
#include <vector>

#include "mtf/event_builder.h"
#include "mtf/tables.h"
#include "mtf/types.h"

namespace mtf {

// Segments seen by one pass
struct Window {
    int64_t pass = 0;
    std::array<std::vector<Segment>, 4> local;      // station 1..4 at index 0..3
    std::array<std::vector<Segment>, 2> neighbor;   // main window, left and right
    std::array<std::vector<Segment>, 2> ownership;  // station-2 segments, ownership window
    std::vector<Segment> owned_before;              // local station 3 reached by the ownership check of passes X-W+1 to X-1
};

struct Track {
    int type = 2;             // 2: station-2 anchor, 3: station-3 anchor
    unsigned anchor = 0;      // candidate index of the anchor
    std::array<std::optional<Segment>, 5> station;  // index 1..4
    unsigned stations = 0;
    unsigned quality_sum = 0;
    unsigned mode = 0;
    int64_t pass = 0;
    int offset = 0;           // crossing offset d
    unsigned phi_fit = 0;
    unsigned eta_fit = 0;
    bool sign = false;
    uint32_t rank_address = 0;
    bool owned_before = false;  // type-3 anchor owned by the neighbor in an earlier pass

    unsigned key() const { return (stations << 5) | quality_sum; }
    int64_t crossing() const { return pass + offset; }
    const Segment& anchor_segment() const { return *station[type]; }
    bool has_crossing(int64_t crossing) const;
    bool shares_segment(const Track& other) const;
};

unsigned candidate_index(const Segment& segment, int64_t pass, int window);
unsigned track_mode(const std::array<bool, 5>& present);
bool road_match(const TrackTables& tables, int pair, const Segment& inner, const Segment& outer);

// Every track of the pass, in track order
// Every track of the pass, in track order, and the local station-3 candidates that the ownership check reached
std::vector<Track> assemble(const Window& window, const TrackTables& tables, Variant variant,
                            std::vector<Segment>* owned = nullptr);

// Track order: key, then (across passes) lower offset, type 2 before type 3, lower anchor index
bool track_before(const Track& x, const Track& y);

int crossing_offset(const Track& track, Variant variant);
void fit_track(Track& track, const FitSet& set, const Config& config);

}  // namespace mtf
