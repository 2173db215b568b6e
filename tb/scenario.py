#!/usr/bin/env python3
import argparse
import random
import sys

from frames import Case, CaseError, ROAD_PAIRS, default_rank_word

# SPI timing used to place commits ahead of their pass
WRITE_CROSSINGS = 241          # one 56-bit write at the default SCLK period of 100 ns, with gaps
WRITES = {"road": 4, "fit": 8, "rank": 3}
READ_CROSSINGS = 273           # one 64-bit read
POLLS = 3                      # status reads after a commit
PAUSE_KINDS = ("core", "link", "link_left", "link_right", "resync", "resync_bad", "control", "clock_low", "clock_high",
               "rank_reset", "core_hold", "left_hold", "resync_in_flight", "link_right_in_flight",
               "link_left_in_flight")
# Resets that reach their domain while the case plays, and the links whose domain they reset
IN_FLIGHT_SIDES = {"resync_in_flight": "LR", "link_right_in_flight": "R", "link_left_in_flight": "L"}
WINDOW = {"A": 2, "B": 3}
MAX_MISSING_RUN = 3            # four bad frames in a row make a receiver realign


def missing_runs(case):
    """Longest run of non-aligned slots on each link."""
    longest = [0] * 6
    current = [0] * 6
    for slot in range(case.last_slot + 1):
        for link, frame in enumerate(case.slots[slot]):
            current[link] = current[link] + 1 if frame is None else 0
            longest[link] = max(longest[link], current[link])
    return longest


def plan_pauses(case, extra):
    pauses = [(slot, kind, 0, 0) for kind, slot in case.resets]
    for text in extra:
        kind, slot, argument, shift = (text.split(":") + ["0", "0"])[:4]
        if kind not in PAUSE_KINDS:
            raise CaseError(f"unknown pause kind {kind}")
        pauses.append((int(slot), kind, int(argument), int(shift)))
    pauses.sort()
    for first, second in zip(pauses, pauses[1:]):
        if first[0] == second[0]:
            raise CaseError(f"two pauses at slot {first[0]}")
    return pauses


def plan_commits(case, pauses, extra_ranks, seed):
    """Start slots for the commit jobs, in case order, spaced by their SPI time."""
    jobs = []
    for kind, fields, target, line in case.commits:
        jobs.append({"kind": kind, "fields": fields, "target": target, "line": line})
    generator = random.Random(seed)
    for index in range(extra_ranks):
        jobs.append({"kind": "rank", "fields": (generator.randrange(1 << 22), generator.randrange(1 << 18)),
                     "target": 200 + index * 4 * WRITE_CROSSINGS, "line": None})
    jobs.sort(key=lambda job: job["target"])

    # A rank commit needs a table commit in its reset epoch to map the crossing count to a slot.
    epochs = sorted(pause[0] for pause in pauses)
    def epoch_of(slot):
        return sum(1 for boundary in epochs if boundary <= slot)
    calibrated = {epoch_of(job["target"]) for job in jobs if job["kind"] != "rank"}
    for job in list(jobs):
        epoch = epoch_of(job["target"])
        if job["kind"] == "rank" and epoch not in calibrated:
            jobs.append({"kind": "calibrate", "fields": None, "target": job["target"] - 1, "line": None})
            calibrated.add(epoch)
    jobs.sort(key=lambda job: job["target"])

    free = 0
    for index, job in enumerate(jobs):
        kind = "road" if job["kind"] == "calibrate" else job["kind"]
        length = WRITES[kind] * WRITE_CROSSINGS
        start = max(job["target"] - length, free)
        job["id"] = index
        job["start"] = start
        free = start + length + POLLS * READ_CROSSINGS
        for slot, *_ in pauses:
            if start - 7 * WRITE_CROSSINGS <= slot <= free + 16:
                raise CaseError(f"commit job {index} (slot {start} to {free}) runs into the pause at slot {slot}")
        if free > case.last_slot - 64:
            raise CaseError(f"commit job {index} ends at slot {free}, after the case ({case.last_slot})")
    return jobs


def initial_road(case, pair, address):
    for road_pair, road_address, value in case.roads:
        if road_pair == pair and road_address == address:
            return value
    return 0x00001


def prepare(arguments):
    case = Case(arguments.case)
    runs = missing_runs(case)
    if max(runs) > MAX_MISSING_RUN:
        raise CaseError(f"{arguments.case}: link {runs.index(max(runs)) + 1} is not aligned for {max(runs)} "
                        f"slots in a row, which a receiver cannot show without realigning")
    pauses = plan_pauses(case, arguments.pause)
    jobs = plan_commits(case, pauses, arguments.extra_ranks, arguments.seed)

    committed_roads = {(job["fields"][0], job["fields"][1]) for job in jobs if job["kind"] == "road"}
    neutral_address = next(a for a in range(255, -1, -1) if (12, a) not in committed_roads)
    neutral_value = initial_road(case, 12, neutral_address)
    ranks = dict(case.ranks)
    committed_ranks = {job["fields"][0] for job in jobs if job["kind"] == "rank"}
    neutral_rank = next(a for a in range(0x3FFFFF, 0, -1) if a not in committed_ranks and a not in ranks)

    with open(arguments.ranks, "w") as handle:
        for address, value in case.ranks:
            handle.write(f"{address:06x} {value:05x}\n")

    output = open(arguments.stimulus, "w")
    output.write(f"# stimulus of {arguments.case}\n")
    config = case.config
    output.write(f"config {config.get('ETA_REGION', 0)} {config.get('SECTOR_PARITY', 0)} "
                 f"{config.get('EDGE_LEFT', 16)} {config.get('EDGE_RIGHT', 240)}\n")
    for pair, address, value in case.roads:
        if value != 0x00001:
            output.write(f"road {ROAD_PAIRS[pair]} {address} {value:05x}\n")
    for mode, value in case.fits:
        if value != 0:
            output.write(f"fit {mode} {value:036x}\n")
    output.write(f"rankfile {arguments.ranks}\n")
    output.write(f"neutral {ROAD_PAIRS[12]} {neutral_address} {neutral_value:05x} {neutral_rank:06x} "
                 f"{default_rank_word(neutral_rank):05x}\n")
    for job in jobs:
        if job["kind"] == "road":
            pair, address, value = job["fields"]
            output.write(f"commit {job['id']} {job['start']} road {ROAD_PAIRS[pair]} {address:x} {value:x}\n")
        elif job["kind"] == "calibrate":
            output.write(f"commit {job['id']} {job['start']} road {ROAD_PAIRS[12]} {neutral_address:x} "
                         f"{neutral_value:x}\n")
        elif job["kind"] == "fit":
            mode, value = job["fields"]
            output.write(f"commit {job['id']} {job['start']} fit 5 {mode:x} {value:x}\n")
        else:
            address, value = job["fields"]
            output.write(f"commit {job['id']} {job['start']} rank 0 {address:x} {value:x}\n")
    for index, (slot, kind, argument, shift) in enumerate(pauses):
        output.write(f"pause {index} {slot} {kind} {argument} {shift}\n")
    if arguments.lag:
        link, offset = (int(value) for value in arguments.lag.split(":"))
        output.write(f"lag {link} {offset}\n")
    if arguments.dark:
        mask, crossings = (int(value, 0) for value in arguments.dark.split(":"))
        output.write(f"dark {mask:x} {crossings}\n")
    if arguments.busy:
        percent, mask = (int(value, 0) for value in arguments.busy.split(":"))
        output.write(f"busy {percent} {mask:x}\n")
    for slot in range(case.last_slot + 1):
        frames = case.slots[slot]
        mask = sum(1 << link for link, frame in enumerate(frames) if frame is None)
        text = " ".join(f"{frame or 0:09x}" for frame in frames)
        output.write(f"slot {slot} {mask:02x} {text}\n")
    output.write("end\n")
    output.close()

    with open(arguments.plan, "w") as handle:
        for job in jobs:
            handle.write(f"job {job['id']} {job['kind']} {job['line'] if job['line'] is not None else -1} "
                         f"{job['target']} {job['start']} "
                         f"{' '.join(format(value, 'x') for value in job['fields']) if job['fields'] else '-'}\n")
        for index, (slot, kind, argument, shift) in enumerate(pauses):
            handle.write(f"pause {index} {slot} {kind} {argument} {shift}\n")


# REALIZED CASE
def read_plan(path):
    jobs, pauses = {}, {}
    with open(path) as handle:
        for line in handle:
            item = line.split()
            if item[0] == "job":
                fields = [] if item[6] == "-" else [int(value, 16) for value in item[6:]]
                jobs[int(item[1])] = {"kind": item[2], "line": int(item[3]), "target": int(item[4]),
                                      "start": int(item[5]), "fields": fields}
            elif item[0] == "pause":
                pauses[int(item[1])] = {"slot": int(item[2]), "kind": item[3], "argument": int(item[4]),
                                        "shift": int(item[5])}
            else:
                raise CaseError(f"{path}: unparsed line '{line.strip()}'")
    return jobs, pauses


def resolve_label(label, written, low=-12, high=4):
    """The slot with this label in (written + low, written + high]."""
    for slot in range(written + low + 1, written + high + 1):
        if slot % 16 == label:
            return slot
    raise CaseError(f"no slot with label {label} near slot {written}")


def realize(arguments):
    case = Case(arguments.case)
    jobs, pauses = read_plan(arguments.plan)
    problems = []
    reports = {}
    rank_checks = []
    reset_writes = {}
    link_resets = []
    with open(arguments.capture) as handle:
        for line in handle:
            item = line.split()
            if item and item[0] == "COMMIT" and item[1] != "DONE":
                reports[int(item[1])] = (item[2], int(item[3], 16), int(item[4]))
            elif item and item[0] == "RANKCHECK":
                rank_checks.append((int(item[1]), int(item[2], 16), int(item[3], 16)))
            elif item and item[0] == "CONTROLWRITE" and int(item[4], 16) != 0:
                reset_writes.setdefault(int(item[1]), int(item[2]))
            elif item and item[0] == "LINKRESET":
                link_resets.append((int(item[2]), item[1], int(item[4])))

    # crossing count offset per reset epoch, from the table commits
    boundaries = sorted(pause["slot"] for pause in pauses.values())
    def epoch_of(slot):
        return sum(1 for boundary in boundaries if boundary <= slot)

    resolved = {}
    offsets = {}
    for identifier, job in sorted(jobs.items()):
        if identifier not in reports:
            problems.append(f"commit job {identifier} ({job['kind']}) was not performed")
            continue
        kind, status, written = reports[identifier]
        if written < 0:
            problems.append(f"commit job {identifier} was written outside the case slots")
            continue
        if job["kind"] == "rank":
            continue
        if not status & 0x100:
            problems.append(f"commit job {identifier}: COMMIT_STATUS {status:08x} has no valid bit")
            continue
        label, count = status & 15, status >> 16
        try:
            slot = resolve_label(label, written)
        except CaseError as error:
            problems.append(f"commit job {identifier}: {error}")
            continue
        resolved[identifier] = slot
        epoch = epoch_of(slot)
        offset = (count - slot) % 65536
        if epoch in offsets and offsets[epoch] != offset:
            problems.append(f"commit job {identifier}: crossing count {count} is inconsistent with label "
                            f"{label} and the earlier commits")
        offsets.setdefault(epoch, offset)

    for identifier, job in sorted(jobs.items()):
        if job["kind"] != "rank" or identifier not in reports:
            continue
        kind, status, written = reports[identifier]
        if written < 0:
            continue
        if not status & 0x100:
            problems.append(f"commit job {identifier}: RANK_STATUS {status:08x} has no valid bit")
            continue
        epoch = epoch_of(written)
        if epoch not in offsets:
            problems.append(f"commit job {identifier}: no table commit to map the crossing count")
            continue
        first = (status >> 16) - offsets[epoch]
        candidates = [slot for slot in range(written - 16, written + 48) if slot % 65536 == first % 65536]
        if not candidates:
            problems.append(f"commit job {identifier}: RANK_STATUS count {status >> 16} maps to no slot near "
                            f"{written}")
            continue
        resolved[identifier] = candidates[0]

    # rewrite the case
    lines = list(case.lines)
    extra = []
    for identifier, job in jobs.items():
        if identifier not in resolved:
            continue
        slot = resolved[identifier]
        if job["line"] >= 0:
            words = lines[job["line"]].split("#", 1)[0].split()
            words[-1] = str(slot)
            lines[job["line"]] = " ".join(words) + f"  # reported, planned {job['target']}"
        elif job["kind"] == "rank":
            address, value = job["fields"]
            extra.append(f"commit rank {address:06x} {value:05x} {slot}  # added by the testbench")
    case_resets = {slot for kind, slot in case.resets}
    for identifier, pause in pauses.items():
        if pause["slot"] in case_resets:
            continue
        kind = "resync" if pause["kind"] in ("resync", "resync_bad", "resync_in_flight") else "reset core"
        # A reset in flight goes to the model one slot after the slot that plays when the first of
        # its domains goes into reset. The neighbor frame of that slot may still be in flight, and it
        # depends only on the slot before, while the frames of the crossings whose passes reach into
        # the lost slot leave after the reset. No complete crossing may lie between it and the pause.
        if pause["kind"] in IN_FLIGHT_SIDES:
            written = reset_writes.get(identifier)
            reached = sorted((time, slot) for time, side, slot in link_resets
                             if written is not None and written <= time < written + 1000000
                             and side in IN_FLIGHT_SIDES[pause["kind"]])
            if not reached:
                problems.append(f"pause {identifier}: no link reset seen within 1 us of the reset write")
            elif not 1 <= pause["slot"] - reached[0][1] - 1 <= WINDOW[case.variant] + 2:
                problems.append(f"pause {identifier}: the reset reached its domain in slot {reached[0][1]}, "
                                f"not 2 to W+3 slots before the pause at {pause['slot']}")
            else:
                extra.append(f"{kind} {reached[0][1] + 1}  # {pause['kind']} disturbance, reset reached in the "
                             f"slot before")
        extra.append(f"{kind} {pause['slot']}  # {pause['kind']} disturbance")
        if pause["kind"] == "rank_reset":
            for checked, address, value in rank_checks:
                if checked == identifier:
                    extra.append(f"commit rank {address:06x} {value:05x} {pause['slot']}  # written in the pause")
    for index, line in enumerate(lines):
        if line.startswith("slot ") and " x" in line:
            lines[index] = " ".join("000000000" if word == "x" else word for word in line.split())

    with open(arguments.output, "w") as handle:
        handle.write("# Realized by tb/scenario.py from the capture; commits at the reported passes.\n")
        for line in lines:
            handle.write(line + "\n")
        for line in extra:
            handle.write(line + "\n")
    if problems:
        for problem in problems:
            print(f"scenario: {problem}")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description="Stimulus from a case file, and the case the board ran from a capture.")
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_parser = commands.add_parser("prepare")
    prepare_parser.add_argument("case")
    prepare_parser.add_argument("--stimulus", required=True)
    prepare_parser.add_argument("--ranks", required=True)
    prepare_parser.add_argument("--plan", required=True)
    prepare_parser.add_argument("--pause", action="append", default=[], help="kind:slot[:argument[:shift in ps]]")
    prepare_parser.add_argument("--extra-ranks", type=int, default=0)
    prepare_parser.add_argument("--seed", type=int, default=1)
    prepare_parser.add_argument("--lag", help="link:offset, a station link's filler labels after each strike")
    prepare_parser.add_argument("--dark", help="mask:crossings, station links silent after each strike")
    prepare_parser.add_argument("--busy", help="percent:mask, station links busy from each pause to the running "
                                                "output, those in the mask in every crossing")
    realize_parser = commands.add_parser("realize")
    realize_parser.add_argument("case")
    realize_parser.add_argument("--plan", required=True)
    realize_parser.add_argument("--capture", required=True)
    realize_parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            prepare(arguments)
            return 0
        return realize(arguments)
    except (CaseError, OSError) as error:
        print(f"scenario: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
