#!/usr/bin/env python3
"""Planted-fault check: draws faults into copies of the design and its constraints and
requires the project's checks to catch each one."""
import argparse, concurrent.futures, csv, hashlib, os, random, re, shutil, subprocess, sys, tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "faults.csv")
FIELDS = ["id", "file", "line", "digest", "operator", "status", "note"]

# OPERATORS
# Each operator maps one line to a changed line, or returns None when it does not apply.
def swap_equality(text):
    if "==" in text:
        return text.replace("==", "!=", 1)
    if "!=" in text:
        return text.replace("!=", "==", 1)
    return None

def shift_compare(text):
    m = re.search(r"(?<![<>=!])<(?![<=])|(?<![<>=!-])>(?![>=])", text)
    if not m or "<=" in text[:m.start()] and text.strip().endswith(";") and "if" not in text:
        return None
    return text[:m.end()] + "=" + text[m.end():]

def constant_plus_one(text):
    m = re.search(r"(\d+)'d(\d+)|(?<![\w'])(\d+)(?![\w'])", text)
    if not m:
        return None
    if m.group(2) is not None:
        return text[:m.start(2)] + str(int(m.group(2)) + 1) + text[m.end(2):]
    return text[:m.start(3)] + str(int(m.group(3)) + 1) + text[m.end(3):]

def flip_bit_constant(text):
    for a, b in (("1'b1", "1'b0"), ("1'b0", "1'b1")):
        if a in text:
            return text.replace(a, b, 1)
    return None

def swap_logic(text):
    for a, b in (("&&", "||"), ("||", "&&"), (" & ", " | "), (" | ", " & ")):
        if a in text:
            return text.replace(a, b, 1)
    return None

def drop_inversion(text):
    m = re.search(r"[~!](?=[\w(])", text)
    if not m:
        return None
    return text[:m.start()] + text[m.end():]

def lpf_move_site(text):
    m = re.search(r'SITE\s+"([A-Z]+)(\d+)"', text)
    if not m:
        return None
    return text[:m.start(2)] + str(int(m.group(2)) + 1) + text[m.end(2):]

def lpf_io_type(text):
    for a, b in (("LVDS", "LVCMOS25"), ("LVCMOS33", "LVCMOS25")):
        if "IO_TYPE=" + a in text:
            return text.replace("IO_TYPE=" + a, "IO_TYPE=" + b, 1)
    return None

def flow_frequency(text):
    m = re.search(r"(FREQUENCY\s+(?:PORT|NET)\s+\S+\s+)([\d.]+)", text)
    if not m:
        return None
    return text[:m.start(2)] + str(float(m.group(2)) / 2) + text[m.end(2):]

def swap_indices(text):
    # Only subscripts of one shape are exchanged, single indices or part selects of equal width,
    # so the line keeps its widths.
    def shape(subscript):
        if "+:" in subscript:
            return subscript.split("+:")[1].strip()
        return None if ":" in subscript else ""
    subscripts = list(re.finditer(r"\[([^\[\]]+)\]", text))
    for index, first in enumerate(subscripts):
        for second in subscripts[index + 1:]:
            a, b = first.group(1), second.group(1)
            if a != b and shape(a) is not None and shape(a) == shape(b):
                return text[:first.start(1)] + b + text[first.end(1):second.start(1)] + a + text[second.end(1):]
    return None

OPERATORS = {
    "swap_equality": swap_equality,
    "shift_compare": shift_compare,
    "constant_plus_one": constant_plus_one,
    "flip_bit_constant": flip_bit_constant,
    "swap_logic": swap_logic,
    "drop_inversion": drop_inversion,
    "lpf_move_site": lpf_move_site,
    "lpf_io_type": lpf_io_type,
    "flow_frequency": flow_frequency,
    "swap_indices": swap_indices,
}
RTL_OPERATORS = ["swap_equality", "shift_compare", "constant_plus_one", "flip_bit_constant",
                 "swap_logic", "drop_inversion", "swap_indices"]
CONSTRAINT_OPERATORS = ["lpf_move_site", "lpf_io_type", "flow_frequency"]

def digest(text):
    return hashlib.sha1(text.rstrip("\n").encode()).hexdigest()[:12]

def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE) as handle:
        return list(csv.DictReader(handle))

def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)

def code_line(text):
    stripped = text.strip()
    return stripped and not stripped.startswith(("//", "#", "`")) and "module" not in stripped

# DRAW
def draw(files, operators, count, rng, rows):
    taken = {(row["file"], row["line"]) for row in rows}
    candidates = []
    for name in files:
        with open(os.path.join(ROOT, name)) as handle:
            for number, text in enumerate(handle, 1):
                if (name, str(number)) in taken or not code_line(text):
                    continue
                usable = [op for op in operators if OPERATORS[op](text) not in (None, text)]
                if usable:
                    candidates.append((name, number, text, usable))
    rng.shuffle(candidates)
    added = []
    for name, number, text, usable in candidates[:count]:
        added.append({"id": str(len(rows) + len(added) + 1), "file": name, "line": str(number),
                      "digest": digest(text), "operator": rng.choice(usable),
                      "status": "drawn", "note": ""})
    return added

# RUN
def apply(tree, row):
    path = os.path.join(tree, row["file"])
    with open(path) as handle:
        lines = handle.readlines()
    number = int(row["line"])
    if number > len(lines) or digest(lines[number - 1]) != row["digest"]:
        return "line gone"
    changed = OPERATORS[row["operator"]](lines[number - 1])
    if changed is None or changed == lines[number - 1]:
        return "operator no longer applies"
    lines[number - 1] = changed
    with open(path, "w") as handle:
        handle.writelines(lines)
    return None

def prepare(tree):
    subprocess.run(["git", "-C", ROOT, "archive", "--format=tar", "-o",
                    os.path.join(tree, "src.tar"), "HEAD"], check=True)
    subprocess.run(["tar", "-xf", "src.tar"], cwd=tree, check=True)
    for name in subprocess.run(["git", "-C", ROOT, "diff", "--name-only", "HEAD"],
                               capture_output=True, text=True, check=True).stdout.split():
        if os.path.exists(os.path.join(ROOT, name)):
            shutil.copy(os.path.join(ROOT, name), os.path.join(tree, name))

def baseline(check, files, timeout):
    # The checks must pass on the unplanted design, or a caught fault would prove nothing.
    def one(name):
        with tempfile.TemporaryDirectory(prefix="fault") as tree:
            prepare(tree)
            try:
                result = subprocess.run(check.replace("{file}", name), shell=True, cwd=tree,
                                        capture_output=True, text=True, timeout=timeout)
            except subprocess.TimeoutExpired:
                return name, 1, f"timed out after {timeout} s"
            return name, result.returncode, result.stdout[-2000:] + result.stderr[-2000:]
    good = True
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        for name, code, output in pool.map(one, sorted(set(files))):
            if code != 0:
                print(f"baseline check for {name} fails without a fault:")
                print(output)
                good = False
            else:
                print(f"baseline check for {name} passes")
    return good

def run(rows, check, timeout):
    def one(row):
        if row["status"] in ("removed", "equivalent"):
            return f"fault {row['id']}: {row['status']} ({row['note']})", 0
        with tempfile.TemporaryDirectory(prefix="fault") as tree:
            prepare(tree)
            problem = apply(tree, row)
            if problem:
                return f"fault {row['id']}: FAIL, cannot plant ({problem})", 1
            command = check.replace("{file}", row["file"])
            try:
                result = subprocess.run(command, shell=True, cwd=tree, capture_output=True,
                                        text=True, timeout=timeout)
                caught = result.returncode != 0
            except subprocess.TimeoutExpired:
                return f"fault {row['id']}: FAIL, the check timed out after {timeout} s", 1
            verdict = "caught" if caught else "MISSED"
            return f"fault {row['id']}: {row['file']}:{row['line']} {row['operator']} {verdict}", 0 if caught else 1
    missed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        for line, miss in pool.map(one, rows):
            print(line)
            missed += miss
    return missed

def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    d = sub.add_parser("draw")
    d.add_argument("--rtl", nargs="*", default=[])
    d.add_argument("--constraints", nargs="*", default=[])
    d.add_argument("--count", type=int, default=1)
    d.add_argument("--seed", type=int, required=True)
    r = sub.add_parser("run")
    r.add_argument("--check", required=True, help="command run in the planted tree; {file} is the planted file")
    r.add_argument("--only", nargs="*")
    r.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    rows = read_table()
    if args.command == "draw":
        rng = random.Random(args.seed)
        added = draw(args.rtl, RTL_OPERATORS, args.count, rng, rows) if args.rtl else []
        rows += added
        if args.constraints:
            more = draw(args.constraints, CONSTRAINT_OPERATORS, 1, rng, rows)
            rows += more
            added += more
        write_table(rows)
        for row in added:
            print(f"drew fault {row['id']}: {row['file']}:{row['line']} {row['operator']}")
        return 0
    selected = [row for row in rows if not args.only or row["id"] in args.only]
    if not selected:
        print("no faults in the table")
        return 1
    active = [row for row in selected if row["status"] not in ("removed", "equivalent")]
    if not active:
        print("no active faults in the table")
        return 1
    if not baseline(args.check, [row["file"] for row in active], args.timeout):
        return 1
    missed = run(selected, args.check, args.timeout)
    print(f"{len(selected)} faults, {missed} missed")
    return 1 if missed else 0

if __name__ == "__main__":
    sys.exit(main())
