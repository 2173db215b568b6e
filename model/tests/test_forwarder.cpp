#include "mtf/forwarder.h"
#include "mtf/frames.h"
#include "scenario.h"
#include "unit_test.h"

using namespace mtf;

namespace {

uint64_t edge_frame(unsigned station, unsigned label, unsigned phi, FrameType type = FrameType::Seg1) {
    StationFrame frame;
    frame.type = type;
    frame.station = station;
    frame.phi = phi;
    frame.bend = 2;
    frame.quality = 4;
    frame.label = label;
    return pack_station(frame);
}

}  // namespace

TEST(forwarder_order_station_two_then_three_then_one_and_four) {
    Config config;
    for (Variant variant : {Variant::A, Variant::B}) {
        Forwarder forwarder(variant, config);
        const uint64_t first = edge_frame(1, 10, 0x020);
        const uint64_t second = edge_frame(2, 10, 0x030);
        const uint64_t third = edge_frame(3, 10, 0x040);
        const uint64_t fourth = edge_frame(4, 10, 0x050);
        CHECK_EQ(forwarder.receive(10, {first, second, third, fourth}), 1u << kLeft);
        CHECK_EQ(forwarder.send(11, false)[kLeft], second);
        const uint64_t at12 = forwarder.send(12, false)[kLeft];
        const uint64_t at13 = forwarder.send(13, false)[kLeft];
        if (variant == Variant::B) {
            // Held one slot, station 3 first; the rest are dropped
            CHECK_EQ(at12, third);
            CHECK_EQ(forwarder.counters().delayed[kLeft], 1u);
            CHECK_EQ(forwarder.counters().dropped[kLeft], 2u);
            CHECK_EQ(forwarder.counters().sent[kLeft], 2u);
        } else {
            CHECK(is_idle_payload(at12, false));
            CHECK_EQ(forwarder.counters().delayed[kLeft], 0u);
            CHECK_EQ(forwarder.counters().dropped[kLeft], 3u);
            CHECK_EQ(forwarder.counters().sent[kLeft], 1u);
        }
        CHECK(is_idle_payload(at13, false));
        CHECK(is_idle_payload(forwarder.send(15, true)[kRight], true));
    }
}

TEST(forwarder_station_two_never_waits) {
    Config config;
    Forwarder forwarder(Variant::B, config);
    // Frames of stations 3 and 1 held from slot 20 lose to the station-2 arrival of slot 21
    forwarder.receive(20, {edge_frame(1, 20, 0xF80), edge_frame(2, 20, 0xF90), edge_frame(3, 20, 0xFA0), std::nullopt});
    CHECK_EQ(frame_station(forwarder.send(21, false)[kRight]), 2u);
    const uint64_t station2 = edge_frame(2, 19, 0xFB0, FrameType::Seg2);
    forwarder.receive(21, {std::nullopt, station2, std::nullopt, std::nullopt});
    CHECK_EQ(forwarder.send(22, false)[kRight], station2);
    CHECK_EQ(forwarder.counters().dropped[kRight], 2u);
    CHECK(is_idle_payload(forwarder.send(23, false)[kRight], false));
}

TEST(forwarder_held_frame_before_arrival_of_its_class) {
    Config config;
    Forwarder forwarder(Variant::B, config);
    const uint64_t held = edge_frame(4, 30, 0x001);
    forwarder.receive(30, {std::nullopt, edge_frame(2, 30, 0x002), std::nullopt, held});
    forwarder.send(31, false);
    const uint64_t arrival = edge_frame(1, 31, 0x003);
    forwarder.receive(31, {arrival, std::nullopt, std::nullopt, std::nullopt});
    CHECK_EQ(forwarder.send(32, false)[kLeft], held);
    // The arrival is held in turn and sent one slot late
    CHECK_EQ(forwarder.send(33, false)[kLeft], arrival);
    CHECK_EQ(forwarder.counters().delayed[kLeft], 2u);
    CHECK_EQ(forwarder.counters().dropped[kLeft], 0u);
}

TEST(forwarder_second_segment_after_every_first) {
    Config config;
    for (Variant variant : {Variant::A, Variant::B}) {
        Forwarder forwarder(variant, config);
        // Sent first, the station-3 SEG2 of age 2 would reach the neighbor at age W+2, and the
        // station-1 frame would then lose slot 12 to the station-3 arrival of slot 11
        const uint64_t second = edge_frame(3, 8, 0x011, FrameType::Seg2);
        const uint64_t first = edge_frame(1, 10, 0x012);
        const uint64_t next = edge_frame(3, 11, 0x013);
        forwarder.receive(10, {first, std::nullopt, second, std::nullopt});
        CHECK_EQ(forwarder.send(11, false)[kLeft], first);
        forwarder.receive(11, {std::nullopt, std::nullopt, next, std::nullopt});
        CHECK_EQ(forwarder.send(12, false)[kLeft], next);
        CHECK(is_idle_payload(forwarder.send(13, false)[kLeft], false));
        CHECK_EQ(forwarder.counters().delayed[kLeft], 0u);
        CHECK_EQ(forwarder.counters().dropped[kLeft], variant == Variant::B ? 1u : 0u);
    }
}

TEST(forwarder_holds_only_frames_of_their_own_slot) {
    Config config;
    Forwarder forwarder(Variant::B, config);
    // A SEG2 is older than its slot, so it is dropped rather than sent a slot late
    const uint64_t old = edge_frame(3, 38, 0x007, FrameType::Seg2);
    const uint64_t young = edge_frame(1, 40, 0x008);
    forwarder.receive(40, {young, edge_frame(2, 40, 0x009), old, std::nullopt});
    forwarder.send(41, false);
    CHECK_EQ(forwarder.send(42, false)[kLeft], young);
    CHECK_EQ(forwarder.counters().dropped[kLeft], 1u);
    CHECK_EQ(forwarder.outcomes().size(), 2u);
}

TEST(forwarder_copies_own_station_only_and_no_late_seconds_in_a) {
    Config config;
    Forwarder a(Variant::A, config), b(Variant::B, config);
    const uint64_t foreign = edge_frame(3, 50, 0x004);  // on station link 1
    const uint64_t second = edge_frame(4, 49, 0x005, FrameType::Seg2);
    const uint64_t second2 = edge_frame(2, 49, 0x006, FrameType::Seg2);
    CHECK_EQ(a.receive(50, {foreign, std::nullopt, std::nullopt, second}), 0u);
    CHECK_EQ(a.receive(51, {std::nullopt, second2, std::nullopt, std::nullopt}), 1u << kLeft);
    CHECK_EQ(b.receive(50, {foreign, std::nullopt, std::nullopt, second}), 1u << kLeft);
    CHECK_EQ(b.send(51, false)[kLeft], second);
}

TEST(forwarder_copies_bad_crc_frames_and_ignores_middle_phi) {
    Config config;
    Forwarder forwarder(Variant::B, config);
    const uint64_t bad = edge_frame(3, 7, 0x0FF) ^ 1;
    const uint64_t middle = edge_frame(2, 7, 0x800);
    CHECK_EQ(forwarder.receive(7, {middle, std::nullopt, bad, std::nullopt}), 1u << kLeft);
    CHECK_EQ(forwarder.send(8, false)[kLeft], bad);
    CHECK(is_idle_payload(forwarder.send(8, false)[kRight], false));
}

TEST(model_forwarder_output_defined_after_reset_and_outage) {
    for (Variant variant : {Variant::A, Variant::B}) {
        Scenario scenario(variant);
        scenario.slots = 140;
        scenario.resets.push_back(60);
        scenario.slot(100)[2].reset();
        scenario.segment(103, 0, 1, 103, 0x010);  // copied left at 103, keeps the side uncertain
        scenario.run();
        for (const auto& sent : scenario.forwarded) {
            const int64_t n = sent.slot;
            const bool after_start = n >= 16 && !(n >= 60 && n < 76);
            const bool right_quiet = !(n >= 101 && n < 103);
            const bool left_quiet = right_quiet;  // the frame copied at 103 is part of the case
            CHECK_EQ(sent.defined[kRight], after_start && right_quiet);
            CHECK_EQ(sent.defined[kLeft], after_start && left_quiet);
        }
        CHECK_EQ(frame_station(scenario.forwarded[104].frame[kLeft]), 1u);
        CHECK(is_idle_payload(scenario.forwarded[20].frame[kLeft], false));
        CHECK(is_idle_payload(scenario.forwarded[5].frame[kLeft], true));
        CHECK(is_idle_payload(scenario.forwarded[65].frame[kRight], true));
    }
}

TEST(model_forwarder_output_same_after_core_reset_and_resync) {
    // Held frames from before the event may still go out after a core reset; the defined output must not see it
    for (Variant variant : {Variant::A, Variant::B}) {
        Scenario core(variant), resync(variant);
        core.slots = resync.slots = 140;
        core.resets.push_back(60);
        resync.resyncs.push_back(60);
        for (Scenario* scenario : {&core, &resync})
            for (int64_t n = 50; n < 70; ++n) {
                scenario->local(1, n, 0x008);
                scenario->local(2, n, 0x009);
                scenario->local(4, n, 0x00A);
            }
        core.run();
        resync.run();
        size_t defined = 0;
        for (size_t n = 0; n < core.forwarded.size(); ++n)
            for (int side = 0; side < 2; ++side) {
                CHECK_EQ(core.forwarded[n].defined[side], resync.forwarded[n].defined[side]);
                if (!core.forwarded[n].defined[side]) continue;
                ++defined;
                CHECK_EQ(core.forwarded[n].frame[side], resync.forwarded[n].frame[side]);
            }
        CHECK(defined > 100);
        CHECK(!core.forwarded[60].defined[kLeft]);
        CHECK(frame_type(core.forwarded[60].frame[kLeft]) == FrameType::Seg1);
        CHECK(is_idle_payload(resync.forwarded[60].frame[kLeft], true));
    }
}
