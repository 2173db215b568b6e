#include "mtf/case_file.h"
#include "scenario.h"
#include "unit_test.h"

#include <sstream>

using namespace mtf;

namespace {

void muon(Scenario& scenario, int64_t crossing, unsigned phi, int bend = 3) {
    scenario.local(1, crossing, phi, bend, 6);
    scenario.local(2, crossing, phi, bend, 6);
    scenario.local(3, crossing, phi, bend, 6);
}

}  // namespace

TEST(road_commit_switches_at_the_given_pass) {
    for (Variant variant : {Variant::A, Variant::B}) {
        Scenario scenario(variant);
        muon(scenario, 30, 1000);
        muon(scenario, 31, 2000);
        TableCommit close;
        close.kind = TableCommit::Kind::Road;
        close.table = kPair12;
        close.address = road_address(3, 6);
        close.value = kRoadReset;
        close.from = 31;
        scenario.commits.push_back(close);
        scenario.run();
        CHECK_EQ(scenario.tracks(30), 1u);
        CHECK_EQ(scenario.tracks(31), 1u);
        if (scenario.tracks(30) && scenario.tracks(31)) {
            CHECK_EQ(scenario.crossings[30].tracks[0].stations, 3u);
            CHECK_EQ(scenario.crossings[31].tracks[0].stations, 2u);
        }
    }
}

TEST(fit_commit_switches_at_the_given_pass) {
    for (Variant variant : {Variant::A, Variant::B}) {
        Scenario scenario(variant);
        muon(scenario, 30, 1000);
        muon(scenario, 31, 1000);
        TableCommit fit;
        fit.kind = TableCommit::Kind::Fit;
        fit.table = 2;
        fit.fit.value[10] = 300;
        fit.fit.value[11] = 77;
        fit.from = 31;
        scenario.commits.push_back(fit);
        scenario.run();
        CHECK_EQ(scenario.crossings[30].tracks[0].phi_fit, 1000u);
        CHECK_EQ(scenario.crossings[31].tracks[0].phi_fit, 1300u);
        CHECK_EQ(scenario.crossings[31].tracks[0].eta_fit, 77u);
        CHECK_EQ(scenario.crossings[31].fields.candidate[0].phi, 1300u >> 7);
    }
}

TEST(rank_commit_switches_at_the_given_crossing) {
    for (Variant variant : {Variant::A, Variant::B}) {
        Scenario scenario(variant);
        muon(scenario, 30, 1000);
        muon(scenario, 31, 1000);
        scenario.run();
        const uint32_t address = scenario.crossings[30].tracks[0].rank_address;
        CHECK_EQ(scenario.crossings[31].tracks[0].rank_address, address);
        CHECK_EQ(scenario.crossings[30].fields.candidate[0].rank, default_rank_word(address) & 127);

        Scenario committed(variant);
        muon(committed, 30, 1000);
        muon(committed, 31, 1000);
        TableCommit rank;
        rank.kind = TableCommit::Kind::Rank;
        rank.address = address;
        rank.value = 0x3FF00 | 0x6A;
        rank.from = 31;
        committed.commits.push_back(rank);
        committed.run();
        CHECK_EQ(committed.crossings[30].fields.candidate[0].rank, default_rank_word(address) & 127);
        CHECK_EQ(committed.crossings[31].fields.candidate[0].rank, 0x6Au);
    }
}

TEST(default_rank_word) {
    CHECK_EQ(default_rank_word(0), 0u);
    CHECK_EQ(default_rank_word(0x200000), 1u);
    CHECK_EQ(default_rank_word((5u << 14) | (3u << 7) | 0x11), 5u ^ 3u ^ 0x11u);
    RankTable table;
    table.write(0x123456, 0x2ABCD);
    CHECK_EQ(table.read(0x123456), 0x2ABCDu);
    CHECK_EQ(table.read(0x123457), default_rank_word(0x123457));
}

TEST(completeness_after_reset) {
    for (Variant variant : {Variant::A, Variant::B}) {
        const int width = window_width(variant);
        Scenario scenario(variant);
        scenario.slots = 140;
        scenario.resets.push_back(100);
        scenario.run();
        for (int64_t x = 0; x < 130; ++x) {
            bool complete = !(x < 100 && x + width + 2 >= 100);
            if (variant == Variant::B) complete = complete && !(x < 2) && !(x >= 100 - width - 2 && x < 102);
            CHECK_EQ(scenario.complete(x), complete);
        }
    }
}

TEST(completeness_after_missing_slot_recovers_on_an_empty_pass) {
    for (Variant variant : {Variant::A, Variant::B}) {
        const int width = window_width(variant);
        Scenario scenario(variant);
        scenario.slots = 160;
        scenario.slot(100)[kRightLink].reset();
        // Labelled tracks right after the outage keep the history undefined until a pass without one
        muon(scenario, 101, 1000);
        muon(scenario, 102, 2000);
        scenario.run();
        for (int64_t x = 90; x < 140; ++x) {
            bool clean = !(x <= 100 && x + width + 2 >= 100);
            // Passes 101 and 102 hold labelled tracks and depend on the undefined history before them
            bool defined = clean && x != 101 && x != 102;
            if (variant == Variant::A) CHECK_EQ(scenario.complete(x), defined);
            else {
                const bool all = defined && !(x - 1 >= 100 - width - 2 && x - 1 <= 102) && !(x - 2 >= 100 - width - 2 && x - 2 <= 102);
                CHECK_EQ(scenario.complete(x), all);
            }
        }
        CHECK_EQ(scenario.tracks(101), 1u);
    }
}

TEST(error_bit_covers_slots_y_to_y_plus_w) {
    for (Variant variant : {Variant::A, Variant::B}) {
        const int width = window_width(variant);
        Scenario scenario(variant);
        scenario.slot(50)[3] = *scenario.slot(50)[3] ^ 4;
        scenario.run();
        for (int64_t y = 40; y < 60; ++y) {
            CHECK(scenario.complete(y));
            CHECK_EQ(scenario.crossings[y].fields.error, y >= 50 - width && y <= 50);
        }
        CHECK_EQ(scenario.counters.link[3].crc_errors, 1u);
    }
}

TEST(case_file_round_trip_and_errors) {
    CaseFile file;
    file.config.variant = Variant::A;
    file.config.eta_region = 7;
    file.tables.road[kPair34][17] = encode_road(-5, 9);
    file.tables.fit[4].value[11] = -2048;
    file.tables.fit[4].value[0] = 2047;
    file.rank_words.emplace_back(0x3FFFFF, 0x155);
    TableCommit commit;
    commit.kind = TableCommit::Kind::Fit;
    commit.table = 9;
    commit.fit.value[11] = 1;
    commit.from = 12;
    file.commits.push_back(commit);
    file.resyncs.push_back(3);
    for (int64_t n = 0; n < 5; ++n) {
        SlotFrames frames;
        frames[0] = empty_frame(1, label_of(n));
        file.slots.push_back(frames);
    }
    std::stringstream text;
    write_case(text, file, {"test"});
    const CaseFile back = parse_case(text, "round trip");
    CHECK(back.config.variant == Variant::A);
    CHECK_EQ(back.config.eta_region, 7u);
    CHECK_EQ(back.tables.road[kPair34][17], encode_road(-5, 9));
    CHECK_EQ(back.tables.fit[4].value[11], -2048);
    CHECK_EQ(back.tables.fit[4].value[0], 2047);
    CHECK_EQ(back.commits.size(), 1u);
    CHECK_EQ(back.commits[0].fit.value[11], 1);
    CHECK_EQ(back.resyncs.size(), 1u);
    CHECK_EQ(back.slots.size(), 5u);
    CHECK(!back.slots[2][1].has_value());

    const char* const bad_cases[] = {
        "variant A\nslot 0 x x x x x x\nslot 2 x x x x x x\n",  // slot 1 missing
        "variant A\nslot 0 x x x x x\n",                         // five frames
        "variant C\nslot 0 x x x x x x\n",
        "variant A\nroad 14 0 00001\nslot 0 x x x x x x\n",
        "variant A\nslot 0 12345678 x x x x x\n",
        "variant A\nfrobnicate\nslot 0 x x x x x x\n",
        "slot 0 x x x x x x\n",
    };
    for (const char* bad : bad_cases) {
        std::stringstream input(bad);
        bool threw = false;
        try {
            parse_case(input, "bad");
        } catch (const std::runtime_error&) {
            threw = true;
        }
        CHECK(threw);
    }
}

TEST(lc_taught_by_a_majority_of_station_links) {
    auto frames = [](std::array<int, 4> labels) {
        SlotFrames slot;
        for (int link = 0; link < 4; ++link)
            if (labels[link] >= 0) slot[link] = empty_frame(static_cast<unsigned>(link + 1), static_cast<unsigned>(labels[link]));
        return slot;
    };
    CHECK(!taught_label(frames({4, -1, -1, -1})));
    CHECK(!taught_label(frames({4, 5, -1, -1})));
    CHECK(!taught_label(frames({4, 5, 5, 4})));
    CHECK(!taught_label(frames({4, 5, 6, 5})));
    CHECK_EQ(*taught_label(frames({4, 5, 5, -1})), 5u);
    CHECK_EQ(*taught_label(frames({4, 5, 5, 5})), 5u);
    CHECK_EQ(*taught_label(frames({-1, 9, 9, -1})), 9u);

    // A bad CRC or a SEG2 frame does not vote.
    SlotFrames slot = frames({4, 5, 5, 4});
    *slot[3] ^= 1;
    CHECK_EQ(*taught_label(slot), 5u);
    StationFrame second;
    second.type = FrameType::Seg2;
    second.station = 4;
    second.label = 4;
    slot[3] = pack_station(second);
    CHECK_EQ(*taught_label(slot), 5u);
}

TEST(lc_taught_after_a_reset_by_the_majority_only) {
    for (Variant variant : {Variant::A, Variant::B}) {
        // Station link 1 one slot late in the slot that teaches LC: outvoted and counted
        Scenario late(variant);
        late.resets.push_back(40);
        late.slot(40)[0] = empty_frame(1, label_of(39));
        late.local(2, 40, 1000, 3);
        late.local(3, 40, 1000, 3);
        late.local(4, 40, 1000, 3);
        late.run();
        CHECK_EQ(late.counters.link[0].label_errors, 1u);
        CHECK_EQ(late.counters.link[1].filed, 1u);
        CHECK_EQ(late.counters.link[3].filed, 1u);
        if (variant == Variant::A) CHECK_EQ(late.tracks(40), 1u);

        // A single voter teaches nothing, and the builders drop the slot's segments uncounted
        Scenario single(variant);
        single.resets.push_back(40);
        single.segment(40, 1, 2, 39, 1000);
        single.slot(40)[2] = std::nullopt;
        single.segment(40, 3, 4, 39, 1000);
        single.local(2, 42, 2000);
        single.run();
        CHECK_EQ(single.counters.link[1].segments, 1u);
        CHECK_EQ(single.counters.link[1].filed, 1u);
        CHECK_EQ(single.counters.link[3].segments, 0u);
        CHECK_EQ(single.counters.link[1].late + single.counters.link[3].late, 0u);

        // A majority one slot late cannot number the slots by LC
        Scenario wrong(variant);
        wrong.resets.push_back(40);
        for (unsigned station = 1; station <= 3; ++station)
            wrong.slot(40)[station - 1] = empty_frame(station, label_of(39));
        bool threw = false;
        try {
            wrong.run();
        } catch (const std::exception&) {
            threw = true;
        }
        CHECK(threw);
    }
}
