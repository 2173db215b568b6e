#include "generator.h"

#include <algorithm>
#include <cmath>
#include <fstream>
#include <map>
#include <stdexcept>

#include "mtf/frames.h"
#include "mtf/sector_model.h"

namespace mtf {

namespace {

// TRACK MODEL
constexpr int kSectors = 3;
constexpr int kSectorPhi = 4096;
constexpr int kRingPhi = kSectors * kSectorPhi;
constexpr double kBendScale = 28.0;                            // bend per unit of charge/pT (1/GeV)
constexpr double kStationShift[5] = {0, 0, -120, -260, -400};  // phi shift per unit of charge/pT
constexpr double kCurvatureMin = 0.01, kCurvatureMax = 0.4;   // 1/pT from 100 GeV down to 2.5 GeV
constexpr int64_t kTail = 16;
constexpr int64_t kBunchPeriod = 3564;

double phi_sigma(double curvature) { return 1.2 + 12.0 * curvature; }
double bend_sigma(double curvature, unsigned quality) { return 0.5 + 1.2 * curvature + 0.15 * (7.0 - quality); }

class Random {
public:
    explicit Random(uint64_t seed) : state_(seed) {}
    uint64_t next() {
        uint64_t z = (state_ += 0x9E3779B97F4A7C15ull);
        z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
        z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
        return z ^ (z >> 31);
    }
    double uniform() { return static_cast<double>(next() >> 11) * (1.0 / 9007199254740992.0); }
    int integer(int low, int high) { return low + static_cast<int>(uniform() * (high - low + 1)); }
    bool chance(double probability) { return uniform() < probability; }
    double normal() {
        const double u1 = 1.0 - uniform(), u2 = uniform();
        return std::sqrt(-2.0 * std::log(u1)) * std::cos(6.283185307179586 * u2);
    }
    int poisson(double mean) {
        const double limit = std::exp(-mean);
        double product = uniform();
        int count = 0;
        while (product > limit) {
            ++count;
            product *= uniform();
        }
        return count;
    }

private:
    uint64_t state_;
};

struct Muon {
    int id = 0;
    int64_t crossing = 0;
    int charge = 1;
    double pt = 0;
    double phi = 0;  // station 1, ring coordinates
};

struct GeneratedSegment {
    int muon = -1;  // -1: noise
    bool second = false;
    int sector = 0;
    int station = 1;
    int64_t crossing = 0;  // crossing of its label
    unsigned phi = 0;
    int bend = 0;
    unsigned quality = 0;
    int64_t not_before = 0;
    int64_t sent = -1;
    double ring_phi = 0;
};

int clamp_bend(double bend) { return std::max(-16, std::min(15, static_cast<int>(std::lround(bend)))); }

double wrap_ring(double phi) {
    double wrapped = std::fmod(phi, static_cast<double>(kRingPhi));
    return wrapped < 0 ? wrapped + kRingPhi : wrapped;
}

void place(GeneratedSegment& segment, double ring_phi) {
    const double wrapped = wrap_ring(ring_phi);
    const int whole = std::min(kRingPhi - 1, static_cast<int>(std::floor(wrapped)));
    segment.ring_phi = ring_phi;
    segment.sector = whole / kSectorPhi;
    segment.phi = static_cast<unsigned>(whole % kSectorPhi);
}

unsigned muon_quality(Random& random) {
    static const unsigned kQualities[8] = {3, 4, 5, 5, 6, 6, 7, 7};
    return kQualities[random.integer(0, 7)];
}

std::string join_path(const std::string& directory, const std::string& file) {
    return directory.empty() || directory == "." ? file : directory + "/" + file;
}

std::string format_double(double value, int decimals) {
    char text[64];
    std::snprintf(text, sizeof text, "%.*f", decimals, value);
    return text;
}

}  // namespace

// TABLES
TrackTables generator_tables(unsigned eta_region) {
    TrackTables tables;
    for (int pair = 0; pair < kPairs; ++pair) {
        const int inner = pair_inner(pair), outer = pair_outer(pair);
        const double shift = kStationShift[outer] - kStationShift[inner];
        for (unsigned address = 0; address < 256; ++address) {
            const unsigned quality = address & 7;
            const int bend = static_cast<int>(address >> 3) >= 16 ? static_cast<int>(address >> 3) - 32
                                                                   : static_cast<int>(address >> 3);
            const double curvature = std::min(std::abs(bend) / kBendScale, kCurvatureMax);
            const double predicted = shift * bend / kBendScale;
            const double bend_error = std::hypot(bend_sigma(curvature, quality), 0.29) * std::abs(shift) / kBendScale;
            const double half = 3.0 * std::hypot(bend_error, std::sqrt(2.0) * phi_sigma(curvature)) + 2.0;
            int lo = static_cast<int>(std::floor(predicted - half));
            int hi = static_cast<int>(std::ceil(predicted + half));
            // A saturated bend says only that the curvature is at least this large
            if (bend == 15 || bend == -16) {
                if ((bend > 0) == (shift > 0)) hi = 255;
                else lo = -256;
            }
            lo = std::max(-256, std::min(255, lo));
            hi = std::max(-256, std::min(255, hi));
            tables.road[pair][address] = encode_road(lo, hi);
        }
    }

    // Fit to the station-1 phi: half from the station-1 offset, half from the anchor bend
    for (int mode = 1; mode <= 10; ++mode) {
        static const int kAnchor[11] = {0, 2, 2, 2, 3, 2, 2, 3, 2, 2, 3};
        static const bool kHasStation1[11] = {false, true, true, true, true, false, true, true, false, false, false};
        const int anchor = kAnchor[mode];
        FitSet set;
        const double slope = -kStationShift[anchor] / kBendScale * 256.0;
        if (kHasStation1[mode]) {
            set.value[0] = 128;
            set.value[3 + anchor] = static_cast<int>(std::lround(slope / 2));
        } else {
            set.value[3 + anchor] = std::min(2047, static_cast<int>(std::lround(slope)));
        }
        set.value[8] = 16;
        set.value[9] = -8;
        set.value[10] = mode;
        set.value[11] = static_cast<int>(eta_region * 64 + 32);
        tables.fit[mode] = set;
    }
    return tables;
}

std::vector<std::pair<uint32_t, uint32_t>> generator_rank_words(unsigned eta_region, unsigned parity) {
    std::vector<std::pair<uint32_t, uint32_t>> words;
    for (uint32_t mode : {6u, 8u})
        for (uint32_t sign = 0; sign < 2; ++sign)
            for (uint32_t delta = 0; delta < 32; ++delta) {
                const uint32_t address = (delta << 14) | ((eta_region & 15) << 6) | (mode << 2) | (sign << 1) | parity;
                words.emplace_back(address, std::max(1u, 127u - 3u * delta));
            }
    return words;
}

// GENERATION
GeneratedSet generate(const GeneratorOptions& options) {
    Random random(options.seed);
    const int64_t first = options.preamble;
    const int64_t last_traffic = options.preamble + options.crossings;
    const int64_t total = last_traffic + kTail;

    // Muons
    std::vector<Muon> muons;
    std::vector<GeneratedSegment> segments;
    for (int64_t crossing = first; crossing < last_traffic; ++crossing) {
        const int count = random.poisson(options.muon_rate * kSectors);
        for (int i = 0; i < count; ++i) {
            Muon muon;
            muon.id = static_cast<int>(muons.size());
            muon.crossing = crossing;
            muon.charge = random.chance(0.5) ? 1 : -1;
            const double curvature = kCurvatureMin + (kCurvatureMax - kCurvatureMin) * random.uniform();
            muon.pt = 1.0 / curvature;
            const double signed_curvature = muon.charge * curvature;
            if (random.chance(options.edge_fraction)) {
                const double edge = kSectorPhi * random.integer(0, kSectors - 1);
                const double station2 = edge + (random.uniform() - 0.5) * 300.0;
                muon.phi = wrap_ring(station2 - kStationShift[2] * signed_curvature);
            } else {
                muon.phi = kRingPhi * random.uniform();
            }
            for (int station = 1; station <= 4; ++station) {
                if (!random.chance(options.station_efficiency)) continue;
                GeneratedSegment segment;
                segment.muon = muon.id;
                segment.station = station;
                segment.quality = muon_quality(random);
                const double ring_phi =
                    muon.phi + kStationShift[station] * signed_curvature + phi_sigma(curvature) * random.normal();
                place(segment, ring_phi);
                segment.bend = clamp_bend(kBendScale * signed_curvature +
                                          bend_sigma(curvature, segment.quality) * random.normal());
                const double timing = random.uniform();
                segment.crossing = crossing + (timing < options.late_fraction ? 1
                                               : timing < options.late_fraction + options.early_fraction ? -1 : 0);
                segment.not_before = segment.crossing;
                if (random.chance(options.delay_rate)) segment.not_before += random.integer(1, 6);
                segments.push_back(segment);
                if (random.chance(options.second_fraction)) {
                    GeneratedSegment second = segment;
                    second.second = true;
                    second.quality = static_cast<unsigned>(random.integer(1, 3));
                    place(second, ring_phi + (random.chance(0.5) ? 1 : -1) * random.integer(2, 8));
                    second.bend = std::max(-16, std::min(15, segment.bend + random.integer(-1, 1)));
                    second.not_before = second.crossing;
                    segments.push_back(second);
                }
            }
            muons.push_back(muon);
        }
        // Noise
        for (int sector = 0; sector < kSectors; ++sector)
            for (int station = 1; station <= 4; ++station) {
                if (!random.chance(options.noise_rate)) continue;
                GeneratedSegment noise;
                noise.station = station;
                noise.quality = static_cast<unsigned>(random.integer(0, 3));
                place(noise, sector * kSectorPhi + random.uniform() * kSectorPhi);
                noise.bend = random.integer(-16, 15);
                noise.crossing = crossing;
                noise.not_before = crossing;
                segments.push_back(noise);
            }
    }

    // Station links: SEG1 in its own slot, other segments as SEG2 in the next slot that would be EMPTY
    std::vector<std::vector<std::array<uint64_t, 4>>> station_frames(
        kSectors, std::vector<std::array<uint64_t, 4>>(static_cast<size_t>(total)));
    {
        std::map<std::pair<int, int>, std::map<int64_t, std::vector<size_t>>> by_link;
        for (size_t i = 0; i < segments.size(); ++i)
            by_link[{segments[i].sector, segments[i].station}][segments[i].crossing].push_back(i);
        for (int sector = 0; sector < kSectors; ++sector)
            for (int station = 1; station <= 4; ++station) {
                auto& buckets = by_link[{sector, station}];
                std::vector<size_t> pending;
                for (int64_t slot = 0; slot < total; ++slot) {
                    std::vector<size_t> fresh;
                    auto bucket = buckets.find(slot);
                    if (bucket != buckets.end())
                        for (size_t index : bucket->second)
                            (segments[index].not_before <= slot ? fresh : pending).push_back(index);
                    std::stable_sort(fresh.begin(), fresh.end(),
                                     [&](size_t x, size_t y) { return segments[x].quality > segments[y].quality; });
                    pending.erase(std::remove_if(pending.begin(), pending.end(),
                                                 [&](size_t index) { return slot - segments[index].crossing > options.hold_limit; }),
                                  pending.end());

                    StationFrame frame;
                    frame.station = static_cast<unsigned>(station);
                    size_t chosen = segments.size();
                    if (!fresh.empty()) {
                        chosen = fresh[0];
                        frame.type = FrameType::Seg1;
                        pending.insert(pending.end(), fresh.begin() + 1, fresh.end());
                    } else {
                        for (size_t index : pending)
                            if (segments[index].not_before <= slot &&
                                (chosen == segments.size() || segments[index].crossing < segments[chosen].crossing))
                                chosen = index;
                        if (chosen != segments.size()) {
                            frame.type = FrameType::Seg2;
                            pending.erase(std::find(pending.begin(), pending.end(), chosen));
                        }
                    }
                    uint64_t word;
                    if (chosen == segments.size()) {
                        word = empty_frame(static_cast<unsigned>(station), label_of(slot), slot % kBunchPeriod == 0);
                    } else {
                        GeneratedSegment& segment = segments[chosen];
                        segment.sent = slot;
                        frame.phi = segment.phi;
                        frame.bend = segment.bend;
                        frame.quality = segment.quality;
                        frame.label = label_of(segment.crossing);
                        frame.bunch_zero = segment.crossing % kBunchPeriod == 0;
                        word = pack_station(frame);
                    }
                    station_frames[sector][slot][station - 1] = word;
                }
            }
    }

    // Written sectors, link outages and CRC errors
    std::vector<int> written;
    if (options.three_sector) written = {0, 1, 2};
    else written = {1};
    auto is_written = [&](int sector) { return std::find(written.begin(), written.end(), sector) != written.end(); };
    std::vector<std::vector<SlotFrames>> received(kSectors, std::vector<SlotFrames>(static_cast<size_t>(total)));
    for (int sector = 0; sector < kSectors; ++sector)
        for (int64_t slot = 0; slot < total; ++slot)
            for (int link = 0; link < 4; ++link) {
                uint64_t word = station_frames[sector][slot][link];
                if (slot >= first && random.chance(options.crc_error_rate)) word ^= 1ull << random.integer(0, 6);
                received[sector][slot][link] = word;
            }
    auto apply_outages = [&](int sector, int lowest_link, int highest_link) {
        for (const auto& outage : options.outages)
            if (outage.link >= lowest_link && outage.link <= highest_link)
                for (int64_t slot = outage.slot; slot < outage.slot + outage.count && slot < total; ++slot)
                    received[sector][slot][outage.link].reset();
    };
    for (int sector : written) apply_outages(sector, 0, 3);
    for (int sector : written)
        for (const auto& skew : options.skews)
            for (int64_t slot = skew.slot; slot < skew.slot + skew.count && slot < total; ++slot) {
                auto& frame = received[sector][slot][skew.link];
                if (!frame || !station_crc_ok(*frame)) continue;
                StationFrame fields = unpack_station(*frame);
                fields.label = (fields.label + static_cast<unsigned>(skew.offset)) & 15;
                frame = pack_station(fields);
            }

    // Configuration and tables
    std::vector<CaseFile> files(kSectors);
    for (int sector = 0; sector < kSectors; ++sector) {
        CaseFile& file = files[sector];
        file.config.variant = options.variant;
        file.config.eta_region = 5;
        file.config.sector_parity = static_cast<unsigned>(sector & 1);
        file.tables = generator_tables(file.config.eta_region);
        file.rank_words = generator_rank_words(file.config.eta_region, file.config.sector_parity);
        if (is_written(sector)) {
            file.resets = options.resets;
            file.resyncs = options.resyncs;
        }
    }

    // Forwarders, run by the model of each sector on its station links
    std::vector<std::vector<std::array<uint64_t, 2>>> sent(kSectors);
    for (int sector = 0; sector < kSectors; ++sector) {
        SectorModel model(files[sector].config, files[sector].tables);
        for (int64_t reset : files[sector].resets) model.reset(reset);
        for (int64_t resync : files[sector].resyncs) model.resync(resync);
        for (int64_t slot = 0; slot < total; ++slot) {
            SlotFrames frames = received[sector][slot];
            frames[kLeftLink] = idle_frame(label_of(slot), false);
            frames[kRightLink] = idle_frame(label_of(slot), false);
            sent[sector].push_back(model.feed(slot, frames).frame);
            model.take_results();
        }
    }
    for (int sector = 0; sector < kSectors; ++sector)
        for (int64_t slot = 0; slot < total; ++slot)
            for (int side = 0; side < 2; ++side) {
                const int source = (sector + (side == kLeft ? kSectors - 1 : 1)) % kSectors;
                const int64_t send_slot = slot - 2 - options.cable_lag;
                uint64_t word = send_slot >= 0 ? sent[source][send_slot][side == kLeft ? kRight : kLeft]
                                               : idle_frame(label_of(slot), true);
                if (slot >= first && random.chance(options.crc_error_rate)) word ^= 1ull << random.integer(0, 6);
                received[sector][slot][kLeftLink + side] = word;
            }
    for (int sector : written) apply_outages(sector, 4, 5);
    for (int sector : written) {
        files[sector].slots = received[sector];
    }

    // Table commits, placed where the tracks of the written sector use them
    if (options.commits) {
        const int focus = written.size() == 1 ? written[0] : 1;
        CaseFile probe = files[focus];
        const CaseRun run = run_case(probe);
        const int64_t road_from = first + options.crossings / 8;
        const int64_t road_until = road_from + 400;
        const int64_t rank_from = first + options.crossings / 2;
        const int64_t fit_from = first + 3 * options.crossings / 4;
        std::map<uint32_t, int> road_use;
        std::vector<uint32_t> rank_addresses;
        for (const auto& crossing : run.crossings)
            for (const auto& track : crossing.tracks) {
                if (track.type == 2 && track.station[3] && crossing.crossing >= road_from && crossing.crossing < road_from + 300)
                    ++road_use[road_address(track.station[2]->bend, track.station[2]->quality)];
                if (crossing.crossing >= rank_from && rank_addresses.size() < 6 &&
                    std::find(rank_addresses.begin(), rank_addresses.end(), track.rank_address) == rank_addresses.end())
                    rank_addresses.push_back(track.rank_address);
            }
        std::vector<std::pair<int, uint32_t>> ranked;
        for (const auto& [address, count] : road_use) ranked.emplace_back(-count, address);
        std::sort(ranked.begin(), ranked.end());
        std::vector<TableCommit> commits;
        int64_t from = road_from;
        for (size_t i = 0; i < ranked.size() && i < 4; ++i, from += 30) {
            TableCommit close;
            close.kind = TableCommit::Kind::Road;
            close.table = kPair23;
            close.address = ranked[i].second;
            close.value = kRoadReset;
            close.from = from;
            commits.push_back(close);
            TableCommit reopen = close;
            reopen.value = probe.tables.road[kPair23][close.address];
            reopen.from = road_until + (from - road_from);
            commits.push_back(reopen);
        }
        for (int mode : {1, 2}) {
            TableCommit fit;
            fit.kind = TableCommit::Kind::Fit;
            fit.table = mode;
            fit.fit = probe.tables.fit[mode];
            fit.fit.value[10] += 200;
            fit.fit.value[11] -= 100;
            fit.from = fit_from + mode;
            commits.push_back(fit);
        }
        from = rank_from;
        for (uint32_t address : rank_addresses) {
            TableCommit rank;
            rank.kind = TableCommit::Kind::Rank;
            rank.address = address;
            rank.value = 0x3FF80 | ((default_rank_word(address) ^ 0x55) & 0x7F);
            rank.from = from;
            from += 40;
            commits.push_back(rank);
        }
        for (int sector : written) files[sector].commits = commits;
    }

    // Road acceptance of muon segment pairs
    GeneratedSet set;
    {
        const TrackTables tables = generator_tables(5);
        std::map<int, std::array<const GeneratedSegment*, 5>> primary;
        for (const auto& segment : segments)
            if (segment.muon >= 0 && !segment.second) primary[segment.muon][segment.station] = &segment;
        uint64_t pairs = 0, accepted = 0;
        for (const auto& [id, stations] : primary)
            for (int pair = 0; pair < kPairs; ++pair) {
                const GeneratedSegment* inner = stations[pair_inner(pair)];
                const GeneratedSegment* outer = stations[pair_outer(pair)];
                if (!inner || !outer) continue;
                const Road road = decode_road(tables.road[pair][road_address(inner->bend, inner->quality)]);
                const int difference = static_cast<int>(std::floor(outer->ring_phi)) - static_cast<int>(std::floor(inner->ring_phi));
                ++pairs;
                if (road.lo <= difference && difference <= road.hi) ++accepted;
            }
        set.road_acceptance = pairs ? static_cast<double>(accepted) / pairs : 0;
        set.muons = muons.size();
    }

    // Case files
    std::vector<std::string> comments = {"Generated by mtf_generate; do not edit.", "command: " + options.command};
    std::ofstream truth_output;
    set.truth_path = join_path(options.directory, options.name + ".truth");
    for (int sector : written) {
        const std::string file_name =
            options.three_sector ? options.name + "_s" + std::to_string(sector) + ".frames" : options.name + ".frames";
        const std::string path = join_path(options.directory, file_name);
        std::ofstream output(path);
        if (!output) throw std::runtime_error(path + ": cannot write");
        std::vector<std::string> lines = comments;
        lines.push_back("sector " + std::to_string(sector) + ", truth in " + options.name + ".truth");
        write_case(output, files[sector], lines);
        if (!output) throw std::runtime_error(path + ": write failed");
        set.case_paths.push_back(path);
    }

    // Truth side file
    std::ofstream truth(set.truth_path);
    if (!truth) throw std::runtime_error(set.truth_path + ": cannot write");
    for (const auto& comment : comments) truth << "# " << comment << '\n';
    truth << "# muon <id> <true crossing> <charge> <pT GeV> <station-1 phi on the ring of three sectors>\n";
    truth << "# segment <muon> <sector> <station> <label crossing> <phi> <bend> <quality> <sent slot, -1 dropped> "
             "<primary|second>\n";
    truth << "mode " << (options.three_sector ? "three" : "single") << '\n';
    for (int sector : written)
        truth << "case " << sector << ' '
              << (options.three_sector ? options.name + "_s" + std::to_string(sector) + ".frames"
                                       : options.name + ".frames")
              << '\n';
    std::map<int, std::vector<const GeneratedSegment*>> by_muon;
    for (const auto& segment : segments)
        if (segment.muon >= 0) by_muon[segment.muon].push_back(&segment);
    for (const auto& muon : muons) {
        const auto& list = by_muon[muon.id];
        const bool touches = options.three_sector ||
                             std::any_of(list.begin(), list.end(), [&](const GeneratedSegment* s) { return is_written(s->sector); });
        if (!touches) continue;
        truth << "muon " << muon.id << ' ' << muon.crossing << ' ' << muon.charge << ' ' << format_double(muon.pt, 2) << ' '
              << format_double(muon.phi, 1) << '\n';
        for (const GeneratedSegment* segment : list)
            truth << "segment " << muon.id << ' ' << segment->sector << ' ' << segment->station << ' ' << segment->crossing
                  << ' ' << segment->phi << ' ' << segment->bend << ' ' << segment->quality << ' ' << segment->sent << ' '
                  << (segment->second ? "second" : "primary") << '\n';
    }
    if (!truth) throw std::runtime_error(set.truth_path + ": write failed");
    return set;
}

}  // namespace mtf
