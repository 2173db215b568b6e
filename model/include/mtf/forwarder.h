#pragma once

#include <array>
#include <cstdint>
#include <optional>
#include <vector>

#include "mtf/types.h"

namespace mtf {

enum Side { kLeft = 0, kRight = 1 };

struct ForwarderCounters {
    std::array<uint64_t, 2> queued{};   // frames copied for the side
    std::array<uint64_t, 2> sent{};
    std::array<uint64_t, 2> delayed{};  // held frames sent one slot late
    std::array<uint64_t, 2> dropped{};  // copied and never sent
};

// What became of a copied frame, for the statistics
struct ForwarderOutcome {
    int side = 0;
    int link = 0;
    int64_t arrival = 0;  // slot in which the station link delivered it
    int64_t sent = -1;    // send slot, -1 when dropped
};

class Forwarder {
public:
    Forwarder(Variant variant, const Config& config);

    // Frames sent in this slot; called before receive() of the same slot
    std::array<uint64_t, 2> send(int64_t slot, bool flagged_idle);
    // Station frames received in this slot; returns a mask of the sides that took a frame
    unsigned receive(int64_t slot, const std::array<std::optional<uint64_t>, 4>& station);
    void clear();

    // Frames waiting for a later slot: held frames and arrivals
    size_t queued(int side) const { return held_[side].size() + arrivals_[side].size(); }
    const ForwarderCounters& counters() const { return counters_; }

    // Frames that were not sent in their first send slot
    const std::vector<ForwarderOutcome>& outcomes() const { return outcomes_; }

private:
    struct Entry {
        uint64_t frame = 0;
        int link = 0;
        int64_t arrival = 0;
        bool held = false;
    };

    unsigned rank(const Entry& entry) const;
    void finish(int side, const Entry& entry, int64_t sent);

    unsigned window_;
    Config config_;
    std::array<std::vector<Entry>, 2> held_;      // arrivals of the slot before last that were not sent
    std::array<std::vector<Entry>, 2> arrivals_;  // frames of the last slot
    ForwarderCounters counters_;
    std::vector<ForwarderOutcome> outcomes_;
};

}  // namespace mtf
