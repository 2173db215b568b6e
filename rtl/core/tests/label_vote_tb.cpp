#include <cstdint>
#include <cstdio>
#include <cstring>
#include <optional>

#include "Vlabel_vote.h"
#include "verilated.h"

#include "mtf/frames.h"
#include "mtf/sector_model.h"

namespace {

uint64_t segment_frame(mtf::FrameType type, unsigned station, unsigned label) {
    mtf::StationFrame frame;
    frame.type = type;
    frame.station = station;
    frame.phi = 0x400 + label;
    frame.quality = 4;
    frame.label = label;
    return mtf::pack_station(frame);
}

}  // namespace

// Every link is either no voter or a voter with one of the 16 labels, 17^4 cases against the
// model's taught_label. The three kinds of non-voter take turns, so the model's own filter is
// exercised too.
int main(int argc, char** argv) {
    using namespace mtf;
    bool corrupt = false;
    for (int index = 1; index < argc; ++index)
        if (std::strcmp(argv[index], "--corrupt") == 0) corrupt = true;

    Verilated::commandArgs(argc, argv);
    Vlabel_vote dut;
    long cases = 0, taught = 0, failures = 0;

    for (int code = 0; code < 17 * 17 * 17 * 17; ++code) {
        SlotFrames frames;
        unsigned voter = 0, labels = 0;
        int rest = code;
        for (int link = 0; link < 4; ++link) {
            const int state = rest % 17;
            rest /= 17;
            const unsigned station = static_cast<unsigned>(link + 1);
            if (state < 16) {
                const unsigned label = static_cast<unsigned>(state);
                frames[link] = link == 2 && code % 2 ? segment_frame(FrameType::Seg1, station, label)
                                                     : empty_frame(station, label);
                voter |= 1u << link;
                labels |= label << (4 * link);
            } else if (code % 3 == 1) {
                frames[link] = segment_frame(FrameType::Seg2, station, static_cast<unsigned>(code % 16));
            } else if (code % 3 == 2) {
                frames[link] = empty_frame(station, static_cast<unsigned>(code % 16)) ^ 1;
            }
        }

        // A planted fault: one label bit of link 2 differs at the DUT's input
        if (corrupt && code % 7 == 3) labels ^= 1u << 8;
        dut.voter = voter;
        dut.labels = labels;
        dut.eval();

        const std::optional<unsigned> expected = taught_label(frames);
        ++cases;
        if (expected) ++taught;
        const bool wrong = dut.taught != expected.has_value() || (expected && dut.label != *expected);
        if (wrong && failures++ < 10)
            std::printf("case %d: voters %x labels %04x: DUT %s %u, model %s %u\n", code, voter, labels,
                        dut.taught ? "teaches" : "does not teach", dut.label, expected ? "teaches" : "does not teach",
                        expected.value_or(0));
    }

    std::printf("label_vote: %ld cases, %ld teach a label, %ld differ from the model\n", cases, taught, failures);
    std::printf("%s\n", failures ? "FAIL" : "PASS");
    return failures ? 1 : 0;
}
