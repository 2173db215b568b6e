import re


# CRC
def crc_msb_first(value, bits, poly, width, init):
    mask = (1 << width) - 1
    top = 1 << (width - 1)
    crc = init & mask
    for index in range(bits - 1, -1, -1):
        feedback = bool(crc & top) != bool((value >> index) & 1)
        crc = (crc << 1) & mask
        if feedback:
            crc ^= poly
    return crc


def crc7(value, bits):
    return crc_msb_first(value, bits, 0x09, 7, 0x7F)


def crc8(value, bits):
    return crc_msb_first(value, bits, 0x07, 8, 0xFF)


# STATION AND NEIGHBOR FRAMES
EMPTY, SEG1, SEG2, IDLE = 0, 1, 2, 3
PAYLOAD = {
    "empty": (0xA3A, 0x06, 1),
    "idle": (0xED9, 0x13, 6),
    "flagged": (0xDAD, 0x19, 0),
}


def station_frame(kind, station, phi, bend, quality, label, marker=0):
    body = ((kind & 3) << 27) | (((station - 1) & 3) << 25) | ((phi & 0xFFF) << 13) \
        | ((bend & 0x1F) << 8) | ((quality & 7) << 5) | ((label & 15) << 1) | (marker & 1)
    return (body << 7) | crc7(body, 29)


def empty_frame(station, label):
    phi, bend, quality = PAYLOAD["empty"]
    return station_frame(EMPTY, station, phi, bend, quality, label)


def idle_frame(label, flagged):
    phi, bend, quality = PAYLOAD["flagged" if flagged else "idle"]
    return station_frame(IDLE, 1, phi, bend, quality, label)


def station_crc_ok(frame):
    return crc7(frame >> 7, 29) == frame & 0x7F


def station_label(frame):
    return (frame >> 8) & 15


def station_type(frame):
    return (frame >> 34) & 3


# SORTER AND MATCH FRAMES
def sorter_crc_ok(frame):
    return crc8(frame >> 8, 64) == frame & 0xFF


def match_crc_ok(frame):
    return crc8(frame >> 8, 40) == frame & 0xFF


def sorter_label(frame):
    return (frame >> 8) & 15


def sorter_error(frame):
    return (frame >> 48) & 1


def sorter_spare(frame):
    return (frame >> 12) & 7


def sorter_flagged(frame):
    return sorter_error(frame) == 1 and sorter_spare(frame) == 7 and (frame >> 49) == 0 \
        and (frame >> 20) & ((1 << 28) - 1) == 0 and (frame >> 15) & 3 == sorter_label(frame) & 3


def sorter_ranks(frame):
    return ((frame >> 31) & 0x7F, (frame >> 24) & 0x7F, (frame >> 17) & 0x7F)


def sorter_present(frame):
    """Candidates with any nonzero field, best first."""
    words = [(frame >> 48) & 0xFFFFFF, (frame >> 24) & 0xFFFFFF, frame & 0xFFFFFF]
    c0 = (words[0] >> 14) & 0x3FF or (words[0] >> 3) & 1 or (words[1] >> 7) & 0x7F
    c1 = (words[0] >> 4) & 0x3FF or (words[0] >> 2) & 1 or words[1] & 0x7F
    c2 = (words[1] >> 14) & 0x3FF or (words[0] >> 1) & 1 or (words[2] >> 17) & 0x7F
    return (bool(c0), bool(c1), bool(c2))


def match_label(frame):
    return (frame >> 8) & 15


# FRAME KINDS
# The kinds an output may send. A frame of none of them is None, whatever its CRC.
def sorter_kind(frame):
    absent = (frame >> 49) == 0 and (frame >> 17) & ((1 << 31) - 1) == 0
    if (frame >> 15) & 3 != sorter_label(frame) & 3:
        return None
    if sorter_spare(frame) == 0:
        return "data"
    if sorter_spare(frame) == 5 and sorter_error(frame) == 0 and absent:
        return "idle"
    if sorter_spare(frame) == 7 and sorter_error(frame) == 1 and absent:
        return "flagged"
    return None


def match_kind(frame, variant):
    fields = frame >> 12
    if fields == 0x555AAA555:
        return "flagged"
    if fields == 0xAAA555AAA:
        return "idle"
    return "data" if variant == "B" else None


def neighbor_kind(frame, low_edge, high_edge):
    """IDLE, flagged IDLE, or a SEG1 or SEG2 frame in its side's edge range (low_edge is None on
    the right side)."""
    fixed = frame >> 12
    if station_type(frame) == IDLE and not frame >> 7 & 1:
        return {0xCED99E: "idle", 0xCDADC8: "flagged"}.get(fixed)
    if station_type(frame) in (SEG1, SEG2):
        high = (frame >> 24) & 0xFF
        inside = high < low_edge if low_edge is not None else high >= high_edge
        return "forwarded" if inside else None
    return None


# CASE FILES
class CaseError(Exception):
    pass


class Case:
    """A case file kept as its lines, with the items the testbench needs parsed out."""

    def __init__(self, path):
        self.path = path
        self.lines = []
        self.variant = None
        self.config = {}
        self.roads = []        # (pair, address, value)
        self.fits = []         # (mode, value)
        self.ranks = []        # (address, value)
        self.slots = {}        # slot -> list of six frames or None
        self.commits = []      # (kind, fields, pass, line index)
        self.resets = []       # (kind, slot)
        with open(path) as handle:
            for number, raw in enumerate(handle, 1):
                self.lines.append(raw.rstrip("\n"))
                line = raw.split("#", 1)[0].split()
                if not line:
                    continue
                try:
                    self._parse(line, len(self.lines) - 1)
                except (ValueError, IndexError) as error:
                    raise CaseError(f"{path}:{number}: cannot use '{raw.strip()}' ({error})")
        if self.variant not in ("A", "B"):
            raise CaseError(f"{path}: no variant line")
        if not self.slots:
            raise CaseError(f"{path}: no slots")
        last = max(self.slots)
        missing = [n for n in range(last + 1) if n not in self.slots]
        if missing:
            raise CaseError(f"{path}: slot {missing[0]} missing")
        self.last_slot = last

    def _parse(self, item, index):
        key = item[0]
        if key == "variant" and len(item) == 2 and item[1] in ("A", "B"):
            self.variant = item[1]
        elif key == "config" and len(item) == 3:
            self.config[item[1]] = int(item[2])
        elif key == "road" and len(item) == 4:
            self.roads.append((int(item[1]), int(item[2]), int(item[3], 16)))
        elif key == "fit" and len(item) == 3:
            self.fits.append((int(item[1]), int(item[2], 16)))
        elif key == "rank" and len(item) == 3:
            self.ranks.append((int(item[1], 16), int(item[2], 16)))
        elif key == "slot" and len(item) == 8:
            frames = [None if text == "x" else int(text, 16) for text in item[2:]]
            if any(frame is not None and (len(text) != 9) for frame, text in zip(frames, item[2:])):
                raise ValueError("frames are 9 hex digits")
            self.slots[int(item[1])] = frames
        elif key == "commit" and item[1] == "road" and len(item) == 6:
            self.commits.append(("road", (int(item[2]), int(item[3]), int(item[4], 16)), int(item[5]), index))
        elif key == "commit" and item[1] == "fit" and len(item) == 5:
            self.commits.append(("fit", (int(item[2]), int(item[3], 16)), int(item[4]), index))
        elif key == "commit" and item[1] == "rank" and len(item) == 5:
            self.commits.append(("rank", (int(item[2], 16), int(item[3], 16)), int(item[4]), index))
        elif key == "reset" and len(item) == 3 and item[1] == "core":
            self.resets.append(("core", int(item[2])))
        elif key == "resync" and len(item) == 2:
            self.resets.append(("resync", int(item[1])))
        else:
            raise ValueError("unknown item")


ROAD_PAIRS = {12: 0, 13: 1, 23: 2, 24: 3, 34: 4}


def default_rank_word(address):
    return (address & 0x7F) ^ ((address >> 7) & 0x7F) ^ ((address >> 14) & 0x7F) ^ ((address >> 21) & 1)


# EXPECTED FILES
def read_expected(path):
    """Sorter, match and forwarder frames and incomplete crossings written by the model."""
    expected = {"sorter": {}, "match": {}, "ntx": {"L": {}, "R": {}}, "incomplete": set()}
    pattern = re.compile(r"^(sorter|match) (-?\d+) ([0-9a-f]+)$|^ntx ([LR]) (-?\d+) ([0-9a-f]{9})$|^incomplete (-?\d+)$")
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            found = pattern.match(line)
            if not found:
                raise CaseError(f"{path}:{number}: unparsed line '{line}'")
            if found.group(1):
                expected[found.group(1)][int(found.group(2))] = int(found.group(3), 16)
            elif found.group(4):
                expected["ntx"][found.group(4)][int(found.group(5))] = int(found.group(6), 16)
            else:
                expected["incomplete"].add(int(found.group(7)))
    return expected
