#pragma once

#include <iosfwd>
#include <string>
#include <vector>

#include "mtf/sector_model.h"
#include "mtf/tables.h"
#include "mtf/types.h"

namespace mtf {

struct CaseFile {
    Config config;
    TrackTables tables;
    std::vector<std::pair<uint32_t, uint32_t>> rank_words;  // initial SRAM words other than the default
    std::vector<TableCommit> commits;
    std::vector<int64_t> resets;     // reset core, by slot
    std::vector<int64_t> resyncs;    // same effect on the model as a core reset
    std::vector<SlotFrames> slots;   // slot n at index n
};

// Throws std::runtime_error naming the file and line on any line it cannot use
CaseFile read_case(const std::string& path);
CaseFile parse_case(std::istream& input, const std::string& name);
void write_case(std::ostream& output, const CaseFile& file, const std::vector<std::string>& comments);

struct CaseRun {
    Variant variant = Variant::B;
    int window = 3;
    std::vector<CrossingResult> crossings;
    std::vector<ForwarderResult> forwarded;
    ModelCounters counters;
    std::vector<ForwarderOutcome> forwarder_outcomes;  // frames held or dropped by the forwarder
};

CaseRun run_case(const CaseFile& file);
void write_expected(std::ostream& output, const CaseRun& run);

}  // namespace mtf
