#include "mtf/track_finder.h"
#include "scenario.h"
#include "unit_test.h"

using namespace mtf;

TEST(rule_one_track_goes_to_the_pass_of_its_earliest_label) {
    for (Variant variant : {Variant::A, Variant::B}) {
        Scenario scenario(variant);
        scenario.local(1, 20, 1000);
        scenario.local(2, 20, 1000);
        scenario.local(3, 20, 1000);
        scenario.run();
        CHECK_EQ(scenario.tracks(19), 0u);
        CHECK_EQ(scenario.tracks(20), 1u);
        CHECK_EQ(scenario.total_tracks(), 1u);
        CHECK(scenario.counters.cancelled_no_label >= 1);
        CHECK(scenario.complete(20));
        CHECK_EQ(scenario.crossings[20].tracks[0].mode, 2u);
    }
}

TEST(rule_two_duplicate_in_one_pass) {
    for (Variant variant : {Variant::A, Variant::B}) {
        Scenario scenario(variant);
        scenario.local(1, 20, 1000);
        scenario.local(2, 20, 1000);
        scenario.segment(21, 1, 2, 20, 1005);  // second station-2 segment as SEG2
        scenario.local(3, 20, 1000);
        scenario.run();
        CHECK_EQ(scenario.tracks(20), 1u);
        CHECK_EQ(scenario.total_tracks(), 1u);
        CHECK(scenario.counters.cancelled_duplicate >= 1);
        CHECK_EQ(scenario.crossings[20].tracks[0].anchor, 0u);
    }
}

TEST(rule_two_counts_tracks_that_lack_the_pass_label) {
    // In pass 20 the four-station track of crossing 21 cancels the two-station track of crossing 20
    Scenario scenario(Variant::A);
    scenario.local(2, 20, 1075);
    scenario.local(1, 21, 1000);
    scenario.local(2, 21, 1000);
    scenario.local(3, 21, 1030);
    scenario.local(4, 21, 1000);
    scenario.run();
    CHECK_EQ(scenario.tracks(20), 0u);
    CHECK_EQ(scenario.tracks(21), 1u);
    CHECK_EQ(scenario.crossings[21].tracks[0].stations, 4u);
    CHECK(scenario.counters.cancelled_duplicate >= 1);
}

TEST(rule_three_cross_pass) {
    for (Variant variant : {Variant::A, Variant::B}) {
        Scenario scenario(variant);
        scenario.local(1, 20, 1000);
        scenario.local(2, 21, 1000);
        scenario.local(3, 21, 1000);
        scenario.run();
        CHECK_EQ(scenario.total_tracks(), 1u);
        CHECK(scenario.counters.cancelled_history >= 1);
        const int64_t crossing = variant == Variant::A ? 20 : 21;
        CHECK_EQ(scenario.tracks(crossing), 1u);
        if (scenario.tracks(crossing)) CHECK_EQ(scenario.crossings[crossing].tracks[0].stations, 3u);
    }
}

TEST(variant_b_keeps_two_station_track_beside_three_better_tracks_for_the_next_crossing) {
    Scenario scenario(Variant::B, 30);
    const int64_t y = 30;
    // Two-station track for crossing y
    scenario.local(2, y, 2000);
    scenario.local(3, y, 2000);
    // Three four-station tracks whose second-lowest label is y+1
    scenario.local(1, y, 500);
    scenario.local(2, y + 1, 500);
    scenario.local(3, y + 1, 500);
    scenario.local(4, y + 1, 500);
    scenario.segment(y + 2, 0, 1, y, 1000);
    scenario.segment(y + 3, 1, 2, y + 1, 1000);
    scenario.segment(y + 3, 2, 3, y + 1, 1000);
    scenario.segment(y + 2, 3, 4, y + 1, 1000);
    scenario.local(4, y, 1500);
    scenario.local(1, y + 1, 1500);
    scenario.local(2, y + 2, 1500);
    scenario.local(3, y + 2, 1500);
    scenario.run();
    CHECK_EQ(scenario.tracks(y), 1u);
    if (scenario.tracks(y)) {
        CHECK_EQ(scenario.crossings[y].tracks[0].stations, 2u);
        CHECK_EQ(scenario.crossings[y].tracks[0].anchor_segment().phi, 2000u);
    }
    CHECK_EQ(scenario.tracks(y + 1), 3u);
    for (const auto& track : scenario.crossings[y + 1].tracks) {
        CHECK_EQ(track.stations, 4u);
        CHECK_EQ(track.offset, 1);
        CHECK_EQ(track.pass, y);
    }
    CHECK_EQ(scenario.total_tracks(), 4u);
}

TEST(one_muon_with_two_tracks_of_different_crossings_is_reported_once) {
    // Station labels {X, X+1, X} (stations 2, 3, 4) and {X, X+1, X+1} (stations 1, 2, 3) share the station-3 segment
    for (Variant variant : {Variant::A, Variant::B}) {
        Scenario scenario(variant);
        const int64_t x = 40;
        scenario.local(2, x, 1000);
        scenario.local(3, x + 1, 1000);
        scenario.local(4, x, 955);
        scenario.local(2, x + 1, 1010);
        scenario.local(1, x, 1055);
        scenario.run();
        CHECK_EQ(scenario.total_tracks(), 1u);
        CHECK_EQ(scenario.tracks(x), 1u);
        if (scenario.tracks(x)) CHECK_EQ(scenario.crossings[x].tracks[0].mode, 5u);
        CHECK(scenario.counters.cancelled_duplicate >= 1);
        CHECK(scenario.counters.cancelled_history >= 1);
    }
}

TEST(second_muon_sharing_only_a_label_x_segment_with_a_cancelled_ghost_is_kept) {
    // The ghost {1@X, 2@X+1, 3@X+1} loses to the first muon; the second muon's own track follows in pass X+1
    for (Variant variant : {Variant::A, Variant::B}) {
        Scenario scenario(variant);
        const int64_t x = 40;
        scenario.local(1, x, 1040);
        scenario.local(2, x, 1000);
        scenario.local(3, x, 1000);
        scenario.local(2, x + 1, 1080);
        scenario.local(3, x + 1, 1080);
        scenario.run();
        CHECK_EQ(scenario.tracks(x), 1u);
        CHECK_EQ(scenario.tracks(x + 1), 1u);
        CHECK_EQ(scenario.total_tracks(), 2u);
    }
}

TEST(crossing_offset_counts_repeated_labels) {
    Track track;
    track.pass = 10;
    auto put = [&](int station, int64_t crossing) {
        Segment segment;
        segment.station = static_cast<unsigned>(station);
        segment.crossing = crossing;
        track.station[station] = segment;
    };
    put(1, 10);
    put(2, 11);
    put(3, 10);
    track.stations = 3;
    CHECK_EQ(crossing_offset(track, Variant::B), 0);
    put(3, 11);
    CHECK_EQ(crossing_offset(track, Variant::B), 1);
    put(4, 12);
    track.stations = 4;
    CHECK_EQ(crossing_offset(track, Variant::B), 1);
    CHECK_EQ(crossing_offset(track, Variant::A), 0);
    track.station[1].reset();
    track.station[3].reset();
    track.stations = 2;
    CHECK_EQ(crossing_offset(track, Variant::B), 0);
}

TEST(neighbor_station_two_in_ownership_window_suppresses_local_type_three) {
    for (Variant variant : {Variant::A, Variant::B}) {
        const int width = window_width(variant);
        for (int age = 2; age <= width + 3; ++age) {
            Scenario scenario(variant);
            const int64_t x = 30;
            scenario.local(3, x, 10);
            scenario.local(4, x, 10);
            // Left neighbor's station-2 segment at its phi 4090, extended -6
            scenario.segment(x + age, kLeftLink, 2, x, 4090);
            scenario.run();
            // Filed from age 3, the earliest that a forwarded frame arrives, to slot X+W+2
            const bool suppressed = age >= 3 && age <= width + 2;
            CHECK_EQ(scenario.tracks(x), suppressed ? 0u : 1u);
        }
        Scenario alone(variant);
        alone.local(3, 30, 10);
        alone.local(4, 30, 10);
        alone.run();
        CHECK_EQ(alone.tracks(30), 1u);
        if (alone.tracks(30)) CHECK_EQ(alone.crossings[30].tracks[0].type, 3);
    }
}

TEST(neighbor_segments_join_local_tracks_in_the_main_window) {
    for (Variant variant : {Variant::A, Variant::B}) {
        const int width = window_width(variant);
        for (int age = 2; age <= width + 2; ++age) {
            Scenario scenario(variant);
            const int64_t x = 30;
            scenario.local(2, x, 4080);
            scenario.local(3, x, 4090);
            // Right neighbor's station-4 segment at its phi 5, extended 4101
            scenario.segment(x + age, kRightLink, 4, x, 5);
            scenario.run();
            CHECK_EQ(scenario.tracks(x), 1u);
            if (scenario.tracks(x)) {
                const Track& track = scenario.crossings[x].tracks[0];
                const bool joined = age >= 3 && age <= width + 1;
                CHECK_EQ(track.stations, joined ? 3u : 2u);
                if (joined) CHECK(track.station[4]->origin == Origin::Right);
            }
        }
    }
}

TEST(best_partner_by_lowest_index) {
    Scenario scenario(Variant::A);
    scenario.local(2, 20, 1000, 0, 4);
    scenario.local(1, 20, 1010, 0, 3);
    scenario.segment(21, 0, 1, 20, 990, 0, 6);  // SEG2 of station 1, higher quality, slot 1
    scenario.local(3, 20, 1000, 0, 2);
    scenario.run();
    CHECK_EQ(scenario.tracks(20), 1u);
    if (scenario.tracks(20)) CHECK_EQ(scenario.crossings[20].tracks[0].station[1]->phi, 1010u);
}

TEST(fit_and_rank_address) {
    Track track;
    track.type = 2;
    auto put = [&](int station, unsigned phi, int bend) {
        Segment segment;
        segment.station = static_cast<unsigned>(station);
        segment.phi = phi;
        segment.bend = bend;
        track.station[station] = segment;
    };
    put(1, 1000, 4);
    put(2, 1100, -3);
    put(4, 1400, -7);
    track.stations = 3;
    track.mode = 3;
    FitSet set;
    set.value[0] = 256;   // A1
    set.value[5] = -512;  // B2
    set.value[8] = 100;   // E0
    set.value[9] = 3;     // E1
    set.value[10] = 7;    // C_phi
    set.value[11] = 40;   // C_eta
    Config config;
    config.eta_region = 9;
    config.sector_parity = 1;
    fit_track(track, set, config);
    // sum_phi = 256 * (-100) - 512 * (-3) = -24064, >>> 8 = -94
    CHECK_EQ(track.phi_fit, 1100u + 7u - 94u);
    // 100 * (-3) + 3 * 400 = 900, >>> 8 = 3
    CHECK_EQ(track.eta_fit, 43u);
    CHECK(track.sign);
    const uint32_t expected = (100u << 14) | (15u << 10) | (9u << 6) | (3u << 2) | (1u << 1) | 1u;
    CHECK_EQ(track.rank_address, expected);

    set.value[11] = -40;
    fit_track(track, set, config);
    CHECK_EQ(track.eta_fit, 0u);
    set.value[0] = 2047;
    set.value[5] = 0;
    fit_track(track, set, config);
    // 2047 * (-100) = -204700, floor(-204700 / 256) = -800
    CHECK_EQ(track.phi_fit, 1100u + 7u - 800u);
}

TEST(variant_b_later_pass_first_at_equal_key) {
    Scenario scenario(Variant::B);
    const int64_t y = 30;
    scenario.local(1, y, 500);
    scenario.local(2, y, 500);
    scenario.local(3, y, 500);
    scenario.local(2, y - 1, 1500);
    scenario.segment(y + 1, 0, 1, y, 1500);
    scenario.segment(y + 1, 2, 3, y, 1500);
    scenario.run();
    CHECK_EQ(scenario.tracks(y), 2u);
    if (scenario.tracks(y) == 2) {
        const auto& tracks = scenario.crossings[y].tracks;
        CHECK_EQ(tracks[0].key(), tracks[1].key());
        CHECK_EQ(tracks[0].anchor, tracks[1].anchor);
        CHECK_EQ(tracks[0].pass, y);
        CHECK_EQ(tracks[1].pass, y - 1);
        CHECK_EQ(tracks[1].offset, 1);
    }
}

TEST(ownership_match_holds_for_the_next_passes) {
    for (Variant variant : {Variant::A, Variant::B}) {
        const int width = window_width(variant);
        for (bool neighbor : {true, false}) {
            Scenario scenario(variant);
            const int64_t x = 30;
            // Local stations 3 and 4 of crossing X+1; the left neighbor's station 2 of crossing X
            scenario.local(3, x + 1, 10);
            scenario.local(4, x + 1, 10);
            if (neighbor) scenario.segment(x + 3, kLeftLink, 2, x, 4090);
            scenario.run();
            // Pass X leaves the anchor to the neighbor, and pass X+1 no longer sees the station 2
            CHECK_EQ(scenario.tracks(x), 0u);
            CHECK_EQ(scenario.tracks(x + 1), neighbor ? 0u : 1u);
            for (int k = 2; k <= width + 1; ++k) CHECK_EQ(scenario.tracks(x + k), 0u);
        }
    }
}
