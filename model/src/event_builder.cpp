#include "mtf/event_builder.h"

#include "mtf/frames.h"

namespace mtf {

EventBuilder::EventBuilder(Variant variant, int link, const Config& config)
    : link_(link),
      window_(static_cast<unsigned>(window_width(variant))),
      origin_(link == kLeftLink ? Origin::Left : link == kRightLink ? Origin::Right : Origin::Local),
      config_(config) {}

Filing EventBuilder::file(int64_t slot, const std::optional<uint64_t>& frame) {
    if (!frame) {
        ++counters_.not_aligned;
        return Filing::NotAligned;
    }
    ++counters_.frames;
    if (!station_crc_ok(*frame)) {
        ++counters_.crc_errors;
        return Filing::CrcError;
    }

    const StationFrame fields = unpack_station(*frame);
    const unsigned age = age_of(slot, fields.label);
    if (!neighbor() && age != 0 && (fields.type == FrameType::Empty || fields.type == FrameType::Seg1))
        ++counters_.label_errors;
    if (fields.type != FrameType::Seg1 && fields.type != FrameType::Seg2) return Filing::NoSegment;
    ++counters_.segments;

    // Acceptance
    if (!neighbor() && fields.station != static_cast<unsigned>(link_ + 1)) {
        ++counters_.station_errors;
        return Filing::StationError;
    }
    // A forwarded frame reaches the neighbor three slots after the station frame at the earliest
    if (age >= 12 || age < first_accepted_age()) {
        ++counters_.early;
        return Filing::Early;
    }
    // Only the ownership window, which takes station 2 alone, is open at the last age.
    if (age > last_accepted_age() || (neighbor() && age == last_accepted_age() && fields.station != 2)) {
        ++counters_.late;
        return Filing::Late;
    }
    // The neighbor receives an edge station-2 segment three slots later, after its last ownership window at age W
    const bool edge_station2 = link_ == 1 && edge(fields.phi);
    if (edge_station2 && age == window_) {
        ++counters_.edge_late;
        return Filing::EdgeLate;
    }
    auto& entries = store_[fields.label];
    unsigned slot_index = 0;
    while (slot_index < slots() && entries[slot_index].valid) ++slot_index;
    if (slot_index == slots()) {
        ++counters_.overflow;
        return Filing::Overflow;
    }

    Segment segment;
    segment.station = fields.station;
    segment.origin = origin_;
    segment.crossing = slot - age;
    segment.slot = slot_index;
    segment.phi = fields.phi;
    segment.bend = fields.bend;
    segment.quality = fields.quality;
    segment.received = slot;
    segment.edge = edge_station2;
    entries[slot_index].valid = true;
    entries[slot_index].segment = segment;
    ++counters_.filed;
    return Filing::Filed;
}

std::vector<Segment> EventBuilder::read(int64_t crossing, unsigned slots) const {
    std::vector<Segment> segments;
    const auto& entries = store_[label_of(crossing)];
    for (unsigned index = 0; index < slots && index < entries.size(); ++index) {
        const Entry& entry = entries[index];
        if (!entry.valid) continue;
        Segment segment = entry.segment;
        segment.crossing = crossing;
        segments.push_back(segment);
    }
    return segments;
}

void EventBuilder::expire(int64_t slot) {
    auto& entries = store_[label_of(slot - last_accepted_age())];
    for (auto& entry : entries) entry.valid = false;
}

void EventBuilder::clear() {
    for (auto& entries : store_) entries = {};
}

}  // namespace mtf
