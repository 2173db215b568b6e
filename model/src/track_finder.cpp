#include "mtf/track_finder.h"

#include <algorithm>
#include <cstdlib>

namespace mtf {

namespace {

using CandidateList = std::vector<std::optional<Segment>>;

int64_t floor_shift8(int64_t value) { return value >= 0 ? value / 256 : -((-value + 255) / 256); }

int64_t clamp(int64_t value, int64_t low, int64_t high) { return std::min(std::max(value, low), high); }

// Best partner: lowest index
template <typename Match>
std::optional<Segment> best_partner(const CandidateList& candidates, Match match) {
    std::optional<Segment> best;
    for (const auto& candidate : candidates) {
        if (!candidate || !match(*candidate)) continue;
        if (!best) best = candidate;
    }
    return best;
}

void finish_track(Track& track) {
    std::array<bool, 5> present{};
    track.stations = 0;
    track.quality_sum = 0;
    for (int s = 1; s <= 4; ++s) {
        present[s] = track.station[s].has_value();
        if (!present[s]) continue;
        ++track.stations;
        track.quality_sum += track.station[s]->quality;
    }
    track.mode = track_mode(present);
}

}  // namespace

bool Track::has_crossing(int64_t crossing) const {
    for (int s = 1; s <= 4; ++s)
        if (station[s] && station[s]->crossing == crossing) return true;
    return false;
}

bool Track::shares_segment(const Track& other) const {
    for (int s = 1; s <= 4; ++s)
        if (station[s] && other.station[s] && station[s]->same(*other.station[s])) return true;
    return false;
}

unsigned candidate_index(const Segment& segment, int64_t pass, int window) {
    return static_cast<unsigned>(static_cast<int>(segment.origin) * 2 * window +
                                 2 * static_cast<int>(segment.crossing - pass) + static_cast<int>(segment.slot));
}

unsigned track_mode(const std::array<bool, 5>& present) {
    const unsigned mask = (present[1] ? 1 : 0) | (present[2] ? 2 : 0) | (present[3] ? 4 : 0) | (present[4] ? 8 : 0);
    switch (mask) {
    case 0xF: return 1;
    case 0x7: return 2;
    case 0xB: return 3;
    case 0xD: return 4;
    case 0xE: return 5;
    case 0x3: return 6;
    case 0x5: return 7;
    case 0x6: return 8;
    case 0xA: return 9;
    case 0xC: return 10;
    default: return 0;
    }
}

bool road_match(const TrackTables& tables, int pair, const Segment& inner, const Segment& outer) {
    if (inner.origin != Origin::Local && outer.origin != Origin::Local) return false;
    const Road road = decode_road(tables.road[pair][road_address(inner.bend, inner.quality)]);
    const int difference = outer.extended_phi() - inner.extended_phi();
    return road.lo <= difference && difference <= road.hi;
}

std::vector<Track> assemble(const Window& window, const TrackTables& tables, Variant variant,
                            std::vector<Segment>* owned) {
    const int width = window_width(variant);
    const size_t count = static_cast<size_t>(6 * width);

    // Candidates per station, and the neighbor station-2 candidates of the ownership window
    std::array<CandidateList, 5> candidates;
    for (auto& list : candidates) list.assign(count, std::nullopt);
    std::vector<Segment> ownership;
    auto place = [&](CandidateList& list, const Segment& segment) {
        list[candidate_index(segment, window.pass, width)] = segment;
    };
    for (int s = 1; s <= 4; ++s)
        for (const auto& segment : window.local[s - 1]) place(candidates[s], segment);
    for (int side = 0; side < 2; ++side) {
        for (const auto& segment : window.neighbor[side]) place(candidates[segment.station], segment);
        for (const auto& segment : window.ownership[side])
            if (segment.station == 2) ownership.push_back(segment);
    }

    std::vector<Track> tracks;

    // Type 2
    for (unsigned index = 0; index < static_cast<unsigned>(2 * width); ++index) {
        const auto& anchor = candidates[2][index];
        if (!anchor) continue;
        Track track;
        track.type = 2;
        track.anchor = index;
        track.pass = window.pass;
        track.station[2] = anchor;
        track.station[1] = best_partner(candidates[1], [&](const Segment& c) { return road_match(tables, kPair12, c, *anchor); });
        track.station[3] = best_partner(candidates[3], [&](const Segment& c) { return road_match(tables, kPair23, *anchor, c); });
        track.station[4] = best_partner(candidates[4], [&](const Segment& c) { return road_match(tables, kPair24, *anchor, c); });
        if (!track.station[1] && !track.station[3] && !track.station[4]) continue;
        finish_track(track);
        tracks.push_back(track);
    }

    // Type 3, only where no station-2 candidate reaches the anchor
    for (unsigned index = 0; index < static_cast<unsigned>(2 * width); ++index) {
        const auto& anchor = candidates[3][index];
        if (!anchor) continue;
        bool claimed = false;
        for (unsigned inner = 0; inner < static_cast<unsigned>(2 * width) && !claimed; ++inner)
            claimed = candidates[2][inner] && road_match(tables, kPair23, *candidates[2][inner], *anchor);
        bool reached = false;
        for (const auto& inner : ownership)
            if (!reached) reached = road_match(tables, kPair23, inner, *anchor);
        if (reached && owned) owned->push_back(*anchor);
        if (claimed || reached) continue;

        Track track;
        track.type = 3;
        track.anchor = index;
        for (const auto& earlier : window.owned_before)
            if (earlier.same(*anchor)) track.owned_before = true;
        track.pass = window.pass;
        track.station[3] = anchor;
        track.station[1] = best_partner(candidates[1], [&](const Segment& c) { return road_match(tables, kPair13, c, *anchor); });
        track.station[4] = best_partner(candidates[4], [&](const Segment& c) { return road_match(tables, kPair34, *anchor, c); });
        if (!track.station[1] && !track.station[4]) continue;
        finish_track(track);
        tracks.push_back(track);
    }

    std::stable_sort(tracks.begin(), tracks.end(), track_before);
    return tracks;
}

bool track_before(const Track& x, const Track& y) {
    if (x.key() != y.key()) return x.key() > y.key();
    if (x.pass != y.pass) return x.offset < y.offset;
    if (x.type != y.type) return x.type < y.type;
    return x.anchor < y.anchor;
}

int crossing_offset(const Track& track, Variant variant) {
    if (variant == Variant::A || track.stations < 3) return 0;
    std::vector<int64_t> offsets;
    for (int s = 1; s <= 4; ++s)
        if (track.station[s]) offsets.push_back(track.station[s]->crossing - track.pass);
    std::sort(offsets.begin(), offsets.end());
    return static_cast<int>(offsets[1]);
}

void fit_track(Track& track, const FitSet& set, const Config& config) {
    const Segment& anchor = track.anchor_segment();
    const int64_t phi_anchor = anchor.extended_phi();

    // Fit
    int64_t sum_phi = 0;
    int innermost = 0, outermost = 0;
    for (int s = 1; s <= 4; ++s) {
        if (!track.station[s]) continue;
        if (!innermost) innermost = s;
        outermost = s;
        const int64_t u = s == track.type ? 0 : track.station[s]->extended_phi() - phi_anchor;
        const int64_t v = track.station[s]->bend;
        sum_phi += set.a(s) * u + set.b(s) * v;
    }
    const int64_t w0 = anchor.bend;
    const int64_t w1 = track.station[outermost]->extended_phi() - track.station[innermost]->extended_phi();
    track.phi_fit = static_cast<unsigned>(clamp(phi_anchor + set.c_phi() + floor_shift8(sum_phi), 0, 4095));
    track.eta_fit = static_cast<unsigned>(clamp(set.c_eta() + floor_shift8(set.e0() * w0 + set.e1() * w1), 0, 1023));
    track.sign = anchor.bend < 0;

    // Rank address from the three innermost stations
    std::vector<int> phi;
    for (int s = 1; s <= 4 && phi.size() < 3; ++s)
        if (track.station[s]) phi.push_back(track.station[s]->extended_phi());
    const uint32_t delta12 = static_cast<uint32_t>(std::min(std::abs(phi[1] - phi[0]), 255));
    const uint32_t delta23 = phi.size() > 2 ? static_cast<uint32_t>(std::min(std::abs(phi[2] - phi[1]) >> 4, 15)) : 0;
    track.rank_address = (delta12 << 14) | (delta23 << 10) | ((config.eta_region & 15) << 6) | ((track.mode & 15) << 2) |
                         ((track.sign ? 1u : 0u) << 1) | (config.sector_parity & 1);
}

}  // namespace mtf
