#include <cstdio>
#include <cstdlib>
#include <iostream>
#include <stdexcept>
#include <string>

#include "generator.h"

namespace {

const char* const kUsage =
    "usage: mtf_generate [options]\n"
    "  --name NAME            case name (default case); three-sector cases are NAME_s0..2\n"
    "  --out DIR              output folder (default .)\n"
    "  --seed N               random seed (default 1)\n"
    "  --crossings N          slots with traffic after the preamble (default 2000)\n"
    "  --preamble N           EMPTY slots for link alignment (default 400)\n"
    "  --variant A|B          (default B)\n"
    "  --mode single|three    one sector with simulated neighbors, or three sectors (default single)\n"
    "  --muon-rate R          muons per crossing and sector (default 0.05)\n"
    "  --noise-rate R         noise segments per crossing and station link (default 0.02)\n"
    "  --edge-fraction F      share of muons placed across a sector edge (default 0)\n"
    "  --late-fraction F      segments labelled one crossing late (default 0.10)\n"
    "  --early-fraction F     segments labelled one crossing early (default 0)\n"
    "  --second-fraction F    second segment of a muon in a station (default 0.05)\n"
    "  --delay-rate F         segments held back 1 to 6 slots by the station (default 0)\n"
    "  --hold-limit N         a segment not sent by slot label + N is discarded (default 11)\n"
    "  --crc-error-rate F     frames received with a bad CRC, per link (default 0)\n"
    "  --efficiency F         segment efficiency per station (default 0.95)\n"
    "  --cable-lag 0|1        neighbor frame received in send slot + 2 + lag (default 0)\n"
    "  --unaligned S:L:N      link L (1..4, L, R) not aligned for N slots from slot S\n"
    "  --skew S:L:N:D         station link L sends labels off by D for N slots from slot S\n"
    "  --reset N, --resync N  core reset or resync at slot N\n"
    "  --commits              add road, fit and rank commits during the traffic\n";

double number(const std::string& text) {
    char* end = nullptr;
    const double value = std::strtod(text.c_str(), &end);
    if (text.empty() || *end) throw std::runtime_error("bad number '" + text + "'");
    return value;
}

int64_t integer(const std::string& text) {
    char* end = nullptr;
    const long long value = std::strtoll(text.c_str(), &end, 10);
    if (text.empty() || *end) throw std::runtime_error("bad integer '" + text + "'");
    return value;
}

mtf::Outage outage(const std::string& text) {
    const size_t first = text.find(':'), second = text.find(':', first + 1);
    if (first == std::string::npos || second == std::string::npos) throw std::runtime_error("bad outage '" + text + "'");
    mtf::Outage result;
    result.slot = integer(text.substr(0, first));
    const std::string link = text.substr(first + 1, second - first - 1);
    if (link == "L") result.link = mtf::kLeftLink;
    else if (link == "R") result.link = mtf::kRightLink;
    else if (link.size() == 1 && link[0] >= '1' && link[0] <= '4') result.link = link[0] - '1';
    else throw std::runtime_error("bad link '" + link + "'");
    result.count = static_cast<int>(integer(text.substr(second + 1)));
    return result;
}

mtf::LabelSkew skew(const std::string& text) {
    const size_t last = text.rfind(':');
    if (last == std::string::npos) throw std::runtime_error("bad skew '" + text + "'");
    const mtf::Outage span = outage(text.substr(0, last));
    if (span.link > 3) throw std::runtime_error("skew needs a station link");
    mtf::LabelSkew result;
    result.slot = span.slot;
    result.link = span.link;
    result.count = span.count;
    result.offset = static_cast<int>(integer(text.substr(last + 1)));
    return result;
}

}  // namespace

int main(int argc, char** argv) {
    mtf::GeneratorOptions options;
    options.command = "mtf_generate";
    try {
        for (int i = 1; i < argc; ++i) {
            const std::string option = argv[i];
            options.command += " " + option;
            if (option == "--help" || option == "-h") {
                std::cout << kUsage;
                return 0;
            }
            if (option == "--commits") {
                options.commits = true;
                continue;
            }
            if (i + 1 >= argc) throw std::runtime_error("missing value for " + option);
            const std::string value = argv[++i];
            if (option == "--out") options.command.erase(options.command.size() - option.size() - 1);
            else options.command += " " + value;
            if (option == "--name") options.name = value;
            else if (option == "--out") options.directory = value;
            else if (option == "--seed") options.seed = static_cast<uint64_t>(integer(value));
            else if (option == "--crossings") options.crossings = integer(value);
            else if (option == "--preamble") options.preamble = integer(value);
            else if (option == "--variant") {
                if (value != "A" && value != "B") throw std::runtime_error("variant must be A or B");
                options.variant = value == "A" ? mtf::Variant::A : mtf::Variant::B;
            } else if (option == "--mode") {
                if (value != "single" && value != "three") throw std::runtime_error("mode must be single or three");
                options.three_sector = value == "three";
            } else if (option == "--muon-rate") options.muon_rate = number(value);
            else if (option == "--noise-rate") options.noise_rate = number(value);
            else if (option == "--edge-fraction") options.edge_fraction = number(value);
            else if (option == "--late-fraction") options.late_fraction = number(value);
            else if (option == "--early-fraction") options.early_fraction = number(value);
            else if (option == "--second-fraction") options.second_fraction = number(value);
            else if (option == "--delay-rate") options.delay_rate = number(value);
            else if (option == "--hold-limit") {
                options.hold_limit = static_cast<int>(integer(value));
                if (options.hold_limit < 0 || options.hold_limit > 11) throw std::runtime_error("hold limit must be 0 to 11");
            }
            else if (option == "--crc-error-rate") options.crc_error_rate = number(value);
            else if (option == "--efficiency") options.station_efficiency = number(value);
            else if (option == "--cable-lag") {
                options.cable_lag = static_cast<int>(integer(value));
                if (options.cable_lag < 0 || options.cable_lag > 1) throw std::runtime_error("cable lag must be 0 or 1");
            } else if (option == "--unaligned") options.outages.push_back(outage(value));
            else if (option == "--skew") options.skews.push_back(skew(value));
            else if (option == "--reset") options.resets.push_back(integer(value));
            else if (option == "--resync") options.resyncs.push_back(integer(value));
            else throw std::runtime_error("unknown option " + option);
        }
        if (options.crossings < 1 || options.preamble < 0) throw std::runtime_error("crossings must be positive");

        const mtf::GeneratedSet set = mtf::generate(options);
        for (const auto& path : set.case_paths) std::cout << "wrote " << path << '\n';
        std::cout << "wrote " << set.truth_path << '\n';
        std::printf("muons %llu, muon segment pairs inside their road %.4f\n",
                    static_cast<unsigned long long>(set.muons), set.road_acceptance);
    } catch (const std::exception& error) {
        std::cerr << "mtf_generate: " << error.what() << '\n' << kUsage;
        return 2;
    }
    return 0;
}
