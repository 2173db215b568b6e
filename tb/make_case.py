#!/usr/bin/env python3
import argparse
import sys

from frames import SEG1, SEG2, empty_frame, idle_frame, station_frame

ROAD_INDEX = 5                          # bend 0, quality 5
ROAD_WINDOW = (0x008 << 9) | 0x1F8      # hi 8, lo -8
QUALITY = 5


def two_station_mix(first, count, spacing, tail):
    """Variant B: per instance, a two-station track for crossing Y and three three-station tracks
    for Y+1 found in pass Y. Frame Y must carry the two-station track."""
    # (slot offset, station, type, label offset, phi)
    pattern = [
        (0, 1, SEG1, 0, 1000), (1, 1, SEG2, 0, 2200),
        (0, 2, SEG1, 0, 1003), (1, 2, SEG1, 1, 2203), (2, 2, SEG2, 0, 1600), (3, 2, SEG2, 1, 2800),
        (0, 3, SEG1, 0, 2802), (1, 3, SEG1, 1, 1602), (2, 3, SEG2, 1, 2205),
        (1, 4, SEG1, 1, 1604), (2, 4, SEG2, 1, 2805),
    ]
    instances = [first + spacing * index for index in range(count)]
    last = instances[-1] + tail
    frames = {}
    for y in instances:
        for offset, station, kind, label, phi in pattern:
            frames[(y + offset, station)] = station_frame(kind, station, phi, 0, QUALITY, (y + label) & 15)

    lines = ["# Two-station track for crossing Y beside three better tracks for Y+1, all found in pass Y.",
             f"# Written by tb/make_case.py; Y = {' '.join(str(y) for y in instances)}.",
             "variant B", "config ETA_REGION 5", "config SECTOR_PARITY 1", "config EDGE_LEFT 16",
             "config EDGE_RIGHT 240"]
    for pair in (12, 13, 23, 24, 34):
        lines.append(f"road {pair} {ROAD_INDEX} {ROAD_WINDOW:05x}")
    for slot in range(last + 1):
        station = [frames.get((slot, s), empty_frame(s, slot & 15)) for s in range(1, 5)]
        neighbor = [idle_frame((slot - 1) & 15, slot < 16)] * 2
        lines.append(f"slot {slot} " + " ".join(f"{frame:09x}" for frame in station + neighbor))
    return lines, instances


def smoke(variant, slots, seed):
    """Segments at random on every link with the tables at their reset values, so no track forms
    and the case needs no table load. Edge segments exercise the forwarder."""
    import random
    generator = random.Random(seed)
    lines = ["# Segments without tracks, for runs that cannot load tables.",
             f"# Written by tb/make_case.py smoke, seed {seed}.",
             f"variant {variant}", "config ETA_REGION 3", "config SECTOR_PARITY 0", "config EDGE_LEFT 16",
             "config EDGE_RIGHT 240"]
    for slot in range(slots):
        station = []
        for s in range(1, 5):
            if slot >= 16 and generator.random() < 0.3:
                phi = generator.choice([generator.randrange(4096), generator.randrange(200), 3900 + generator.randrange(190)])
                station.append(station_frame(SEG1, s, phi, generator.randrange(32), generator.randrange(8), slot & 15))
            else:
                station.append(empty_frame(s, slot & 15))
        neighbor = [idle_frame((slot - 1) & 15, slot < 16)] * 2
        lines.append(f"slot {slot} " + " ".join(f"{frame:09x}" for frame in station + neighbor))
    return lines


def packing(variant, count, spacing, seed):
    """Three tracks in one crossing: a four-station track and two two-station tracks (stations 1-2
    and 3-4), so that every station builder holds two segments of the label."""
    import random
    generator = random.Random(seed)
    instances = [32 + spacing * index for index in range(count)]
    frames = {}
    for y in instances:
        base = 300 + generator.randrange(1500)
        phi = {}
        for track, offset in (("full", 0), ("inner", 700), ("outer", 1400)):
            value = base + offset
            for station in range(1, 5):
                phi[(track, station)] = value
                value += 1 + generator.randrange(7)
        label = y & 15
        schedule = [(0, 1, SEG1, "full"), (1, 1, SEG2, "inner"), (0, 2, SEG1, "full"), (1, 2, SEG2, "inner"),
                    (0, 3, SEG1, "full"), (1, 3, SEG2, "outer"), (0, 4, SEG1, "full"), (1, 4, SEG2, "outer")]
        for offset, station, kind, track in schedule:
            frames[(y + offset, station)] = station_frame(kind, station, phi[(track, station)], 0, QUALITY, label)
    last = instances[-1] + 40
    lines = ["# Three candidates per crossing with ranks from the default SRAM content.",
             f"# Written by tb/make_case.py packing, seed {seed}.",
             f"variant {variant}", "config ETA_REGION 9", "config SECTOR_PARITY 1", "config EDGE_LEFT 16",
             "config EDGE_RIGHT 240"]
    for pair in (12, 13, 23, 24, 34):
        lines.append(f"road {pair} {ROAD_INDEX} {ROAD_WINDOW:05x}")
    for slot in range(last + 1):
        station = [frames.get((slot, s), empty_frame(s, slot & 15)) for s in range(1, 5)]
        neighbor = [idle_frame((slot - 1) & 15, slot < 16)] * 2
        lines.append(f"slot {slot} " + " ".join(f"{frame:09x}" for frame in station + neighbor))
    return lines, instances


# DIRECTED CASES
# Roads of +-8 for every inner {bend, quality} that the directed cases use, and fit sets that
# differ by mode, so that fitted values, sign and rank address all depend on the track.
DIRECTED_BENDS = (-4, -1, 0, 3)


def fit_set(mode):
    constants = [10 * mode + 3 * s for s in range(1, 5)] + [s + mode - 5 for s in range(1, 5)] \
        + [40 + mode, 300 + 17 * mode, 50 - 9 * mode, 90 + 60 * mode]
    value = 0
    for index, constant in enumerate(constants):
        value |= (constant & 0xFFF) << (12 * index)
    return value


class Directed:
    """Segments placed by crossing and station, sent by the station link rules: the first segment
    of a label as SEG1 in its own slot, later ones as SEG2 in the next free slot."""

    def __init__(self, variant, title):
        self.variant = variant
        self.window = 3 if variant == "B" else 2
        self.title = title
        self.segments = []      # (station, crossing, phi, bend, quality, sent slot or None)
        self.bad = []           # (slot, station, kind, crossing, phi, bend, quality)
        self.resets = []        # case lines such as "reset core 96"
        self.delays = []        # (station, first slot, last slot) sent one slot late

    def segment(self, station, crossing, phi, bend=0, quality=5, sent=None):
        self.segments.append((station, crossing, phi, bend, quality, sent))

    def bad_crc(self, slot, station, kind, crossing, phi, bend=0, quality=5):
        self.bad.append((slot, station, kind, crossing, phi, bend, quality))

    def frames(self):
        frames = {}
        for slot, station, kind, crossing, phi, bend, quality in self.bad:
            frame = station_frame(kind, station, phi, bend, quality, crossing & 15)
            frames[(slot, station)] = frame ^ 0x5
        pending = []
        labels = set()
        for station, crossing, phi, bend, quality, sent in self.segments:
            if (station, crossing) not in labels and sent is None:
                labels.add((station, crossing))
                if (crossing, station) in frames:
                    raise ValueError(f"slot {crossing} of station {station} taken twice")
                frames[(crossing, station)] = station_frame(SEG1, station, phi, bend, quality, crossing & 15)
            else:
                pending.append((station, crossing, phi, bend, quality, sent))
        for station, crossing, phi, bend, quality, sent in pending:
            slot = sent if sent is not None else crossing + 1
            while sent is None and (slot, station) in frames:
                slot += 1
            if (slot, station) in frames or slot - crossing > self.window or slot < crossing:
                raise ValueError(f"station {station} segment of crossing {crossing} cannot go in slot {slot}")
            kind = SEG1 if slot == crossing else SEG2
            frames[(slot, station)] = station_frame(kind, station, phi, bend, quality, crossing & 15)
        return frames

    def delay(self, station, first, last):
        self.delays.append((station, first, last))

    def delayed_frames(self):
        """A delayed station sends in slot s what it would have sent in slot s-1, so the frame of
        the slot before its first slot comes twice and that of its last slot is lost."""
        frames = self.frames()
        for station, first, last in self.delays:
            for slot in (first - 1, last):
                if frames.get((slot, station), empty_frame(station, slot & 15)) != empty_frame(station, slot & 15):
                    raise ValueError(f"station {station} must send EMPTY in slot {slot}")
            for slot in range(last, first - 1, -1):
                frames[(slot, station)] = frames.get((slot - 1, station), empty_frame(station, (slot - 1) & 15))
        return frames

    def lines(self, last, comments):
        frames = self.delayed_frames()
        if max(slot for slot, _ in frames) > last - 24:
            raise ValueError("the case ends too soon after its last segment")
        lines = self.header(comments)
        for slot in range(last + 1):
            station = [frames.get((slot, s), empty_frame(s, slot & 15)) for s in range(1, 5)]
            neighbor = [idle_frame((slot - 1) & 15, slot < 16)] * 2
            lines.append(f"slot {slot} " + " ".join(f"{frame:09x}" for frame in station + neighbor))
        return lines

    def header(self, comments):
        lines = [f"# {self.title}", "# Written by tb/make_case.py.", *[f"# {text}" for text in comments],
                 f"variant {self.variant}", "config ETA_REGION 6", "config SECTOR_PARITY 1",
                 "config EDGE_LEFT 16", "config EDGE_RIGHT 240"]
        for pair in (12, 13, 23, 24, 34):
            for bend in DIRECTED_BENDS:
                for quality in range(8):
                    lines.append(f"road {pair} {((bend & 0x1F) << 3) | quality} {ROAD_WINDOW:05x}")
        for mode in range(1, 11):
            lines.append(f"fit {mode} {fit_set(mode):036x}")
        return lines + self.resets


def held_picks(variant):
    """Variant B: frames whose best candidate is a class-1 pick of the pass before or a class-2
    pick of the pass two before. Tracks of the frame's own pass sit on the anchor positions that
    the held picks had in their passes, with other fitted values, modes and signs."""
    case = Directed(variant, "Best candidates of a crossing taken from held picks of earlier passes.")
    instances = []
    y = 40
    for kind in ("class1", "class2", "both", "class1_three", "class2_three", "both", "two_class1", "two_class2"):
        base = 400 + 420 * (len(instances) % 8)
        if kind in ("class1", "both"):
            # four stations, labels Y-1, Y, Y, Y: offset 1 in pass Y-1
            case.segment(1, y - 1, base + 3, bend=-1, quality=6)
            case.segment(2, y, base, bend=-1, quality=7)
            case.segment(3, y, base + 5, bend=0, quality=6)
            case.segment(4, y, base - 4, bend=3, quality=5)
        if kind == "class1_three":
            case.segment(1, y - 1, base + 6, bend=3, quality=7)
            case.segment(2, y, base, bend=3, quality=7)
            case.segment(3, y, base - 7, bend=-4, quality=7)
        if kind in ("class2", "both"):
            # labels Y-2, Y, Y, Y: offset 2 in pass Y-2. In "both" the second station-2 segment of Y
            # waits for the SEG1 of Y+1 and misses pass Y-2, so the class-2 pick is the type-3 track.
            second = base + 120 if kind == "both" else base
            case.segment(1, y - 2, second - 2, bend=0, quality=5)
            case.segment(2, y, second, bend=-4, quality=5)
            case.segment(3, y, second + 6, bend=-1, quality=7)
            case.segment(4, y, second + 1, bend=0, quality=7)
        if kind == "class2_three":
            case.segment(1, y - 2, base - 5, bend=0, quality=6)
            case.segment(2, y, base, bend=-1, quality=6)
            case.segment(4, y, base + 4, bend=3, quality=6)
        if kind in ("two_class1", "two_class2"):
            # two held picks of one class ahead of a track of the frame's own pass
            first = y - 1 if kind == "two_class1" else y - 2
            for shift, quality in ((0, 7), (60, 6)):
                case.segment(1, first, base + shift + 2, bend=0, quality=quality)
                case.segment(2, y, base + shift, bend=-1, quality=quality)
                case.segment(3, y, base + shift + 4, bend=0, quality=quality)
                case.segment(4, y, base + shift - 3, bend=3, quality=quality)
            case.segment(1, y, base + 242, bend=0, quality=4)
            case.segment(3, y + 1, base + 246, bend=0, quality=4)
            instances.append(y)
            y += 32
            continue
        # own pass: two-station tracks on anchors 2@Y+1 and 2@Y+2 and a type-3 track
        own = base + 240
        case.segment(1, y, own + 2, bend=0, quality=4)
        case.segment(2, y + 1, own, bend=3, quality=3)
        if kind != "both":
            case.segment(3, y, own + 60, bend=-1, quality=4)
            case.segment(4, y, own + 66, bend=0, quality=3)
            case.segment(1, y, own + 122, bend=-4, quality=3)
            case.segment(2, y + 2, own + 120, bend=-1, quality=3)
        instances.append(y)
        y += 32
    return case.lines(y + 8, [f"Y = {' '.join(str(value) for value in instances)}"]), instances


def cancelled_best(variant):
    """The best track of crossing Y in pass Y shares its station-2 segment with the track that
    pass Y-1 kept for crossing Y-1, so the frame of Y carries the second to fourth tracks."""
    case = Directed(variant, "Best track of a pass cancelled by the previous pass; the fourth is sent.")
    instances = []
    y = 40
    for index in range(6):
        base = 500 + 400 * (index % 7)
        case.segment(1, y - 1, base - 3, bend=0, quality=5)           # K = {1@Y-1, 2@Y.0}
        case.segment(2, y, base, bend=0, quality=7)                   # T1 = {1@Y.0, 2@Y.0}
        case.segment(1, y, base + 4, bend=-1, quality=7)
        case.segment(2, y, base + 100, bend=3, quality=7)             # T2 = {1@Y.1, 2@Y.1}
        case.segment(1, y, base + 96, bend=0, quality=6)
        case.segment(3, y, base + 200, bend=-4, quality=6)            # T3 = {3@Y.0, 4@Y.0}
        case.segment(4, y, base + 207, bend=0, quality=6)
        case.segment(3, y, base + 300, bend=-1, quality=5 + index % 2)  # T4 = {3@Y.1, 4@Y.1}
        case.segment(4, y, base + 294, bend=3, quality=5)
        instances.append(y)
        y += 24
    return case.lines(y + 8, [f"Y = {' '.join(str(value) for value in instances)}"]), instances


def crc_newest(variant):
    """Frames with a bad CRC-7 among the segments of one label: a SEG2 for the newest label of
    the pass being read, and a SEG1 in the label's own slot. Each is followed by good segments
    of the same label that need both store slots, and each would form a track if it were used."""
    case = Directed(variant, "Bad CRC-7 on frames for the newest label of a pass.")
    instances = []
    y = 40
    for index in range(8):
        base = 600 + 350 * (index % 8)
        if index % 2 == 0:
            case.segment(2, y, base, bend=0, quality=6)                       # slot 0
            case.bad_crc(y + 1, 2, SEG2, y, base + 150, bend=0, quality=7)    # age 1
            case.segment(2, y, base + 250, bend=-1, quality=5, sent=y + 2)    # slot 1
        else:
            case.bad_crc(y, 2, SEG1, y, base + 150, bend=3, quality=7)        # age 0
            case.segment(2, y, base, bend=0, quality=6, sent=y + 1)
            case.segment(2, y, base + 250, bend=-1, quality=5, sent=y + 2)
        case.segment(4, y, base + 5, bend=0, quality=5)                       # partner of slot 0
        case.segment(1, y, base + 146, bend=0, quality=6)                     # partner of the bad frame
        case.segment(3, y, base + 256, bend=0, quality=4)                     # partner of slot 1
        instances.append(y)
        y += 20
    return case.lines(y + 8, [f"Y = {' '.join(str(value) for value in instances)}"]), instances


def edge_station2(variant):
    """Station-2 second segments near either sector edge, at age W-1 and at age W, each with local
    station-1 and station-3 partners. The station-2 segment of its own label's first slot is a
    track of its own away from the edges."""
    case = Directed(variant, "Edge station-2 segments at age W-1 and at age W.")
    window = case.window
    instances = []
    y = 40
    for index in range(8):
        edge = 60 + 9 * index if index % 2 == 0 else 4030 - 9 * index
        age = window if index % 4 < 2 else window - 1
        middle = 1200 + 300 * index
        case.segment(2, y, middle, bend=0, quality=6)
        case.segment(3, y, middle + 4, bend=0, quality=5)
        case.segment(2, y, edge, bend=-1, quality=7, sent=y + age)
        case.segment(1, y, edge - 5, bend=0, quality=6)
        case.segment(3, y, edge + 6, bend=0, quality=6)
        instances.append((y, age))
        y += 20
    lines = case.lines(y + 8, ["Y and age: " + " ".join(f"{value}:{age}" for value, age in instances)])
    return lines, [value for value, _ in instances]


def late_link(variant):
    """A core reset while station link 1 runs one slot late, so LC is taught from filler in which
    that link carries the label of the crossing before. The link stays late for the first 48 slots
    of the case after the reset and then sends in its own slot again. Four-station tracks put a
    station-1 segment at age 1, and three-station tracks use the three other stations alone."""
    case = Directed(variant, "Station link 1 one slot late while LC is taught after a core reset.")
    reset, length = 96, 48
    case.resets.append(f"reset core {reset}")
    case.delay(1, reset, reset + length - 1)
    instances = []
    for index, y in enumerate(range(40, reset - 8, 8)):
        base = 500 + 300 * index
        case.segment(1, y, base + 3, bend=0, quality=6)
        case.segment(2, y, base, bend=-1, quality=7)
        case.segment(3, y, base + 5, bend=0, quality=6)
        case.segment(4, y, base - 4, bend=3, quality=5)
    for index, y in enumerate(range(reset + 4, reset + length + 28, 6)):
        base = 500 + 280 * (index % 12)
        if index % 2 == 0:
            case.segment(1, y, base + 3, bend=0, quality=6)
            case.segment(2, y, base, bend=-1, quality=7)
            case.segment(3, y, base + 5, bend=0, quality=6)
            case.segment(4, y, base - 4, bend=3, quality=5)
        else:
            case.segment(2, y, base, bend=0, quality=6)
            case.segment(3, y, base + 6, bend=-1, quality=6)
            case.segment(4, y, base + 1, bend=0, quality=7)
            case.segment(1, y, base + 142, bend=0, quality=5)
            case.segment(2, y, base + 140, bend=3, quality=4)
        instances.append(y)
    last = instances[-1] + 40
    comments = [f"Reset at slot {reset}; station 1 late in slots {reset} to {reset + length - 1}.",
                f"Y = {' '.join(str(value) for value in instances)}"]
    return case.lines(last, comments), instances


def config_edges(variant):
    """Station-2 segments whose phi[11:4] lies between the reset edges and the edges of the
    case's CONFIG: SEG1 frames in their own slot, which the forwarder must send in the next slot,
    and second segments at age W, which the builder must drop as edge late. Each has station-1
    and station-3 partners."""
    case = Directed(variant, "Station-2 segments between the reset edges and the written edges.")
    window = case.window
    instances = []
    y = 40
    for index in range(8):
        side = "L" if index // 2 % 2 == 0 else "R"
        edge = (0x190 if side == "L" else 0xD40) + 2 * index
        middle = 1200 + 300 * index
        if index % 2 == 0:
            case.segment(2, y, edge, bend=0, quality=6)
            case.segment(1, y, edge - 5, bend=0, quality=6)
            case.segment(3, y, edge + 6, bend=0, quality=5)
        else:
            case.segment(2, y, middle, bend=0, quality=6)
            case.segment(3, y, middle + 4, bend=0, quality=5)
            case.segment(2, y, edge, bend=-1, quality=7, sent=y + window)
            case.segment(1, y, edge - 5, bend=0, quality=6)
            case.segment(3, y, edge + 6, bend=0, quality=6)
        instances.append(y)
        y += 20
    lines = case.lines(y + 8, [f"EDGE_LEFT 0x30 and EDGE_RIGHT 0xC0; Y = {' '.join(str(value) for value in instances)}"])
    edges = {"config EDGE_LEFT 16": "config EDGE_LEFT 48", "config EDGE_RIGHT 240": "config EDGE_RIGHT 192"}
    return [edges.get(line, line) for line in lines], instances


def plain_case(variant, title, comments, frames, last):
    """Case lines from frames by (slot, link); other station slots are EMPTY, neighbor slots IDLE."""
    if max(slot for slot, _ in frames) > last - 24:
        raise ValueError("the case ends too soon after its last frame")
    head = Directed(variant, title).header(comments)
    for slot in range(last + 1):
        station = [frames.get((slot, s - 1), empty_frame(s, slot & 15)) for s in range(1, 5)]
        neighbor = [frames.get((slot, link), idle_frame((slot - 1) & 15, slot < 16)) for link in (4, 5)]
        head.append(f"slot {slot} " + " ".join(f"{frame:09x}" for frame in station + neighbor))
    return head


def counter_mix(variant, batches=(150,), first=32, gap=80):
    """Batches of blocks of 16 slots, each block moving every count once per link that has it: an overflow (a
    third segment of one label), a label error (EMPTY one label ahead), a late and an early
    segment, a station error, a bad CRC-7, an edge station-2 segment at age W on link 2, and
    left and right edge SEG1 frames on every station link in one slot each, of which the
    forwarder sends one per slot. The neighbor links carry a late and an early frame and one
    with a bad CRC-7. Each batch is followed by EMPTY slots for a disturbance."""
    window = 3 if variant == "B" else 2
    frames = {}
    starts = [first + sum(16 * size + gap for size in batches[:index]) for index in range(len(batches))]
    bases = [start + 16 * block for start, size in zip(starts, batches) for block in range(size)]
    for block, base in enumerate(bases):
        for link in range(4):
            station = link + 1
            middle = 0x400 + 0x180 * link + 8 * (block % 32)
            def put(offset, kind, phi, label, bend=0, quality=5, field=station):
                slot = base + offset
                frames[(slot, link)] = station_frame(kind, field, phi, bend, quality, label & 15)
            put(0, SEG1, middle, base, quality=6)
            put(1, SEG2, middle + 40, base)
            put(2, SEG2, middle + 80, base, quality=4)
            frames[(base + 3, link)] = empty_frame(station, (base + 4) & 15)
            put(4, SEG2, middle + 20, base + 4 - (window + 2))
            put(5, SEG2, middle + 60, base + 5 + 2)
            put(6, SEG1, middle + 100, base + 6, field=station % 4 + 1)
            frames[(base + 7, link)] = empty_frame(station, (base + 7) & 15) ^ 0x5
            if station == 2:
                put(8, SEG2, 0x050 + block % 64, base + 8 - window, bend=-1, quality=7)
            put(9, SEG1, 0x020 + 0x30 * link + block % 32, base + 9, quality=3 + link)
            put(10, SEG1, 0xF10 + 0x30 * link + block % 32, base + 10, quality=3 + link)
        for link in (4, 5):
            frames[(base + 3, link)] = station_frame(SEG1, 1, 0x800, 0, 5, (base + 3 - 6) & 15)
            frames[(base + 5, link)] = station_frame(SEG1, 3, 0x900, 0, 5, (base + 5) & 15)
            frames[(base + 12, link)] = idle_frame((base + 11) & 15, False) ^ 0x5
    last = starts[-1] + 16 * batches[-1] + gap
    comments = [f"{size} blocks of 16 slots from slot {start}, then {gap} EMPTY slots"
                for start, size in zip(starts, batches)]
    return plain_case(variant, "Every count moved once per block.", comments, frames, last), []


def left_flood(variant, crossings=22000, first=32, tail=40):
    """Every station link sends a SEG1 with phi below 256 in every slot, so the left forwarder
    takes four frames a slot and sends one."""
    frames = {}
    for slot in range(first, first + crossings):
        for link in range(4):
            phi = 0x010 + 0x30 * link + (5 * slot) % 0x30
            frames[(slot, link)] = station_frame(SEG1, link + 1, phi, DIRECTED_BENDS[(slot + link) % 4],
                                                 2 + (slot + link) % 6, slot & 15)
    last = first + crossings + tail
    comments = [f"Left edge SEG1 frames on every station link in slots {first} to {first + crossings - 1}."]
    return plain_case(variant, "Left edge frames on every station link in every slot.", comments, frames, last), []


def counter_mix_two(variant):
    return counter_mix(variant, batches=(150, 70))


DIRECTED = {"counter_mix": counter_mix, "counter_mix_two": counter_mix_two, "left_flood": left_flood, "held_picks": held_picks, "cancelled_best": cancelled_best, "crc_newest": crc_newest,
            "edge_station2": edge_station2, "late_link": late_link, "config_edges": config_edges}


def main():
    parser = argparse.ArgumentParser(description="Writes the hand-built cases.")
    parser.add_argument("kind", choices=("two_station_mix", "smoke", "packing", "held_picks", "cancelled_best",
                                         "crc_newest", "edge_station2", "late_link", "config_edges",
                                         "counter_mix", "counter_mix_two", "left_flood"))
    parser.add_argument("--variant", default="B", choices=("A", "B"))
    parser.add_argument("--output", required=True)
    parser.add_argument("--instances-file", help="write the crossings Y here")
    arguments = parser.parse_args()
    if arguments.kind == "packing":
        lines, instances = packing(arguments.variant, 48, 8, 27)
    elif arguments.kind == "smoke":
        lines, instances = smoke(arguments.variant, 240, 5), []
    elif arguments.kind in DIRECTED:
        lines, instances = DIRECTED[arguments.kind](arguments.variant)
    else:
        lines, instances = two_station_mix(first=48, count=4, spacing=64, tail=48)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if arguments.instances_file:
        with open(arguments.instances_file, "w") as handle:
            handle.write(" ".join(str(y) for y in instances) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
