#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <string>
#include <vector>

#include "Vextrapolation_unit.h"
#include "verilated.h"

#include "bits.h"

// Unit shape from the build: N_INNER, N_OUTER and ANY_INNER
#ifndef INNER
#define INNER 18
#endif
#ifndef OUTER
#define OUTER 6
#endif
#ifndef ANY_INNER
#define ANY_INNER 0
#endif
constexpr int kInner = INNER;
constexpr int kOuter = OUTER;
constexpr bool kAnyInner = ANY_INNER != 0;

struct Candidate {
    bool valid = false;
    bool neighbor = false;
    int phi = 0;  // 15-bit signed
    int bend = 0;
    unsigned quality = 0;

    uint64_t bits() const {
        return (uint64_t(valid) << 24) | (uint64_t(neighbor) << 23) | ((uint64_t(phi) & 0x7FFF) << 8) |
               ((uint64_t(bend) & 31) << 3) | (quality & 7);
    }
    unsigned address() const { return ((unsigned(bend) & 31) << 3) | (quality & 7); }
};

int signed9(uint32_t value) { return (value & 0x100) ? int(value & 0x1FF) - 512 : int(value & 0x1FF); }

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    int rounds = 20000;
    bool corrupt = false;
    for (int i = 1; i < argc; ++i) {
        const std::string arg = argv[i];
        if (arg == "--rounds" && i + 1 < argc) rounds = std::atoi(argv[++i]);
        if (arg == "--corrupt") corrupt = true;
    }

    std::mt19937 random(7);
    auto uniform = [&](int low, int high) { return std::uniform_int_distribution<int>(low, high)(random); };

    Vextrapolation_unit dut;
    std::vector<uint32_t> table(256, 0x00001);
    uint64_t checks = 0, matches = 0, failures = 0, boundary = 0;

    auto tick = [&]() {
        dut.clk = 0;
        dut.eval();
        dut.clk = 1;
        dut.eval();
    };

    dut.stage_strobe = 0;
    dut.table_write_enable = 0;
    tick();

    std::vector<Candidate> inner(kInner), outer(kOuter);
    std::vector<uint32_t> road(kInner);
    std::vector<std::vector<bool>> expected_previous;

    for (int round = 0; round < rounds; ++round) {
        // Candidates: any origin code, mostly close in φ so that the road edges are hit
        const int base = uniform(-16384, 16383);
        const bool wild = uniform(0, 9) == 0;
        for (auto* list : {&inner, &outer})
            for (auto& candidate : *list) {
                candidate.valid = uniform(0, 9) != 0;
                candidate.neighbor = uniform(0, 2) == 0;
                const int phi = wild ? uniform(-16384, 16383) : base + uniform(-300, 300);
                candidate.phi = ((phi + 16384) & 0x7FFF) - 16384;
                candidate.bend = uniform(-16, 15);
                candidate.quality = unsigned(uniform(0, 7));
            }
        if (round < 50) {
            // Table reset content matches nothing
            for (auto& candidate : outer) candidate.phi = inner[0].phi;
        }

        // Strobe tick
        for (int i = 0; i < kInner; ++i) {
            set_bits(dut.inner, 25 * i, 25, inner[i].bits());
            road[i] = table[inner[i].address()];
        }
        for (int o = 0; o < kOuter; ++o) set_bits(dut.outer, 25 * o, 25, outer[o].bits());
        dut.stage_strobe = 1;
        dut.table_write_enable = 0;

        // A write presented in the strobe tick lands in the other tick, seen from the next round on
        if (round >= 50) {
            const unsigned address = uniform(0, 9) < 7 ? inner[uniform(0, kInner - 1)].address() : unsigned(uniform(0, 255));
            int lo = uniform(-256, 255), hi = uniform(-256, 255);
            if (uniform(0, 3) != 0 && lo > hi) std::swap(lo, hi);
            const uint32_t value = ((uint32_t(hi) & 0x1FF) << 9) | (uint32_t(lo) & 0x1FF);
            dut.table_write_enable = 1;
            dut.table_write_address = address;
            dut.table_write_data = value;
            table[address] = value;
        }
        tick();

        // Other tick
        dut.stage_strobe = 0;
        dut.table_write_enable = 0;
        for (int i = 0; i < kInner; ++i) set_bits(dut.inner, 25 * i, 25, 0);
        tick();

        // Match of this round is registered now
        std::vector<bool> any(kOuter, false);
        std::vector<int> sample(kOuter, 0);
        for (int i = 0; i < kInner; ++i)
            for (int o = 0; o < kOuter; ++o) {
                const int lo = signed9(road[i]);
                const int hi = signed9(road[i] >> 9);
                const int difference = outer[o].phi - inner[i].phi;
                bool want = inner[i].valid && outer[o].valid && !(inner[i].neighbor && outer[o].neighbor) &&
                            lo <= difference && difference <= hi;
                if (corrupt && !kAnyInner && round == rounds / 2 && i == 3 && o == 2) want = !want;
                ++checks;
                matches += want;
                boundary += want && (difference == lo || difference == hi);
                if (want) sample[o] = difference;
                any[o] = any[o] || want;
                if (kAnyInner) continue;
                const bool got = get_bits(dut.match, i * kOuter + o, 1);
                if (got != want) {
                    if (failures < 10)
                        std::printf("MISMATCH round %d inner %d outer %d: difference %d road [%d, %d] got %d\n", round,
                                    i, o, difference, lo, hi, got);
                    ++failures;
                }
            }
        if (corrupt && kAnyInner && round == rounds / 2) any[2] = !any[2];
        if (kAnyInner)
            for (int o = 0; o < kOuter; ++o) {
                const bool got = get_bits(dut.match, o, 1);
                if (got != any[o]) {
                    if (failures < 10)
                        std::printf("MISMATCH round %d outer %d: any inner %d got %d (difference %d)\n", round, o,
                                    int(any[o]), int(got), sample[o]);
                    ++failures;
                }
            }
    }

    std::printf("extrapolation_unit: %llu pairs, %llu matches, %llu on a road edge, %llu mismatches\n",
                (unsigned long long)checks, (unsigned long long)matches, (unsigned long long)boundary,
                (unsigned long long)failures);
    std::printf("%s\n", failures ? "FAIL" : "PASS");
    return failures ? 1 : 0;
}
