#include "statistics.h"

#include <algorithm>
#include <array>
#include <cstdio>
#include <fstream>
#include <set>
#include <sstream>
#include <stdexcept>
#include <tuple>

namespace mtf {

namespace {

std::string percent(uint64_t part, uint64_t whole) {
    char text[32];
    std::snprintf(text, sizeof text, "%.2f %%", whole ? 100.0 * part / whole : 0.0);
    return text;
}

bool file_exists(const std::string& path) { return std::ifstream(path).good(); }

using SegmentKey = std::tuple<int, int, int64_t, unsigned, int>;  // sector, station, crossing, phi, bend

}  // namespace

Truth read_truth(const std::string& path) {
    std::ifstream input(path);
    if (!input) throw std::runtime_error(path + ": cannot open");
    Truth truth;
    std::string line;
    int number = 0;
    while (std::getline(input, line)) {
        ++number;
        const size_t hash = line.find('#');
        if (hash != std::string::npos) line.erase(hash);
        std::istringstream fields(line);
        std::string key;
        if (!(fields >> key)) continue;
        bool good = true;
        if (key == "mode") {
            std::string mode;
            good = static_cast<bool>(fields >> mode) && (mode == "single" || mode == "three");
            truth.three_sector = mode == "three";
        } else if (key == "case") {
            int sector;
            std::string file;
            good = static_cast<bool>(fields >> sector >> file);
            truth.cases.emplace_back(sector, file);
        } else if (key == "muon") {
            TruthMuon muon;
            double phi;
            good = static_cast<bool>(fields >> muon.id >> muon.crossing >> muon.charge >> muon.pt >> phi);
            truth.muons[muon.id] = muon;
        } else if (key == "segment") {
            TruthSegment segment;
            std::string kind;
            good = static_cast<bool>(fields >> segment.muon >> segment.sector >> segment.station >> segment.crossing >>
                                     segment.phi >> segment.bend >> segment.quality >> segment.sent >> kind) &&
                   (kind == "primary" || kind == "second") && truth.muons.count(segment.muon);
            segment.second = kind == "second";
            if (good) truth.muons[segment.muon].segments.push_back(segment);
        } else {
            good = false;
        }
        if (!good) throw std::runtime_error(path + ":" + std::to_string(number) + ": cannot read line");
    }
    if (truth.cases.empty()) throw std::runtime_error(path + ": no case line");
    return truth;
}

std::string truth_path_for(const std::string& case_path) {
    std::string stem = case_path;
    if (stem.size() > 7 && stem.compare(stem.size() - 7, 7, ".frames") == 0) stem.erase(stem.size() - 7);
    if (file_exists(stem + ".truth")) return stem + ".truth";
    const size_t mark = stem.rfind("_s");
    if (mark != std::string::npos && mark + 3 == stem.size() && file_exists(stem.substr(0, mark) + ".truth"))
        return stem.substr(0, mark) + ".truth";
    throw std::runtime_error(case_path + ": no truth file found for statistics");
}

void write_statistics(std::ostream& output, const Truth& truth, const std::vector<SectorRun>& runs,
                      const std::string& title) {
    const Variant variant = runs.front().run.variant;

    // Segment index and reports per muon
    std::map<SegmentKey, int> owner_of_segment;
    for (const auto& [id, muon] : truth.muons)
        for (const auto& segment : muon.segments)
            owner_of_segment[{segment.sector, segment.station, segment.crossing, segment.phi, segment.bend}] = id;

    std::map<int, std::vector<std::pair<int, int64_t>>> reports;
    std::map<int, std::map<int64_t, bool>> complete;  // sector, crossing
    uint64_t unmatched = 0, reported_tracks = 0;
    for (const auto& sector_run : runs) {
        for (const auto& crossing : sector_run.run.crossings) {
            complete[sector_run.sector][crossing.crossing] = crossing.complete;
            if (!crossing.complete) continue;
            for (const auto& track : crossing.tracks) {
                ++reported_tracks;
                const Segment& anchor = track.anchor_segment();
                auto found = owner_of_segment.find(
                    {sector_run.sector, static_cast<int>(anchor.station), anchor.crossing, anchor.phi, anchor.bend});
                if (found == owner_of_segment.end()) {
                    ++unmatched;
                    continue;
                }
                reports[found->second].emplace_back(sector_run.sector, crossing.crossing);
            }
        }
    }
    // Segments that a forwarder held or dropped: sector, link, arrival slot
    std::set<std::tuple<int, int, int64_t>> forwarder_touched;
    for (const auto& sector_run : runs)
        for (const auto& outcome : sector_run.run.forwarder_outcomes)
            forwarder_touched.insert({sector_run.sector, outcome.link, outcome.arrival});

    auto window_complete = [&](int sector, int64_t crossing) {
        auto runs_of = complete.find(sector);
        if (runs_of == complete.end()) return false;
        for (int64_t x = crossing - 2; x <= crossing + 3; ++x) {
            auto it = runs_of->second.find(x);
            if (it == runs_of->second.end() || !it->second) return false;
        }
        return true;
    };

    // Muon outcomes
    uint64_t considered = 0, in_true = 0, only_earlier = 0, only_later = 0, missed = 0, more_than_once = 0;
    uint64_t not_findable = 0, foreign = 0;
    std::array<uint64_t, 4> edge_reported{}, edge_touched_reported{};
    uint64_t edge_considered = 0, edge_touched = 0;
    std::set<int> written;
    for (const auto& sector_run : runs) written.insert(sector_run.sector);
    for (const auto& [id, muon] : truth.muons) {
        std::map<int, int> station_sector;
        for (const auto& segment : muon.segments)
            if (!segment.second) station_sector[segment.station] = segment.sector;
        const bool anchored = station_sector.count(2) || station_sector.count(3);
        if (station_sector.size() < 2 || !anchored) {
            ++not_findable;
            continue;
        }
        const int owner = station_sector.count(2) ? station_sector[2] : station_sector[3];
        const auto& list = reports[id];
        if (!written.count(owner)) {
            if (!list.empty()) ++foreign;
            continue;
        }
        if (!window_complete(owner, muon.crossing)) continue;
        ++considered;
        bool hit = false, earlier = false, later = false;
        for (const auto& [sector, crossing] : list) {
            hit = hit || crossing == muon.crossing;
            earlier = earlier || crossing < muon.crossing;
            later = later || crossing > muon.crossing;
        }
        if (hit) ++in_true;
        else if (earlier) ++only_earlier;
        else if (later) ++only_later;
        else ++missed;
        if (list.size() > 1) ++more_than_once;

        std::set<int> sectors_hit;
        for (const auto& [station, sector] : station_sector) sectors_hit.insert(sector);
        if (truth.three_sector && sectors_hit.size() > 1) {
            ++edge_considered;
            std::set<int> reporting;
            for (const auto& [sector, crossing] : list) reporting.insert(sector);
            bool touched = false;
            for (const auto& segment : muon.segments)
                if (segment.sent >= 0 && forwarder_touched.count({segment.sector, segment.station - 1, segment.sent}))
                    touched = true;
            if (touched) {
                ++edge_touched;
                ++edge_touched_reported[std::min<size_t>(reporting.size(), 3)];
            } else {
                ++edge_reported[std::min<size_t>(reporting.size(), 3)];
            }
        }
    }

    output << "## " << title << "\n\n";
    output << "Variant " << variant_name(variant) << ", " << (truth.three_sector ? "three sectors" : "one sector")
           << ", " << truth.muons.size() << " muons in the truth file.\n\n";
    output << "| Muons (findable, owner's frames complete) | Count | Share |\n|---|---|---|\n";
    output << "| considered | " << considered << " | |\n";
    output << "| reported in the true crossing | " << in_true << " | " << percent(in_true, considered) << " |\n";
    output << "| reported only in an earlier crossing | " << only_earlier << " | " << percent(only_earlier, considered) << " |\n";
    output << "| reported only in a later crossing | " << only_later << " | " << percent(only_later, considered) << " |\n";
    output << "| not reported | " << missed << " | " << percent(missed, considered) << " |\n";
    output << "| reported more than once | " << more_than_once << " | " << percent(more_than_once, considered) << " |\n";
    output << "\n" << not_findable << " muons have fewer than two stations or neither station 2 nor 3. "
           << reported_tracks << " tracks were sent, " << unmatched
           << " of them anchored on a segment of no muon (noise or a dropped duplicate)";
    if (!truth.three_sector) output << ", and " << foreign << " muons owned by a neighbor were also reported here";
    output << ".\n\n";

    if (truth.three_sector) {
        const uint64_t edge_clean = edge_considered - edge_touched;
        output << "| Edge muons (segments in two sectors) | Count | Share |\n|---|---|---|\n";
        output << "| considered | " << edge_considered << " | |\n";
        output << "| no segment held or dropped by a forwarder | " << edge_clean << " | " << percent(edge_clean, edge_considered)
               << " |\n";
        for (int count = 0; count <= 2; ++count)
            output << "| of these, reported by " << count << (count == 1 ? " sector" : " sectors") << " | "
                   << edge_reported[count] << " | " << percent(edge_reported[count], edge_clean) << " |\n";
        output << "| a segment held or dropped by a forwarder | " << edge_touched << " | "
               << percent(edge_touched, edge_considered) << " |\n";
        for (int count = 0; count <= 2; ++count)
            output << "| of these, reported by " << count << (count == 1 ? " sector" : " sectors") << " | "
                   << edge_touched_reported[count] << " | " << percent(edge_touched_reported[count], edge_touched) << " |\n";
        output << "\n";
    }

    // Counters
    static const char* const kLinkNames[kLinks] = {"station 1", "station 2", "station 3", "station 4", "left", "right"};
    std::array<LinkCounters, kLinks> links{};
    ForwarderCounters forwarder;
    uint64_t cancelled[4] = {0, 0, 0, 0}, found = 0, kept = 0, error_frames = 0, complete_frames = 0;
    for (const auto& sector_run : runs) {
        const ModelCounters& counters = sector_run.run.counters;
        for (int link = 0; link < kLinks; ++link) {
            const LinkCounters& c = counters.link[link];
            links[link].frames += c.frames;
            links[link].not_aligned += c.not_aligned;
            links[link].crc_errors += c.crc_errors;
            links[link].segments += c.segments;
            links[link].filed += c.filed;
            links[link].late += c.late;
            links[link].edge_late += c.edge_late;
            links[link].early += c.early;
            links[link].overflow += c.overflow;
            links[link].station_errors += c.station_errors;
            links[link].label_errors += c.label_errors;
        }
        for (int side = 0; side < 2; ++side) {
            forwarder.queued[side] += counters.forwarder.queued[side];
            forwarder.sent[side] += counters.forwarder.sent[side];
            forwarder.delayed[side] += counters.forwarder.delayed[side];
            forwarder.dropped[side] += counters.forwarder.dropped[side];
        }
        cancelled[0] += counters.cancelled_no_label;
        cancelled[1] += counters.cancelled_duplicate;
        cancelled[2] += counters.cancelled_history;
        cancelled[3] += counters.cancelled_owned;
        found += counters.tracks_found;
        kept += counters.tracks_kept;
        error_frames += counters.frames_with_error;
        complete_frames += counters.frames_complete;
    }
    output << "| Link | Segments | Filed | Late | Edge late | Early | Overflow | CRC errors | Not aligned | Label errors | Station errors |\n";
    output << "|---|---|---|---|---|---|---|---|---|---|---|\n";
    for (int link = 0; link < kLinks; ++link) {
        const LinkCounters& c = links[link];
        output << "| " << kLinkNames[link] << " | " << c.segments << " | " << c.filed << " | " << c.late << " | "
               << c.edge_late << " | " << c.early << " | " << c.overflow << " | " << c.crc_errors << " | " << c.not_aligned << " | " << c.label_errors << " | "
               << c.station_errors << " |\n";
    }
    output << "\n| Forwarder side | Copied | Sent | Sent at once | Held, sent one slot late | Dropped | Held or dropped |\n";
    output << "|---|---|---|---|---|---|---|\n";
    for (int side = 0; side < 2; ++side)
        output << "| " << (side == kLeft ? "to the left" : "to the right") << " | " << forwarder.queued[side] << " | "
               << forwarder.sent[side] << " | " << forwarder.sent[side] - forwarder.delayed[side] << " | "
               << forwarder.delayed[side] << " | " << forwarder.dropped[side] << " | "
               << percent(forwarder.delayed[side] + forwarder.dropped[side], forwarder.queued[side]) << " |\n";
    output << "\nTracks found " << found << ", cancelled for lacking the pass label " << cancelled[0] << ", as duplicates "
           << cancelled[1] << ", by earlier passes " << cancelled[2] << ", as owned by the neighbor in an earlier pass "
           << cancelled[3] << ", kept " << kept << ". Complete frames "
           << complete_frames << ", with the error bit " << error_frames << ".\n\n";
}

}  // namespace mtf
