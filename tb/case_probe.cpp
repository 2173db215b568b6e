// Lists what the model did with a case: filings, every track of every pass with its verdict, and the sent tracks.
#include <algorithm>
#include <fstream>
#include <iostream>
#include <map>
#include <set>
#include <stdexcept>
#include <string>
#include <vector>

#include "mtf/case_file.h"
#include "mtf/frames.h"
#include "mtf/track_finder.h"

namespace {

using namespace mtf;

const char* filing_name(Filing filing) {
    switch (filing) {
    case Filing::Filed: return "filed";
    case Filing::NotAligned: return "not_aligned";
    case Filing::CrcError: return "crc_error";
    case Filing::Unlearned: return "unlearned";
    case Filing::NoSegment: return "no_segment";
    case Filing::StationError: return "station_error";
    case Filing::Late: return "late";
    case Filing::EdgeLate: return "edge_late";
    case Filing::Early: return "early";
    case Filing::Overflow: return "overflow";
    default: return "other";
    }
}

std::string segments_of(const Track& track) {
    std::string text;
    for (int s = 1; s <= 4; ++s) {
        if (!track.station[s]) continue;
        const Segment& segment = *track.station[s];
        if (!text.empty()) text += ',';
        text += std::to_string(s) + ':' + "LlR"[static_cast<int>(segment.origin)] + std::to_string(segment.crossing) +
                '.' + std::to_string(segment.slot);
    }
    return text;
}

bool same_track(const Track& x, const Track& y) {
    return x.pass == y.pass && x.type == y.type && x.anchor == y.anchor && x.key() == y.key() &&
           segments_of(x) == segments_of(y);
}

}  // namespace

int main(int argc, char** argv) {
    if (argc != 3) {
        std::cerr << "usage: case_probe CASE.frames REPORT\n";
        return 2;
    }
    try {
        const CaseFile file = read_case(argv[1]);
        const CaseRun run = run_case(file);
        std::ofstream out(argv[2]);
        if (!out) throw std::runtime_error(std::string(argv[2]) + ": cannot write");

        const Variant variant = file.config.variant;
        const int width = window_width(variant);
        std::set<int64_t> resets(file.resets.begin(), file.resets.end());
        resets.insert(file.resyncs.begin(), file.resyncs.end());
        resets.insert(0);

        // REPLAY
        // The builders and windows follow SectorModel, so that every track of a pass can be listed
        // with the rule that removed it. The sent tracks must come out as the model's.
        TrackTables tables = file.tables;
        RankTable rank;
        CommitSchedule schedule;
        for (const auto& commit : file.commits) schedule.add(commit);
        std::vector<EventBuilder> builders;
        for (int link = 0; link < kLinks; ++link) builders.emplace_back(variant, link, file.config);
        std::map<int64_t, Window> windows;
        std::map<int64_t, std::vector<Track>> kept;
        std::map<int64_t, std::vector<Segment>> owned;
        std::map<int64_t, std::vector<Track>> contributions;
        int64_t latest_reset = 0;
        int mismatches = 0;
        bool learning = true;

        const int64_t slots = static_cast<int64_t>(file.slots.size());
        for (int64_t slot = 0; slot < slots; ++slot) {
            if (resets.count(slot)) {
                for (auto& builder : builders) builder.clear();
                latest_reset = slot;
                learning = true;
            }

            // Filing
            if (learning && taught_label(file.slots[static_cast<size_t>(slot)])) learning = false;
            for (int link = 0; link < kLinks; ++link) {
                const auto& frame = file.slots[static_cast<size_t>(slot)][static_cast<size_t>(link)];
                const Filing filing = builders[static_cast<size_t>(link)].file(slot, frame, !learning);
                if (!frame || frame_type(*frame) == FrameType::Empty || frame_type(*frame) == FrameType::Idle) {
                    if (filing != Filing::NoSegment)
                        out << "filing " << slot << ' ' << link << ' ' << filing_name(filing) << " label "
                            << (frame ? frame_label(*frame) : 0) << '\n';
                    continue;
                }
                out << "filing " << slot << ' ' << link << ' ' << filing_name(filing) << " label "
                    << frame_label(*frame) << " station " << frame_station(*frame) << '\n';
            }

            // Windows
            const int64_t station_pass = slot - width;
            if (station_pass >= 0) {
                Window& window = windows[station_pass];
                window.pass = station_pass;
                for (int s = 0; s < 4; ++s)
                    for (int offset = 0; offset < width; ++offset)
                        for (const auto& segment : builders[static_cast<size_t>(s)].read(station_pass + offset))
                            if (!(segment.edge && segment.received == slot))
                                window.local[static_cast<size_t>(s)].push_back(segment);
            }
            const int64_t main_pass = slot - width - 1;
            if (main_pass >= 0)
                for (int side = 0; side < 2; ++side)
                    for (int offset = 0; offset < width; ++offset)
                        for (const auto& segment : builders[static_cast<size_t>(kLeftLink + side)].read(main_pass + offset, 2))
                            windows[main_pass].neighbor[static_cast<size_t>(side)].push_back(segment);
            const int64_t pass = slot - width - 2;
            if (pass >= 0)
                for (int side = 0; side < 2; ++side)
                    for (int offset = 0; offset < width; ++offset)
                        for (const auto& segment : builders[static_cast<size_t>(kLeftLink + side)].read(pass + offset, static_cast<unsigned>(width - offset)))
                            if (segment.station == 2) windows[pass].ownership[static_cast<size_t>(side)].push_back(segment);
            for (auto& builder : builders) builder.expire(slot);
            if (pass < 0) continue;

            // Pass: every track with its verdict
            schedule.apply_until(pass, tables, rank, false);
            Window window = windows[pass];
            window.pass = pass;
            windows.erase(pass);
            for (int k = 1; k < width; ++k) {
                if (pass - k + width < latest_reset) break;
                for (const auto& segment : owned[pass - k]) window.owned_before.push_back(segment);
            }
            std::vector<Track> tracks = assemble(window, tables, variant, &owned[pass]);
            auto& pass_kept = kept[pass];
            for (size_t i = 0; i < tracks.size(); ++i) {
                Track& track = tracks[i];
                track.offset = crossing_offset(track, variant);
                std::string verdict = "kept";
                if (!track.has_crossing(pass)) {
                    verdict = "no_label";
                } else if (track.owned_before) {
                    verdict = "owned";
                } else {
                    for (size_t j = 0; j < i && verdict == "kept"; ++j)
                        if (!tracks[j].owned_before && tracks[j].shares_segment(track)) verdict = "duplicate";
                    for (int k = 1; k < width && verdict == "kept"; ++k) {
                        if (pass - k < latest_reset || !kept.count(pass - k)) continue;
                        for (const auto& old : kept[pass - k])
                            if (old.shares_segment(track)) verdict = "history";
                    }
                }
                out << "track " << pass << ' ' << i << " key " << track.stations << ' ' << track.quality_sum << " type "
                    << track.type << " anchor " << track.anchor << " d " << track.offset << " segments "
                    << segments_of(track) << " verdict " << verdict << '\n';
                if (verdict == "kept") {
                    pass_kept.push_back(track);
                    contributions[track.crossing()].push_back(track);
                }
            }
            kept.erase(pass - 4);
            owned.erase(pass - 4);

            // The crossing of this pass has all its candidates now
            auto& candidates = contributions[pass];
            std::stable_sort(candidates.begin(), candidates.end(), track_before);
            const auto model = std::find_if(run.crossings.begin(), run.crossings.end(),
                                            [&](const CrossingResult& result) { return result.crossing == pass; });
            if (model == run.crossings.end()) throw std::runtime_error("no model result for crossing " + std::to_string(pass));
            out << "crossing " << pass << " complete " << (model->complete ? 1 : 0) << " candidates "
                << candidates.size() << '\n';
            const size_t sent = std::min<size_t>(3, candidates.size());
            if (sent != model->tracks.size()) {
                out << "mismatch " << pass << " sent " << model->tracks.size() << " replayed " << sent << '\n';
                ++mismatches;
            }
            for (size_t i = 0; i < model->tracks.size(); ++i) {
                const Track& track = model->tracks[i];
                if (i < sent && !same_track(track, candidates[i])) {
                    out << "mismatch " << pass << " candidate " << i << '\n';
                    ++mismatches;
                }
                out << "sent " << pass << ' ' << i << " pass " << track.pass << " d " << track.offset << " type "
                    << track.type << " anchor " << track.anchor << " key " << track.stations << ' ' << track.quality_sum
                    << " mode " << track.mode << " phi " << track.phi_fit << " eta " << track.eta_fit << " rank_address "
                    << hex_string(track.rank_address, 6) << " segments " << segments_of(track) << '\n';
            }
            contributions.erase(pass);
        }

        // Counters
        for (int link = 0; link < kLinks; ++link) {
            const LinkCounters& counters = run.counters.link[static_cast<size_t>(link)];
            out << "counters " << link << " crc_errors " << counters.crc_errors << " late " << counters.late << " edge_late " << counters.edge_late << " early "
                << counters.early << " overflow " << counters.overflow << " station_errors " << counters.station_errors
                << " label_errors " << counters.label_errors << " filed " << counters.filed << '\n';
        }
        out << "rules no_label " << run.counters.cancelled_no_label << " duplicate " << run.counters.cancelled_duplicate
            << " history " << run.counters.cancelled_history << " kept " << run.counters.tracks_kept << '\n';
        if (mismatches) {
            std::cerr << "case_probe: the replay differs from the model in " << mismatches << " places, see " << argv[2]
                      << '\n';
            return 1;
        }
    } catch (const std::exception& error) {
        std::cerr << "case_probe: " << error.what() << '\n';
        return 2;
    }
    return 0;
}
