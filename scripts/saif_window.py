"""The window's activity is the difference of two activity files of one run, stopped at the window's ends."""

import re
import sys

NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)(?: \(TB (\d+)\))? \(TC (\d+)\)\)\s*$")
SCOPE = re.compile(r"^\s*\(INSTANCE (\S+)\s*$")
DURATION = re.compile(r"^\(DURATION (\d+)\)\s*$")


def fail(message):
    print(f"saif window: FAIL: {message}")
    sys.exit(1)


def counts(path):
    """Every net's counts by its scope path, and the file's duration."""
    found, scopes, duration, depth = {}, [], None, 0
    with open(path) as lines:
        for line in lines:
            if match := DURATION.match(line):
                duration = int(match[1])
            elif match := SCOPE.match(line):
                scopes.append((depth, match[1]))
            elif match := NET.match(line):
                found["/".join(name for _, name in scopes) + "/" + match[2]] = tuple(int(value or 0) for value in match.groups()[2:])
            depth += line.count("(") - line.count(")")
            while scopes and depth <= scopes[-1][0]:
                scopes.pop()
    if duration is None or not found:
        fail(f"{path} has no duration or no nets")
    return found, duration


def main():
    if len(sys.argv) != 4:
        fail("usage: saif_window.py START.saif END.saif WINDOW.saif")
    start, start_duration = counts(sys.argv[1])
    end, end_duration = counts(sys.argv[2])
    if end_duration <= start_duration:
        fail(f"the end run ({end_duration}) is no longer than the start run ({start_duration})")
    if start.keys() != end.keys():
        fail(f"the two runs name {len(start.keys() ^ end.keys())} nets differently")
    window = {}
    for name, later in end.items():
        difference = tuple(b - a for a, b in zip(start[name], later))
        if min(difference) < 0:
            fail(f"{name} counts less at the end than at the start")
        window[name] = difference
    scopes, depth = [], 0
    with open(sys.argv[2]) as lines, open(sys.argv[3], "w") as output:
        for line in lines:
            if DURATION.match(line):
                output.write(f"(DURATION {end_duration - start_duration})\n")
            elif match := SCOPE.match(line):
                scopes.append((depth, match[1]))
                output.write(line)
            elif match := NET.match(line):
                t0, t1, tz, tx, tb, tc = window["/".join(name for _, name in scopes) + "/" + match[2]]
                output.write(f"{match[1]}({match[2]} (T0 {t0}) (T1 {t1}) (TZ {tz}) (TX {tx}) (TB {tb}) (TC {tc}))\n")
            else:
                output.write(line)
            depth += line.count("(") - line.count(")")
            while scopes and depth <= scopes[-1][0]:
                scopes.pop()
    print(f"saif window: {len(window)} nets over {end_duration - start_duration} time units")


main()
