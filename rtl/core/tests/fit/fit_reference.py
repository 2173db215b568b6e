#!/usr/bin/env python3
import argparse
import random

# Stations of each track mode
MODE_STATIONS = {
    1: (1, 2, 3, 4), 2: (1, 2, 3), 3: (1, 2, 4), 4: (1, 3, 4), 5: (2, 3, 4),
    6: (1, 2), 7: (1, 3), 8: (2, 3), 9: (2, 4), 10: (3, 4),
}

CONSTANT_NAMES = ["A1", "A2", "A3", "A4", "B1", "B2", "B3", "B4", "E0", "E1", "Cphi", "Ceta"]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def draw_constant(rng, name):
    # Mostly small slopes and offsets inside the output range, so that the clamps are
    # reached in a minority of the cases and the rounding is exercised in the rest.
    choice = rng.random()
    if choice < 0.1:
        return rng.choice([-2048, 2047, -1, 0, 1])
    if choice < 0.75:
        if name == "Cphi":
            return rng.randint(-32, 32)
        if name == "Ceta":
            return rng.randint(0, 1023)
        if name in ("E0", "E1"):
            return rng.randint(-3, 3)
        return rng.randint(-12, 12)
    return rng.randint(-2048, 2047)


def draw_constants(rng):
    return [draw_constant(rng, name) for name in CONSTANT_NAMES]


def pack_constants(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFFF) << (12 * index)
    return word


def draw_phi(rng, local_only):
    phi = rng.randint(0, 4095)
    if local_only:
        return phi
    origin = rng.choice(["local", "local", "left", "right"])
    if origin == "left":
        return phi - 4096
    if origin == "right":
        return phi + 4096
    return phi


# Road bounds are 9-bit signed and hold phi(outer) - phi(inner) of a station pair.
ROAD_LOW, ROAD_HIGH = -256, 255


def draw_offset(rng, inner):
    # phi(partner) - phi(anchor) of a partner that meets its road, the ends often
    offset = rng.choice([ROAD_LOW, ROAD_HIGH]) if rng.random() < 0.2 else rng.randint(ROAD_LOW, ROAD_HIGH)
    return -offset if inner else offset


def draw_pick(rng, mode=None, valid=None):
    mode = mode or rng.randint(1, 10)
    stations = MODE_STATIONS[mode]
    anchor = 2 if 2 in stations else 3
    present = [s in stations for s in range(1, 5)]
    if valid is None:
        valid = rng.random() < 0.9

    # Anchors near the sector edges give neighbor partners (extended phi below 0 or above 4095).
    if rng.random() < 0.3:
        anchor_phi = rng.choice([rng.randint(0, 255), rng.randint(3840, 4095)])
    else:
        anchor_phi = draw_phi(rng, True)

    # An invalid pick is cleared whatever it carries, so its partners may lie anywhere.
    phi = []
    for station in range(1, 5):
        if station == anchor:
            value = anchor_phi
        elif valid:
            value = anchor_phi + draw_offset(rng, station < anchor)
        else:
            value = draw_phi(rng, False)
        if not present[station - 1] and rng.random() < 0.5:
            value = rng.randint(-16384, 16383)
        phi.append(value)

    # The track builder sends a partner's phi[9:0] with zeros above, and the full extended
    # phi must give the same result.
    short = [station != anchor and rng.random() < 0.5 for station in range(1, 5)]
    bend = [rng.randint(-16, 15) for _ in range(4)]
    return {"valid": valid, "mode": mode, "anchor": anchor, "present": present, "phi": phi, "short": short,
            "bend": bend}


def draw_pick_of_mode(rng, mode):
    return draw_pick(rng, mode, True)


def contract_violation(pick):
    # The fit handles a valid pick only when every present partner meets a road of its
    # anchor. A pick outside that bound has no defined result, and none is claimed here.
    anchor = pick["anchor"]
    for station in range(1, 5):
        if station == anchor or not pick["present"][station - 1]:
            continue
        inner, outer = min(station, anchor), max(station, anchor)
        offset = pick["phi"][outer - 1] - pick["phi"][inner - 1]
        if not ROAD_LOW <= offset <= ROAD_HIGH:
            return f"station {inner} to {outer} phi difference {offset} lies outside [{ROAD_LOW}, {ROAD_HIGH}]"
    return None


def fit(pick, constants):
    violation = contract_violation(pick)
    if violation:
        raise ValueError(f"pick outside the fit's input contract: {violation}")
    a = constants[0:4]
    b = constants[4:8]
    e0, e1, c_phi, c_eta = constants[8:12]
    anchor = pick["anchor"]
    phi_anchor = pick["phi"][anchor - 1]
    sum_phi = 0
    for station in range(1, 5):
        if not pick["present"][station - 1]:
            continue
        u = pick["phi"][station - 1] - phi_anchor
        v = pick["bend"][station - 1]
        sum_phi += a[station - 1] * u + b[station - 1] * v
    present_stations = [s for s in range(1, 5) if pick["present"][s - 1]]
    w0 = pick["bend"][anchor - 1]
    w1 = pick["phi"][present_stations[-1] - 1] - pick["phi"][present_stations[0] - 1]
    phi_fit = clamp(phi_anchor + c_phi + (sum_phi >> 8), 0, 4095)
    eta_fit = clamp(c_eta + ((e0 * w0 + e1 * w1) >> 8), 0, 1023)
    return phi_fit, eta_fit


def pick_fields(pick):
    present = sum(1 << (s - 1) for s in range(1, 5) if pick["present"][s - 1])
    phi = 0
    bend = 0
    for station in range(1, 5):
        mask = 0x3FF if pick["short"][station - 1] else 0x7FFF
        phi |= (pick["phi"][station - 1] & mask) << (15 * (station - 1))
        bend |= (pick["bend"][station - 1] & 0x1F) << (5 * (station - 1))
    return present, phi, bend


def draw_new_set(rng, old):
    # Every constant changes, so a pass that mixed the two sets cannot match either.
    values = draw_constants(rng)
    for index, name in enumerate(CONSTANT_NAMES):
        while values[index] == old[index]:
            values[index] = draw_constant(rng, name)
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", type=int, default=4000)
    parser.add_argument("--commit-spacing", type=int, default=50, help="passes between commit requests")
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit")
    parser.add_argument("--outside-contract", action="store_true",
                        help="move one partner of the first valid pick past its road bound")
    parser.add_argument("--out", required=True, help="prefix of the vector files")
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    # The initial table is loaded before the traffic. Each later commit replaces the set of
    # one mode and is requested during pass `request`. The switch must fall within the
    # window after the request, and inside it every pick uses that mode with both sets.
    table = [draw_constants(rng) for _ in range(16)]
    with open(f"{arguments.out}_constants.hex", "w") as handle:
        for values in table:
            handle.write(f"{pack_constants(values):036x}\n")

    window_before, window_after = 2, 8
    commits = []
    request = arguments.commit_spacing
    # The last passes follow the last window and are run again after a reset.
    tail = 64
    while request + window_after + tail < arguments.cases:
        mode = rng.randint(1, 10)
        commits.append({"request": request, "mode": mode, "set": draw_new_set(rng, table[mode])})
        request += arguments.commit_spacing

    # Case line: valid mode anchor present phi bend | old result | new result | commit + 1
    lines = []
    commit_index = 0
    distinct = 0
    for index in range(arguments.cases):
        while commit_index < len(commits) and index > commits[commit_index]["request"] + window_after:
            commit = commits[commit_index]
            table[commit["mode"]] = commit["set"]
            commit_index += 1
        in_window = commit_index < len(commits) and index >= commits[commit_index]["request"] - window_before
        new_table = list(table)
        if in_window:
            commit = commits[commit_index]
            new_table[commit["mode"]] = commit["set"]
        for attempt in range(20):
            pick = draw_pick(rng)
            if in_window:
                pick = draw_pick_of_mode(rng, commit["mode"])
            if arguments.outside_contract and pick["valid"]:
                partner = next(s for s in range(1, 5) if s != pick["anchor"] and pick["present"][s - 1])
                step = -1 if partner < pick["anchor"] else 1
                pick["phi"][partner - 1] = pick["phi"][pick["anchor"] - 1] + step * (ROAD_HIGH + 1)
                arguments.outside_contract = False
            try:
                old = fit(pick, table[pick["mode"]]) if pick["valid"] else (0, 0)
                new = fit(pick, new_table[pick["mode"]]) if pick["valid"] else (0, 0)
            except ValueError as error:
                raise SystemExit(f"fit_reference.py: case {index}: {error}")
            if not in_window or old != new:
                break
        distinct += old != new
        present, phi, bend = pick_fields(pick)
        stimulus = (int(pick["valid"]) << 100) | (pick["mode"] << 96) | ((pick["anchor"] - 2) << 92) \
            | (present << 88) | (phi << 20) | bend
        expected_old = (int(pick["valid"]) << 24) | (old[0] << 10) | old[1]
        expected_new = (int(pick["valid"]) << 24) | (new[0] << 10) | new[1]
        lines.append([stimulus, expected_old, expected_new, commit_index + 1 if in_window else 0])

    if arguments.corrupt:
        index = rng.choice([number for number, line in enumerate(lines) if line[0] >> 100 & 1])
        lines[index][1] ^= 1 << 12
        lines[index][2] ^= 1 << 12

    with open(f"{arguments.out}_cases.hex", "w") as handle:
        for stimulus, expected_old, expected_new, window in lines:
            handle.write(f"{stimulus:026x}{expected_old:07x}{expected_new:07x}{window:04x}\n")
    with open(f"{arguments.out}_commits.hex", "w") as handle:
        for commit in commits:
            handle.write(f"{commit['request']:04x}{commit['mode']:01x}{pack_constants(commit['set']):036x}\n")
    with open(f"{arguments.out}_count.vh", "w") as handle:
        handle.write(f"localparam CASES = {len(lines)};\nlocalparam COMMITS = {len(commits)};\n"
                     f"localparam WINDOW_BEFORE = {window_before};\nlocalparam WINDOW_AFTER = {window_after};\n"
                     f"localparam TAIL = {tail};\n")
    print(f"{len(lines)} cases, {len(commits)} commits, {distinct} window passes with different old and new results")


if __name__ == "__main__":
    main()
