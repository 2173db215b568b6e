#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys
import time

from frames import empty_frame, idle_frame

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

# Plusargs that every run gets. The PLL model locks in 20 us instead of its default 50 us.
# Model $error calls are counted from the log instead of ending the run at the first one.
COMMON_PLUSARGS = ["+ecp5_pll_lock_ns=20000", "+verilator+error+limit+100000"]

BASIC = "--crossings 600 --preamble 32 --muon-rate 0.2"

# RESETS IN FLIGHT
# Each reset write closes at the edge of the crossing that plays slot n - 12 (the testbench's
# FLIGHT_LEAD), where the case pauses at slot n, plus a shift. Pairs of slot residue modulo 4 and
# shift put the closing bit 0, 20, 40, 60 and 80 ns into the 100 ns beat of the 50 MHz clk_ctrl
# against the crossing clock, so the reset leaves from every clk_ctrl edge of the beat, 5 ns apart
# against the frame. The link resets rise 145 to 185 ns after the closing bit, in
# the slot n - 5 to n - 2 that the realized case needs. The sorter frame in flight belongs to a
# crossing from about six slots before the closing slot to two after it, so each pause is moved
# on in steps of four slots until the model's frames of those crossings all carry a rank.
FLIGHT_LEAD = 12
FLIGHT_PHASES = [(0, 0), (0, 20000), (1, 15000), (2, 10000), (3, 5000), (1, 25000)]
FLIGHT_KINDS = ("link_right_in_flight", "resync_in_flight", "link_left_in_flight")
FLIGHT_RANKED = range(-6, 3)           # crossings against the closing slot n - 12
FLIGHT_STEPS = 10

# A link reset leaves the core running with LC learned, so the board files segments labelled before
# n that arrive in slot n or later, such as neighbor frames two slots after their send slot, while
# the model, restarted at n, drops them. In B such a segment gives a pick of pass n-1 that changes
# the frames after n. The first six slots of each pause therefore carry EMPTY frames and the
# neighbor sectors' IDLE frames, which are labelled two slots back.
FLIGHT_QUIET = 6


def quiet_slots(case, slots):
    with open(case) as handle:
        lines = handle.read().splitlines()
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["slot"] and int(words[1]) in slots:
            slot = int(words[1])
            frames = [empty_frame(station, slot & 15) for station in range(1, 5)] + \
                [idle_frame((slot - 2) & 15, False)] * 2
            lines[index] = f"slot {slot} " + " ".join(f"{frame:09x}" for frame in frames)
    with open(case, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def flight_pauses(expected, first, spacing):
    ranked = set()
    with open(expected) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["sorter"] and (int(words[2], 16) >> 17) & ((1 << 21) - 1):
                ranked.add(int(words[1]))
            elif words[:1] == ["incomplete"]:
                ranked.discard(int(words[1]))
    pauses = []
    for index in range(len(FLIGHT_PHASES) * len(FLIGHT_KINDS)):
        kind = FLIGHT_KINDS[index % len(FLIGHT_KINDS)]
        residue, shift = FLIGHT_PHASES[index // len(FLIGHT_KINDS)]
        nominal = first + spacing * index
        nominal += (residue + FLIGHT_LEAD - nominal) % 4
        slot = next((nominal + 4 * step for step in range(FLIGHT_STEPS)
                     if all(nominal + 4 * step - FLIGHT_LEAD + offset in ranked for offset in FLIGHT_RANKED)),
                    nominal)
        pauses.append(f"{kind}:{slot}:0:{shift}")
    return pauses


# TESTS
# case: "gen <mtf_generate options>" or "make <make_case kind>"
# pauses: disturbances "kind:slot[:argument[:shift]]"; flight: first slot and spacing of the resets in
# flight; commits: which case commits to keep
TESTS = {
    "basic": {
        "ci": True, "case": f"gen --seed 21 {BASIC}",
    },
    "errors": {
        "ci": True,
        "case": "gen --seed 22 --crossings 900 --preamble 32 --muon-rate 0.2 --crc-error-rate 0.003 "
                "--delay-rate 0.05 --late-fraction 0.15 --early-fraction 0.05 --second-fraction 0.15 "
                "--unaligned 300:2:3 --unaligned 500:L:2 --skew 600:3:20:2",
    },
    "reset_link": {
        "ci": True, "case": f"gen --seed 23 {BASIC}", "pauses": ["link:300"],
    },
    "reset_core": {
        "ci": True, "case": f"gen --seed 24 {BASIC}", "pauses": ["core:300"],
    },
    "reset_control": {
        "ci": True, "case": f"gen --seed 25 {BASIC}", "pauses": ["control:300"],
    },
    "drift": {
        "case": "gen --seed 26 --crossings 3000 --preamble 32 --muon-rate 0.2",
        "plusargs": ["+drift_ps=700", "+drift_crossings=2400"],
    },
    "sorter_packing_all_ranks": {
        "ci": True, "case": "make packing", "checks": {"packing": 40},
    },
    "divider_random_parity": {
        "case": f"gen --seed 28 --crossings 900 --preamble 32 --muon-rate 0.2",
        "pauses": ["control:300", "control:600"],
        "seeds": [1, 2, 3, 4], "parities": True,
    },
    "table_rewrite_spi": {
        "case": "gen --seed 29 --crossings 9000 --preamble 32 --muon-rate 0.3 --commits",
        "keep_commits": {"road": 2, "fit": 1, "rank": 0},
        "plusargs": ["+osc_ppm=150"],
    },
    "b_two_station_mix": {
        "ci": True, "variants": ["B"], "case": "make two_station_mix",
        "checks": {"mix_crossings": [48, 112, 176, 240]},
    },
    "clock_loss_stopped_low": {
        "case": f"gen --seed 30 {BASIC}", "pauses": ["clock_low:300:60"],
        "checks": {"clock_loss": {"flagged_within_us": 50, "resume_within_us": 50000}},
    },
    "clock_loss_stopped_high": {
        "case": f"gen --seed 31 {BASIC}", "pauses": ["clock_high:300:60"],
        "checks": {"clock_loss": {"flagged_within_us": 50, "resume_within_us": 50000}},
    },
    "align_empty_frames": {
        "case": "gen --seed 32 --crossings 600 --preamble 400 --muon-rate 0.5",
        "checks": {"no_error_bits": True},
    },
    "rank_write_reset": {
        "case": f"gen --seed 33 {BASIC}", "pauses": ["rank_reset:300:4"],
        "checks": {"rank_resets": 4},
    },
    "sram_write_under_traffic": {
        "case": "gen --seed 34 --crossings 16000 --preamble 32 --muon-rate 0.3 --commits",
        "keep_commits": {"road": 0, "fit": 0, "rank": 4},
        "extra_ranks": 4,
    },
    "resync_edge_traffic": {
        "case": "gen --seed 35 --crossings 800 --preamble 32 --muon-rate 0.3 --edge-fraction 0.6",
        "pauses": ["resync:400"],
    },
    "netlist_smoke": {
        "case": "make smoke", "plusargs": ["+tables=none"],
    },
    "b_held_picks": {
        "variants": ["B"], "case": "make held_picks", "probe": True,
        "checks": {"held_picks": {"1": 5, "2": 3, "pair": 2}},
    },
    "cancelled_best": {
        "case": "make cancelled_best", "probe": True, "checks": {"cancelled_best": 6},
    },
    "crc_newest_label": {
        "case": "make crc_newest", "probe": True, "plusargs": ["+read_counters"],
        "checks": {"crc_newest": {"0": 4, "1": 4}, "counters": ["crc_errors", "overflow", "late", "label_errors"]},
    },
    "edge_station2_age": {
        "case": "make edge_station2", "probe": True, "plusargs": ["+read_counters"],
        "checks": {"edge_station2": {"W-1": 4, "W": 4},
                   "counters": ["crc_errors", "late", "edge_late", "early", "overflow", "station_errors",
                                "label_errors"]},
    },
    "edge_three_sector": {
        "case": "gen3 --seed 38 --crossings 2400 --preamble 32 --muon-rate 0.3 --edge-fraction 0.6",
        "checks": {"edge_reports": 40},
    },
    "latency_all_ranks_resets": {
        "case": "make packing", "pauses": ["core:120", "link:200", "resync:280", "control:360"],
        "checks": {"all_ranks_per_epoch": 4},
    },
    "crc_after_resync": {
        "case": f"gen --seed 37 {BASIC}", "pauses": ["resync_bad:300"], "checks": {"first_frame_bad": True},
    },
    "lc_late_link": {
        "case": "make late_link", "probe": True, "lag": "0:-1", "plusargs": ["+read_counters"],
        "checks": {"lc_taught": {"outvoted": 0}, "kept_links": [1, 2, 3]},
    },
    "lc_single_link": {
        "case": f"gen --seed 39 {BASIC}", "pauses": ["resync:300"], "lag": "0:1", "dark": "0xe:25000",
        "checks": {"lc_taught": {"outvoted": 0, "lone": 1000}},
    },
    "input_phase_window": {
        "case": f"gen --seed 40 {BASIC}", "phases": [0, -4100, 13000], "plusargs": ["+skew_ps=0"],
    },
    "input_phase_spread": {
        "case": f"gen --seed 44 {BASIC}", "pauses": ["resync:150", "resync:300", "resync:450"],
        "plusargs": ["+skew_ps=0", "+spread_seed=1", "+spread_early_ps=4100", "+spread_late_ps=13000", "+align_us=2000",
                     "+timeout_us=9000"],
        "checks": {"phase_spread": {"draws": 3, "early_ps": 4100, "late_ps": 13000, "relock_us": 1730, "frames": 64,
                                    "fixed_latency_ps": {"A": 270834, "B": 295834}}},
    },
    "forwarder_lag": {
        "case": "gen --seed 36 --crossings 800 --preamble 32 --muon-rate 0.4 --edge-fraction 0.6",
        "checks": {"forwarder_lag": [1.81, 1.85]},
    },
    "config_before_lock": {"case": "make config_edges", "probe": True, "plusargs": ["+read_counters"], "checks": {"config_before_clocks": True, "written_edges": 8, "counters": ["edge_late"]}},
    "table_data4_upper": {"case": "gen --seed 41 --crossings 200 --preamble 32 --muon-rate 0.2", "plusargs": ["+check_table_data"], "checks": {"register_readback": 5}},
    "idle_label_core_reset": {"case": f"gen --seed 42 {BASIC}", "pauses": ["core:200", "core:300", "core:400"], "checks": {"idle_labels": 40}},
    "align_busy_resync": {
        "case": "gen --seed 44 --crossings 400 --preamble 32 --muon-rate 0.3 --noise-rate 0.8 --hold-limit 8",
        "pauses": ["resync:200"], "busy": "75:0x8", "plusargs": ["+read_alignment", "+bringup_us=2000"],
        "checks": {"busy_resync": {"within_us": 1730, "percent": 83, "full_links": [3]}},
    },
    "tx_link_resets": {
        "case": "gen --seed 44 --crossings 320 --preamble 32 --muon-rate 0.3 --edge-fraction 0.6",
        "pauses": ["resync:80", "link_right:160:226", "link_left:240:400"], "plusargs": ["+show_unlocked"],
        "checks": {"tx_link_resets": ["resync", "link_right", "link_left"], "hold_us": {"link_right": [2, 6]}},
    },
    "tx_reset_in_flight": {
        "case": "gen --seed 45 --crossings 5800 --preamble 32 --muon-rate 3 --edge-fraction 0.6",
        "flight": (400, 300), "plusargs": ["+show_unlocked"],
        "checks": {"in_flight": {"resets": {kind: len(FLIGHT_PHASES) for kind in FLIGHT_KINDS},
                                 "ranked": 8, "forwarded": 3}},
    },
    # The resets in flight of tx_reset_in_flight, on its case, with each unit taking its domain reset
    # after a delay of its own.
    "tx_reset_skew": {
        "case": "gen --seed 45 --crossings 5800 --preamble 32 --muon-rate 3 --edge-fraction 0.6",
        "flight": (400, 300), "plusargs": ["+show_unlocked"], "reset_skew_seed": 1,
        "checks": {"in_flight": {"resets": {kind: len(FLIGHT_PHASES) for kind in FLIGHT_KINDS},
                                 "ranked": 8, "forwarded": 3, "whole": True},
                   "reset_skew": {"units": 23}},
    },
    "spy_neighbor_outputs": {"case": "gen --seed 43 --crossings 800 --preamble 32 --muon-rate 0.4 --edge-fraction 0.6", "plusargs": ["+spy_check"], "checks": {"spy_outputs": 20}},
    "counters_board_reset": {
        "case": "make counter_mix", "pauses": ["control:2464:300"],
        "plusargs": ["+counter_snapshots", "+noise_percent=0"],
        "checks": {"counters_cleared": {"after": "after_0", "excluded": ["CRC error", "label error", "realignment"]}},
    },
    "counters_core_link_reset": {
        "case": "make counter_mix_two", "pauses": ["core_hold:2464:2000", "left_hold:3664:2000"],
        "plusargs": ["+counter_snapshots", "+noise_percent=0"],
        "checks": {"counters_kept": [["before_0", "after_0", "core reset"], ["before_1", "after_1", "left link reset"]]},
    },
    "forwarder_drops_wrap": {
        "case": "make left_flood", "plusargs": ["+read_counters", "+counter_links=30"],
        "checks": {"forwarder_drops": {"minimum": 65535}},
    },
}


def run(command, log, timeout=None, cwd=None):
    with open(log, "a") as handle:
        handle.write("$ " + " ".join(command) + "\n")
        handle.flush()
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                  cwd=cwd).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"time-out after {timeout} s\n")
            return 124


def keep_commits(path, limits):
    """Keeps the first few commits of each kind in a generated case."""
    kept = {kind: 0 for kind in limits}
    lines = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["commit"]:
                kind = words[1]
                if kept[kind] >= limits[kind]:
                    continue
                kept[kind] += 1
            lines.append(line)
    with open(path, "w") as handle:
        handle.writelines(lines)


def recipe_kind(test):
    return test["case"].split()[0]


def make_case(test, variant, folder, model_build, log):
    recipe = test["case"].split()
    case = os.path.join(folder, "case.frames")
    if recipe[0] == "gen":
        status = run([os.path.join(model_build, "mtf_generate"), "--name", "case", "--out", folder,
                      "--variant", variant] + recipe[1:], log)
    elif recipe[0] == "gen3":
        # The board plays the middle sector of a ring of three; its neighbor links carry what the
        # model's outer sectors send.
        status = run([os.path.join(model_build, "mtf_generate"), "--name", "case", "--out", folder,
                      "--variant", variant, "--mode", "three"] + recipe[1:], log)
        if status == 0 and os.path.exists(os.path.join(folder, "case_s1.frames")):
            shutil.copy(os.path.join(folder, "case_s1.frames"), case)
    else:
        status = run([sys.executable, os.path.join(HERE, "make_case.py"), recipe[1], "--variant", variant,
                      "--output", case], log)
    if status != 0 or not os.path.exists(case):
        return None
    if "keep_commits" in test:
        keep_commits(case, test["keep_commits"])
    return case


def main():
    parser = argparse.ArgumentParser(description="Runs one named top-level test.")
    parser.add_argument("test", choices=sorted(TESTS))
    parser.add_argument("--variant", required=True, choices=("A", "B"))
    parser.add_argument("--sim", required=True, help="simulator binary")
    parser.add_argument("--build", required=True, help="folder of this test's files")
    parser.add_argument("--model-build", default=os.path.join(ROOT, "build", "tb", "model"))
    parser.add_argument("--top", default="rtl", choices=("rtl", "standin", "replay"))
    parser.add_argument("--results", help="append the verdict line here")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--plusargs", default="")
    arguments = parser.parse_args()

    test = TESTS[arguments.test]
    name = f"{arguments.test}_{arguments.variant}"
    folder = arguments.build
    if arguments.variant not in test.get("variants", ["A", "B"]):
        print(f"TEST {name} NOT-APPLICABLE")
        return 0
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    log = os.path.join(folder, "run.log")
    started = time.time()

    def finish(status, reason=""):
        line = f"{'PASS' if status == 0 else 'FAIL'} {name} {time.time() - started:.0f}s {reason}".rstrip()
        print(line)
        if arguments.results:
            with open(arguments.results, "a") as handle:
                handle.write(line + "\n")
        return status

    if not os.access(arguments.sim, os.X_OK):
        return finish(1, f"no simulator {arguments.sim}")
    case = make_case(test, arguments.variant, folder, arguments.model_build, log)
    if case is None:
        return finish(1, "case not made, see run.log")

    model = os.path.join(arguments.model_build, "mtf_model")
    pauses = test.get("pauses", [])
    if "flight" in test:
        unpaused = os.path.join(folder, "case.expected")
        if run([model, case, "-o", unpaused], log) != 0:
            return finish(1, "model failed on the case")
        pauses = flight_pauses(unpaused, *test["flight"])
        quiet_slots(case, {int(pause.split(":")[1]) + offset for pause in pauses for offset in range(FLIGHT_QUIET)})
        with open(log, "a") as handle:
            handle.write("pauses " + " ".join(pauses) + "\n")
    seeds = test.get("seeds", [1])
    phases = test.get("phases", [])
    runs = [(seed, phase) for seed in seeds for phase in phases] or [(seed, None) for seed in seeds]
    failures = []
    latency_file = os.path.join(folder, "latency.txt")
    for seed, phase in runs:
        tag = f"seed{seed}" if phase is None else f"phase{phase}"
        stimulus = os.path.join(folder, f"{tag}.stimulus")
        plan = os.path.join(folder, f"{tag}.plan")
        capture = os.path.join(folder, f"{tag}.capture")
        command = [sys.executable, os.path.join(HERE, "scenario.py"), "prepare", case, "--stimulus", stimulus,
                   "--ranks", os.path.join(folder, "ranks.hex"), "--plan", plan, "--seed", str(seed)]
        for pause in pauses:
            command += ["--pause", pause]
        command += ["--extra-ranks", str(test.get("extra_ranks", 0))]
        for option in ("lag", "dark", "busy"):
            if option in test:
                command += [f"--{option}", test[option]]
        if run(command, log) != 0:
            return finish(1, "stimulus not made, see run.log")

        plusargs = COMMON_PLUSARGS + test.get("plusargs", []) + [
            f"+stimulus={stimulus}", f"+capture={capture}", f"+ecp5_seed={seed}", f"+tb_seed={seed}",
            f"+verilator+coverage+file+{os.path.join(folder, tag + '.coverage.dat')}"]
        if phase is not None:
            plusargs.append(f"+phase_ps={phase}")
        if arguments.top == "standin":
            plusargs.append("+tables=none")
        if arguments.top == "replay":
            original = os.path.join(folder, "case.expected")
            if run([model, case, "-o", original], log) != 0:
                return finish(1, "model failed on the case")
            plusargs += ["+tables=none", f"+standin_replay={original}"]
        plusargs += arguments.plusargs.split()
        # A seed given on the command line takes the place of the test's own.
        if "reset_skew_seed" in test and not any(word.startswith("+reset_skew_seed=") for word in plusargs):
            plusargs.append(f"+reset_skew_seed={test['reset_skew_seed']}")
        simulation_log = os.path.join(folder, f"{tag}.sim.log")
        status = run([arguments.sim] + plusargs, simulation_log, timeout=arguments.timeout)

        realized = os.path.join(folder, f"{tag}.realized.frames")
        expected = os.path.join(folder, f"{tag}.realized.expected")
        realize_status = run([sys.executable, os.path.join(HERE, "scenario.py"), "realize", case, "--plan", plan,
                              "--capture", capture, "--output", realized], log) if os.path.exists(capture) else 2
        if not os.path.exists(realized) or run([model, realized, "-o", expected], log) != 0:
            failures.append(f"seed {seed}: no realized case or model run (simulation status {status})")
            continue
        with open(simulation_log, errors="replace") as handle:
            errors = [line.strip() for line in handle if line.startswith(("%Error", "%Fatal", "ERROR", "TB ERROR"))
                      or "Assertion failed" in line]
        with open(os.path.join(folder, f"{tag}.sim_errors.txt"), "w") as handle:
            handle.write("\n".join(errors))
        checks = json.dumps(test.get("checks", {}))
        statistics = []
        if recipe_kind(test) == "gen3":
            statistics = ["--statistics", os.path.join(folder, "statistics.md")]
            if run([model, os.path.join(folder, "case_s1.frames"), "--stats", statistics[1], "--truth",
                    os.path.join(folder, "case.truth")], log) != 0:
                failures.append(f"seed {seed}: model statistics failed, see run.log")
        probe = []
        if test.get("probe"):
            probe = ["--probe", os.path.join(folder, f"{tag}.probe")]
            if run([os.path.join(arguments.model_build, "case_probe"), realized, probe[1]], log) != 0:
                failures.append(f"seed {seed}: model probe failed, see run.log")
        report = os.path.join(folder, f"{tag}.compare.txt")
        with open(report, "w") as handle:
            compare_status = subprocess.run(
                [sys.executable, os.path.join(HERE, "compare.py"), capture, expected, "--name", f"{name}_{tag}",
                 "--variant", arguments.variant, "--options", checks, "--realize-status", str(realize_status),
                 "--latency-file", latency_file, "--case", realized, "--sim-errors", os.path.join(folder, f"{tag}.sim_errors.txt"),
                 "--sim-log", simulation_log] + probe + statistics,
                stdout=handle, stderr=subprocess.STDOUT).returncode
        with open(report) as handle:
            sys.stdout.write(handle.read())
        if status != 0:
            failures.append(f"{tag}: simulator exit {status}")
        if compare_status != 0:
            failures.append(f"{tag}: comparison failed")

    # Latency across seeds, for the tests that run several
    if len(seeds) > 1 and os.path.exists(latency_file):
        with open(latency_file) as handle:
            values = [int(word) for line in handle for word in line.split()[1:]]
        spread = max(values) - min(values) if values else None
        passed = values and len(values) == 2 * len(seeds) and spread <= 50
        print(f"{'PASS' if passed else 'FAIL'} latency identical across seeds: "
              f"{min(values) if values else '-'} to {max(values) if values else '-'} ps")
        if not passed:
            failures.append("latency differs between seeds")

    # A frame anywhere in the input phase window is handed over in its own slot, so the sorter
    # frame leaves at the same time after the crossing's clock edge as at the nominal phase.
    if phases:
        measured = {}
        if os.path.exists(latency_file):
            with open(latency_file) as handle:
                for line in handle:
                    words = line.split()
                    for phase in phases:
                        if words[0].endswith(f"_phase{phase}"):
                            measured[phase] = (int(words[1]) + phase, int(words[2]) + phase)
        nominal = measured.get(0)
        for phase in phases:
            if phase == 0:
                continue
            found = measured.get(phase)
            passed = nominal is not None and found is not None and \
                max(abs(found[0] - nominal[0]), abs(found[1] - nominal[1])) <= 50
            print(f"{'PASS' if passed else 'FAIL'} sorter frames leave as at the nominal phase with the first bit "
                  f"at {phase / 1000:+.1f} ns: {found[0] if found else '-'} to {found[1] if found else '-'} ps "
                  f"after the crossing edge, nominal {nominal[0] if nominal else '-'} ps")
            if not passed:
                failures.append(f"output time at {phase} ps differs from the nominal phase")

    # Both divider start parities must have occurred on each side, or the seeds proved nothing.
    if test.get("parities"):
        seen = {"L": set(), "R": set()}
        for seed in seeds:
            capture = os.path.join(folder, f"seed{seed}.capture")
            if os.path.exists(capture):
                with open(capture) as handle:
                    for line in handle:
                        words = line.split()
                        if words[:1] == ["DIVIDER"]:
                            seen[words[1]].add(words[3])
        passed = all(len(parities) == 2 for parities in seen.values())
        print(f"{'PASS' if passed else 'FAIL'} both divider start parities drawn: left {sorted(seen['L'])}, "
              f"right {sorted(seen['R'])}")
        if not passed:
            failures.append("divider parities not both drawn")

    return finish(1 if failures else 0, "; ".join(failures))


if __name__ == "__main__":
    sys.exit(main())
