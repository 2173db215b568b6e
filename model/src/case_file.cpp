#include "mtf/case_file.h"

#include <algorithm>
#include <fstream>
#include <map>
#include <sstream>
#include <stdexcept>

namespace mtf {

namespace {

class LineError : public std::runtime_error {
public:
    using std::runtime_error::runtime_error;
};

uint64_t parse_unsigned(const std::string& text, int base, uint64_t limit) {
    if (text.empty()) throw LineError("missing number");
    size_t used = 0;
    uint64_t value = 0;
    try {
        value = std::stoull(text, &used, base);
    } catch (const std::exception&) {
        throw LineError("bad number '" + text + "'");
    }
    if (used != text.size() || text[0] == '-' || text[0] == '+') throw LineError("bad number '" + text + "'");
    if (value > limit) throw LineError("number out of range '" + text + "'");
    return value;
}

uint64_t parse_hex(const std::string& text, uint64_t limit) {
    std::string digits = text;
    if (digits.size() > 2 && digits[0] == '0' && (digits[1] == 'x' || digits[1] == 'X')) digits = digits.substr(2);
    return parse_unsigned(digits, 16, limit);
}

uint64_t parse_config_value(const std::string& text, uint64_t limit) {
    if (text.size() > 2 && text[0] == '0' && (text[1] == 'x' || text[1] == 'X')) return parse_hex(text, limit);
    return parse_unsigned(text, 10, limit);
}

FitSet parse_fit(const std::string& text) {
    FitSet set;
    if (!parse_fit_hex(text, set)) throw LineError("bad fit set '" + text + "'");
    return set;
}

std::vector<std::string> split(const std::string& line) {
    std::vector<std::string> fields;
    std::istringstream stream(line);
    std::string field;
    while (stream >> field) fields.push_back(field);
    return fields;
}

void expect_fields(const std::vector<std::string>& fields, size_t count) {
    if (fields.size() != count)
        throw LineError("expected " + std::to_string(count) + " fields, found " + std::to_string(fields.size()));
}

}  // namespace

CaseFile parse_case(std::istream& input, const std::string& name) {
    CaseFile file;
    std::map<int64_t, SlotFrames> slots;
    bool have_variant = false;
    std::string line;
    int number = 0;
    while (std::getline(input, line)) {
        ++number;
        const size_t hash = line.find('#');
        if (hash != std::string::npos) line.erase(hash);
        const auto fields = split(line);
        if (fields.empty()) continue;
        try {
            const std::string& key = fields[0];
            if (key == "variant") {
                expect_fields(fields, 2);
                if (fields[1] != "A" && fields[1] != "B") throw LineError("variant must be A or B");
                file.config.variant = fields[1] == "A" ? Variant::A : Variant::B;
                have_variant = true;
            } else if (key == "config") {
                expect_fields(fields, 3);
                if (fields[1] == "ETA_REGION") file.config.eta_region = parse_config_value(fields[2], 15);
                else if (fields[1] == "SECTOR_PARITY") file.config.sector_parity = parse_config_value(fields[2], 1);
                else if (fields[1] == "EDGE_LEFT") file.config.edge_left = parse_config_value(fields[2], 255);
                else if (fields[1] == "EDGE_RIGHT") file.config.edge_right = parse_config_value(fields[2], 255);
                else throw LineError("unknown register '" + fields[1] + "'");
            } else if (key == "road") {
                expect_fields(fields, 4);
                const int pair = pair_index(fields[1]);
                if (pair < 0) throw LineError("unknown pair '" + fields[1] + "'");
                file.tables.road[pair][parse_unsigned(fields[2], 10, 255)] = parse_hex(fields[3], 0x3FFFF);
            } else if (key == "fit") {
                expect_fields(fields, 3);
                const uint64_t mode = parse_unsigned(fields[1], 10, 10);
                if (mode < 1) throw LineError("mode must be 1..10");
                file.tables.fit[mode] = parse_fit(fields[2]);
            } else if (key == "rank") {
                expect_fields(fields, 3);
                file.rank_words.emplace_back(parse_hex(fields[1], 0x3FFFFF), parse_hex(fields[2], 0x3FFFF));
            } else if (key == "slot") {
                expect_fields(fields, 8);
                const int64_t slot = static_cast<int64_t>(parse_unsigned(fields[1], 10, 1ull << 40));
                if (slots.count(slot)) throw LineError("slot " + fields[1] + " given twice");
                SlotFrames frames;
                for (int link = 0; link < kLinks; ++link) {
                    const std::string& text = fields[2 + link];
                    if (text == "x") continue;
                    if (text.size() != 9) throw LineError("frame '" + text + "' is not 9 hex digits");
                    frames[link] = parse_hex(text, 0xFFFFFFFFFull);
                }
                slots[slot] = frames;
            } else if (key == "commit") {
                if (fields.size() < 2) throw LineError("commit without table");
                TableCommit commit;
                if (fields[1] == "road") {
                    expect_fields(fields, 6);
                    commit.kind = TableCommit::Kind::Road;
                    commit.table = pair_index(fields[2]);
                    if (commit.table < 0) throw LineError("unknown pair '" + fields[2] + "'");
                    commit.address = parse_unsigned(fields[3], 10, 255);
                    commit.value = parse_hex(fields[4], 0x3FFFF);
                    commit.from = static_cast<int64_t>(parse_unsigned(fields[5], 10, 1ull << 40));
                } else if (fields[1] == "fit") {
                    expect_fields(fields, 5);
                    commit.kind = TableCommit::Kind::Fit;
                    commit.table = static_cast<int>(parse_unsigned(fields[2], 10, 10));
                    if (commit.table < 1) throw LineError("mode must be 1..10");
                    commit.fit = parse_fit(fields[3]);
                    commit.from = static_cast<int64_t>(parse_unsigned(fields[4], 10, 1ull << 40));
                } else if (fields[1] == "rank") {
                    expect_fields(fields, 5);
                    commit.kind = TableCommit::Kind::Rank;
                    commit.address = parse_hex(fields[2], 0x3FFFFF);
                    commit.value = parse_hex(fields[3], 0x3FFFF);
                    commit.from = static_cast<int64_t>(parse_unsigned(fields[4], 10, 1ull << 40));
                } else {
                    throw LineError("unknown table '" + fields[1] + "'");
                }
                file.commits.push_back(commit);
            } else if (key == "reset" && fields.size() == 3 && fields[1] == "core") {
                file.resets.push_back(static_cast<int64_t>(parse_unsigned(fields[2], 10, 1ull << 40)));
            } else if (key == "resync") {
                expect_fields(fields, 2);
                file.resyncs.push_back(static_cast<int64_t>(parse_unsigned(fields[1], 10, 1ull << 40)));
            } else {
                throw LineError("unknown line");
            }
        } catch (const LineError& error) {
            throw std::runtime_error(name + ":" + std::to_string(number) + ": " + error.what());
        }
    }

    if (!have_variant) throw std::runtime_error(name + ": no variant line");
    if (slots.empty()) throw std::runtime_error(name + ": no slots");
    int64_t expected = 0;
    for (const auto& [slot, frames] : slots) {
        if (slot != expected) throw std::runtime_error(name + ": slot " + std::to_string(expected) + " missing");
        file.slots.push_back(frames);
        ++expected;
    }
    return file;
}

CaseFile read_case(const std::string& path) {
    std::ifstream input(path);
    if (!input) throw std::runtime_error(path + ": cannot open");
    return parse_case(input, path);
}

void write_case(std::ostream& output, const CaseFile& file, const std::vector<std::string>& comments) {
    for (const auto& comment : comments) output << "# " << comment << '\n';
    output << "variant " << variant_name(file.config.variant) << '\n';
    output << "config ETA_REGION " << file.config.eta_region << '\n';
    output << "config SECTOR_PARITY " << file.config.sector_parity << '\n';
    output << "config EDGE_LEFT " << file.config.edge_left << '\n';
    output << "config EDGE_RIGHT " << file.config.edge_right << '\n';
    const TrackTables reset_tables;
    for (int pair = 0; pair < kPairs; ++pair)
        for (int address = 0; address < 256; ++address)
            if (file.tables.road[pair][address] != reset_tables.road[pair][address])
                output << "road " << pair_name(pair) << ' ' << address << ' '
                       << hex_string(file.tables.road[pair][address], 5) << '\n';
    for (int mode = 1; mode <= 10; ++mode)
        if (file.tables.fit[mode].value != FitSet().value)
            output << "fit " << mode << ' ' << fit_hex(file.tables.fit[mode]) << '\n';
    for (const auto& [address, value] : file.rank_words)
        output << "rank " << hex_string(address, 6) << ' ' << hex_string(value, 5) << '\n';
    for (const auto& commit : file.commits) {
        switch (commit.kind) {
        case TableCommit::Kind::Road:
            output << "commit road " << pair_name(commit.table) << ' ' << commit.address << ' '
                   << hex_string(commit.value, 5) << ' ' << commit.from << '\n';
            break;
        case TableCommit::Kind::Fit:
            output << "commit fit " << commit.table << ' ' << fit_hex(commit.fit) << ' ' << commit.from << '\n';
            break;
        case TableCommit::Kind::Rank:
            output << "commit rank " << hex_string(commit.address, 6) << ' ' << hex_string(commit.value, 5) << ' '
                   << commit.from << '\n';
            break;
        }
    }
    for (int64_t reset : file.resets) output << "reset core " << reset << '\n';
    for (int64_t resync : file.resyncs) output << "resync " << resync << '\n';
    for (size_t slot = 0; slot < file.slots.size(); ++slot) {
        output << "slot " << slot;
        for (const auto& frame : file.slots[slot]) output << ' ' << (frame ? hex_string(*frame, 9) : std::string("x"));
        output << '\n';
    }
}

CaseRun run_case(const CaseFile& file) {
    RankTable rank;
    for (const auto& [address, value] : file.rank_words) rank.write(address, value);
    SectorModel model(file.config, file.tables, rank);
    for (const auto& commit : file.commits) model.schedule(commit);
    for (int64_t reset : file.resets) model.reset(reset);
    for (int64_t resync : file.resyncs) model.resync(resync);

    CaseRun run;
    run.variant = file.config.variant;
    run.window = model.window();
    for (size_t slot = 0; slot < file.slots.size(); ++slot) {
        run.forwarded.push_back(model.feed(static_cast<int64_t>(slot), file.slots[slot]));
        for (auto& result : model.take_results()) run.crossings.push_back(std::move(result));
    }
    run.counters = model.counters();
    run.forwarder_outcomes = model.forwarder_outcomes();
    return run;
}

void write_expected(std::ostream& output, const CaseRun& run) {
    // Crossing X is decided at the end of slot X+W+2 and follows that slot's forwarder frames
    size_t next = 0;
    for (const auto& sent : run.forwarded) {
        if (sent.defined[kLeft]) output << "ntx L " << sent.slot << ' ' << hex_string(sent.frame[kLeft], 9) << '\n';
        if (sent.defined[kRight]) output << "ntx R " << sent.slot << ' ' << hex_string(sent.frame[kRight], 9) << '\n';
        while (next < run.crossings.size() && run.crossings[next].crossing + run.window + 2 <= sent.slot) {
            const auto& crossing = run.crossings[next++];
            if (crossing.complete) {
                output << "sorter " << crossing.crossing << ' ' << hex_string(crossing.sorter, 18) << '\n';
                output << "match " << crossing.crossing << ' ' << hex_string(crossing.match, 12) << '\n';
            } else {
                output << "incomplete " << crossing.crossing << '\n';
            }
        }
    }
}

}  // namespace mtf
