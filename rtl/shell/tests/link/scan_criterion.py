#!/usr/bin/env python3
import argparse
import itertools
import sys

ACQUIRE_FRAMES = 8
DWELL = 16
EMPTY = (0xA3A, 0x06, 1)
IDLE = (0xED9, 0x13, 6)
FLAGGED = (0xDAD, 0x19, 0)


def crc7(bits29):
    crc = 0x7F
    for index in range(28, -1, -1):
        feedback = ((crc >> 6) & 1) ^ ((bits29 >> index) & 1)
        crc = ((crc << 1) & 0x7F) ^ (0x09 if feedback else 0)
    return crc


def frame(kind, station, payload, label):
    phi, bend, quality = payload
    body = (kind << 27) | (station << 25) | (phi << 13) | (bend << 8) | (quality << 5) | (label << 1)
    return (body << 7) | crc7(body)


def pair_bits(value, pair):
    """The 12 bits of one pair in time order: nibble p of words 0, 1 and 2."""
    out = []
    for word in range(3):
        nibble = (value >> (24 - 12 * word + 4 * pair)) & 0xF
        out += [(nibble >> bit) & 1 for bit in (3, 2, 1, 0)]
    return out


def assemble(bits_by_pair):
    value = 0
    for pair in range(3):
        for index, bit in enumerate(bits_by_pair[pair]):
            word, offset = divmod(index, 4)
            value |= bit << (24 - 12 * word + 4 * pair + 3 - offset)
    return value


def legal(value, empty_stations, segment_stations):
    kind = (value >> 34) & 3
    station = (value >> 32) & 3
    payload = ((value >> 20) & 0xFFF, (value >> 15) & 0x1F, (value >> 12) & 7)
    if kind == 0:
        return payload == EMPTY and station in empty_stations
    if kind == 3:
        return station == 0 and payload in (IDLE, FLAGGED)
    return station in segment_stations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--criterion", choices=("frame", "crc", "format"), default="frame")
    arguments = parser.parse_args()

    receivers = [(f"station {s + 1}", {s}, {s}) for s in range(4)] + [("neighbor", set(), {0, 1, 2, 3})]
    failures = 0
    for name, empty_stations, segment_stations in receivers:
        streams = [("IDLE", 3, 0, IDLE), ("flagged IDLE", 3, 0, FLAGGED)]
        streams += [(f"EMPTY of station {s + 1}", 0, s, EMPTY) for s in empty_stations]
        for stream_name, kind, station, payload in streams:
            frames = [frame(kind, station, payload, n % 16) for n in range(16 * 4)]
            stream = [sum((pair_bits(f, p) for f in frames), []) for p in range(3)]

            # Each pair's part of a frame and its share of the CRC syndrome, which is linear.
            parts, syndromes = {}, {}
            for pair, shift in itertools.product(range(3), range(-12, 13)):
                for n in range(16, 48):
                    bits = [[0] * 12 for _ in range(3)]
                    bits[pair] = stream[pair][12 * n + shift:12 * n + shift + 12]
                    part = assemble(bits)
                    parts[pair, shift, n] = part
                    syndromes[pair, shift, n] = crc7(part >> 7) ^ crc7(0) ^ (part & 0x7F)

            # Every pair a frame early or late, bit by bit. The right frames and the whole frame
            # before or after them are the only legal choices. The acquisition holds a triple that
            # passes ACQUIRE_FRAMES frames before it fails a second one, so a wrong choice must pass
            # fewer than that in any ACQUIRE_FRAMES + 1 frames, and a pair's sweep less than a
            # quarter of a dwell.
            worst_window, worst_dwell = 0, 0
            for shifts in itertools.product(range(-12, 13), repeat=3):
                if shifts in ((0, 0, 0), (12, 12, 12), (-12, -12, -12)):
                    continue
                results = []
                for n in range(16, 48):
                    syndrome = (syndromes[0, shifts[0], n] ^ syndromes[1, shifts[1], n]
                                ^ syndromes[2, shifts[2], n])
                    result = syndrome == crc7(0) or arguments.criterion == "format"
                    if result and arguments.criterion != "crc":
                        value = parts[0, shifts[0], n] | parts[1, shifts[1], n] | parts[2, shifts[2], n]
                        result = legal(value, empty_stations, segment_stations)
                    results.append(result)
                window = max(sum(results[start:start + ACQUIRE_FRAMES + 1])
                             for start in range(len(results) - ACQUIRE_FRAMES))
                worst_window = max(worst_window, window)
                if sum(1 for shift in shifts if shift != 0) == 1:
                    dwell = max(sum(results[start:start + DWELL]) for start in range(16))
                    worst_dwell = max(worst_dwell, dwell)
            good = worst_window < ACQUIRE_FRAMES and 4 * worst_dwell < DWELL
            failures += not good
            print(f"{'ok  ' if good else 'FAIL'} {name} receiver, {stream_name} frames: most passes in "
                  f"{ACQUIRE_FRAMES + 1} frames at a wrong rotation {worst_window} (limit {ACQUIRE_FRAMES - 1}), "
                  f"most passes in a dwell with one pair wrong {worst_dwell} of {DWELL} (limit {DWELL // 4 - 1})")
    print("FAIL" if failures else "PASS", f"scan criterion ({arguments.criterion}) on EMPTY and IDLE streams")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
