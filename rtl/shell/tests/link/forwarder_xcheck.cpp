// Runs the frame streams of tb_forwarder's reference through the C++ model's forwarder and compares every slot.
#include <cstdio>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>

#include "mtf/forwarder.h"
#include "mtf/frames.h"

int main(int argc, char** argv) {
    if (argc != 2) {
        std::cerr << "usage: forwarder_xcheck reference.txt\n";
        return 2;
    }
    std::ifstream input(argv[1]);
    std::string line, word;
    unsigned window = 0;
    mtf::Config config;
    if (!std::getline(input, line) || std::sscanf(line.c_str(), "window %u edges %u %u", &window, &config.edge_left,
                                                  &config.edge_right) != 3 || (window != 2 && window != 3)) {
        std::cerr << "FAIL " << argv[1] << ": no window line\n";
        return 1;
    }
    const mtf::Variant variant = window == 2 ? mtf::Variant::A : mtf::Variant::B;
    config.variant = variant;
    mtf::Forwarder forwarder(variant, config);

    int64_t slots = 0, sent = 0, mismatches = 0;
    uint64_t last_sent[2] = {0, 0};
    while (std::getline(input, line)) {
        std::istringstream fields(line);
        int64_t slot = -1;
        fields >> word >> slot;
        if (word != "slot" || slot != slots) {
            std::cerr << "FAIL " << argv[1] << ": unreadable line: " << line << "\n";
            return 1;
        }
        std::array<std::optional<uint64_t>, 4> station;
        for (int link = 0; link < 4; ++link) {
            fields >> word;
            if (word != "x") station[link] = std::stoull(word, nullptr, 16);
        }

        // SEND, THEN RECEIVE
        const auto out = forwarder.send(slot, false);
        const auto& counters = forwarder.counters();
        for (int side = 0; side < 2; ++side) {
            int send = -1;
            uint64_t delayed = 0, dropped = 0;
            fields >> send >> word >> delayed >> dropped;
            if (!fields || (send != 0 && send != 1)) {
                std::cerr << "FAIL " << argv[1] << ": unreadable line: " << line << "\n";
                return 1;
            }
            const uint64_t frame = std::stoull(word, nullptr, 16);
            const bool model_sent = counters.sent[side] != last_sent[side];
            last_sent[side] = counters.sent[side];
            sent += send;
            const bool same = model_sent == (send == 1) && (!model_sent || out[side] == frame) &&
                              counters.delayed[side] == delayed && counters.dropped[side] == dropped;
            if (!same && ++mismatches <= 20)
                std::cout << "MISMATCH slot " << slot << " side " << side << ": model " << model_sent << " " << std::hex
                          << out[side] << std::dec << " delayed " << counters.delayed[side] << " dropped "
                          << counters.dropped[side] << ", reference " << send << " " << word << " delayed " << delayed
                          << " dropped " << dropped << "\n";
        }
        forwarder.receive(slot, station);
        ++slots;
    }

    const auto& counters = forwarder.counters();
    std::cout << "COMPARED " << slots << " slots, " << sent << " frames sent, left " << counters.delayed[0]
              << " delayed " << counters.dropped[0] << " dropped, right " << counters.delayed[1] << " "
              << counters.dropped[1] << "\n";
    if (slots < 1000 || sent == 0 || mismatches != 0) {
        std::cout << "FAIL " << argv[1] << ": " << mismatches << " mismatches\n";
        return 1;
    }
    std::cout << "PASS " << argv[1] << "\n";
    return 0;
}
