#!/usr/bin/env python3
import argparse
import bisect
import json
import re
import sys

from frames import (SEG1, SEG2, Case, CaseError, match_crc_ok, match_kind, neighbor_kind, read_expected,
                    sorter_crc_ok, sorter_flagged, sorter_kind, sorter_label, sorter_present, sorter_ranks,
                    station_crc_ok, station_label, station_type, match_label)

CROSSING = 25000
LATENCY_LIMIT = {"A": 11, "B": 12}     # crossings
FLAGGED_MATCH = 0x555AAA555
FLAGGED_STATION = 0xCDADC8               # type, station, phi, bend and quality of a flagged IDLE frame


class Capture:
    """Every line of a capture file, parsed; an unknown line is an error."""

    def __init__(self, path):
        self.crossings = []          # (crossing, time, slot)
        self.frames = {"S": [], "M": [], "L": [], "R": [], "I": [], "J": []}
        self.bad = {"S": [], "M": [], "L": [], "R": [], "I": [], "J": []}
        self.unlocked = {"S": [], "M": [], "L": [], "R": [], "I": [], "J": []}   # (time, frame, CRC good)
        self.events = []             # (kind, fields)
        self.errors = []
        self.header = {}
        self.done = False
        self.contention = {}
        self.sram_access = {}
        self.counters = {}
        self.snapshots = {}          # tag -> {link: [eight counts]}
        with open(path) as handle:
            for number, raw in enumerate(handle, 1):
                item = raw.split()
                if not item:
                    continue
                try:
                    self._parse(item)
                except (ValueError, IndexError, KeyError):
                    raise CaseError(f"{path}:{number}: unparsed line '{raw.strip()}'")
        self.times = [time for _, time, _ in self.crossings]

    def _parse(self, item):
        key = item[0]
        if key == "X":
            self.crossings.append((int(item[1]), int(item[2]), int(item[3])))
        elif key == "F":
            self.frames[item[1]].append((int(item[2]), int(item[3], 16)))
        elif key == "BAD":
            self.bad[item[1]].append((int(item[2]), int(item[3], 16)))
        elif key == "UNLOCKED":
            self.unlocked[item[1]].append((int(item[2]), int(item[3], 16), item[4] == "1"))
        elif key == "HEADER":
            fields = item[1:]
            self.header = {fields[i]: fields[i + 1] for i in range(0, len(fields), 2)}
        elif key == "ERROR":
            self.errors.append(" ".join(item[1:]))
        elif key == "DONE":
            self.done = True
        elif key == "CONTENTION":
            self.contention[item[1]] = int(item[2])
        elif key == "SRAMACCESS":
            self.sram_access[item[1]] = (int(item[2]), int(item[3]))
        elif key == "COUNTER":
            self.counters[(int(item[1]), int(item[2]))] = int(item[3])
        elif key == "COUNTERS":
            if len(item) != 12:
                raise ValueError("eight counts")
            self.snapshots.setdefault(item[1], {})[int(item[2])] = [int(word) for word in item[4:12]]
        elif key in ("SKEW", "RANKS", "ID", "CONFIG", "TABLES", "STATUS", "LOCK", "UNLOCK", "START", "COMMIT",
                     "COMMITS", "PAUSE", "STRIKE", "RELEASE", "ACCESS", "ACCESSRESULT", "IDREAD", "READY",
                     "RESUME", "RANKRESET", "RANKCHECK", "DIAG", "DIVIDER", "FIRSTFRAME", "LEARN"):
            self.events.append((key, item[1:]))
        elif key in ("CONFIGWRITE", "CLOCKSTART", "REGCHECK", "SPYARM", "SPYSTOP", "SPYSTATUS", "SPYENTRY", "SPREAD",
                     "BUSY", "ALIGN", "ALIGNED", "PROBEALIGNED", "CONTROLWRITE", "LINKRESET"):
            self.events.append((key, item[1:]))
        else:
            raise KeyError(key)

    def event_list(self, kind):
        return [fields for key, fields in self.events if key == kind]


class Probe:
    """The model's account of a case from tb/case_probe: filings, tracks with their verdicts, sent tracks."""

    def __init__(self, path):
        self.filings = []            # (slot, link, outcome, label)
        self.tracks = {}             # pass -> [(d, verdict, segments)] in track order
        self.sent = {}               # crossing -> [(pass, d, segments)] best first
        self.counters = {}           # link -> {name: value}
        with open(path) as handle:
            for number, raw in enumerate(handle, 1):
                item = raw.split()
                try:
                    if item[0] == "filing":
                        self.filings.append((int(item[1]), int(item[2]), item[3], int(item[5])))
                    elif item[0] == "track":
                        self.tracks.setdefault(int(item[1]), []).append(
                            (int(item[11]), item[15], item[13]))
                    elif item[0] == "sent":
                        self.sent.setdefault(int(item[1]), []).append((int(item[4]), int(item[6]), item[-1]))
                    elif item[0] == "counters":
                        self.counters[int(item[1])] = {item[i]: int(item[i + 1]) for i in range(2, len(item), 2)}
                    elif item[0] not in ("crossing", "rules"):
                        raise ValueError(item[0])
                except (ValueError, IndexError):
                    raise CaseError(f"{path}:{number}: unparsed probe line '{raw.strip()}'")


COUNTER_INDEX = {"crc_errors": 0, "late": 1, "early": 2, "overflow": 3, "station_errors": 4, "label_errors": 5,
                 "edge_late": 7}


class Checks:
    def __init__(self, name):
        self.name = name
        self.results = []

    def add(self, title, passed, detail=""):
        self.results.append((title, bool(passed), detail))
        print(f"{'PASS' if passed else 'FAIL'} {title}{': ' + detail if detail else ''}")

    def verdict(self):
        failed = [title for title, passed, _ in self.results if not passed]
        if not self.results:
            failed = ["no checks ran"]
        print(f"TEST {self.name} {'PASS' if not failed else 'FAIL'}"
              f"{' (' + ', '.join(failed) + ')' if failed else ''}")
        return 0 if not failed else 1


def map_by_label(capture, time, label, phase):
    """Crossing whose nominal station frame start lies within 16 crossings before time and has the label."""
    index = bisect.bisect_right(capture.times, time - phase) - 1
    for back in range(0, 40):
        if index - back < 0:
            break
        crossing, start, slot = capture.crossings[index - back]
        if time - (start + phase) >= 16 * CROSSING:
            break
        if crossing % 16 == label:
            return crossing, start, slot
    return None


def map_by_time(capture, time):
    """Index of the crossing in which a forwarded frame started. The board sends it at a fixed time
    after the clock edge, so the input phase plays no part."""
    index = bisect.bisect_right(capture.times, time - CROSSING) - 1
    if index < 0 or index + 1 >= len(capture.crossings):
        return None
    return index + 1


def frame_diff(expected, captured, bits):
    different = expected ^ captured
    positions = [index for index in range(bits) if (different >> index) & 1]
    return f"expected {expected:0{bits // 4}x} captured {captured:0{bits // 4}x} bits {positions[:8]}"


def pause_windows(capture):
    """Time spans from each pause to its resume, in which filler and disturbances run."""
    starts = {int(fields[0]): int(fields[3]) for fields in capture.event_list("PAUSE")}
    resumes = {int(fields[0]): int(fields[2]) for fields in capture.event_list("RESUME")}
    crossing_time = {crossing: time for crossing, time, _ in capture.crossings}
    windows = []
    for identifier, crossing in starts.items():
        begin = crossing_time.get(crossing, 0)
        end = crossing_time.get(resumes.get(identifier), float("inf"))
        windows.append((begin, end + 16 * CROSSING))
    return windows


# CONFIG COPIES, REGISTER READBACK, IDLE LABELS AND SPY ENTRIES
FRAME_MASK = (1 << 36) - 1


def sent_by_slot(capture, side):
    """Neighbor output frames by send slot, mapped as for the comparison with the model."""
    sent = {}
    for time, frame in capture.frames[side]:
        index = map_by_time(capture, time)
        if index is not None and capture.crossings[index - 1][2] >= 0:
            sent[capture.crossings[index - 1][2]] = frame
    return sent


def frames_by_crossing(capture, side):
    """Captured frames by the index of the crossing in which their first bit lies."""
    frames = {}
    for time, frame in capture.frames[side]:
        index = bisect.bisect_right(capture.times, time) - 1
        if index >= 0:
            frames[index] = frame
    return frames


def is_idle(frame):
    return station_type(frame) == 3 and station_crc_ok(frame)


# COUNTERS
# Counter j of link k, the counts that apply to each link, and those that the traffic of the
# counter cases moves. Realignments and the overflow of a neighbor link are never moved.
COUNTER_NAMES = ("CRC error", "late", "early", "overflow", "station error", "label error", "realignment", None)


def counter_name(link, counter):
    if counter == 7:
        return "edge late" if link == 1 else "forwarder drop" if link >= 4 else None
    if counter in (4, 5) and link >= 4:
        return None
    return COUNTER_NAMES[counter]


def counter_moved(link, counter):
    return counter_name(link, counter) is not None and counter != 6 and not (link >= 4 and counter == 3)


def edge_copies(case, variant, side):
    """Station frames that the forwarder copies for a side: SEG1 or SEG2 with the link's own station."""
    left, right = case.config.get("EDGE_LEFT", 16), case.config.get("EDGE_RIGHT", 240)
    copied = 0
    for slot, frames in case.slots.items():
        for link in range(4):
            frame = frames[link]
            if frame is None or station_type(frame) not in (1, 2) or (frame >> 32) & 3 != link:
                continue
            if variant == "A" and station_type(frame) == 2 and link != 1:
                continue
            high = (frame >> 24) & 0xFF
            copied += (high < left) if side == "L" else (high >= right)
    return copied


def counter_checks(checks, capture, options, case_path, variant):
    snapshots = capture.snapshots

    def snapshot(tag):
        found = snapshots.get(tag, {})
        return found if all(link in found for link in range(6)) else None

    def by_kind(before, after, keep):
        """Per count kind, the links whose count differs from what it must be."""
        wrong = {}
        for link in range(6):
            for counter in range(8):
                name = counter_name(link, counter) or "not applicable"
                value = after[link][counter]
                wanted = before[link][counter] if keep and counter_name(link, counter) else 0
                wrong.setdefault(name, [])
                if value != wanted:
                    wrong[name].append(f"link {link} counter {counter} {value} (wanted {wanted})")
        return wrong

    # Traffic before the board reset moves every count to a value off the multiples of 256.
    if "counters_cleared" in options:
        before = snapshot("before_0")
        if before is None:
            checks.add("traffic moved every count to a value that is not a multiple of 256", False,
                       "no complete before_0 counter snapshot")
        else:
            stuck = [f"link {link} counter {counter} {before[link][counter]}" for link in range(6)
                     for counter in range(8) if counter_moved(link, counter) and before[link][counter] % 256 == 0]
            checks.add("traffic moved every count to a value that is not a multiple of 256", not stuck,
                       "; ".join(stuck[:6]) + (f" and {len(stuck) - 6} more" if len(stuck) > 6 else "") if stuck else
                       " ".join(f"link {link}: {before[link]}" for link in range(6)))

    # After board_reset_n and a bring-up on EMPTY frames every count reads 0. The bring-up itself can
    # count CRC errors and realignments while the receivers scan their taps, and label errors in the
    # crossing that teaches LC, so those three are reported and not checked.
    cleared = options.get("counters_cleared")
    if cleared:
        excluded = set(cleared.get("excluded", []))
        after = snapshot(cleared["after"])
        before = snapshot("before_0")
        if after is None or before is None:
            checks.add("counters read after board_reset_n", False, f"no complete {cleared['after']} snapshot")
        else:
            wrong = by_kind(before, after, keep=False)
            for name in ("late", "early", "overflow", "station error", "edge late", "forwarder drop", "not applicable",
                         "CRC error", "label error", "realignment"):
                if name in excluded:
                    values = [after[link][counter] for link in range(6) for counter in range(8)
                              if counter_name(link, counter) == name]
                    print(f"INFO {name} counts after board_reset_n, not checked: {values}")
                    continue
                title = f"{name} counts read 0 after board_reset_n" if name != "not applicable" else \
                    "counters that do not apply read 0 after board_reset_n"
                checks.add(title, not wrong[name],
                           "; ".join(wrong[name][:6]) if wrong[name] else "")

    # Every count is the same after a core or left link reset as before it. The traffic since the
    # last reset, or since the start, has moved every count by a step off the multiples of 256.
    previous = {link: [0] * 8 for link in range(6)}
    for first, second, what in options.get("counters_kept", []):
        before, after = snapshot(first), snapshot(second)
        if before is None or after is None:
            checks.add(f"counters read around the {what}", False, f"no complete {first} or {second} snapshot")
            continue
        stuck = [f"link {link} counter {counter} {before[link][counter] - previous[link][counter]}"
                 for link in range(6) for counter in range(8)
                 if counter_moved(link, counter) and (before[link][counter] - previous[link][counter]) % 256 == 0]
        checks.add(f"traffic before the {what} moved every count by a step that is not a multiple of 256", not stuck,
                   "; ".join(stuck[:6]) + (f" and {len(stuck) - 6} more" if len(stuck) > 6 else "") if stuck else
                   " ".join(f"link {link}: {before[link]}" for link in range(6)))
        previous = after
        wrong = by_kind(before, after, keep=True)
        for name in ("CRC error", "late", "early", "overflow", "station error", "label error", "realignment",
                     "edge late", "forwarder drop", "not applicable"):
            title = f"{name} counts unchanged across the {what}" if name != "not applicable" else \
                f"counters that do not apply read 0 after the {what}"
            checks.add(title, not wrong[name], "; ".join(wrong[name][:6]) if wrong[name] else "")

    # Forwarder drops: the frames of the case copied for a side less the forwarded frames seen on
    # that neighbor output. The case ends with EMPTY slots, so no frame is still held at the end.
    drops = options.get("forwarder_drops")
    if drops:
        case = Case(case_path) if case_path else None
        for side, link in (("L", 4), ("R", 5)):
            copied = edge_copies(case, variant, side) if case else 0
            sent = sum(1 for _, frame in capture.frames[side] if station_type(frame) in (1, 2))
            board = capture.counters.get((link, 7))
            if side == "L":
                checks.add("more than 65,535 frames dropped on the left side", copied - sent > drops["minimum"],
                           f"{copied} copied, {sent} sent, {copied - sent} dropped")
            checks.add(f"forwarder drops of the {'left' if side == 'L' else 'right'} side equal the frames copied "
                       f"and not sent", board is not None and board == copied - sent,
                       f"counter {board if board is not None else 'not read'}, {copied} copied, {sent} sent")


def register_and_forwarder_checks(checks, capture, options, case_path):
    # A CONFIG write made before the word clocks run must reach the forwarder, so station-2
    # frames between the reset edges and the written edges leave in send slot r+1.
    if options.get("config_before_clocks"):
        writes = [int(fields[0]) for fields in capture.event_list("CONFIGWRITE")]
        starts = {fields[0]: int(fields[1]) for fields in capture.event_list("CLOCKSTART")}
        found = bool(writes) and "word_left" in starts
        checks.add("CONFIG written before the first left word clock edge", found and writes[0] < starts["word_left"],
                   f"write done at {writes[0] / 1e6:.1f} us, first edge at {starts['word_left'] / 1e6:.1f} us, "
                   f"first core clock edge at {starts['core'] / 1e6 if 'core' in starts else float('nan'):.1f} us"
                   if found else "no CONFIGWRITE or CLOCKSTART line")
    if options.get("written_edges"):
        case = Case(case_path) if case_path else None
        readback = capture.event_list("CONFIG")
        if case is None:
            checks.add("CONFIG reads back what was written", False, "no case")
        else:
            config = case.config
            wanted = (config.get("SECTOR_PARITY", 0) << 20) | (config.get("ETA_REGION", 0) << 16) \
                | (config.get("EDGE_RIGHT", 240) << 8) | config.get("EDGE_LEFT", 16)
            checks.add("CONFIG reads back what was written", readback and int(readback[0][0], 16) == wanted,
                       f"read {readback[0][0] if readback else '-'}, written {wanted:08x}")
            left, right = config.get("EDGE_LEFT", 16), config.get("EDGE_RIGHT", 240)
            sent = {side: sent_by_slot(capture, side) for side in ("L", "R")}
            last = {side: max(sent[side]) if sent[side] else -1 for side in sent}
            tried, wrong = 0, []
            for slot, frames in sorted(case.slots.items()):
                frame = frames[1]
                if frame is None or station_type(frame) not in (1, 2) or (frame >> 32) & 3 != 1:
                    continue
                high = (frame >> 24) & 0xFF
                side = "L" if 0x10 <= high < left else "R" if right <= high < 0xF0 else None
                if side is None or slot + 1 > last[side]:
                    continue
                tried += 1
                if sent[side].get(slot + 1) != frame:
                    wrong.append((slot, side, frame, sent[side].get(slot + 1)))
            detail = f"{tried - len(wrong)} of {tried} sent, {options['written_edges']} needed"
            if wrong:
                slot, side, frame, got = wrong[0]
                detail += f", first slot {slot} ({frame:09x}) on {side} in send slot {slot + 1}: " + \
                          (f"{got:09x}" if got is not None else "nothing captured")
            checks.add("station-2 frames between the reset edges and the written edges forwarded in send slot r+1",
                       tried >= options["written_edges"] and not wrong, detail)

    # Unused register bits read 0 and ignore writes.
    if options.get("register_readback"):
        lines = capture.event_list("REGCHECK")
        for fields in lines:
            address, written, read, wanted = (int(value, 16) for value in fields[:4])
            checks.add(f"register {address:04x} reads {wanted:08x} after a write of {written:08x}", read == wanted,
                       f"read {read:08x}")
        checks.add("register readbacks made", len(lines) >= options["register_readback"],
                   f"{len(lines)} of {options['register_readback']}")

    # Until LC is learned after a reset the IDLE label counts on by one per crossing from the
    # last label sent, and after it follows the send slot, so the IDLE frames of one unbroken
    # stretch of a neighbor output carry the label of their crossing plus a constant. The stretch
    # from each start of the transmitter to eight crossings after the first LEARN is left out,
    # because the label it counts from is its own and the learned one reaches the send slot
    # some crossings after the core takes it.
    if options.get("idle_labels"):
        windows = pause_windows(capture)
        learned = sorted(int(fields[1]) for fields in capture.event_list("LEARN"))
        for side in ("L", "R"):
            locks = [int(fields[1]) for fields in capture.event_list("LOCK") if fields[0] == side]
            exempt = []
            for lock in locks:
                after = [time for time in learned if time > lock]
                exempt.append((lock, after[0] + 8 * CROSSING if after else float("inf")))
            frames = sorted(capture.frames[side])
            pairs, inside, wrong = 0, [0] * len(windows), []
            last, previous = None, None
            for time, frame in frames:
                if previous is None or abs(time - previous - CROSSING) > 2000:
                    last = None
                previous = time
                if any(begin <= time < end for begin, end in exempt):
                    last = None
                    continue
                if not is_idle(frame):
                    continue
                if last is not None:
                    steps = round((time - last[0]) / CROSSING)
                    pairs += 1
                    for index, (begin, end) in enumerate(windows):
                        inside[index] += begin <= time < end
                    if station_label(frame) != (last[1] + steps) % 16:
                        wrong.append((time, last[1], station_label(frame), steps))
                last = (time, station_label(frame))
            needed = options["idle_labels"]
            detail = f"{pairs} IDLE frames checked, per pause {' '.join(map(str, inside)) or 'none'}, {needed} needed in each"
            if wrong:
                time, before, after, steps = wrong[0]
                detail += f", {len(wrong)} jumps, first {before} then {after} {steps} crossings later at " \
                          f"{time / 1e6:.3f} us"
            checks.add(f"IDLE labels of neighbor output {side} count on by one per crossing across core resets",
                       inside and min(inside) >= needed and not wrong, detail)

    # The spy entries hold each neighbor output frame as it was on the link, IDLE frames included,
    # and every frame of an entry is the one on its link in the same crossing. Output frames are
    # placed by the crossing in which their first bit lies, and the sorter and match fields, which
    # take their frames from the transmitters' own registers, give the offset that the neighbor
    # outputs must share.
    if options.get("spy_outputs"):
        entries = []
        for fields in capture.event_list("SPYENTRY"):
            words = [int(value, 16) for value in fields[2:11]]
            low = words[0] | (words[1] << 32)                             # entry bits from 0
            high = sum(word << (32 * index) for index, word in enumerate(words[2:]))   # from 192
            entries.append({"I": low & FRAME_MASK, "S": (high >> 24) & ((1 << 72) - 1),
                            "M": (high >> 96) & ((1 << 48) - 1), "L": (high >> 144) & FRAME_MASK,
                            "R": (high >> 180) & FRAME_MASK, "status": int(fields[11], 16)})
        needed = options["spy_outputs"]
        blocked = any(entry["status"] >> 10 & 1 for entry in entries)
        checks.add("spy entries read", len(entries) >= needed and not blocked,
                   f"{len(entries)} of {needed}" + (", a read was blocked" if blocked else ""))
        if len(entries) < needed:
            return
        inputs = frames_by_crossing(capture, "I")
        starts = [index for index in inputs
                  if all(inputs.get(index + offset) == entry["I"] for offset, entry in enumerate(entries))]
        checks.add("spy entries hold station link 1 as driven, in consecutive crossings", len(starts) == 1,
                   f"{len(starts)} matching positions" + (f", crossing {capture.crossings[starts[0]][0]}"
                                                          if len(starts) == 1 else ""))
        if len(starts) != 1:
            return
        start = starts[0]
        offsets = {}
        for side in ("S", "M", "L", "R"):
            sent = frames_by_crossing(capture, side)
            stored = [entry[side] for entry in entries]
            found = [shift for shift in range(-16, 17)
                     if all(sent.get(start + shift + offset) == frame for offset, frame in enumerate(stored))]
            offsets[side] = found
            if side in ("S", "M"):
                checks.add(f"spy entries hold the {'sorter' if side == 'S' else 'match'} frames as sent",
                           found, f"offsets that match {found}")
                continue
            shift = offsets["S"][0] if offsets["S"] else 0
            on_link = [sent.get(start + shift + offset) for offset in range(len(stored))]
            rotated = sum(1 for frame, link in zip(stored, on_link) if link is not None and frame != link
                          and frame == ((link << 12) | (link >> 24)) & FRAME_MASK)
            zero = sum(1 for frame, link in zip(stored, on_link) if frame == 0 and link)
            idle = sum(1 for link in on_link if link is not None and is_idle(link))
            forwarded = sum(1 for link in on_link if link is not None and not is_idle(link))
            detail = f"{len(stored)} entries, {idle} IDLE and {forwarded} forwarded on the link"
            if found:
                detail += f", offsets that match {found}"
            else:
                different = next(offset for offset, (frame, link) in enumerate(zip(stored, on_link)) if frame != link)
                detail += f", at the sorter offset {rotated} stored as words 1, 2, 0 and {zero} as zero, " \
                          f"first entry {different}: stored {stored[different]:09x}, on the link " + \
                          (f"{on_link[different]:09x}" if on_link[different] is not None else "nothing")
            checks.add(f"spy entries hold neighbor output {side} frames as sent", found and idle and forwarded,
                       detail)
        same = len(offsets["S"]) == 1 and all(offsets["S"][0] in offsets[side] for side in ("M", "L", "R"))
        checks.add("spy entries hold the sorter, match and neighbor output frames of one crossing", same,
                   ", ".join(f"{side} {offsets[side]}" for side in ("S", "M", "L", "R")))


# PHASE SPREAD
def phase_spread_checks(checks, capture, wanted, variant, outputs):
    """Each resync gives every input pair its own phase in the input phase window. The links must
    align within the relock budget, and every frame of the following slots must equal the model and
    leave at the latency of the nominal phase."""
    sorter, match, neighbor, latencies, expected, complete = outputs
    early, late = int(capture.header.get("spread_early", 0)), int(capture.header.get("spread_late", 0))
    draws = [(int(fields[0]), int(fields[1]), int(fields[2]), [int(value) for value in fields[4:]])
             for fields in capture.event_list("SPREAD")]

    # draws over the whole window
    inside = all(len(phases) == 18 and all(-early <= value <= late for value in phases) for _, _, _, phases in draws)
    spanning = [(number, link + 1) for number, _, _, phases in draws for link in range(4)
                if -early in phases[3 * link:3 * link + 3] and late in phases[3 * link:3 * link + 3]]
    reaching = all(late in phases[:12] for _, _, _, phases in draws)
    detail = f"{len(draws)} draws of {wanted['draws']}, window -{early} to +{late} ps" + "".join(
        f", draw {number} station {min(phases[:12])} to {max(phases[:12])} ps, neighbor {min(phases[12:])} to "
        f"{max(phases[12:])} ps" for number, _, _, phases in draws if len(phases) == 18)
    if spanning:
        detail += ", both ends on " + " ".join(f"station link {link} in draw {number}" for number, link in spanning)
    checks.add("pair phases drawn over the whole input phase window",
               len(draws) >= wanted["draws"] and early == wanted["early_ps"] and late == wanted["late_ps"]
               and inside and spanning and reaching, detail)

    # latency from the earliest station first bit of each stretch
    pauses = sorted((int(fields[2]), int(fields[0])) for fields in capture.event_list("PAUSE"))
    phases_of = {pause: phases for _, pause, _, phases in draws}
    strikes = {int(fields[0]): int(fields[1]) for fields in capture.event_list("STRIKE")}
    aligned = {int(fields[0]): (int(fields[1]), int(fields[3], 16)) for fields in capture.event_list("ALIGNED")}
    fixed = wanted["fixed_latency_ps"][variant]
    limit = LATENCY_LIMIT[variant] * CROSSING
    worst = None
    for index, (first, pause) in enumerate(pauses):
        last = pauses[index + 1][0] if index + 1 < len(pauses) else float("inf")
        phases = phases_of.get(pause)
        name = f"after resync {pause}"
        if phases is None:
            checks.add(f"links aligned within the relock budget {name}", False, "no phases drawn at this resync")
            continue

        if pause in aligned and pause in strikes:
            took = aligned[pause][0] - strikes[pause]
            checks.add(f"links aligned within the relock budget {name}", took <= wanted["relock_us"] * 1e6,
                       f"{took / 1e9:.3f} ms from the strike, budget {wanted['relock_us'] / 1000:.2f} ms, "
                       f"STATUS {aligned[pause][1]:08x}")
        else:
            waited = [fields for fields in capture.event_list("STATUS") if fields[0] == f"unaligned_{pause}"]
            checks.add(f"links aligned within the relock budget {name}", False,
                       f"not aligned {(int(waited[0][3]) - strikes.get(pause, 0)) / 1e9:.3f} ms after the strike, STATUS "
                       f"{waited[0][1]}" if waited else "no alignment seen")

        slots = [x for x in complete if first <= x < last]
        times = [value for value, slot in latencies if first <= slot < last]
        off = [value for value in times if abs(value - fixed) > wanted.get("tolerance_ps", 50)]
        detail = f"{len(times)} frames, {min(times)} to {max(times)} ps after the crossing edge, fixed {fixed} ps" \
            if times else "no unflagged sorter frame measured"
        if off:
            detail += f", {len(off)} off by {round((off[0] - fixed) / CROSSING):+d} crossings"
        checks.add(f"sorter frames leave at the fixed latency {name}", len(times) >= wanted["frames"] and not off,
                   detail)
        if times:
            spread = max(times) - min(phases[:12])
            worst = spread if worst is None else max(worst, spread)

        counts = []
        equal = True
        for title, found, model in (("sorter", sorter, expected["sorter"]), ("match", match, expected["match"])):
            crossings = [x for x in slots if x in model]
            same = sum(1 for x in crossings if found.get(x) == model[x])
            equal &= same == len(crossings)
            counts.append(f"{title} {same} of {len(crossings)}")
        for side in ("L", "R"):
            sent, model = neighbor.get(side, ({}, {}))
            chosen = [slot for slot in model if first <= slot < last]
            same = sum(1 for slot in chosen if sent.get(slot) == model[slot])
            equal &= same == len(chosen) and bool(chosen)
            counts.append(f"neighbor {side} {same} of {len(chosen)}")
        checks.add(f"output frames equal the model {name}", bool(slots) and equal, ", ".join(counts) + " equal")

    checks.add("latency from the earliest station first bit within the limit", worst is not None and worst <= limit,
               f"{worst / 1000:.3f} ns, limit {limit / 1000:.0f} ns" if worst is not None else "nothing measured")


# RESYNC IN BUSY TRAFFIC
# Times count from the end of the CONTROL write. A station link is aligned when its receiver's
# aligned output, the source of LINK_ALIGN bit 31, rises after the resync, and LINK_ALIGN must
# also read bit 31 clear during the scan and set once the output runs.
def busy_resync_checks(checks, capture, wanted, sorter, expected, complete, latencies):
    bound = wanted["within_us"] * 1e6
    limit = f"{wanted['within_us'] / 1000:.2f} ms"
    full = ", ".join(str(link + 1) for link in wanted["full_links"])
    title = f"station links carry a segment in at least {wanted['percent']} % of the filler crossings, " \
            f"link {full} in every one"
    busy = capture.event_list("BUSY")
    if busy:
        crossings = int(busy[-1][0])
        empty = [int(value) for value in busy[-1][1:5]]
        second = [int(value) for value in busy[-1][5:9]]
        shares = [100.0 * (crossings - count) / crossings for count in empty]
        checks.add(title, all(share >= wanted["percent"] for share in shares)
                   and all(empty[link] == 0 for link in wanted["full_links"]),
                   f"{crossings} crossings, EMPTY {' '.join(map(str, empty))}, SEG2 {' '.join(map(str, second))}, "
                   f"segments in {' '.join(f'{share:.1f}' for share in shares)} %")
    else:
        checks.add(title, False, "no BUSY line")

    resyncs = [fields for fields in capture.event_list("PAUSE") if fields[1] == "resync"]
    strikes = {int(fields[0]): int(fields[1]) for fields in capture.event_list("STRIKE")}
    if not resyncs or int(resyncs[0][0]) not in strikes:
        checks.add(f"station links aligned within {limit} of the resync", False, "no resync struck")
        return
    identifier, slot = int(resyncs[0][0]), int(resyncs[0][2])
    strike = strikes[identifier]

    # The reset can take the receivers down before the write's closing time that STRIKE logs.
    paused = next((time for crossing, time, _ in capture.crossings if crossing == int(resyncs[0][3])), strike)
    changes = [(int(fields[1]), fields[0]) for fields in capture.event_list("PROBEALIGNED") if int(fields[1]) >= paused]
    reads = {(fields[1], int(fields[2])): int(fields[3], 16) for fields in capture.event_list("ALIGN")
             if int(fields[0]) == identifier}
    for link in range(4):
        levels = [(time, bits[3 - link] == "1") for time, bits in changes]
        fell = next((index for index, (_, level) in enumerate(levels) if not level), None)
        rose = next((time for time, level in levels[fell:] if level), None) if fell is not None else None
        if rose is not None:
            detail = f"aligned {(rose - strike) / 1e9:.4f} ms after the resync"
        elif fell is not None:
            detail = f"not aligned in the {(capture.crossings[-1][1] - strike) / 1e9:.3f} ms simulated after the resync"
        else:
            detail = "no PROBEALIGNED line after the resync"
        scan, running = reads.get(("scan", link)), reads.get(("running", link))
        detail += ", LINK_ALIGN " + " ".join(f"{when} {value:08x}" if value is not None else f"{when} not read"
                                             for when, value in (("scanning", scan), ("running", running)))
        checks.add(f"station link {link + 1} aligned within {limit} of the resync",
                   rose is not None and rose - strike <= bound and scan is not None and not scan >> 31
                   and running is not None and running >> 31, detail)

    learned = [int(fields[1]) for fields in capture.event_list("LEARN") if int(fields[1]) > strike]
    checks.add(f"LC learned within {limit} of the resync", learned and learned[0] - strike <= bound,
               f"{(learned[0] - strike) / 1e9:.3f} ms after the resync" if learned else "no LEARN line after the resync")

    # Frames already in the transmitter when the reset arrives may leave unflagged after the strike.
    after = [(time, sorter_flagged(frame)) for time, frame in capture.frames["S"] if time > strike]
    flagged = next((index for index, (_, flag) in enumerate(after) if flag), None)
    running = next((time for time, flag in after[flagged:] if not flag), None) if flagged is not None else None
    checks.add(f"sorter output leaves the flagged state within {limit} of the resync",
               running is not None and running - strike <= bound,
               f"first data frame {(running - strike) / 1e9:.3f} ms after the resync" if running is not None else
               f"{len(after)} frames after the resync, {sum(flag for _, flag in after)} flagged, none after them unflagged")

    later = [x for x in complete if x >= slot]
    equal = [x for x in later if sorter.get(x) == expected["sorter"][x]]
    before = [value for value, measured in latencies if measured < slot]
    since = [value for value, measured in latencies if measured >= slot]
    steady = bool(before) and bool(since) and max(before + since) - min(before + since) <= 50
    checks.add("sorter frames after the resync equal the model at the latency before it",
               later and len(equal) == len(later) and steady,
               f"{len(equal)} of {len(later)} equal, latency {min(since) if since else '-'} to "
               f"{max(since) if since else '-'} ps, before {min(before) if before else '-'} to "
               f"{max(before) if before else '-'} ps")


# RESETS IN FLIGHT
# A reset that reaches its domain while the case plays cuts at most the frame in flight on each
# output of that domain. At the pins this is the last of the frame that started before the reset
# rose and the two after it that is not flagged idle, because the transmitter fixes a frame's kind
# before its word 0 leaves and the serializer adds about a crossing. It must equal the model's
# frame of its crossing or fail its CRC. The frames before it must equal the model, and every frame
# after it in the window must be whole and flagged idle or equal the model. The window ends 16
# crossings after the reset, inside the shortest hold (a resync's 1.28 us), when the frames of the
# crossings before the reset have all left. The outputs of the other side stop through their
# running flag, so there a flagged idle frame may stand for a crossing's frame once the reset has
# risen.
IN_FLIGHT = {"link_right_in_flight": ("RESET_LINK_RIGHT", ("S",)),
             "resync_in_flight": ("RESYNC", ("S", "M", "L", "R")),
             "link_left_in_flight": ("RESET_LINK_LEFT", ("M", "L", "R"))}
DOMAIN_SIDE = {"S": "R", "M": "L", "L": "L", "R": "L"}     # link domain of each output
FLIGHT_BEFORE = 2
FLIGHT_CANDIDATES = 3
FLIGHT_AFTER = 16 * CROSSING
WORD_CYCLE = CROSSING / 3


def output_frames(capture, side):
    """Every frame that a monitor saw as (time, frame, CRC good), in time order."""
    return sorted([(time, frame, True) for time, frame in capture.frames[side]]
                  + [(time, frame, False) for time, frame in capture.bad[side]]
                  + list(capture.unlocked[side]))


def flight_resets(capture):
    """The resets in flight with the time of their write, of each domain's reset and of the resume."""
    writes = {}
    for fields in capture.event_list("CONTROLWRITE"):
        if int(fields[3], 16):
            writes.setdefault(int(fields[0]), int(fields[1]))
    arrivals = sorted((int(fields[1]), fields[0], int(fields[3])) for fields in capture.event_list("LINKRESET"))
    resumes = {int(fields[0]): int(fields[2]) for fields in capture.event_list("RESUME")}
    crossing_time = {crossing: time for crossing, time, _ in capture.crossings}
    found = []
    for fields in capture.event_list("PAUSE"):
        identifier, kind = int(fields[0]), fields[1]
        if kind not in IN_FLIGHT:
            continue
        written = writes.get(identifier)
        reached = {}
        for time, side, played in arrivals:
            if written is not None and written <= time < written + 1000000:
                reached.setdefault(side, (time, played))
        sides = {DOMAIN_SIDE[output] for output in IN_FLIGHT[kind][1]}
        slots = [played for side, (_, played) in reached.items() if side in sides]
        found.append({"id": identifier, "kind": kind, "slot": int(fields[2]), "written": written,
                      "reached": reached, "reset_slot": min(slots) if slots else None,
                      "resume": crossing_time.get(resumes.get(identifier), float("inf"))})
    return found


def frame_slot(capture, side, frames, index, phase, anchor):
    """Case slot of the frame at index: the send slot on the neighbor outputs, and on the sorter and
    match links the crossing of the nearest good frame before position anchor that maps by its
    label, counted on by the frames' distance in time, so that a cut or flagged frame needs no
    label of its own."""
    time = frames[index][0]
    if side in ("L", "R"):
        found = map_by_time(capture, time)
        return capture.crossings[found - 1][2] if found is not None else None
    label = sorter_label if side == "S" else match_label
    for back in range(anchor - 1, max(anchor - 8, -1), -1):
        earlier, frame, good = frames[back]
        if not good:
            continue
        found = map_by_label(capture, earlier, label(frame), phase)
        if found is None:
            continue
        crossing = found[0] + round((time - earlier) / CROSSING)
        for number, _, slot in capture.crossings[max(0, bisect.bisect_left(capture.times, time) - 40):
                                                 bisect.bisect_left(capture.times, time) + 1]:
            if number == crossing:
                return slot
        return None
    return None


def flagged_idle(side, frame):
    if side == "S":
        return sorter_flagged(frame)
    if side == "M":
        return frame >> 12 == FLAGGED_MATCH
    return neighbor_kind(frame, 0, 256) == "flagged"


def model_frame(expected, side, slot):
    if slot is None or slot < 0:
        return None
    if side in ("L", "R"):
        return expected["ntx"][side].get(slot)
    if slot in expected["incomplete"]:
        return None
    return expected["sorter" if side == "S" else "match"].get(slot)


def find_flights(capture, expected, phase):
    """Per reset in flight and output of its domain, the frame in flight and the window around it."""
    results = []
    for reset in flight_resets(capture):
        for side in IN_FLIGHT[reset["kind"]][1]:
            reached = reset["reached"].get(DOMAIN_SIDE[side])
            item = {"reset": reset, "side": side, "reached": reached}
            results.append(item)
            if reached is None:
                continue
            reached = reached[0]
            frames = output_frames(capture, side)
            before = bisect.bisect_right([time for time, _, _ in frames], reached) - 1
            if before < 0 or reached - frames[before][0] >= CROSSING + 500:
                continue
            index = before
            for later in range(before + 1, min(before + FLIGHT_CANDIDATES, len(frames))):
                time, frame, good = frames[later]
                if time - frames[later - 1][0] >= CROSSING + 500:
                    break
                if not (good and flagged_idle(side, frame)):
                    index = later
            item["frames"] = frames
            item["before"] = before
            item["index"] = index
            item["slot"] = frame_slot(capture, side, frames, index, phase, before)
            item["word"] = int((reached - frames[before][0]) // WORD_CYCLE)
            written = reset["written"]
            if written is not None:
                at_write = bisect.bisect_right([time for time, _, _ in frames], written) - 1
                if at_write >= 0 and written - frames[at_write][0] < CROSSING + 500:
                    item["write_word"] = min(2, int((written - frames[at_write][0]) // WORD_CYCLE))
    return results


def model_reset(reset):
    """The slot at which the realized case restarts the model for a reset in flight."""
    if reset["reset_slot"] is None or reset["reset_slot"] < 0:
        return reset["slot"]
    return reset["reset_slot"] + 1


def flight_exclusions(flights):
    """What the window check takes over from the common comparison on the outputs of each reset's
    domain: the slots from the crossing in flight to the one in which the reset rose, and the frames
    from the frame in flight to the resume. On the other outputs, the flagged idle frames from the
    rise of the reset to the resume, and the 16 slots up to the reset that may go without a frame."""
    slots = {side: set() for side in OUTPUT_NAMES}
    times = {side: [] for side in OUTPUT_NAMES}
    bad = {side: [] for side in OUTPUT_NAMES}
    flagged_times = {side: [] for side in OUTPUT_NAMES}
    flagged_slots = {side: set() for side in OUTPUT_NAMES}
    resets = {}
    for item in flights:
        reset, side = item["reset"], item["side"]
        resets[reset["id"]] = reset
        last = model_reset(reset)
        first = item.get("slot") if item.get("slot") is not None else last - 16
        slots[side].update(range(first, last))
        start = item["frames"][item["index"]][0] if "index" in item else \
            item["reached"][0] if item["reached"] else reset["written"] or 0
        times[side].append((start, reset["resume"]))
        bad[side].append((start, start + FLIGHT_AFTER + CROSSING))
    for reset in resets.values():
        last = model_reset(reset)
        start = min((time for time, _ in reset["reached"].values()), default=reset["written"] or 0)
        for side in OUTPUT_NAMES:
            if side not in IN_FLIGHT[reset["kind"]][1]:
                flagged_times[side].append((start, reset["resume"]))
                flagged_slots[side].update(range(last - 16, last))
    return slots, times, bad, flagged_times, flagged_slots


def in_flight_checks(checks, capture, flights, expected, options, phase):
    wanted = options["in_flight"]
    made = {}
    for item in flights:
        made.setdefault(item["reset"]["kind"], set()).add(item["reset"]["id"])
    checks.add("every reset in flight of the test made",
               all(len(made.get(kind, ())) == count for kind, count in wanted["resets"].items()),
               ", ".join(f"{IN_FLIGHT[kind][0]} {len(made.get(kind, ()))} of {count}"
                         for kind, count in wanted["resets"].items()))

    # With "whole" set a frame in flight with a bad CRC fails as well.
    strict = wanted.get("whole", False)
    words, write_words = {}, {}
    ranked, cut_sorter = [], 0
    forwarded = {"L": [], "R": []}
    for item in flights:
        reset, side = item["reset"], item["side"]
        name = f"pause {reset['id']} {IN_FLIGHT[reset['kind']][0]}"
        # The summary takes a title up to its first colon, so the new title has none.
        title = f"{name}, {OUTPUT_NAMES[side]} frame in flight goes out whole and equals the model" if strict \
            else f"{name}: {OUTPUT_NAMES[side]} frame in flight equals the model or fails its CRC"
        digits = {"S": 18, "M": 12}.get(side, 9)
        if reset["written"] is None or item["reached"] is None:
            checks.add(title, False, "no reset write or no rise of the link reset within 1 us of it")
            continue
        reached = item["reached"][0]
        if "index" not in item:
            checks.add(title, False, f"no frame in flight, none started within a crossing before the reset "
                                     f"at {reached / 1e6:.4f} us")
            continue
        frames, index, slot = item["frames"], item["index"], item["slot"]
        time, frame, good = frames[index]
        model = model_frame(expected, side, slot)
        words.setdefault((reset["kind"], side), set()).add(item["word"])
        if "write_word" in item:
            write_words.setdefault((reset["kind"], side), set()).add(item["write_word"])
        head = f"reset {(reached - reset['written']) / 1e3:.1f} ns after the write's last bit and " \
               f"{(reached - frames[item['before']][0]) / 1e3:.1f} ns after the last first bit at the pins " \
               f"(word cycle {item['word']}), frame in flight {(time - reached) / 1e3:+.1f} ns from it"
        if model is None:
            checks.add(title, False, f"{head}; the model has no frame for its crossing "
                                     f"({'slot ' + str(slot) if slot is not None else 'not a case slot'})")
            continue
        if side == "S":
            cut_sorter += 1
            if any(sorter_ranks(model)):
                ranked.append(slot)
        if side in ("L", "R") and station_type(model) in (SEG1, SEG2):
            forwarded[side].append(slot)

        problems, equal, flagged = [], 0, 0
        window = [position for position in range(max(0, item["before"] - FLIGHT_BEFORE), len(frames))
                  if frames[position][0] <= reached + FLIGHT_AFTER]
        for position in window:
            at, seen, whole = frames[position]
            place = frame_slot(capture, side, frames, position, phase, item["before"]) if position != index else slot
            wanted_frame = model_frame(expected, side, place)
            if position == index:
                if whole and seen != model:
                    problems.append(f"in flight {seen:0{digits}x} has a valid CRC, model {model:0{digits}x}")
                if strict and not whole:
                    problems.append(f"in flight {seen:0{digits}x} has a bad CRC, model {model:0{digits}x}")
                equal += whole and seen == model
                continue
            if not whole:
                problems.append(f"bad CRC {(at - reached) / 1e3:+.1f} ns from the reset, not the frame in flight")
            elif position > index and flagged_idle(side, seen):
                flagged += 1
            elif wanted_frame is not None and seen == wanted_frame:
                equal += 1
            else:
                problems.append(f"frame {seen:0{digits}x} {(at - reached) / 1e3:+.1f} ns from the reset, slot "
                                f"{place}, model " + (f"{wanted_frame:0{digits}x}" if wanted_frame is not None
                                                      else "none") + ("" if position < index else ", not flagged"))
        if not flagged:
            problems.append("no flagged idle frame after the frame in flight")
        ranks = f", model ranks {' '.join(map(str, sorter_ranks(model)))}" if side == "S" else ""
        verdict = "equal" if good and frame == model else "bad CRC" if not good else "differs"
        detail = f"{head}; slot {slot} in flight {frame:0{digits}x} ({verdict}), model {model:0{digits}x}{ranks}; " \
                 f"{len(window)} frames compared, {equal} equal the model, {flagged} flagged idle after it"
        if problems:
            detail += "; " + "; ".join(problems[:3]) + (f" and {len(problems) - 3} more" if len(problems) > 3 else "")
        checks.add(title, not problems, detail)

    # The writes close in every word cycle of the frame at the pins, and the domain reset, which
    # rises at the start of a crossing, reaches the output at one word cycle of its frame.
    for kind in wanted["resets"]:
        for side in IN_FLIGHT[kind][1]:
            closed = write_words.get((kind, side), set())
            checks.add(f"{IN_FLIGHT[kind][0]} writes closed in each word cycle of the {OUTPUT_NAMES[side]} frame",
                       closed == {0, 1, 2}, f"word cycles {' '.join(map(str, sorted(closed))) or 'none'}")
            seen = words.get((kind, side), set())
            checks.add(f"{IN_FLIGHT[kind][0]} reached {OUTPUT_NAMES[side]} at one word cycle of the frame",
                       len(seen) == 1, f"word cycles {' '.join(map(str, sorted(seen))) or 'none'}")
    checks.add("sorter frames in flight whose model frame has nonzero ranks in words 1 and 2",
               len(ranked) >= wanted["ranked"],
               f"{len(ranked)} of {cut_sorter} cut frames, {wanted['ranked']} needed, slots "
               f"{' '.join(map(str, ranked)) or 'none'}")
    for side in ("L", "R"):
        checks.add(f"{OUTPUT_NAMES[side]} frames in flight that the model forwards",
                   len(forwarded[side]) >= wanted["forwarded"],
                   f"{len(forwarded[side])}, {wanted['forwarded']} needed, send slots "
                   f"{' '.join(map(str, forwarded[side])) or 'none'}")


# RESETS TAKEN WITH A SKEW
# Units by the domain reset they take, as rtl/mtf_top.v numbers their unit_reset instances:
# receivers 1 to 6 (link) and 7 to 12 (core), core 13, forwarder 14, neighbor transmitters 15 and
# 16, SRAM ports 17 and 18, sorter 19, match 20, counters 21, forwarder drops 22, spy buffer 23.
SKEW_UNITS = {"L": {1, 2, 3, 4, 14, 15, 16, 20, 22, 23}, "R": {5, 6, 17, 18, 19},
              "C": {7, 8, 9, 10, 11, 12, 13, 21}}
SKEW_DOMAINS = {"link_left_in_flight": "L", "link_right_in_flight": "R", "resync_in_flight": "LRC"}
SKEW_LINE = re.compile(r"RESETSKEW unit (\d+) delay (\d+) ps at (\d+)$")
SKEW_REACH = 1000000                     # a domain reset rises within 1 us of its write


def skew_draws(path):
    """(time, unit, delay) of every RESETSKEW line of the simulator log, and the lines not parsed."""
    draws, unparsed = [], []
    with open(path, errors="replace") as handle:
        for line in handle:
            if "RESETSKEW" not in line:
                continue
            found = SKEW_LINE.search(line.strip())
            if found:
                draws.append((int(found.group(3)), int(found.group(1)), int(found.group(2))))
            else:
                unparsed.append(line.strip())
    return sorted(draws), unparsed


def reset_skew_checks(checks, capture, flights, options, case_path, variant, sim_log):
    wanted = options["reset_skew"]
    resets = flight_resets(capture)

    # every unit of the reset's domains drew its own delay
    draws, unparsed = [], []
    try:
        draws, unparsed = skew_draws(sim_log) if sim_log else ([], ["no simulator log given"])
    except OSError as error:
        unparsed = [str(error)]
    checks.add("reset delays read from the simulator log", draws and not unparsed,
               f"{len(draws)} RESETSKEW lines" + (f", not read: {unparsed[0][:120]}" if unparsed else ""))
    # The draws at power-up and at the PLL lock do not count.
    units = sorted({unit for time, unit, _ in draws for reset in resets if reset["written"] is not None
                    and reset["written"] <= time < reset["written"] + SKEW_REACH})
    checks.add(f"each of units 1 to {wanted['units']} took a reset in flight after a delay of its own",
               units == list(range(1, wanted["units"] + 1)),
               f"units {' '.join(map(str, units)) or 'none'}")
    for reset in resets:
        name = f"pause {reset['id']} {IN_FLIGHT[reset['kind']][0]}"
        expected = set().union(*(SKEW_UNITS[domain] for domain in SKEW_DOMAINS[reset["kind"]]))
        if reset["written"] is None:
            checks.add(f"{name}, every unit of its domains drew a delay", False, "no reset write")
            continue
        inside = [(unit, delay) for time, unit, delay in draws
                  if reset["written"] <= time < reset["written"] + SKEW_REACH]
        drawn = [unit for unit, _ in inside]
        missing = sorted(expected - set(drawn))
        extra = sorted(set(drawn) - expected)
        twice = sorted({unit for unit in drawn if drawn.count(unit) > 1})
        delays = [delay for _, delay in inside]
        detail = f"{len(set(drawn) & expected)} of {len(expected)} units"
        if delays:
            detail += f", delays {min(delays)} to {max(delays)} ps"
        if missing:
            detail += f", none from units {' '.join(map(str, missing))}"
        if extra:
            detail += f", also units {' '.join(map(str, extra))} of another domain"
        if twice:
            detail += f", units {' '.join(map(str, twice))} twice"
        checks.add(f"{name}, every unit of its domains drew a delay", not missing and not extra and not twice,
                   detail)

    # labels through each reset, on every output
    case = Case(case_path) if case_path else None
    edges = (case.config.get("EDGE_LEFT", 16), case.config.get("EDGE_RIGHT", 240)) if case else (16, 240)
    last_time = capture.crossings[-1][1] if capture.crossings else 0
    for reset in resets:
        name = f"pause {reset['id']} {IN_FLIGHT[reset['kind']][0]}"
        if reset["written"] is None or reset["resume"] == float("inf"):
            checks.add(f"{name} written and resumed", False, f"write {reset['written']}, no resume")
            continue
        begin, end = reset["written"] - 4 * CROSSING, min(reset["resume"] + 16 * CROSSING, last_time)
        for side in OUTPUT_NAMES:
            good = sorted([(time, frame) for time, frame in capture.frames[side] if begin <= time < end]
                          + [(time, frame) for time, frame, ok in capture.unlocked[side] if ok and begin <= time < end])
            label_check(checks, side, good, variant, edges, name, reset["written"])


# TRANSMITTERS THROUGH RESETS
RESET_NAMES = {"resync": "RESYNC", "link_right": "RESET_LINK_RIGHT", "link_left": "RESET_LINK_LEFT"}
OUTPUT_NAMES = {"S": "sorter", "M": "match", "L": "neighbor output L", "R": "neighbor output R"}
RESYNC_HOLD = 64 * 20000                 # 64 clk_ctrl cycles
# The reset write acts through the register bus synchronizers, the sequencer's domain reset
# path (145 to 185 ns to the rise), the synchronizer that sees the reset and each transmitter's
# own synchronizer, so the outputs are taken as held from 12 crossings (300 ns) after its last
# bit, and the one frame that the reset may cut must start before that.
HELD_MARGIN = 12 * CROSSING


def frame_kind(side, frame, variant, edges):
    if side == "S":
        return sorter_kind(frame)
    if side == "M":
        return match_kind(frame, variant)
    return neighbor_kind(frame, edges[0] if side == "L" else None, edges[1])


def frame_label(side, frame):
    return sorter_label(frame) if side == "S" else match_label(frame) if side == "M" else station_label(frame)


def label_check(checks, side, good, variant, edges, name, strike):
    """Labels of the crossing on one output through a reset, from its good frames in time order.
    On the neighbor outputs only IDLE frames carry one."""
    labelled = [(time, frame) for time, frame in good
                if side in ("S", "M") or frame_kind(side, frame, variant, edges) in ("idle", "flagged")]
    jumps = []
    for (before, first), (after, second) in zip(labelled, labelled[1:]):
        steps = round((after - before) / CROSSING)
        if frame_label(side, second) != (frame_label(side, first) + steps) % 16:
            jumps.append((after, frame_label(side, first), frame_label(side, second), steps))
    detail = f"{len(labelled)} frames, {len(jumps)} jumps"
    if jumps:
        time, old, new, steps = jumps[0]
        detail += f", first {old} then {new} {steps} crossings later, {(time - strike) / 1e3:+.1f} ns " \
                  f"from the reset write"
        following = [f"{old} to {new}" for _, old, new, _ in jumps[1:4]]
        if following:
            detail += f", then {', '.join(following)}"
    title = "labels" if side in ("S", "M") else "IDLE labels"
    checks.add(f"{OUTPUT_NAMES[side]} {title} count on by one per crossing through and after {name}",
               len(labelled) > 1 and not jumps, detail)


def transmitter_reset_checks(checks, capture, options, case_path, variant):
    """Every output frame from four crossings before each reset write to 16 crossings after the
    case resumes: one frame per crossing at the same bit position, at most one bad frame and that
    one cut by the reset, frames of the defined kinds only, flagged idle while a domain is held,
    and labels that count on by one per crossing (IDLE frames only on the neighbor outputs).
    The frames that a monitor saw at its last position while unlocked count as well."""
    wanted = options["tx_link_resets"]
    case = Case(case_path) if case_path else None
    edges = (case.config.get("EDGE_LEFT", 16), case.config.get("EDGE_RIGHT", 240)) if case else (16, 240)
    crossing_time = {crossing: time for crossing, time, _ in capture.crossings}
    last_time = capture.crossings[-1][1] if capture.crossings else 0
    writes = {}
    for fields in capture.event_list("CONTROLWRITE"):
        writes.setdefault(int(fields[0]), []).append((int(fields[1]), int(fields[3], 16)))
    resumes = {int(fields[0]): int(fields[2]) for fields in capture.event_list("RESUME")}
    unlocks = [(fields[0], int(fields[1])) for key, fields in capture.events if key == "UNLOCK"]
    made = [(int(fields[0]), fields[1]) for fields in capture.event_list("PAUSE") if fields[1] in RESET_NAMES]
    checks.add("every reset of the test made", sorted(kind for _, kind in made) == sorted(wanted),
               f"made {' '.join(kind for _, kind in made) or 'none'}, wanted {' '.join(wanted)}")

    for identifier, kind in made:
        name = RESET_NAMES[kind]
        done = writes.get(identifier, [])
        strike = done[0][0] if done and done[0][1] else None
        release = done[1][0] if len(done) > 1 and done[1][1] == 0 else None
        if kind == "resync" and strike is not None:
            release = strike + RESYNC_HOLD
        resume = crossing_time.get(resumes.get(identifier))
        if strike is None or release is None or resume is None:
            checks.add(f"{name} made and released", False,
                       f"reset write {strike}, release {release}, resume {resume}")
            continue
        hold = options.get("hold_us", {}).get(kind)
        if hold:
            checks.add(f"{name} held {hold[0]} to {hold[1]} us", hold[0] * 1e6 <= release - strike <= hold[1] * 1e6,
                       f"{(release - strike) / 1e6:.2f} us from the last bit of the write to that of the release")
        begin, end = strike - 4 * CROSSING, min(resume + 16 * CROSSING, last_time)

        for side, output in OUTPUT_NAMES.items():
            digits = {"S": 18, "M": 12}.get(side, 9)
            unlocked = [(time, frame, ok) for time, frame, ok in capture.unlocked[side] if begin <= time < end]
            good = sorted([(time, frame) for time, frame in capture.frames[side] if begin <= time < end]
                          + [(time, frame) for time, frame, ok in unlocked if ok])
            bad = sorted([time for time, _ in capture.bad[side] if begin <= time < end]
                         + [time for time, _, ok in unlocked if not ok])
            lost = [time for monitor, time in unlocks if monitor == side and begin <= time < end]

            # one frame per crossing, at most one cut by the reset
            times = sorted([time for time, _ in good] + bad)
            gaps = [(first, second) for first, second in zip(times, times[1:])
                    if abs(second - first - CROSSING) > 500]
            if times and times[0] - begin > CROSSING + 500:
                gaps.insert(0, (begin, times[0]))
            if times and end - times[-1] > CROSSING + 500:
                gaps.append((times[-1], end))
            cut = [time for time in bad if strike <= time < strike + HELD_MARGIN]
            detail = f"{len(times)} frames in {(end - begin) / CROSSING:.0f} crossings, {len(bad)} with a bad CRC"
            if bad:
                detail += f" (first {(bad[0] - strike) / 1e3:+.1f} ns from the reset write)"
            detail += f", {len(lost)} losses of frame lock"
            if gaps:
                detail += f", {len(gaps)} gaps (first {(gaps[0][0] - strike) / 1e3:+.1f} ns to " \
                          f"{(gaps[0][1] - strike) / 1e3:+.1f} ns)"
            checks.add(f"{output} frames whole with a valid CRC through and after {name}",
                       times and not gaps and not lost and len(bad) <= 1 and len(cut) == len(bad), detail)

            # flagged idle while the domain is held
            inside = [(time, frame) for time, frame in good if strike + HELD_MARGIN <= time < release]
            needed = int((release - strike - HELD_MARGIN) / CROSSING) - 1
            kinds = [frame_kind(side, frame, variant, edges) for _, frame in inside]
            allowed = ("flagged",) if side in ("S", "M") else ("flagged", "forwarded")
            other = [(time, frame, found) for (time, frame), found in zip(inside, kinds) if found not in allowed]
            detail = f"{len(inside)} good frames, {needed} crossings, {kinds.count('flagged')} flagged idle"
            if other:
                time, frame, found = other[0]
                detail += f", first other {frame:0{digits}x} ({found or 'no defined kind'}) " \
                          f"{(time - strike) / 1e3:+.1f} ns from the reset write"
            checks.add(f"{output} sends flagged idle frames during {name}",
                       len(inside) >= needed and not other, detail)

            # defined kinds only
            undefined = [(time, frame) for time, frame in good if frame_kind(side, frame, variant, edges) is None]
            detail = f"{len(good)} good frames, {len(undefined)} of no defined kind"
            if undefined:
                time, frame = undefined[0]
                detail += f", first {frame:0{digits}x} {(time - strike) / 1e3:+.1f} ns from " \
                          f"the reset write"
                if release > strike:
                    detail += f", {(time - release) / 1e3:+.1f} ns from the release"
            checks.add(f"{output} frames of a defined kind through and after {name}", good and not undefined, detail)

            label_check(checks, side, good, variant, edges, name, strike)


def main():
    parser = argparse.ArgumentParser(description="Checks a capture against the expected frames and the test rules.")
    parser.add_argument("capture")
    parser.add_argument("expected")
    parser.add_argument("--name", required=True)
    parser.add_argument("--variant", required=True, choices=("A", "B"))
    parser.add_argument("--options", default="{}", help="test checks as JSON")
    parser.add_argument("--realize-status", type=int, default=0)
    parser.add_argument("--latency-file", help="append the measured latency here")
    parser.add_argument("--sim-errors", help="error lines taken from the simulator log")
    parser.add_argument("--sim-log", help="the simulator's own output")
    parser.add_argument("--case", help="the realized case, to check the testbench's own inputs")
    parser.add_argument("--probe", help="tb/case_probe report of the realized case")
    parser.add_argument("--statistics", help="model statistics of a three-sector case set")
    arguments = parser.parse_args()
    options = json.loads(arguments.options)
    checks = Checks(arguments.name)

    try:
        capture = Capture(arguments.capture)
        expected = read_expected(arguments.expected)
    except (CaseError, OSError) as error:
        checks.add("capture and expected files readable", False, str(error))
        return checks.verdict()

    checks.add("simulation ran to its end", capture.done and not capture.errors,
               "; ".join(capture.errors) if capture.errors else ("" if capture.done else "no DONE line"))
    if arguments.sim_errors:
        with open(arguments.sim_errors) as handle:
            errors = [line.strip() for line in handle if line.strip()]
        checks.add("simulator log free of errors", not errors,
                   f"{len(errors)} lines, first: {errors[0][:160]}" if errors else "")
    checks.add("case slots played", any(slot >= 0 for _, _, slot in capture.crossings))
    checks.add("commits performed and reported", arguments.realize_status == 0,
               "" if arguments.realize_status == 0 else "see scenario output above")
    phase = int(capture.header.get("phase", "0"))
    windows = pause_windows(capture)

    def in_pause(time):
        return any(begin <= time < end for begin, end in windows)

    # Frames of an output held by a reset in flight are judged by the window check from the frame
    # in flight on, and their crossings up to the reset are left out of the comparisons below. On
    # the other outputs a flagged idle frame may stand for a frame from the reset on.
    flights = find_flights(capture, expected, phase) if options.get("in_flight") else []
    held_slots, held_times, held_bad, flagged_times, flagged_slots = flight_exclusions(flights)

    def held(side, time, spans=held_times):
        return any(begin <= time < end for begin, end in spans[side])

    def skipped(side, time, frame):
        return held(side, time) or (held(side, time, flagged_times) and flagged_idle(side, frame))

    # SORTER FRAMES
    sorter = {}
    latencies = []
    duplicates = []
    unmapped = 0
    running_seen = False
    early_unflagged = []
    for time, frame in capture.frames["S"]:
        if skipped("S", time, frame):
            continue
        flagged = sorter_flagged(frame)
        if not flagged:
            running_seen = True
        found = map_by_label(capture, time, sorter_label(frame), phase)
        if found is None:
            unmapped += 1
            continue
        crossing, start, slot = found
        if slot < 0:
            continue
        if slot in sorter:
            duplicates.append(slot)
        sorter[slot] = frame
        if not flagged:
            latencies.append((time - start - phase, slot))
    first_frames = capture.frames["S"][:1]
    checks.add("flagged idle sorter frames at power-up",
               bool(first_frames) and sorter_flagged(first_frames[0][1]),
               f"first frame {first_frames[0][1]:018x}" if first_frames else "no sorter frame")

    complete = [x for x in expected["sorter"] if x not in expected["incomplete"] and x not in held_slots["S"]]
    mismatches, missing = [], []
    for crossing in sorted(complete):
        if crossing not in sorter and crossing in flagged_slots["S"]:
            continue
        if crossing not in sorter:
            missing.append(crossing)
        elif sorter[crossing] != expected["sorter"][crossing]:
            mismatches.append(crossing)
    detail = f"{len(complete) - len(mismatches) - len(missing)} of {len(complete)} equal"
    if mismatches:
        first = mismatches[0]
        detail += f", {len(mismatches)} differ (first crossing {first}: " \
                  f"{frame_diff(expected['sorter'][first], sorter[first], 72)})"
    if missing:
        detail += f", {len(missing)} not captured (first {missing[0]})"
    if duplicates:
        detail += f", {len(duplicates)} captured twice"
    checks.add("sorter frames equal the model", complete and not mismatches and not missing and not duplicates,
               detail)

    # LATENCY
    if latencies:
        values = [value for value, _ in latencies]
        low, high = min(values), max(values)
        tolerance = options.get("latency_tolerance_ps", 50)
        odd = [slot for value, slot in latencies if abs(value - values[0]) > tolerance]
        checks.add("latency identical for every frame", high - low <= tolerance,
                   f"{low} to {high} ps over {len(values)} frames"
                   + (f", first outlier slot {odd[0]}" if odd else ""))
        limit = LATENCY_LIMIT[arguments.variant] * CROSSING
        checks.add("latency within the limit", high <= limit,
                   f"{high / 1000:.3f} ns = {high / CROSSING:.2f} crossings, limit {limit / 1000:.0f} ns")
        if arguments.latency_file:
            with open(arguments.latency_file, "a") as handle:
                handle.write(f"{arguments.name} {low} {high}\n")
    else:
        checks.add("latency identical for every frame", False, "no running sorter frame on a case slot")

    # Frames with three nonzero ranks carry the slot-1 rank in word 2 at the last moment, so every
    # stretch of the case between disturbances must hold some, measured and equal to the model.
    if options.get("all_ranks_per_epoch"):
        boundaries = sorted(int(fields[2]) for fields in capture.event_list("PAUSE"))
        measured = {slot for _, slot in latencies}
        epochs = [0] + boundaries
        for index, first in enumerate(epochs):
            last = epochs[index + 1] if index + 1 < len(epochs) else float("inf")
            full = [x for x in complete if first <= x < last and all(sorter_present(expected["sorter"][x]))
                    and all(sorter_ranks(expected["sorter"][x])) and x in measured
                    and sorter.get(x) == expected["sorter"][x]]
            name = "before the first disturbance" if index == 0 else f"after the disturbance at slot {first}"
            checks.add(f"latency measured on frames with three nonzero ranks {name}",
                       len(full) >= options["all_ranks_per_epoch"],
                       f"{len(full)} frames, {options['all_ranks_per_epoch']} needed")

    if options.get("busy_resync"):
        busy_resync_checks(checks, capture, options["busy_resync"], sorter, expected, complete, latencies)

    # MATCH FRAMES
    match = {}
    for time, frame in capture.frames["M"]:
        if skipped("M", time, frame):
            continue
        found = map_by_label(capture, time, match_label(frame), phase)
        if found and found[2] >= 0:
            match[found[2]] = frame
    complete_match = [x for x in expected["match"] if x not in expected["incomplete"] and x not in held_slots["M"]
                      and not (x in flagged_slots["M"] and x not in match)]
    wrong = [x for x in complete_match if match.get(x) != expected["match"][x]]
    detail = f"{len(complete_match) - len(wrong)} of {len(complete_match)} equal"
    if wrong:
        first = wrong[0]
        detail += f", first difference crossing {first}: " + (
            frame_diff(expected["match"][first], match[first], 48) if first in match else "not captured")
    checks.add("match frames equal the model", complete_match and not wrong, detail)

    # NEIGHBOR OUTPUTS
    # The forwarder decides in send slot d and the frame's first bit leaves 21 ns into the next
    # crossing, so a frame belongs to the crossing before the one it started in. That crossing,
    # not the slot number less one, names the send slot: the frame of the last slot before a
    # pause starts in a filler crossing, and the frame before a resumed slot was decided in one.
    lags = []
    neighbor = {}
    for side in ("L", "R"):
        sent = {}
        for time, frame in capture.frames[side]:
            index = map_by_time(capture, time)
            if index is None or skipped(side, time, frame):
                continue
            slot = capture.crossings[index - 1][2]
            if slot >= 0:
                sent[slot] = frame
                lags.append(time - capture.crossings[index - 1][1] - phase)
        # The frame of the last send slot leaves after the capture ends.
        last_sent = max(sent) if sent else -1
        wanted = {slot: frame for slot, frame in expected["ntx"][side].items()
                  if slot <= last_sent and slot not in held_slots[side]
                  and not (slot in flagged_slots[side] and slot not in sent)}
        wrong = [slot for slot in wanted if sent.get(slot) != wanted[slot]]
        neighbor[side] = (sent, wanted)
        detail = f"{len(wanted) - len(wrong)} of {len(wanted)} equal"
        if wrong:
            for shift in (-1, 1):
                shifted = sum(1 for slot in wanted if sent.get(slot + shift) == wanted[slot])
                if shifted > len(wanted) // 2:
                    detail += f", {shifted} equal {abs(shift)} slot {'later' if shift > 0 else 'earlier'}"
        if wrong:
            first = wrong[0]
            detail += f", first difference slot {first}: " + (
                frame_diff(wanted[first], sent[first], 36) if first in sent else "not captured")
        checks.add(f"neighbor output {side} equals the model", wanted and not wrong, detail)

    if options.get("forwarder_lag"):
        low_limit, high_limit = options["forwarder_lag"]
        if lags:
            low, high = min(lags), max(lags)
            checks.add("forwarder lag constant", high - low <= options.get("latency_tolerance_ps", 50),
                       f"{low} to {high} ps")
            checks.add("forwarder lag as specified",
                       low >= low_limit * CROSSING and high <= high_limit * CROSSING,
                       f"{low / CROSSING:.3f} to {high / CROSSING:.3f} crossings, allowed {low_limit} to {high_limit}")
        else:
            checks.add("forwarder lag constant", False, "no forwarded frame on a case slot")

    # TESTBENCH INPUTS
    # The frames on station link 1 and the left neighbor link must be the case's own.
    if arguments.case:
        case = Case(arguments.case)
        for side, link in (("I", 0), ("J", 4)):
            seen, wrong = 0, []
            for time, frame in capture.frames[side]:
                index = bisect.bisect_right(capture.times, time - phase + 3000) - 1
                if index < 0:
                    continue
                crossing, start, slot = capture.crossings[index]
                if slot < 0 or slot not in case.slots or case.slots[slot][link] is None:
                    continue
                seen += 1
                if frame != case.slots[slot][link]:
                    wrong.append(slot)
            checks.add(f"testbench drives the case frames on input link {link + 1}", seen > 0 and not wrong,
                       f"{seen} frames, {len(wrong)} differ" + (f", first slot {wrong[0]}" if wrong else ""))

    # CRC ERRORS ON THE OUTPUTS
    playing_bad = [(side, time) for side in ("S", "M", "L", "R") for time, _ in capture.bad[side]
                   if not in_pause(time) and not held(side, time, held_bad)
                   and capture.crossings and capture.crossings[0][1] < time]
    start_time = next((time for _, time, slot in capture.crossings if slot >= 0), None)
    playing_bad = [(side, time) for side, time in playing_bad if start_time is not None and time > start_time]
    checks.add("no bad output frame while the case plays", not playing_bad,
               f"{len(playing_bad)} bad, first {playing_bad[0]}" if playing_bad else "")

    # SRAMS
    for memory in ("A", "B"):
        if memory not in capture.contention or memory not in capture.sram_access:
            checks.add(f"SRAM {memory} contention counter zero", False, "not reported")
            continue
        reads, writes = capture.sram_access[memory]
        checks.add(f"SRAM {memory} contention counter zero", capture.contention[memory] == 0,
                   f"{capture.contention[memory]} contentions, {reads} reads, {writes} writes")
        checks.add(f"SRAM {memory} read by the board", reads > 0, f"{reads} reads")

    # PAUSES
    ready = {int(fields[0]) for fields in capture.event_list("READY")}
    for fields in capture.event_list("PAUSE"):
        identifier, kind = int(fields[0]), fields[1]
        checks.add(f"pause {identifier} ({kind}) recovered", identifier in ready)
    for fields in capture.event_list("ACCESSRESULT"):
        identifier, before, result, status = int(fields[0]), int(fields[1], 16), int(fields[2], 16), int(fields[3], 16)
        served = result != before and result & 0x100 and not status & 0x100
        checks.add(f"pause {identifier}: access right after the release served", served,
                   f"status register before {before:08x} after {result:08x}, STATUS {status:08x}")
    reads = {}
    for fields in capture.event_list("IDREAD"):
        reads.setdefault(int(fields[0]), []).append(int(fields[2], 16))
    for identifier, values in reads.items():
        answered = [index for index, value in enumerate(values) if value >> 8 == 0x4D5401]
        clean = all(value == 0 or value >> 8 == 0x4D5401 for value in values)
        after = answered and all(values[index] >> 8 == 0x4D5401 for index in range(answered[0], len(values)))
        checks.add(f"pause {identifier}: register reads after board reset", clean and after,
                   f"{len(values)} reads, first answer at read {answered[0] if answered else None}")

    for fields in capture.event_list("RANKCHECK"):
        identifier, address, data, word_a, word_b = int(fields[0]), int(fields[1], 16), int(fields[2], 16), \
            int(fields[3], 16), int(fields[4], 16)
        checks.add(f"pause {identifier}: rank word {address:06x} holds the write after the word reset",
                   word_a == data and word_b == data, f"written {data:05x}, SRAM A {word_a:05x}, B {word_b:05x}")
    if options.get("rank_resets"):
        checks.add("word-domain resets placed after rank writes",
                   len(capture.event_list("RANKCHECK")) == options["rank_resets"],
                   f"{len(capture.event_list('RANKCHECK'))} of {options['rank_resets']}")

    # CLOCK LOSS
    if options.get("clock_loss"):
        bound = options["clock_loss"]["flagged_within_us"] * 1e6
        back = options["clock_loss"]["resume_within_us"] * 1e6
        strikes = {int(fields[0]): int(fields[1]) for fields in capture.event_list("STRIKE")}
        releases = {int(fields[0]): int(fields[1]) for fields in capture.event_list("RELEASE")}
        readies = {int(fields[0]): int(fields[1]) for fields in capture.event_list("READY")}
        for identifier, stop in strikes.items():
            restart = releases.get(identifier)
            for side in ("S", "M", "L", "R"):
                inside = [(time, frame) for time, frame in capture.frames[side]
                          if restart is not None and stop + 2e6 <= time < restart]
                if side == "S":
                    flagged = [sorter_flagged(frame) for _, frame in inside]
                elif side == "M":
                    flagged = [frame >> 12 == FLAGGED_MATCH for _, frame in inside]
                else:
                    flagged = [frame >> 12 == FLAGGED_STATION for _, frame in inside]
                first = next((time for (time, _), flag in zip(inside, flagged) if flag), None)
                checks.add(f"clock loss {identifier}: output {side} flagged idle within {bound / 1e6:.0f} us",
                           inside and all(flagged) and first is not None and first - stop <= bound,
                           f"{len(inside)} frames while stopped, {sum(flagged)} flagged, first after "
                           f"{(first - stop) / 1e6:.1f} us" if first is not None else f"{len(inside)} frames, none flagged")
            if identifier in readies and restart is not None:
                took = readies[identifier] - restart
                checks.add(f"clock loss {identifier}: output running again within {back / 1e6:.0f} us",
                           took <= back, f"{took / 1e6:.1f} us after the clock returned")
            else:
                checks.add(f"clock loss {identifier}: output running again", False, "no recovery seen")

    # CASE CONTENT
    if options.get("packing"):
        full = [x for x in complete if all(sorter_present(expected["sorter"][x]))
                and all(sorter_ranks(expected["sorter"][x]))]
        checks.add("frames with three candidates and three nonzero ranks", len(full) >= options["packing"],
                   f"{len(full)} frames, {options['packing']} needed")
    for crossing in options.get("mix_crossings", []):
        frame = expected["sorter"].get(crossing)
        following = expected["sorter"].get(crossing + 1)
        exercised = frame is not None and following is not None and sorter_present(frame)[0] \
            and all(sorter_present(following))
        checks.add(f"two-station track carried in frame {crossing}",
                   exercised and sorter.get(crossing) == frame and sorter.get(crossing + 1) == following,
                   "case does not set the mix up" if not exercised else
                   ("" if sorter.get(crossing) == frame else "frame differs or is missing"))
    if options.get("no_error_bits"):
        flagged = [x for x in complete if (sorter.get(x, 0) >> 48) & 1]
        checks.add("no error bit in the captured data frames", not flagged,
                   f"{len(flagged)} frames, first crossing {flagged[0]}" if flagged else "")

    # SITUATIONS
    # A directed case must reach the situation it is named for, as the model's probe shows it,
    # and the frames of those crossings must equal the model.
    situations = [key for key in ("held_picks", "cancelled_best", "crc_newest", "edge_station2", "counters",
                                  "kept_links") if key in options]
    probe = None
    if situations:
        try:
            probe = Probe(arguments.probe) if arguments.probe else None
        except (CaseError, OSError) as error:
            checks.add("model probe readable", False, str(error))
        if probe is None and arguments.probe is None:
            checks.add("model probe readable", False, "no probe report")

    def frames_equal(crossing):
        return sorter.get(crossing) == expected["sorter"].get(crossing) and \
            match.get(crossing) == expected["match"].get(crossing)

    if probe and "held_picks" in options:
        for offset, needed in sorted(options["held_picks"].items()):
            if offset == "pair":
                continue
            reached = [x for x in complete if probe.sent.get(x) and probe.sent[x][0][:2] == (x - int(offset), int(offset))]
            equal = [x for x in reached if frames_equal(x)]
            checks.add(f"best candidate held from pass X-{offset}, frames equal the model",
                       len(reached) >= needed and len(equal) == len(reached),
                       f"{len(reached)} crossings reach it, {needed} needed, {len(equal)} equal"
                       + (f", first {reached[0]}" if reached else ""))

    # Two held picks of one class ahead of a track of the frame's own pass, which must still be sent third
    if probe and options.get("held_picks", {}).get("pair"):
        reached = [x for x in complete if len(probe.sent.get(x, [])) == 3 and probe.sent[x][0][1] > 0
                   and probe.sent[x][1][1] == probe.sent[x][0][1] and probe.sent[x][2][:2] == (x, 0)]
        equal = [x for x in reached if frames_equal(x)]
        checks.add("two held picks of one class before a track of the frame's own pass, frames equal the model",
                   len(reached) >= options["held_picks"]["pair"] and len(equal) == len(reached),
                   f"{len(reached)} crossings reach it, {options['held_picks']['pair']} needed, {len(equal)} equal")

    if probe and "cancelled_best" in options:
        reached = []
        for pass_, tracks in probe.tracks.items():
            for offset in (0, 1, 2):
                standing = [track for track in tracks if track[0] == offset and track[1] in ("kept", "history")]
                crossing = pass_ + offset
                if len(standing) >= 4 and standing[0][1] == "history" and crossing in complete and \
                        any(segments == standing[3][2] for _, _, segments in probe.sent.get(crossing, [])):
                    reached.append(crossing)
        equal = [x for x in reached if frames_equal(x)]
        checks.add("best track of a class cancelled by the pass before, fourth sent, frames equal the model",
                   len(reached) >= options["cancelled_best"] and len(equal) == len(reached),
                   f"{len(reached)} crossings reach it, {options['cancelled_best']} needed, {len(equal)} equal")

    if probe and "crc_newest" in options:
        window = 3 if arguments.variant == "B" else 2
        reached = {}
        for slot, link, outcome, label in probe.filings:
            if outcome != "crc_error" or link > 3:
                continue
            age = (slot - label) % 16
            crossing = slot - age
            good = [s for s, l, o, b in probe.filings if l == link and b == label and o == "filed"
                    and crossing <= s <= crossing + window]
            later = [s for s in good if s > slot]
            affected = [x for x in range(crossing - window + 1, crossing + 1) if x in complete]
            if len(good) == 2 and later and affected and all(frames_equal(x) for x in affected):
                reached.setdefault(str(age), []).append(slot)
        for age, needed in sorted(options["crc_newest"].items()):
            found = reached.get(age, [])
            checks.add(f"bad CRC-7 at age {age} before a good segment of its label, frames equal the model",
                       len(found) >= needed, f"{len(found)} frames, {needed} needed")

    if options.get("first_frame_bad"):
        strikes = {int(fields[0]): int(fields[1]) for fields in capture.event_list("STRIKE")}
        firsts = [(int(fields[1]), int(fields[2], 16), int(fields[3], 16), fields[4:8])
                  for fields in capture.event_list("FIRSTFRAME")]
        for fields in capture.event_list("PAUSE"):
            if fields[1] != "resync_bad":
                continue
            identifier = int(fields[0])
            after = [first for first in firsts if identifier in strikes and first[0] > strikes[identifier]]
            if not after:
                checks.add(f"pause {identifier}: first frame after the resync has a bad CRC-7", False,
                           "no FIRSTFRAME line after the strike")
                continue
            _, present, good, labels = after[0]
            checks.add(f"pause {identifier}: first frame after the resync has a bad CRC-7",
                       present and not present & good,
                       f"links present {present:04b}, CRC good {good:04b}, labels {' '.join(labels)}")

    # LC after each disturbance: taught by a majority of at least two station links, with the
    # outvoted link among the voters under another label, after the crossings in which it alone
    # could teach, if the test asks for them.
    if "lc_taught" in options:
        wanted = options["lc_taught"]
        strikes = {int(fields[0]): int(fields[2]) for fields in capture.event_list("STRIKE")}
        learned = [(int(fields[0]), int(fields[2], 16), int(fields[3], 16), [int(word, 16) for word in fields[4:8]],
                    int(fields[8])) for fields in capture.event_list("LEARN")]
        if not strikes:
            checks.add("LC taught after a disturbance", False, "no disturbance struck")
        for identifier, struck in sorted(strikes.items()):
            after = [item for item in learned if item[0] > struck]
            if not after:
                checks.add(f"pause {identifier}: LC taught by a majority of at least two station links", False,
                           "no LEARN line after the strike")
                continue
            crossing, label, voters, labels, lone = after[0]
            votes = sum(1 for link in range(4) if voters >> link & 1 and labels[link] == label)
            count = bin(voters).count("1")
            checks.add(f"pause {identifier}: LC taught by a majority of at least two station links",
                       votes >= 2 and 2 * votes > count,
                       f"label {label} in crossing {crossing}, voters {voters:04b}, labels "
                       f"{' '.join(format(value, 'x') for value in labels)}")
            outvoted = wanted.get("outvoted")
            if outvoted is not None:
                checks.add(f"pause {identifier}: station link {outvoted + 1} outvoted under another label",
                           voters >> outvoted & 1 and labels[outvoted] != label,
                           f"its label {labels[outvoted]:x}, taught {label:x}")
            if wanted.get("lone"):
                checks.add(f"pause {identifier}: a single station link could teach LC in crossings before, "
                           f"and did not", lone >= wanted["lone"], f"{lone} crossings, {wanted['lone']} needed")

    if probe and "edge_station2" in options:
        window = 3 if arguments.variant == "B" else 2
        case = Case(arguments.case)
        left, right = case.config.get("EDGE_LEFT", 16), case.config.get("EDGE_RIGHT", 240)
        outcome = {(slot, link): result for slot, link, result, _ in probe.filings}
        seen = {"W-1": [], "W": []}
        wrong = []
        for slot, frames in sorted(case.slots.items()):
            frame = frames[1]
            if frame is None or station_type(frame) != 2 or not station_crc_ok(frame):
                continue
            high = (frame >> 24) & 0xFF
            age = (slot - station_label(frame)) % 16
            if not (high < left or high >= right) or age not in (window - 1, window):
                continue
            name, wanted = ("W", "edge_late") if age == window else ("W-1", "filed")
            (seen[name] if outcome.get((slot, 1)) == wanted else wrong).append(slot)
        for name, needed in sorted(options["edge_station2"].items()):
            checks.add(f"edge station-2 segment at age {name} {'dropped as edge late' if name == 'W' else 'filed'} "
                       f"by the model", len(seen[name]) >= needed and not wrong,
                       f"{len(seen[name])} segments, {needed} needed"
                       + (f", {len(wrong)} otherwise, first slot {wrong[0]}" if wrong else ""))

    # The board's frames equal the middle sector's model frames, so the model's count of sectors
    # reporting each edge muon holds for the board in that ring. Muons with a segment that a
    # forwarder held or dropped are a residual that the specification states, so only their
    # double reports count here.
    if "edge_reports" in options:
        counts = {}
        try:
            with open(arguments.statistics) as handle:
                group = None
                for line in handle:
                    found = re.match(r"\| (considered|no segment held|a segment held|of these, reported by (\d) "
                                     r"sectors?)[^|]*\| (\d+) \|", line)
                    if not found:
                        continue
                    if found.group(2) is None:
                        group = found.group(1).split()[0]
                        counts[group] = int(found.group(3))
                    elif group in ("no", "a"):
                        counts[f"{group} {found.group(2)}"] = int(found.group(3))
        except (OSError, TypeError):
            pass
        keys = ("considered", "no 0", "no 1", "no 2", "a 0", "a 1", "a 2")
        if all(key in counts for key in keys):
            checks.add("no edge muon reported by two sectors, none by no sector unless a forwarder held or "
                       "dropped one of its segments",
                       counts["considered"] >= options["edge_reports"] and counts["no 2"] == 0 and counts["a 2"] == 0
                       and counts["no 0"] == 0,
                       f"{counts['considered']} edge muons; with no segment held or dropped {counts['no']}: by none "
                       f"{counts['no 0']}, by two {counts['no 2']}; with one held or dropped {counts['a']}: by none "
                       f"{counts['a 0']}, by two {counts['a 2']}")
        else:
            checks.add("no edge muon reported by two sectors, none by no sector unless a forwarder held or "
                       "dropped one of its segments", False, "no edge table in the model statistics")

    if probe and "counters" in options:
        links = options.get("counter_links", range(4))
        for name in options["counters"]:
            board = [capture.counters.get((link, COUNTER_INDEX[name])) for link in links]
            model = [probe.counters.get(link, {}).get(name) for link in links]
            checks.add(f"station link {name.replace('_', ' ')} counters equal the model",
                       None not in board and board == model, f"board {board}, model {model}")

    # Segments of the links that kept their own slot: the model files them all, and the board
    # counts none of them late, early, as overflow or with a label error.
    if probe and "kept_links" in options:
        for link in options["kept_links"]:
            counts = probe.counters.get(link, {})
            lost = {name: counts.get(name) for name in ("late", "early", "overflow", "label_errors")}
            board = {name: capture.counters.get((link, COUNTER_INDEX[name])) for name in lost}
            checks.add(f"station link {link + 1}: no segment lost or mislabelled",
                       all(value == 0 for value in lost.values()) and board == lost and counts.get("filed", 0) > 0,
                       f"model {lost}, board {board}, {counts.get('filed')} filed")

    if "phase_spread" in options:
        phase_spread_checks(checks, capture, options["phase_spread"], arguments.variant,
                            (sorter, match, neighbor, latencies, expected, complete))

    register_and_forwarder_checks(checks, capture, options, arguments.case)
    counter_checks(checks, capture, options, arguments.case, arguments.variant)


    if options.get("tx_link_resets"):
        transmitter_reset_checks(checks, capture, options, arguments.case, arguments.variant)
    if options.get("in_flight"):
        in_flight_checks(checks, capture, flights, expected, options, phase)
    if options.get("reset_skew"):
        reset_skew_checks(checks, capture, flights, options, arguments.case, arguments.variant, arguments.sim_log)
    return checks.verdict()


if __name__ == "__main__":
    sys.exit(main())
