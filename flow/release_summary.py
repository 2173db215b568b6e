#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

FLOW = sys.path[0]
COMMITTED_SEED = "1"


def seed_result(lock, out, variant, seed):
    folder = os.path.join(lock, variant, "seed" + seed)
    status_path = os.path.join(out, "%s-seed%s.status" % (variant, seed))
    lines = []
    try:
        with open(status_path) as handle:
            status = int(handle.read().strip())
    except (OSError, ValueError):
        return False, ["no exit status"]
    report = os.path.join(folder, "report.json")
    timing = subprocess.run([sys.executable, os.path.join(FLOW, "timing_check.py"), report],
                            capture_output=True, text=True)
    lines += timing.stdout.splitlines() + timing.stderr.splitlines()
    log = os.path.join(folder, "pnr.log")
    hold = subprocess.run([sys.executable, os.path.join(FLOW, "hold_check.py"), log],
                          capture_output=True, text=True)
    lines += hold.stdout.splitlines() + hold.stderr.splitlines()
    lines.append("release-seed exit %d (log %s)" % (status, os.path.join(out, "%s-seed%s.log" % (variant, seed))))
    return status == 0 and timing.returncode == 0 and hold.returncode == 0, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lock", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seeds", nargs="+", required=True)
    args = parser.parse_args()
    if COMMITTED_SEED not in args.seeds or len(args.seeds) < 4:
        print("release_summary: the committed seed and three others are needed", file=sys.stderr)
        return 2

    released = True
    for variant in ("A", "B"):
        passed = {}
        for seed in args.seeds:
            passed[seed], lines = seed_result(args.lock, args.out, variant, seed)
            print("%s seed %s: %s" % (variant, seed, "met" if passed[seed] else "MISSED"))
            for line in lines:
                print("    " + line)
        others = [seed for seed in args.seeds if seed != COMMITTED_SEED and passed[seed]]
        met = passed[COMMITTED_SEED] and bool(others)
        print("%s: %s (committed seed %s, %d of %d other seeds met)"
              % (variant, "met" if met else "MISSED", "met" if passed[COMMITTED_SEED] else "missed",
                 len(others), len(args.seeds) - 1))
        released = released and met
    print("release: %s" % ("met" if released else "MISSED"))
    return 0 if released else 1


if __name__ == "__main__":
    sys.exit(main())
