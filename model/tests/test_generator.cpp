#include <filesystem>
#include <string>
#include <unistd.h>

#include "generator.h"
#include "mtf/frames.h"
#include "unit_test.h"

using namespace mtf;

namespace {

struct LinkUse {
    int oldest_second = 0;      // largest slot minus label of a SEG2 frame
    int busiest_empty = 0;      // EMPTY slots of the station link that has most
    int traffic_slots = 0;
};

LinkUse busy_case(int hold_limit) {
    GeneratorOptions options;
    options.seed = 5;
    options.crossings = 3000;
    options.preamble = 32;
    options.muon_rate = 0.3;
    options.noise_rate = 0.8;
    options.hold_limit = hold_limit;
    options.directory = (std::filesystem::temp_directory_path() /
                         ("mtf_generator_" + std::to_string(getpid()))).string();
    options.name = "busy";
    std::filesystem::create_directories(options.directory);
    const GeneratedSet set = generate(options);
    const CaseFile file = read_case(set.case_paths.at(0));
    std::filesystem::remove_all(options.directory);

    LinkUse use;
    use.traffic_slots = static_cast<int>(options.crossings);
    for (int link = 0; link < 4; ++link) {
        int empty = 0;
        for (int64_t slot = options.preamble; slot < options.preamble + options.crossings; ++slot) {
            const StationFrame frame = unpack_station(*file.slots[static_cast<size_t>(slot)][link]);
            if (frame.type == FrameType::Empty) ++empty;
            if (frame.type == FrameType::Seg2)
                use.oldest_second = std::max(use.oldest_second, static_cast<int>((slot - frame.label) & 15));
        }
        use.busiest_empty = std::max(use.busiest_empty, empty);
    }
    return use;
}

}  // namespace

TEST(generator_hold_limit_keeps_second_segments_legal) {
    // The specification's sender discards a second segment not sent by slot L+8
    const LinkUse legal = busy_case(8);
    CHECK(legal.oldest_second <= 8);
    CHECK(legal.busiest_empty * 100 <= legal.traffic_slots * 17);

    // The default limit sends some of them later in the same traffic
    const LinkUse late = busy_case(11);
    CHECK(late.oldest_second > 8);
}
