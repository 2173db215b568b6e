#include "mtf/event_builder.h"
#include "mtf/frames.h"
#include "unit_test.h"

using namespace mtf;

namespace {

uint64_t segment_frame(FrameType type, unsigned station, unsigned label, unsigned phi = 100) {
    StationFrame frame;
    frame.type = type;
    frame.station = station;
    frame.phi = phi;
    frame.bend = -3;
    frame.quality = 5;
    frame.label = label;
    return pack_station(frame);
}

}  // namespace

TEST(builder_age_table_with_label_wrap) {
    for (Variant variant : {Variant::A, Variant::B}) {
        const unsigned width = static_cast<unsigned>(window_width(variant));
        for (int link : {1, kLeftLink, kRightLink}) {
            const bool neighbor = link >= kLeftLink;
            const unsigned first_filed = neighbor ? 3 : 0;
            const unsigned last_filed = neighbor ? width + 2 : width;
            for (unsigned label = 0; label < 16; ++label) {
                EventBuilder builder(variant, link);
                const int64_t slot = 17;  // LC = 1, so labels 15 and 14 are ages 2 and 3 across the wrap
                const unsigned age = (17u - label) & 15;
                const Filing filing = builder.file(slot, segment_frame(FrameType::Seg2, 2, label, 0x800));
                if (age >= first_filed && age <= last_filed) {
                    CHECK(filing == Filing::Filed);
                    const auto stored = builder.read(slot - age);
                    CHECK_EQ(stored.size(), 1u);
                    if (!stored.empty()) {
                        CHECK_EQ(stored[0].crossing, slot - static_cast<int64_t>(age));
                        CHECK_EQ(stored[0].slot, 0u);
                        CHECK(stored[0].origin == (link == kLeftLink ? Origin::Left : link == kRightLink ? Origin::Right : Origin::Local));
                    }
                } else if (age >= first_filed && age <= 11) {
                    CHECK(filing == Filing::Late);
                    CHECK_EQ(builder.counters().late, 1u);
                } else {
                    CHECK(filing == Filing::Early);
                    CHECK_EQ(builder.counters().early, 1u);
                }
            }
        }
    }
}

TEST(builder_overflow_after_its_slots_per_label) {
    for (Variant variant : {Variant::A, Variant::B}) {
        const unsigned width = static_cast<unsigned>(window_width(variant));
        EventBuilder neighbor(variant, kLeftLink), station(variant, 0);
        // Four frames in one slot, which a link cannot deliver, since a forwarder fills at most the W slots
        CHECK(neighbor.file(43, segment_frame(FrameType::Seg1, 1, 8)) == Filing::Filed);
        CHECK(neighbor.file(43, segment_frame(FrameType::Seg1, 3, 8)) == Filing::Filed);
        CHECK(neighbor.file(43, segment_frame(FrameType::Seg2, 2, 8)) == (width >= 3 ? Filing::Filed : Filing::Overflow));
        CHECK(neighbor.file(43, segment_frame(FrameType::Seg2, 2, 8)) == Filing::Overflow);
        CHECK_EQ(neighbor.counters().overflow, width >= 3 ? 1u : 2u);
        const auto stored = neighbor.read(40);
        CHECK_EQ(stored.size(), static_cast<size_t>(width));
        CHECK_EQ(stored[1].station, 3u);
        CHECK_EQ(stored[1].slot, 1u);
        CHECK_EQ(neighbor.read(40, 2).size(), 2u);
        CHECK(station.file(40, segment_frame(FrameType::Seg1, 1, 8)) == Filing::Filed);
        CHECK(station.file(41, segment_frame(FrameType::Seg2, 1, 8)) == Filing::Filed);
        CHECK(station.file(42, segment_frame(FrameType::Seg2, 1, 8)) == Filing::Overflow);
    }
}

TEST(builder_edge_station_two_dropped_at_age_w) {
    Config config;
    for (Variant variant : {Variant::A, Variant::B}) {
        const unsigned width = static_cast<unsigned>(window_width(variant));
        EventBuilder station2(variant, 1, config), station3(variant, 2, config), neighbor(variant, kRightLink, config);
        const int64_t slot = 32 + width;
        // phi[11:4] of 0x0F is below EDGE_LEFT (0x10), of 0xF0 at EDGE_RIGHT, and of 0xEF inside the sector
        CHECK(station2.file(slot, segment_frame(FrameType::Seg2, 2, 0, 0x0FF)) == Filing::EdgeLate);
        CHECK(station2.file(slot, segment_frame(FrameType::Seg2, 2, 0, 0xF00)) == Filing::EdgeLate);
        CHECK(station2.file(slot, segment_frame(FrameType::Seg2, 2, 0, 0xEFF)) == Filing::Filed);
        CHECK(station2.file(slot, segment_frame(FrameType::Seg2, 2, 1, 0x0FF)) == Filing::Filed);
        CHECK(station3.file(slot, segment_frame(FrameType::Seg2, 3, 0, 0x0FF)) == Filing::Filed);
        CHECK(neighbor.file(slot + 1, segment_frame(FrameType::Seg2, 2, 0, 0x0FF)) == Filing::Filed);
        CHECK_EQ(station2.counters().edge_late, 2u);
        CHECK_EQ(station2.counters().late, 0u);
        const auto stored = station2.read(33);
        CHECK_EQ(stored.size(), 1u);
        CHECK(!stored.empty() && stored[0].edge && stored[0].received == slot);
        CHECK(!station3.read(32).empty() && !station3.read(32)[0].edge);
    }
}

TEST(builder_timeout_clears_after_last_read) {
    for (Variant variant : {Variant::A, Variant::B}) {
        const int width = window_width(variant);
        EventBuilder station(variant, 0), neighbor(variant, kRightLink);
        CHECK(station.file(20, segment_frame(FrameType::Seg1, 1, 4)) == Filing::Filed);
        CHECK(neighbor.file(20, segment_frame(FrameType::Seg1, 2, 4)) == Filing::Early);
        CHECK(neighbor.file(23, segment_frame(FrameType::Seg1, 2, 4)) == Filing::Filed);
        for (int64_t slot = 20; slot < 20 + width + 2; ++slot) {
            CHECK_EQ(station.read(20).size(), slot <= 20 + width ? 1u : 0u);
            CHECK_EQ(neighbor.read(20).size(), 1u);
            station.expire(slot);
            neighbor.expire(slot);
        }
        CHECK_EQ(station.read(20).size(), 0u);
        neighbor.expire(20 + width + 2);
        CHECK_EQ(neighbor.read(20).size(), 0u);
    }
}

TEST(builder_error_counters) {
    EventBuilder builder(Variant::A, 1);
    CHECK(builder.file(5, std::nullopt) == Filing::NotAligned);
    CHECK(builder.file(6, empty_frame(2, 6) ^ 1) == Filing::CrcError);
    CHECK(builder.file(7, empty_frame(2, 3)) == Filing::NoSegment);
    CHECK(builder.file(8, segment_frame(FrameType::Seg1, 3, 8)) == Filing::StationError);
    CHECK(builder.file(9, segment_frame(FrameType::Seg1, 2, 8)) == Filing::Filed);
    CHECK(builder.file(10, idle_frame(10, true)) == Filing::NoSegment);
    const LinkCounters& counters = builder.counters();
    CHECK_EQ(counters.not_aligned, 1u);
    CHECK_EQ(counters.crc_errors, 1u);
    CHECK_EQ(counters.station_errors, 1u);
    CHECK_EQ(counters.label_errors, 2u);  // EMPTY at 7 and SEG1 at 9
    CHECK_EQ(counters.filed, 1u);
}
