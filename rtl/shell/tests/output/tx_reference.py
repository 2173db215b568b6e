#!/usr/bin/env python3
import argparse
import random

# CRC-8, polynomial x^8 + x^2 + x + 1, table-driven over whole bytes
CRC_TABLE = []
for byte in range(256):
    crc = byte
    for _ in range(8):
        crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    CRC_TABLE.append(crc)


def crc8(message, bits, seed=0xFF):
    assert bits % 8 == 0
    crc = seed
    for shift in range(bits - 8, -1, -8):
        crc = CRC_TABLE[crc ^ ((message >> shift) & 0xFF)]
    return crc


# The catalogued check value of CRC-8/SMBUS (same polynomial, zero seed) anchors the table.
assert crc8(int.from_bytes(b"123456789", "big"), 72, seed=0x00) == 0xF4


def sram_content(address):
    return ((address * 2654435761) & 0xFFFFFFFF) >> 7 & 0x3FFFF


def sorter_frame(kind, label, error, candidates):
    """candidates: three (phi5, eta5, sign, rank) tuples, best first"""
    if kind != "data":
        candidates = [(0, 0, 0, 0)] * 3
        error = 1 if kind == "flagged" else 0
    spare = {"data": 0b000, "idle": 0b101, "flagged": 0b111}[kind]
    (phi0, eta0, sign0, rank0), (phi1, eta1, sign1, rank1), (phi2, eta2, sign2, rank2) = candidates
    word0 = (phi0 << 19) | (eta0 << 14) | (phi1 << 9) | (eta1 << 4) | (sign0 << 3) | (sign1 << 2) | (sign2 << 1) | error
    word1 = (phi2 << 19) | (eta2 << 14) | (rank0 << 7) | rank1
    head = (word0 << 40) | (word1 << 16) | (rank2 << 9) | ((label & 3) << 7) | (spare << 4) | label
    word2 = ((head & 0xFFFF) << 8) | crc8(head, 64)
    return (word0 << 48) | (word1 << 24) | word2


def match_frame(kind, label, fine):
    """fine: three 12-bit fields, best first"""
    if kind == "idle":
        fine = [0xAAA, 0x555, 0xAAA]
    elif kind == "flagged":
        fine = [0x555, 0xAAA, 0x555]
    head = (fine[0] << 28) | (fine[1] << 16) | (fine[2] << 4) | label
    return (head << 8) | crc8(head, 40)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--crossings", type=int, default=600)
    parser.add_argument("--variant", choices=["A", "B"], required=True)
    parser.add_argument("--corrupt", action="store_true", help="flip one bit of one expected frame")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    count = arguments.crossings

    # SCHEDULE
    # Output starts stopped, runs, stops once and runs again. Three link resets fall in
    # traffic while the output runs, of three crossings, thirty and one. The serializers are
    # reset only with the first link reset.
    running = [False] * count
    for crossing in range(count):
        running[crossing] = 20 <= crossing < count // 2 - 40 or count // 2 - 20 <= crossing
    reset = [crossing < 4 or count // 3 <= crossing < count // 3 + 3 or count // 2 + 50 <= crossing < count // 2 + 80
             or crossing == 2 * count // 3 for crossing in range(count)]

    # RECORDS
    records = []
    label = rng.randrange(16)
    cc = rng.randrange(1 << 16)
    for crossing in range(count):
        label = (label + 1) % 16
        cc = (cc + 1) & 0xFFFF
        valid = rng.random() < 0.9 and not (count // 2 - 30 <= crossing < count // 2 - 26)
        present = [rng.random() < 0.7 for _ in range(3)]
        fit_valid = valid if rng.random() < 0.97 else not valid
        fields = []
        for index in range(3):
            garbage = not present[index] and rng.random() < 0.5
            if present[index] or garbage:
                fields.append((rng.randrange(32), rng.randrange(32), rng.randrange(128), rng.randrange(32)))
            else:
                fields.append((0, 0, 0, 0))
        records.append({
            "valid": valid, "label": label, "cc": cc, "error": rng.random() < 0.2,
            "present": present, "sign": [rng.randrange(2) for _ in range(3)],
            "address": [rng.randrange(1 << 22) for _ in range(3)],
            "fit_valid": fit_valid, "fit": fields,
        })

    # EXPECTED FRAMES
    # Entry c is the frame of record c. The record is captured at the end of word phase 2 of
    # crossing c, word 0 goes out in word phase 2 of crossing c+1 and words 1 and 2 in word
    # phases 0 and 1 of crossing c+2. A link reset leaves the records, and flags every frame
    # whose kind is fixed while it or the output flag's synchronizer is held. Every frame is
    # checked, through the resets too, except the frames that leave while the serializers are
    # held, and a data frame whose words 1 and 2 leave in the first crossing of a reset, since
    # the SRAM ports drop its outstanding ranks.
    expected = []
    record_valid = False
    record_label = 0
    record_cc = 0
    for crossing in range(count):
        record = records[crossing]
        if record["valid"]:
            record_valid, record_label, record_cc = True, record["label"], record["cc"]
        else:
            record_valid, record_label, record_cc = False, (record_label + 1) % 16, (record_cc + 1) & 0xFFFF

        held_next = crossing + 1 < count and reset[crossing + 1]
        if reset[crossing] or held_next or not running[crossing]:
            kind = "flagged"
        elif record_valid and record["fit_valid"]:
            kind = "data"
        else:
            kind = "idle"
        reset_starts = crossing + 2 < count and reset[crossing + 2] and not held_next
        check = crossing >= 3 and not (kind == "data" and reset_starts)
        candidates = []
        fine = []
        for index in range(3):
            if kind == "data" and record["present"][index]:
                phi5, eta5, phi7, eta5_fine = record["fit"][index]
                rank = sram_content(record["address"][index]) & 0x7F
                candidates.append((phi5, eta5, record["sign"][index], rank))
                fine.append((phi7 << 5) | eta5_fine)
            else:
                candidates.append((0, 0, 0, 0))
                fine.append(0)
        sorter = sorter_frame(kind, record_label, int(record["error"]), candidates)
        match_kind = kind if arguments.variant == "B" else ("flagged" if kind == "flagged" else "idle")
        match = match_frame(match_kind, record_label, fine)
        expected.append((check, record_cc, sorter, match))

    if arguments.corrupt:
        checked = [index for index, entry in enumerate(expected) if entry[0]]
        index = rng.choice(checked)
        check, frame_cc, sorter, match = expected[index]
        expected[index] = (check, frame_cc, sorter ^ (1 << rng.randrange(72)), match)

    # STIMULUS
    # Line per crossing: reset running | rank part | fit part
    with open(f"{arguments.out}_stimulus.hex", "w") as handle:
        for crossing, record in enumerate(records):
            rank_part = (int(record["valid"]) << 16) | record["cc"]
            rank_part = (rank_part << 4) | record["label"]
            rank_part = (rank_part << 1) | int(record["error"])
            for index in (2, 1, 0):
                rank_part = (rank_part << 1) | int(record["present"][index])
            for index in (2, 1, 0):
                rank_part = (rank_part << 1) | record["sign"][index]
            for index in (2, 1, 0):
                rank_part = (rank_part << 22) | record["address"][index]
            fit_part = int(record["fit_valid"])
            for shift, width in ((0, 5), (1, 5), (2, 7), (3, 5)):
                for index in (2, 1, 0):
                    fit_part = (fit_part << width) | record["fit"][index][shift]
            line = (int(reset[crossing]) << 1) | int(running[crossing])
            line = (line << 94) | rank_part
            line = (line << 67) | fit_part
            handle.write(f"{line:041x}\n")

    # Line per crossing: check cc | sorter frame | match frame
    with open(f"{arguments.out}_expected.hex", "w") as handle:
        for check, frame_cc, sorter, match in expected:
            line = (int(check) << 16) | frame_cc
            line = (line << 72) | sorter
            line = (line << 48) | match
            handle.write(f"{line:035x}\n")

    with open(f"{arguments.out}_count.vh", "w") as handle:
        handle.write(f"localparam CROSSINGS = {count};\n")


if __name__ == "__main__":
    main()
