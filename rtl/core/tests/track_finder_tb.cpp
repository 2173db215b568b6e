#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vtrack_finder.h"
#include "verilated.h"

#include "mtf/tables.h"
#include "mtf/track_finder.h"

#include "bits.h"

#ifdef VARIANT_B
constexpr mtf::Variant kVariant = mtf::Variant::B;
#else
constexpr mtf::Variant kVariant = mtf::Variant::A;
#endif
constexpr int W = kVariant == mtf::Variant::B ? 3 : 2;
constexpr int NC = 6 * W;
constexpr int NL = 2 * W;

// SEGMENT STREAM
struct StreamSegment {
    mtf::Segment segment;
    bool ownership_only = false;  // filed too late for the main window
};

struct SegmentKey {
    unsigned station;
    int origin;
    int64_t crossing;
    unsigned slot;
    bool operator<(const SegmentKey& other) const {
        if (station != other.station) return station < other.station;
        if (origin != other.origin) return origin < other.origin;
        if (crossing != other.crossing) return crossing < other.crossing;
        return slot < other.slot;
    }
};

struct TableWrite {
    int64_t from_pass;
    int pair;
    unsigned address;
    uint32_t value;
};

struct Scenario {
    std::string name;
    std::map<SegmentKey, StreamSegment> segments;
    std::array<mtf::FitSet, 16> fit{};  // by mode, loaded before the first pass
    std::vector<TableWrite> writes;  // from_pass < 0: before the first pass
    int passes = 0;
    int reset_pass = -1;  // core reset in the two ticks of this pass, which is not run
    std::map<int, unsigned> error_bits;
};

int extended_phi(const mtf::Segment& segment) { return segment.extended_phi(); }

bool add_segment(Scenario& scenario, unsigned station, int extended, int64_t crossing, unsigned quality, int bend,
                 bool ownership_only = false) {
    if (extended < -4096 || extended > 8191) return false;
    mtf::Segment segment;
    segment.station = station;
    segment.origin = extended < 0 ? mtf::Origin::Left : extended > 4095 ? mtf::Origin::Right : mtf::Origin::Local;
    segment.phi = static_cast<unsigned>(extended < 0 ? extended + 4096 : extended > 4095 ? extended - 4096 : extended);
    segment.crossing = crossing;
    segment.quality = quality & 7;
    segment.bend = bend;
    for (unsigned slot = 0; slot < 2; ++slot) {
        SegmentKey key{station, static_cast<int>(segment.origin), crossing, slot};
        if (scenario.segments.count(key)) continue;
        segment.slot = slot;
        scenario.segments[key] = StreamSegment{segment, ownership_only};
        return true;
    }
    return false;
}

const StreamSegment* find_segment(const Scenario& scenario, unsigned station, int origin, int64_t crossing,
                                  unsigned slot) {
    auto it = scenario.segments.find(SegmentKey{station, origin, crossing, slot});
    return it == scenario.segments.end() ? nullptr : &it->second;
}

// RANDOM SCENARIO
Scenario random_scenario(uint32_t seed, int passes, double density) {
    std::mt19937 random(seed);
    auto uniform = [&](int low, int high) { return std::uniform_int_distribution<int>(low, high)(random); };
    auto chance = [&](double p) { return std::uniform_real_distribution<double>(0.0, 1.0)(random) < p; };

    Scenario scenario;
    scenario.name = "random seed " + std::to_string(seed);
    scenario.passes = passes;

    // Roads: mostly moderate, some wide, some empty and some at the range limits
    for (int pair = 0; pair < mtf::kPairs; ++pair)
        for (unsigned address = 0; address < 256; ++address) {
            int lo, hi;
            const int kind = uniform(0, 19);
            if (kind < 13) {
                lo = uniform(-90, 10);
                hi = lo + uniform(0, 140);
            } else if (kind < 15) {
                lo = -256;
                hi = 255;
            } else if (kind < 17) {
                lo = uniform(-20, 20);
                hi = lo - uniform(1, 30);
            } else {
                lo = uniform(-256, -200);
                hi = uniform(200, 255);
            }
            hi = std::min(hi, 255);
            scenario.writes.push_back({-1, pair, address, mtf::encode_road(lo, hi)});
        }

    // Commits between passes
    for (int pass = 1; pass < passes; ++pass)
        if (chance(0.15)) {
            const int lo = uniform(-256, 100);
            scenario.writes.push_back({pass, uniform(0, mtf::kPairs - 1), static_cast<unsigned>(uniform(0, 255)),
                                       mtf::encode_road(lo, std::min(255, lo + uniform(-10, 200)))});
        }

    // Muons: segments around a common φ with label spread, plus noise
    for (int64_t crossing = -W; crossing < passes + W; ++crossing) {
        const int muons = chance(0.4 * density) ? uniform(1, 1 + static_cast<int>(1.5 * density)) : 0;
        for (int muon = 0; muon < muons; ++muon) {
            const int region = uniform(0, 3);
            const int centre = region == 0 ? uniform(-250, 250) : region == 1 ? uniform(3850, 4350) : uniform(0, 4095);
            const int slope = uniform(-40, 40);
            for (unsigned station = 1; station <= 4; ++station) {
                if (!chance(0.8)) continue;
                int spread = 0;
                if (chance(0.3)) spread = 1;
                if (kVariant == mtf::Variant::B && chance(0.1)) spread = 2;
                const int extended = centre + slope * (static_cast<int>(station) - 2) + uniform(-30, 30);
                add_segment(scenario, station, extended, crossing + spread, uniform(0, 7), uniform(-16, 15),
                            station == 2 && extended >= 0 && extended <= 4095 ? false : station == 2 && chance(0.2));
            }
        }
        const int noise = uniform(0, static_cast<int>(6 * density));
        for (int hit = 0; hit < noise; ++hit)
            add_segment(scenario, uniform(1, 4), uniform(-400, 4495), crossing, uniform(0, 7), uniform(-16, 15));
    }

    for (int pass = 0; pass < passes; ++pass)
        if (chance(0.1)) scenario.error_bits[pass] = 1;
    if (seed % 3 == 0) scenario.reset_pass = uniform(5, passes - 5);

    // Fit constants over the whole 12-bit range, a third of them small, from a stream of
    // their own so that the segments stay as they were
    std::mt19937 constants(seed ^ 0x5F17u);
    for (auto& set : scenario.fit)
        for (auto& value : set.value)
            value = std::uniform_int_distribution<int>(0, 2)(constants) == 0
                        ? std::uniform_int_distribution<int>(-8, 8)(constants)
                        : std::uniform_int_distribution<int>(-2048, 2047)(constants);
    return scenario;
}

// REFERENCE
struct PassResult {
    std::vector<mtf::Track> kept;
};

struct Statistics {
    uint64_t passes = 0, found = 0, no_label = 0, duplicate = 0, history = 0, kept = 0, owned = 0;
    uint64_t candidates = 0, crowded = 0, trimmed = 0, offset1 = 0, offset2 = 0, four_station = 0, type3 = 0, neighbor_partner = 0;
};

class Reference {
public:
    Reference() {}

    mtf::Window window(const Scenario& scenario, int64_t pass) const {
        mtf::Window window;
        window.pass = pass;
        for (const auto& entry : scenario.segments) {
            const mtf::Segment& segment = entry.second.segment;
            if (segment.crossing < pass || segment.crossing >= pass + W) continue;
            const bool neighbor = segment.origin != mtf::Origin::Local;
            if (!entry.second.ownership_only) {
                if (!neighbor)
                    window.local[segment.station - 1].push_back(segment);
                else
                    window.neighbor[segment.origin == mtf::Origin::Left ? 0 : 1].push_back(segment);
            }
            if (neighbor && segment.station == 2)
                window.ownership[segment.origin == mtf::Origin::Left ? 0 : 1].push_back(segment);
        }
        return window;
    }

    PassResult decide(const mtf::Window& pass_window, const mtf::TrackTables& tables, Statistics& stats) {
        const int64_t pass = pass_window.pass;
        PassResult result;

        // Local station-3 segments that the ownership check reached in passes X-W+1 to X-1
        mtf::Window window = pass_window;
        for (int k = 1; k < W; ++k) {
            auto earlier = owned_history_.find(pass - k);
            if (earlier != owned_history_.end())
                window.owned_before.insert(window.owned_before.end(), earlier->second.begin(), earlier->second.end());
        }
        std::vector<mtf::Segment> owned;
        std::vector<mtf::Track> tracks = mtf::assemble(window, tables, kVariant, &owned);
        owned_history_[pass] = owned;
        ++stats.passes;
        stats.found += tracks.size();
        count_owned(window, tables, stats);

        // An owned track is removed ahead of the cancellation and cancels no other track
        for (size_t i = 0; i < tracks.size(); ++i) {
            mtf::Track track = tracks[i];
            if (!track.has_crossing(pass)) {
                ++stats.no_label;
                continue;
            }
            if (track.owned_before) continue;
            bool duplicate = false;
            for (size_t j = 0; j < i && !duplicate; ++j)
                duplicate = !tracks[j].owned_before && tracks[j].shares_segment(track);
            if (duplicate) {
                ++stats.duplicate;
                continue;
            }
            bool seen = false;
            for (int k = 1; k < W && !seen; ++k) {
                auto earlier = history_.find(pass - k);
                if (earlier == history_.end()) continue;
                for (const auto& old : earlier->second)
                    if (old.shares_segment(track)) seen = true;
            }
            if (seen) {
                ++stats.history;
                continue;
            }
            track.offset = mtf::crossing_offset(track, kVariant);
            mtf::fit_track(track, track.mode < tables.fit.size() ? tables.fit[track.mode] : mtf::FitSet(), config_);
            result.kept.push_back(track);
        }
        history_[pass] = result.kept;
        stats.kept += result.kept.size();

        std::array<int, 3> members{};
        for (const auto& track : result.kept) {
            if (++members[track.offset] == 4) ++stats.trimmed;
            stats.offset1 += track.offset == 1;
            stats.offset2 += track.offset == 2;
            stats.four_station += track.stations == 4;
            stats.type3 += track.type == 3;
            for (int s = 1; s <= 4; ++s)
                if (track.station[s] && track.station[s]->origin != mtf::Origin::Local) ++stats.neighbor_partner;
        }
        return result;
    }

    void reset() {
        history_.clear();
        owned_history_.clear();
    }

    mtf::Config config_;

private:
    void count_owned(const mtf::Window& window, const mtf::TrackTables& tables, Statistics& stats) {
        for (const auto& anchor : window.local[2]) {
            if (anchor.crossing >= window.pass + W) continue;
            for (int side = 0; side < 2; ++side)
                for (const auto& inner : window.ownership[side])
                    if (mtf::road_match(tables, mtf::kPair23, inner, anchor)) {
                        ++stats.owned;
                        goto next;
                    }
        next:;
        }
    }

    std::map<int64_t, std::vector<mtf::Track>> history_;
    std::map<int64_t, std::vector<mtf::Segment>> owned_history_;
};

// DRIVER
class Bench {
public:
    Bench() : dut_(new Vtrack_finder) {
        dut_->clk = 0;
        dut_->core_reset = 1;
        dut_->pass_strobe = 0;
        for (int tick = 0; tick < 4; ++tick) step();
        dut_->core_reset = 0;
    }

    void step() {
        dut_->clk = 0;
        dut_->eval();
        dut_->clk = 1;
        dut_->eval();
        ++tick_;
    }

    Vtrack_finder& dut() { return *dut_; }
    uint64_t tick() const { return tick_; }

private:
    std::unique_ptr<Vtrack_finder> dut_;
    uint64_t tick_ = 0;
};

uint64_t candidate_bits(const mtf::Segment* segment) {
    if (!segment) return 0;
    const int extended = segment->extended_phi();
    const uint64_t neighbor = segment->origin != mtf::Origin::Local;
    return (1ull << 24) | (neighbor << 23) | ((static_cast<uint64_t>(extended) & 0x7FFF) << 8) |
           ((static_cast<uint64_t>(segment->bend) & 31) << 3) | (segment->quality & 7);
}

void write_road(Vtrack_finder& dut, int pair, bool enable, unsigned address, uint32_t value) {
    switch (pair) {
    case mtf::kPair12:
        dut.road12_write_enable = enable; dut.road12_write_address = address; dut.road12_write_data = value;
        break;
    case mtf::kPair13:
        dut.road13_write_enable = enable; dut.road13_write_address = address; dut.road13_write_data = value;
        break;
    case mtf::kPair23:
        dut.road23_write_enable = enable; dut.road23_write_address = address; dut.road23_write_data = value;
        break;
    case mtf::kPair24:
        dut.road24_write_enable = enable; dut.road24_write_address = address; dut.road24_write_data = value;
        break;
    default:
        dut.road34_write_enable = enable; dut.road34_write_address = address; dut.road34_write_data = value;
        break;
    }
}

struct Checker {
    std::string scenario;
    int failures = 0;
    int checks = 0;
    int corrupt_pass = -1;

    void expect(int pass, const char* what, int index, uint64_t got, uint64_t want) {
        ++checks;
        if (pass == corrupt_pass && checks % 7 == 0) want ^= 1;
        if (got == want) return;
        if (failures < 20)
            std::printf("MISMATCH %s pass %d %s[%d]: got 0x%llx want 0x%llx\n", scenario.c_str(), pass, what, index,
                        static_cast<unsigned long long>(got), static_cast<unsigned long long>(want));
        ++failures;
    }
};


using Results = std::map<int64_t, PassResult>;
using Expectation = std::string (*)(const Results&);

int run(const Scenario& scenario, Statistics& stats, int corrupt_pass, Expectation expectation = nullptr) {
    Bench bench;
    Vtrack_finder& dut = bench.dut();
    Reference reference;
    mtf::TrackTables tables;
    Checker checker;
    checker.scenario = scenario.name;
    checker.corrupt_pass = corrupt_pass;

    // Road tables before the first pass, five ports in parallel
    std::vector<std::vector<TableWrite>> initial(mtf::kPairs);
    for (const auto& write : scenario.writes)
        if (write.from_pass < 0) initial[write.pair].push_back(write);
    size_t longest = 0;
    for (const auto& list : initial) longest = std::max(longest, list.size());
    for (size_t i = 0; i < longest; ++i) {
        for (int pair = 0; pair < mtf::kPairs; ++pair) {
            if (i < initial[pair].size()) {
                const auto& write = initial[pair][i];
                write_road(dut, pair, true, write.address, write.value);
                tables.road[pair][write.address] = write.value;
            } else {
                write_road(dut, pair, false, 0, 0);
            }
        }
        bench.step();
    }
    for (int pair = 0; pair < mtf::kPairs; ++pair) write_road(dut, pair, false, 0, 0);
    bench.step();

    // Fit constants before the first pass, one mode a tick
    for (unsigned mode = 0; mode < 16; ++mode) {
        const mtf::FitSet& set = scenario.fit[mode];
        dut.fit_write_enable = 1;
        dut.fit_write_mode = mode;
        for (int index = 0; index < 12; ++index)
            set_bits(dut.fit_write_data, 12 * index, 12, static_cast<uint64_t>(set.value[index]) & 0xFFF);
        if (mode >= 1 && mode < tables.fit.size()) tables.fit[mode] = set;
        bench.step();
    }
    dut.fit_write_enable = 0;
    bench.step();

    const int total = scenario.passes + 12;
    Results results;
    std::map<int64_t, mtf::Window> windows;
    const uint64_t start = bench.tick();

    // A pass is run when strobed; its stage k output exists unless a reset came first
    const int reset = scenario.reset_pass;
    auto strobed = [&](int64_t pass) { return pass >= 0 && pass < scenario.passes && pass != reset; };
    auto survives = [&](int64_t pass, int stage) {
        return strobed(pass) && (reset < 0 || pass > reset || 2 * pass + stage <= 2 * reset);
    };
    // Picks of an earlier pass reach the selection of this crossing unless a reset lies between
    auto source_live = [&](int64_t source, int64_t crossing) {
        return strobed(source) && (reset < 0 || source > reset || crossing <= reset - 3);
    };

    // The sent set is the best three of the crossing's kept tracks in track order
    auto sent = [&](int64_t crossing) {
        std::vector<mtf::Track> all;
        for (int offset = 0; offset < (kVariant == mtf::Variant::B ? 3 : 1); ++offset) {
            if (!source_live(crossing - offset, crossing)) continue;
            for (const auto& track : results[crossing - offset].kept)
                if (kVariant == mtf::Variant::A || track.offset == offset) all.push_back(track);
        }
        std::stable_sort(all.begin(), all.end(), mtf::track_before);
        return all;
    };

    for (int64_t tick_index = 0; tick_index < 2 * total; ++tick_index) {
        const int64_t pass = tick_index / 2;
        const bool strobe_tick = tick_index % 2 == 0;
        const bool resetting = reset >= 0 && pass == reset;

        // Inputs of this tick
        dut.core_reset = resetting;
        for (int pair = 0; pair < mtf::kPairs; ++pair) write_road(dut, pair, false, 0, 0);
        if (strobe_tick && strobed(pass)) {
            mtf::Window window = reference.window(scenario, pass);
            windows[pass] = window;
            results[pass] = reference.decide(window, tables, stats);

            dut.pass_strobe = 1;
            dut.pass_label = pass & 15;
            dut.pass_cc = (pass + 0x1230) & 0xFFFF;
            dut.pass_error = scenario.error_bits.count(static_cast<int>(pass)) ? 1 : 0;
            for (unsigned station = 1; station <= 4; ++station) {
                for (int k = 0; k < NC; ++k) {
                    const int origin = k / NL;
                    const int64_t crossing = pass + (k % NL) / 2;
                    const StreamSegment* entry = find_segment(scenario, station, origin, crossing, k % 2);
                    const mtf::Segment* segment = entry && !entry->ownership_only ? &entry->segment : nullptr;
                    const uint64_t bits = candidate_bits(segment);
                    switch (station) {
                    case 1: set_bits(dut.station1_candidates, 25 * k, 25, bits); break;
                    case 2: set_bits(dut.station2_candidates, 25 * k, 25, bits); break;
                    case 3: set_bits(dut.station3_candidates, 25 * k, 25, bits); break;
                    default: set_bits(dut.station4_candidates, 25 * k, 25, bits); break;
                    }
                }
            }
        } else {
            dut.pass_strobe = 0;
        }
        if (resetting && !strobe_tick) reference.reset();

        // Ownership window of the pass two ticks back
        if (strobe_tick && strobed(pass - 1)) {
            for (int k = 0; k < 4 * W; ++k) {
                const int origin = 1 + k / NL;
                const int64_t crossing = (pass - 1) + (k % NL) / 2;
                const StreamSegment* entry = find_segment(scenario, 2, origin, crossing, k % 2);
                set_bits(dut.ownership_candidates, 25 * k, 25, candidate_bits(entry ? &entry->segment : nullptr));
            }
        }

        // Commits are presented in a strobe tick, written in the tick after it, and count
        // from the next pass on
        if (strobe_tick && !resetting) {
            std::vector<bool> used(mtf::kPairs, false);
            for (const auto& write : scenario.writes)
                if (write.from_pass == pass + 1 && !used[write.pair]) {
                    used[write.pair] = true;
                    write_road(dut, write.pair, true, write.address, write.value);
                    tables.road[write.pair][write.address] = write.value;
                }
        }

        dut.clk = 0;
        dut.eval();

        // Outputs: rank part in P5, the valid level through both of its ticks, and the fitted
        // values in P7, held through P8
        const int64_t since = tick_index;
        if (since >= 5) {
            const int stage = (since - 5) % 2 == 0 ? 5 : 6;
            const int64_t owner = (since - stage) / 2;
            checker.expect(static_cast<int>(owner), "out_rank_valid", stage, dut.out_rank_valid, survives(owner, stage));
        }
        if (since >= 5 && (since - 5) % 2 == 0) {
            const int64_t crossing = (since - 5) / 2;
            if (survives(crossing, 5)) {
                const std::vector<mtf::Track> all = sent(crossing);
                stats.candidates += all.size();
                stats.crowded += all.size() > 3;
                const int c = static_cast<int>(crossing);
                for (int r = 0; r < 3; ++r) {
                    const bool valid = r < static_cast<int>(all.size());
                    const mtf::Track* track = valid ? &all[r] : nullptr;
                    checker.expect(c, "cand_valid", r, get_bits(dut.out_cand_valid, r, 1), valid);
                    checker.expect(c, "rank_address", r, get_bits(dut.out_rank_address, 22 * r, 22),
                                   valid ? track->rank_address : 0);
                    checker.expect(c, "sign", r, get_bits(dut.out_sign, r, 1), valid && track->sign);
                }
                checker.expect(c, "out_label", 0, dut.out_label, crossing & 15);
                checker.expect(c, "out_cc", 0, dut.out_cc, (crossing + 0x1230) & 0xFFFF);
                checker.expect(c, "out_error", 0, dut.out_error, scenario.error_bits.count(c) ? 1 : 0);
            }
        }
        if (since >= 7) {
            const int stage = (since - 7) % 2 == 0 ? 7 : 8;
            const int64_t crossing = (since - stage) / 2;
            if (survives(crossing, stage)) {
                const std::vector<mtf::Track> all = sent(crossing);
                const int c = static_cast<int>(crossing);
                for (int r = 0; r < 3; ++r) {
                    const bool valid = r < static_cast<int>(all.size());
                    checker.expect(c, stage == 7 ? "phi_fit" : "phi_fit P8", r, get_bits(dut.out_phi_fit, 12 * r, 12),
                                   valid ? all[r].phi_fit : 0);
                    checker.expect(c, stage == 7 ? "eta_fit" : "eta_fit P8", r, get_bits(dut.out_eta_fit, 10 * r, 10),
                                   valid ? all[r].eta_fit : 0);
                }
            }
        }

        dut.clk = 1;
        dut.eval();
        (void)start;
    }

    int failures = checker.failures;
    if (expectation) {
        const std::string problem = expectation(results);
        if (!problem.empty()) {
            std::printf("EXPECTATION %s: %s\n", scenario.name.c_str(), problem.c_str());
            ++failures;
        }
    }
    std::printf("%s: %d passes, %d checks, %d mismatches\n", scenario.name.c_str(), scenario.passes, checker.checks,
                failures);
    return failures;
}



// DIRECTED SCENARIOS
Scenario fixed_roads(const std::string& name, int passes, int lo, int hi) {
    Scenario scenario;
    scenario.name = name;
    scenario.passes = passes;
    for (int pair = 0; pair < mtf::kPairs; ++pair)
        for (unsigned address = 0; address < 256; ++address)
            scenario.writes.push_back({-1, pair, address, mtf::encode_road(lo, hi)});
    return scenario;
}

const mtf::Track* kept_track(const Results& results, int64_t pass, int type, unsigned anchor) {
    auto it = results.find(pass);
    if (it == results.end()) return nullptr;
    for (const auto& track : it->second.kept)
        if (track.type == type && track.anchor == anchor) return &track;
    return nullptr;
}

size_t kept_count(const Results& results, int64_t pass) {
    auto it = results.find(pass);
    return it == results.end() ? 0 : it->second.kept.size();
}

// The lowest index wins over a higher quality, a local segment over a neighbor one
Scenario lowest_index() {
    Scenario scenario = fixed_roads("lowest index", 3, -20, 20);
    add_segment(scenario, 2, 8, 0, 3, 1);
    add_segment(scenario, 1, 2, 1, 7, 2);
    add_segment(scenario, 1, 1, 0, 1, 3);
    add_segment(scenario, 3, -3, 0, 7, 4);
    add_segment(scenario, 3, 15, 1, 0, 5);
    add_segment(scenario, 4, 20, 0, 2, 6);
    add_segment(scenario, 4, 12, 0, 7, 7);
    return scenario;
}

std::string expect_lowest_index(const Results& results) {
    const mtf::Track* track = kept_track(results, 0, 2, 0);
    if (!track || track->stations != 4) return "no four-station track in pass 0";
    if (track->station[1]->phi != 1) return "station 1 partner is not the lowest index";
    if (track->station[3]->phi != 15 || track->station[3]->origin != mtf::Origin::Local)
        return "station 3 partner is not the local segment";
    if (track->station[4]->phi != 20) return "station 4 partner is not the first slot";
    return "";
}

// A track cancelled by a better one still cancels the next
Scenario cancelled_canceller() {
    Scenario scenario = fixed_roads("cancelled canceller", 3, -20, 20);
    add_segment(scenario, 2, 1000, 0, 7, 0);
    add_segment(scenario, 2, 1010, 0, 1, 0);
    add_segment(scenario, 1, 985, 0, 7, 0);
    add_segment(scenario, 3, 1005, 0, 7, 0);
    add_segment(scenario, 4, 1025, 0, 1, 0);
    add_segment(scenario, 3, 1040, 0, 1, 0);
    return scenario;
}

std::string expect_cancelled_canceller(const Results& results) {
    if (kept_count(results, 0) != 1 || !kept_track(results, 0, 2, 0)) return "pass 0 should keep the first track only";
    return "";
}

// A track without label X cancels a labelled one, and is kept one pass later
Scenario unlabelled_canceller() {
    Scenario scenario = fixed_roads("unlabelled canceller", 4, -20, 20);
    add_segment(scenario, 2, 2000, 1, 7, 0);
    add_segment(scenario, 1, 1995, 1, 7, 0);
    add_segment(scenario, 4, 2010, 1, 7, 0);
    add_segment(scenario, 2, 2025, 0, 1, 0);
    return scenario;
}

std::string expect_unlabelled_canceller(const Results& results) {
    if (kept_count(results, 0) != 0) return "pass 0 should keep nothing";
    if (kept_count(results, 1) != 1) return "pass 1 should keep the three-station track";
    return "";
}

// The sub-track found again in the next pass is cancelled by the history
Scenario history() {
    Scenario scenario = fixed_roads("history", 4, -20, 20);
    add_segment(scenario, 2, 3000, 0, 5, 0);
    add_segment(scenario, 4, 3010, 1, 5, 0);
    add_segment(scenario, 3, 3005, 1, 3, 0);
    return scenario;
}

std::string expect_history(const Results& results) {
    if (kept_count(results, 0) != 1) return "pass 0 should keep one track";
    if (kept_count(results, 1) != 0) return "pass 1 should cancel the type-3 sub-track";
    return "";
}

// Type-3 anchors taken by a neighbor station 2 of the ownership window or by a local one
Scenario ownership() {
    Scenario scenario = fixed_roads("ownership", 3, -20, 20);
    add_segment(scenario, 3, 5, 0, 4, 0);
    add_segment(scenario, 4, 10, 0, 4, 0);
    add_segment(scenario, 2, -10, 0, 1, 0, true);
    add_segment(scenario, 3, 2000, 0, 4, 0);
    add_segment(scenario, 4, 2005, 0, 4, 0);
    add_segment(scenario, 2, 1990, 0, 4, 0);
    return scenario;
}

std::string expect_ownership(const Results& results) {
    if (kept_count(results, 0) != 1 || !kept_track(results, 0, 2, 0)) return "pass 0 should keep the type-2 track only";
    return "";
}

// Variant B: three better tracks of the next crossing do not push out a track of this one
Scenario crossing_split() {
    Scenario scenario = fixed_roads("crossing split", 4, -20, 20);
    add_segment(scenario, 2, 500, 0, 0, 0);
    add_segment(scenario, 4, 505, 0, 0, 0);
    add_segment(scenario, 2, 1000, 0, 7, 0);
    add_segment(scenario, 1, 1005, 1, 7, 0);
    add_segment(scenario, 3, 1010, 1, 7, 0);
    add_segment(scenario, 2, 2000, 1, 7, 0);
    add_segment(scenario, 1, 2005, 0, 7, 0);
    add_segment(scenario, 3, 2010, 1, 7, 0);
    if (kVariant == mtf::Variant::B) {
        add_segment(scenario, 2, 3000, 1, 7, 0);
        add_segment(scenario, 1, 3005, 0, 7, 0);
        add_segment(scenario, 3, 3010, 2, 7, 0);
        add_segment(scenario, 3, 3500, 0, 6, 0);
        add_segment(scenario, 1, 3505, 1, 7, 0);
        add_segment(scenario, 4, 3510, 1, 7, 0);
    }
    return scenario;
}

std::string expect_crossing_split(const Results& results) {
    const mtf::Track* two = kept_track(results, 0, 2, 0);
    if (!two || two->stations != 2 || two->offset != 0) return "the two-station track of crossing 0 is missing";
    if (kVariant == mtf::Variant::B) {
        int later = 0;
        for (const auto& track : results.at(0).kept) later += track.offset == 1;
        if (later != 4) return "pass 0 should keep four tracks of crossing 1";
    }
    return "";
}

// Equal keys: type 2 before type 3, and in variant B the later pass first
Scenario equal_keys() {
    Scenario scenario = fixed_roads("equal keys", 4, -20, 20);
    add_segment(scenario, 2, 600, 0, 3, 0);
    add_segment(scenario, 4, 605, 0, 3, 0);
    add_segment(scenario, 3, 1500, 0, 3, 0);
    add_segment(scenario, 1, 1495, 0, 3, 0);
    add_segment(scenario, 2, 700, 0, 2, 0);
    add_segment(scenario, 1, 705, 1, 2, 0);
    add_segment(scenario, 3, 710, 1, 2, 0);
    add_segment(scenario, 2, 2500, 1, 2, 0);
    add_segment(scenario, 1, 2505, 1, 2, 0);
    add_segment(scenario, 4, 2510, 1, 2, 0);
    return scenario;
}

std::string expect_equal_keys(const Results& results) {
    const mtf::Track* two = kept_track(results, 0, 2, 0);
    const mtf::Track* three = kept_track(results, 0, 3, 0);
    if (!two || !three || two->key() != three->key()) return "pass 0 should keep a type-2 and a type-3 track of equal key";
    if (kVariant == mtf::Variant::B) {
        const mtf::Track* early = kept_track(results, 0, 2, 1);
        const mtf::Track* late = kept_track(results, 1, 2, 0);
        if (!early || !late || early->offset != 1 || late->offset != 0 || early->key() != late->key())
            return "crossing 1 should get equal keys from passes 0 and 1";
    }
    return "";
}

// Partners across both sector edges
Scenario sector_edges() {
    Scenario scenario = fixed_roads("sector edges", 3, -20, 20);
    add_segment(scenario, 1, -6, 0, 2, 0);
    add_segment(scenario, 2, 3, 0, 2, 0);
    add_segment(scenario, 3, 4090, 0, 2, 0);
    add_segment(scenario, 4, 4098, 0, 2, 0);
    return scenario;
}

std::string expect_sector_edges(const Results& results) {
    const mtf::Track* left = kept_track(results, 0, 2, 0);
    const mtf::Track* right = kept_track(results, 0, 3, 0);
    if (!left || !left->station[1] || left->station[1]->origin != mtf::Origin::Left) return "no left-neighbor partner";
    if (!right || !right->station[4] || right->station[4]->origin != mtf::Origin::Right) return "no right-neighbor partner";
    return "";
}

// A 2-3 road written between passes 3 and 4 reaches the ownership copy at pass 4
Scenario commit_timing() {
    Scenario scenario = fixed_roads("commit timing", 10, -20, 20);
    const unsigned address = mtf::road_address(3, 1);
    for (auto& write : scenario.writes)
        if (write.pair == mtf::kPair23 && write.address == address) write.value = mtf::kRoadReset;
    scenario.writes.push_back({4, mtf::kPair23, address, mtf::encode_road(-20, 20)});
    for (int crossing = 0; crossing < 12; ++crossing) {
        add_segment(scenario, 3, 5, crossing, 4, 0);
        add_segment(scenario, 4, 10, crossing, 4, 0);
        add_segment(scenario, 2, -10, crossing, 1, 3, true);
    }
    return scenario;
}

std::string expect_commit_timing(const Results& results) {
    if (kept_count(results, 3) == 0) return "pass 3 should keep the type-3 track";
    if (kept_count(results, 4) != 0) return "pass 4 should see the new road in the ownership copy";
    return "";
}

// Four type-3 tracks in one pass: all are kept and the best three are sent
Scenario type3_trim() {
    Scenario scenario = fixed_roads("type-3 trim", 3, -20, 20);
    add_segment(scenario, 3, 500, 0, 1, 0);
    add_segment(scenario, 1, 495, 0, 7, 0);
    add_segment(scenario, 3, 1000, 0, 2, 0);
    add_segment(scenario, 1, 995, 0, 7, 0);
    add_segment(scenario, 3, 1500, 1, 3, 0);
    add_segment(scenario, 4, 1505, 0, 7, 0);
    add_segment(scenario, 3, 2000, 1, 4, 0);
    add_segment(scenario, 4, 2005, 0, 7, 0);
    return scenario;
}

std::string expect_type3_trim(const Results& results) {
    if (kept_count(results, 0) != 4) return "pass 0 should keep four type-3 tracks";
    for (unsigned anchor = 0; anchor < 4; ++anchor)
        if (!kept_track(results, 0, 3, anchor)) return "a type-3 track is missing";
    return "";
}

struct Directed {
    Scenario (*build)();
    Expectation expectation;
};

const Directed kDirected[] = {
    {lowest_index, expect_lowest_index},
    {cancelled_canceller, expect_cancelled_canceller},
    {unlabelled_canceller, expect_unlabelled_canceller},
    {history, expect_history},
    {ownership, expect_ownership},
    {crossing_split, expect_crossing_split},
    {equal_keys, expect_equal_keys},
    {sector_edges, expect_sector_edges},
    {commit_timing, expect_commit_timing},
    {type3_trim, expect_type3_trim},
};

// Every directed expectation must reject the results of a pass stream without segments
int empty_expectations() {
    Statistics stats;
    Reference reference;
    Scenario empty = fixed_roads("empty", 4, -20, 20);
    Results results;
    for (int pass = 0; pass < empty.passes; ++pass)
        results[pass] = reference.decide(reference.window(empty, pass), mtf::TrackTables(), stats);
    int accepted = 0;
    for (const auto& directed : kDirected) {
        const std::string problem = directed.expectation(results);
        std::printf("%s: %s\n", directed.build().name.c_str(), problem.empty() ? "accepted" : problem.c_str());
        accepted += problem.empty();
    }
    std::printf("%s\n", accepted ? "FAIL" : "PASS");
    return accepted ? 1 : 0;
}

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    int seeds = 20;
    int passes = 200;
    int first_seed = 1;
    int corrupt_pass = -1;
    for (int i = 1; i < argc; ++i) {
        const std::string arg = argv[i];
        if (arg == "--seeds" && i + 1 < argc) seeds = std::atoi(argv[++i]);
        else if (arg == "--first-seed" && i + 1 < argc) first_seed = std::atoi(argv[++i]);
        else if (arg == "--passes" && i + 1 < argc) passes = std::atoi(argv[++i]);
        else if (arg == "--corrupt" && i + 1 < argc) corrupt_pass = std::atoi(argv[++i]);
        else if (arg == "--empty-expectations") return empty_expectations();
    }

    Statistics stats;
    int failures = 0;
    for (const auto& directed : kDirected) {
        Statistics ignored;
        failures += run(directed.build(), ignored, corrupt_pass, directed.expectation);
    }
    for (int seed = first_seed; seed < first_seed + seeds; ++seed) {
        const double density = 0.5 + (seed % 6) * 0.75;
        failures += run(random_scenario(static_cast<uint32_t>(seed), passes, density), stats, corrupt_pass);
    }

    std::printf("variant %c: passes %llu, tracks %llu, no label %llu, duplicate %llu, history %llu, kept %llu, "
                "owned anchors %llu\n",
                mtf::variant_name(kVariant), (unsigned long long)stats.passes, (unsigned long long)stats.found,
                (unsigned long long)stats.no_label, (unsigned long long)stats.duplicate,
                (unsigned long long)stats.history, (unsigned long long)stats.kept, (unsigned long long)stats.owned);
    std::printf("variant %c: crowded crossings %llu, classes over three %llu\n", mtf::variant_name(kVariant),
                (unsigned long long)stats.crowded, (unsigned long long)stats.trimmed);
    std::printf("variant %c: crossing candidates %llu, d=1 %llu, d=2 %llu, four stations %llu, type 3 %llu, "
                "neighbor segments %llu\n",
                mtf::variant_name(kVariant), (unsigned long long)stats.candidates, (unsigned long long)stats.offset1,
                (unsigned long long)stats.offset2, (unsigned long long)stats.four_station,
                (unsigned long long)stats.type3, (unsigned long long)stats.neighbor_partner);
    std::printf("%s\n", failures ? "FAIL" : "PASS");
    return failures ? 1 : 0;
}
