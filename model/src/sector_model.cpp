#include "mtf/sector_model.h"

#include <algorithm>
#include <stdexcept>
#include <string>

namespace mtf {

namespace {
// After a reset the forwarder's idle flag and counter are not fixed by the case for one label cycle
constexpr int64_t kForwarderRestart = 16;
}  // namespace

std::optional<unsigned> taught_label(const SlotFrames& frames) {
    std::array<std::optional<unsigned>, 4> labels;
    int voters = 0;
    for (int link = 0; link < 4; ++link) {
        if (!frames[link] || !station_crc_ok(*frames[link])) continue;
        const FrameType type = frame_type(*frames[link]);
        if (type != FrameType::Empty && type != FrameType::Seg1) continue;
        labels[link] = unpack_station(*frames[link]).label;
        ++voters;
    }
    for (const auto& label : labels) {
        if (!label) continue;
        int votes = 0;
        for (const auto& other : labels) votes += other && *other == *label;
        if (votes >= 2 && 2 * votes > voters) return label;
    }
    return std::nullopt;
}

SectorModel::SectorModel(const Config& config, const TrackTables& tables, const RankTable& rank)
    : config_(config),
      variant_(config.variant),
      window_(window_width(config.variant)),
      tables_(tables),
      rank_(rank),
      forwarder_(config.variant, config) {
    for (int link = 0; link < kLinks; ++link) builders_.emplace_back(variant_, link, config_);
}

void SectorModel::schedule(const TableCommit& commit) { schedule_.add(commit); }

void SectorModel::reset(int64_t slot) {
    if (started_ && slot < next_slot_) throw std::runtime_error("reset for a slot already fed");
    pending_resets_.emplace(slot, false);
}

void SectorModel::resync(int64_t slot) {
    if (started_ && slot < next_slot_) throw std::runtime_error("resync for a slot already fed");
    pending_resets_[slot] = true;
}

const ModelCounters& SectorModel::counters() const {
    for (int link = 0; link < kLinks; ++link) counters_.link[link] = builders_[link].counters();
    counters_.forwarder = forwarder_.counters();
    return counters_;
}

int64_t SectorModel::reset_before(int64_t slot) const {
    int64_t latest = resets_.empty() ? slot : resets_.front();
    for (int64_t reset : resets_)
        if (reset <= slot) latest = reset;
    return latest;
}

bool SectorModel::missing_between(int64_t first, int64_t last) const {
    auto it = missing_slots_.lower_bound(first);
    return it != missing_slots_.end() && *it <= last;
}

bool SectorModel::error_between(int64_t first, int64_t last) const {
    auto it = error_slots_.lower_bound(first);
    return it != error_slots_.end() && *it <= last;
}

bool SectorModel::pass_defined(int64_t pass) const {
    auto it = passes_.find(pass);
    return it != passes_.end() && it->second.defined;
}

void SectorModel::apply_reset(int64_t slot, bool link) {
    // Passes whose windows are all read are decided with the state they saw
    while (!ready_.empty()) {
        decide(ready_.front());
        ready_.pop_front();
    }
    resets_.push_back(slot);
    for (auto& builder : builders_) builder.clear();
    if (link) forwarder_.clear();
    learning_ = true;
    running_from_ = slot + kForwarderRestart;
    forwarder_uncertain_ = {true, true};
    forwarder_quiet_ = {-1, -1};  // the reset slot itself does not count as quiet
}

ForwarderResult SectorModel::feed(int64_t slot, const SlotFrames& frames) {
    if (!started_) {
        started_ = true;
        first_slot_ = slot;
        next_slot_ = slot;
        pending_resets_.emplace(slot, true);
    }
    if (slot != next_slot_) throw std::runtime_error("slots must be fed consecutively");
    next_slot_ = slot + 1;
    auto pending = pending_resets_.find(slot);
    if (pending != pending_resets_.end()) {
        const bool link = pending->second;
        pending_resets_.erase(pending);
        apply_reset(slot, link);
    }

    // LC is taught in the first slot after a reset whose station frames hold a majority, and every
    // builder drops the frames before it. Slots are numbered by LC, so the taught label must be the slot's.
    if (learning_) {
        const auto label = taught_label(frames);
        if (label && *label != label_of(slot))
            throw std::runtime_error("LC is taught label " + std::to_string(*label) + " in slot " +
                                     std::to_string(slot) + ", whose label is " + std::to_string(label_of(slot)));
        if (label) learning_ = false;
    }

    // Forwarder: send from earlier slots, then take this slot's station frames
    ForwarderResult sent;
    sent.slot = slot;
    sent.frame = forwarder_.send(slot, slot < running_from_);
    for (int side = 0; side < 2; ++side) {
        if (forwarder_uncertain_[side] && forwarder_quiet_[side] >= 2) forwarder_uncertain_[side] = false;
        sent.defined[side] = !forwarder_uncertain_[side] && slot >= running_from_;
    }
    std::array<std::optional<uint64_t>, 4> station{frames[0], frames[1], frames[2], frames[3]};
    const unsigned queued = forwarder_.receive(slot, station);
    const bool station_missing = !frames[0] || !frames[1] || !frames[2] || !frames[3];
    for (int side = 0; side < 2; ++side) {
        if (station_missing || forwarder_quiet_[side] < 0) {
            forwarder_uncertain_[side] = true;
            forwarder_quiet_[side] = 0;
        } else if (queued & (1u << side)) {
            forwarder_quiet_[side] = 0;
        } else {
            ++forwarder_quiet_[side];
        }
    }

    // Event builders
    bool missing = false, station_error = false;
    for (int link = 0; link < kLinks; ++link) {
        const Filing filing = builders_[link].file(slot, frames[link], !learning_);
        if (filing == Filing::NotAligned) missing = true;
        if (link < 4 && (filing == Filing::NotAligned || filing == Filing::CrcError)) station_error = true;
    }
    if (missing) missing_slots_.insert(slot);
    if (station_error) error_slots_.insert(slot);

    capture(slot);
    for (auto& builder : builders_) builder.expire(slot);
    if (slot - window_ - 2 >= first_slot_) ready_.push_back(slot - window_ - 2);
    decide_ready(slot);
    return sent;
}

void SectorModel::capture(int64_t slot) {
    // Station window of pass slot-W, neighbor main window of pass slot-W-1, ownership window of pass slot-W-2.
    // An edge station-2 segment joins the windows read after its own slot only.
    const int64_t station_pass = slot - window_;
    if (station_pass < first_slot_) return;
    Window& station_window = windows_[station_pass];
    station_window.pass = station_pass;
    for (int s = 0; s < 4; ++s)
        for (int offset = 0; offset < window_; ++offset)
            for (const auto& segment : builders_[s].read(station_pass + offset))
                if (!(segment.edge && segment.received == slot)) station_window.local[s].push_back(segment);

    const int64_t main_pass = slot - window_ - 1;
    if (main_pass < first_slot_) return;
    Window& main_window = windows_[main_pass];
    main_window.pass = main_pass;
    for (int side = 0; side < 2; ++side)
        for (int offset = 0; offset < window_; ++offset)
            for (const auto& segment : builders_[kLeftLink + side].read(main_pass + offset, 2))
                main_window.neighbor[side].push_back(segment);

    const int64_t owner_pass = slot - window_ - 2;
    if (owner_pass < first_slot_) return;
    Window& owner_window = windows_[owner_pass];
    owner_window.pass = owner_pass;
    for (int side = 0; side < 2; ++side)
        for (int offset = 0; offset < window_; ++offset)
            for (const auto& segment : builders_[kLeftLink + side].read(owner_pass + offset, window_ - offset))
                if (segment.station == 2) owner_window.ownership[side].push_back(segment);
}

void SectorModel::decide_ready(int64_t slot) {
    while (!ready_.empty() && ready_.front() + window_ + 2 + decision_delay_ <= slot) {
        decide(ready_.front());
        ready_.pop_front();
    }
}

void SectorModel::flush() {
    while (!ready_.empty()) {
        decide(ready_.front());
        ready_.pop_front();
    }
}

void SectorModel::decide(int64_t pass) {
    schedule_.apply_until(pass, tables_, rank_, false);
    Window window = std::move(windows_[pass]);
    windows_.erase(pass);
    window.pass = pass;

    const int64_t last_slot = pass + window_ + 2;
    const int64_t reset = reset_before(last_slot);
    PassRecord record;
    record.clean = pass >= reset && !missing_between(pass, last_slot);

    // Local station-3 segments that the ownership check reached in the passes before, whose windows
    // were all read after the latest reset
    for (int k = 1; k < window_; ++k) {
        if (pass - k + window_ < reset) break;
        auto earlier = passes_.find(pass - k);
        if (earlier != passes_.end())
            for (const auto& segment : earlier->second.owned) window.owned_before.push_back(segment);
    }

    // Assembly and cancellation
    std::vector<Track> tracks = assemble(window, tables_, variant_, &record.owned);
    ++counters_.passes;
    counters_.tracks_found += tracks.size();
    bool labelled = false;
    for (size_t i = 0; i < tracks.size(); ++i) {
        const Track& track = tracks[i];
        if (!track.has_crossing(pass)) {
            ++counters_.cancelled_no_label;
            continue;
        }
        labelled = true;
        if (track.owned_before) {
            ++counters_.cancelled_owned;
            continue;
        }
        bool duplicate = false;
        for (size_t j = 0; j < i && !duplicate; ++j)
            duplicate = !tracks[j].owned_before && tracks[j].shares_segment(track);
        if (duplicate) {
            ++counters_.cancelled_duplicate;
            continue;
        }
        bool seen = false;
        for (int k = 1; k < window_ && !seen; ++k) {
            if (pass - k < reset) break;
            auto earlier = passes_.find(pass - k);
            if (earlier == passes_.end()) continue;
            for (const auto& old : earlier->second.kept)
                if (old.shares_segment(track)) seen = true;
        }
        if (seen) {
            ++counters_.cancelled_history;
            continue;
        }
        record.kept.push_back(track);
    }

    // History is needed only while it can cancel; with no labelled track the pass is fixed without it
    record.defined = record.clean;
    if (record.clean && labelled)
        for (int k = 1; k < window_; ++k)
            if (pass - k >= reset && !pass_defined(pass - k)) record.defined = false;

    // Crossing, fit and rank address
    for (auto& track : record.kept) {
        track.offset = crossing_offset(track, variant_);
        fit_track(track, tables_.fit[track.mode], config_);
        contributions_[track.crossing()].push_back(track);
    }
    counters_.tracks_kept += record.kept.size();

    passes_[pass] = std::move(record);
    while (!passes_.empty() && passes_.begin()->first < pass - 3) passes_.erase(passes_.begin());
    emit_crossing(pass);
}

void SectorModel::emit_crossing(int64_t crossing) {
    CrossingResult result;
    result.crossing = crossing;
    result.complete = pass_defined(crossing);
    if (variant_ == Variant::B) result.complete = result.complete && pass_defined(crossing - 1) && pass_defined(crossing - 2);

    std::vector<Track> candidates = std::move(contributions_[crossing]);
    contributions_.erase(crossing);
    std::stable_sort(candidates.begin(), candidates.end(), track_before);
    result.candidates = candidates.size();
    if (candidates.size() > 3) candidates.resize(3);
    result.tracks = candidates;

    schedule_.apply_until(crossing, tables_, rank_, true);
    SorterFrame& frame = result.fields;
    for (size_t i = 0; i < candidates.size(); ++i) {
        const Track& track = candidates[i];
        Candidate& candidate = frame.candidate[i];
        candidate.present = true;
        candidate.phi = (track.phi_fit >> 7) & 31;
        candidate.eta = (track.eta_fit >> 5) & 31;
        candidate.sign = track.sign;
        candidate.rank = rank_.read(track.rank_address) & 127;
        candidate.phi_fine = track.phi_fit & 127;
        candidate.eta_fine = track.eta_fit & 31;
    }
    frame.error = error_between(crossing, crossing + window_);
    frame.label = label_of(crossing);
    frame.crossing_number = frame.label & 3;
    frame.spare = 0;
    result.sorter = pack_sorter(frame);
    result.match = variant_ == Variant::A ? idle_match(frame.label, false) : match_from_sorter(frame);

    if (result.complete) {
        ++counters_.frames_complete;
        if (frame.error) ++counters_.frames_with_error;
    } else {
        ++counters_.frames_incomplete;
    }
    results_.push_back(std::move(result));

    // Prune old bookkeeping
    while (!missing_slots_.empty() && *missing_slots_.begin() < crossing - 8) missing_slots_.erase(missing_slots_.begin());
    while (!error_slots_.empty() && *error_slots_.begin() < crossing - 8) error_slots_.erase(error_slots_.begin());
    while (resets_.size() > 1 && resets_[1] <= crossing - 8) resets_.erase(resets_.begin());
}

std::vector<CrossingResult> SectorModel::take_results() {
    std::vector<CrossingResult> out;
    out.swap(results_);
    return out;
}

}  // namespace mtf
