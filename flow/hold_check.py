#!/usr/bin/env python3
import argparse
import re
import sys

ROUTED = "Info: Routing complete."
FMAX = re.compile(r"^(Info|Warning|ERROR): Max frequency for clock ")
COUNT = re.compile(r"^Info: (\d+) Hold/min time violations")
VIOLATION = re.compile(r"^(Info|Warning|ERROR): Hold/min time violation for (clock|path) '(.+?)'")


class CheckError(Exception):
    pass


def check(path):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]

    # Only the analysis that follows the last routing counts.
    starts = [number for number, line in enumerate(lines) if line == ROUTED]
    if not starts:
        raise CheckError("%s has no completed routing" % path)
    after = lines[starts[-1]:]
    if not any(FMAX.match(line) for line in after):
        raise CheckError("%s has no timing analysis after routing" % path)

    counted = [int(match.group(1)) for match in map(COUNT.match, after) if match]
    named = [match.group(3) for match in map(VIOLATION.match, after) if match]
    if len(counted) > 1:
        raise CheckError("%s reports hold violations %d times after routing" % (path, len(counted)))
    total = counted[0] if counted else 0
    if total and not named:
        raise CheckError("%s counts %d hold violations but names none" % (path, total))
    if named and not total:
        raise CheckError("%s names hold violations without a count" % path)
    return total, named


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="nextpnr log of a routed run")
    args = parser.parse_args()
    try:
        total, named = check(args.log)
    except (OSError, CheckError) as error:
        print("hold_check: cannot check: %s" % error, file=sys.stderr)
        return 2
    for name in named:
        print("FAULT hold violation in %s" % name)
    print("%s: %d hold violations" % (args.log, total))
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
