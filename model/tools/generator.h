#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "mtf/case_file.h"
#include "mtf/types.h"

namespace mtf {

struct Outage {
    int64_t slot = 0;
    int link = 0;
    int count = 1;
};

struct LabelSkew {
    int64_t slot = 0;
    int link = 0;
    int count = 1;
    int offset = 0;
};

struct GeneratorOptions {
    uint64_t seed = 1;
    int64_t crossings = 2000;      // slots with traffic after the preamble
    int64_t preamble = 400;        // EMPTY slots for link alignment
    double muon_rate = 0.05;       // muons per crossing and sector
    double noise_rate = 0.02;      // noise segments per crossing and station link
    double edge_fraction = 0.0;    // share of muons placed across a sector edge
    double late_fraction = 0.10;   // segments labelled one crossing after the muon
    double early_fraction = 0.0;   // segments labelled one crossing before the muon
    double second_fraction = 0.05; // second segment of a muon in the same station
    double delay_rate = 0.0;       // segments held back 1 to 6 slots by the station
    int hold_limit = 11;           // an unsent segment is discarded after slot label + hold_limit
    double crc_error_rate = 0.0;   // per frame and link
    double station_efficiency = 0.95;
    Variant variant = Variant::B;
    bool three_sector = false;
    int cable_lag = 0;             // neighbor frame received in send slot + 2 + lag
    bool commits = false;
    std::vector<Outage> outages;
    std::vector<LabelSkew> skews;  // station link sending labels off by an offset
    std::vector<int64_t> resets;
    std::vector<int64_t> resyncs;
    std::string directory = ".";
    std::string name = "case";
    std::string command;           // recorded in the files
};

struct GeneratedSet {
    std::vector<std::string> case_paths;
    std::string truth_path;
    double road_acceptance = 0;    // muon station pairs inside their road
    uint64_t muons = 0;
};

GeneratedSet generate(const GeneratorOptions& options);

// Tables of the generator's track model
TrackTables generator_tables(unsigned eta_region);
std::vector<std::pair<uint32_t, uint32_t>> generator_rank_words(unsigned eta_region, unsigned parity);

}  // namespace mtf
