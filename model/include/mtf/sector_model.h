#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <map>
#include <optional>
#include <set>
#include <vector>

#include "mtf/event_builder.h"
#include "mtf/forwarder.h"
#include "mtf/frames.h"
#include "mtf/tables.h"
#include "mtf/track_finder.h"
#include "mtf/types.h"

namespace mtf {

struct CrossingResult {
    int64_t crossing = 0;
    bool complete = false;  // false: no data frame is defined for this crossing
    SorterFrame fields;
    u128 sorter = 0;
    uint64_t match = 0;
    std::vector<Track> tracks;  // sent candidates, best first
    size_t candidates = 0;      // tracks that competed for the crossing
};

struct ForwarderResult {
    int64_t slot = 0;
    std::array<uint64_t, 2> frame{};
    std::array<bool, 2> defined{};  // false: the sent frame depends on state the case does not fix
};

struct ModelCounters {
    std::array<LinkCounters, kLinks> link;
    ForwarderCounters forwarder;
    uint64_t passes = 0;
    uint64_t tracks_found = 0;
    uint64_t cancelled_no_label = 0;   // rule 1
    uint64_t cancelled_duplicate = 0;  // rule 2
    uint64_t cancelled_history = 0;    // rule 3
    uint64_t cancelled_owned = 0;      // type-3 anchors owned by the neighbor in an earlier pass
    uint64_t tracks_kept = 0;
    uint64_t frames_complete = 0;
    uint64_t frames_incomplete = 0;
    uint64_t frames_with_error = 0;
};

// Label that one slot's station frames teach LC, if any: the label of the EMPTY and SEG1 frames
// with a good CRC when at least two carry it and they outnumber the others
std::optional<unsigned> taught_label(const SlotFrames& frames);

class SectorModel {
public:
    explicit SectorModel(const Config& config, const TrackTables& tables = TrackTables(),
                         const RankTable& rank = RankTable());

    // Table commits: road and fit from pass 'from' on, rank from the sorter frame of crossing 'from' on
    void schedule(const TableCommit& commit);
    // Core reset at the start of the slot; call before feed() of that slot
    void reset(int64_t slot);
    // Resync: core reset, and the link reset also empties the forwarder queues
    void resync(int64_t slot);
    // Passes are decided this many slots after their last window read, so late commits still apply
    void set_decision_delay(int slots) { decision_delay_ = slots; }

    // One slot of received frames; slots are fed consecutively
    ForwarderResult feed(int64_t slot, const SlotFrames& frames);
    // Decide every pass whose windows are read
    void flush();
    // Crossing results decided since the last call, in crossing order
    std::vector<CrossingResult> take_results();

    const ModelCounters& counters() const;
    const std::vector<ForwarderOutcome>& forwarder_outcomes() const { return forwarder_.outcomes(); }
    const Config& config() const { return config_; }
    int window() const { return window_; }

private:
    struct PassRecord {
        bool clean = false;
        bool defined = false;
        std::vector<Track> kept;
        std::vector<Segment> owned;  // local station-3 candidates reached by the ownership check
    };

    void apply_reset(int64_t slot, bool link);
    void capture(int64_t slot);
    void decide_ready(int64_t slot);
    void decide(int64_t pass);
    void emit_crossing(int64_t crossing);
    int64_t reset_before(int64_t slot) const;  // latest reset at or before the slot
    bool missing_between(int64_t first, int64_t last) const;
    bool error_between(int64_t first, int64_t last) const;
    bool pass_defined(int64_t pass) const;

    Config config_;
    Variant variant_;
    int window_;
    TrackTables tables_;
    RankTable rank_;
    CommitSchedule schedule_;
    std::vector<EventBuilder> builders_;
    Forwarder forwarder_;

    bool started_ = false;
    int64_t first_slot_ = 0;
    int64_t next_slot_ = 0;
    int decision_delay_ = 0;
    std::map<int64_t, bool> pending_resets_;  // slot, link reset too
    bool learning_ = false;                   // LC not yet taught since the last reset
    std::vector<int64_t> resets_;
    std::set<int64_t> missing_slots_;
    std::set<int64_t> error_slots_;

    std::map<int64_t, Window> windows_;
    std::deque<int64_t> ready_;
    std::map<int64_t, PassRecord> passes_;
    std::map<int64_t, std::vector<Track>> contributions_;
    std::vector<CrossingResult> results_;

    int64_t running_from_ = 0;
    std::array<bool, 2> forwarder_uncertain_{{true, true}};
    std::array<int, 2> forwarder_quiet_{};

    mutable ModelCounters counters_;
};

}  // namespace mtf
