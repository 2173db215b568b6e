#include "mtf/forwarder.h"

#include "mtf/frames.h"

namespace mtf {

Forwarder::Forwarder(Variant variant, const Config& config)
    : window_(static_cast<unsigned>(window_width(variant))), config_(config) {}

// Send order: station-2 arrival, station-3 held frame and arrival, the held frames of stations
// 1 and 4 ahead of their arrivals, then the SEG2 arrivals of stations 3, 1 and 4. A SEG2 carries
// an older label and reaches the neighbor's main window at its last age at best, so it never
// takes the slot of a SEG1.
unsigned Forwarder::rank(const Entry& entry) const {
    const bool second = !entry.held && frame_type(entry.frame) == FrameType::Seg2;
    switch (entry.link) {
    case 1: return 0;
    case 2: return entry.held ? 1 : second ? 7 : 2;
    case 0: return entry.held ? 3 : second ? 8 : 5;
    default: return entry.held ? 4 : second ? 9 : 6;
    }
}

void Forwarder::finish(int side, const Entry& entry, int64_t sent) {
    if (sent < 0) ++counters_.dropped[side];
    else if (entry.held) ++counters_.delayed[side];
    if (sent < 0 || entry.held) outcomes_.push_back({side, entry.link, entry.arrival, sent});
}

std::array<uint64_t, 2> Forwarder::send(int64_t slot, bool flagged_idle) {
    std::array<uint64_t, 2> out{};
    for (int side = 0; side < 2; ++side) {
        // A held frame reaches the neighbor's main window only if it was received in its
        // label's own slot, which gives it the age W-1 here
        std::vector<Entry> candidates;
        for (const Entry& entry : held_[side]) {
            if (frame_label(entry.frame) == label_of(entry.arrival) && window_ >= 3)
                candidates.push_back(entry);
            else
                finish(side, entry, -1);
        }
        for (const Entry& entry : arrivals_[side]) candidates.push_back(entry);

        const Entry* first = nullptr;
        for (const Entry& entry : candidates)
            if (!first || rank(entry) < rank(*first)) first = &entry;

        if (first) {
            out[side] = first->frame;
            ++counters_.sent[side];
            finish(side, *first, slot);
        } else {
            out[side] = idle_frame(label_of(slot), flagged_idle);
        }

        // Arrivals not sent are held one slot in variant B and dropped in A, and held frames not sent are dropped
        std::vector<Entry> held;
        for (const Entry& entry : candidates) {
            if (&entry == first) continue;
            if (!entry.held && window_ >= 3) {
                Entry kept = entry;
                kept.held = true;
                held.push_back(kept);
            } else {
                finish(side, entry, -1);
            }
        }
        held_[side] = std::move(held);
        arrivals_[side].clear();
    }
    return out;
}

unsigned Forwarder::receive(int64_t slot, const std::array<std::optional<uint64_t>, 4>& station) {
    unsigned mask = 0;
    for (int link = 0; link < 4; ++link) {
        if (!station[link]) continue;
        const uint64_t frame = *station[link];
        const FrameType type = frame_type(frame);
        if (type != FrameType::Seg1 && type != FrameType::Seg2) continue;
        if (frame_station(frame) != static_cast<unsigned>(link + 1)) continue;
        // In variant A a second segment of stations 1, 3 and 4 would reach the neighbor only at age W+2
        if (type == FrameType::Seg2 && link != 1 && window_ < 3) continue;

        Entry entry;
        entry.frame = frame;
        entry.link = link;
        entry.arrival = slot;
        const unsigned phi_high = frame_phi_high(frame);
        for (int side : {kLeft, kRight}) {
            const bool takes = side == kLeft ? phi_high < config_.edge_left : phi_high >= config_.edge_right;
            if (!takes) continue;
            arrivals_[side].push_back(entry);
            ++counters_.queued[side];
            mask |= 1u << side;
        }
    }
    return mask;
}

void Forwarder::clear() {
    for (int side = 0; side < 2; ++side) {
        held_[side].clear();
        arrivals_[side].clear();
    }
}

}  // namespace mtf
