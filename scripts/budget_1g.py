#!/usr/bin/env python3
import csv
import math
import sys
from pathlib import Path

LEVELS = ("slice", "top", "flat")
MODES = ("func", "shift", "capture", "bist")
CORNERS = ("slow", "fast")
SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
UNCERTAINTY = 33.0
PE_BUDGET = 720.0
NORTH_BUDGET = 500.0
NORTH_SPLIT = 450.0
MARGIN = 30.0
GOALS = {"slice": (15.0, 10.0), "top": (10.0, 8.0), "flat": (5.0, 5.0)}
TOLERANCE = 1.0
KEYS = ("input_setup_ps", "input_hold_ps", "output_setup_ps", "output_hold_ps")


def fail(message):
    print(f"budget: ERROR: {message}")
    sys.exit(2)


def rows(path):
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open() as handle:
        found = list(csv.DictReader(handle, delimiter="\t"))
    if not found:
        fail(f"{path} holds no rows")
    return found


def number(row, key):
    try:
        return float(row[key])
    except (KeyError, TypeError, ValueError):
        fail(f"no number under {key} in {row}")


def signoff_worst(build, level, mode, corner):
    path = build / "signoff" / f"tseq_{level}_1_3" / "timing" / mode / {"slow": "SS", "fast": "FF"}[corner] / "sta.tsv"
    if not path.is_file():
        fail(f"{path} is missing")
    worst = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst":
            worst[fields[1]] = 1000.0 * float(fields[2])
    if set(worst) != {"max", "min"}:
        fail(f"{path} gives no worst setup and hold")
    return worst["max"], worst["min"]


def grid(header, body):
    cells = [[str(value) for value in line] for line in [header] + body]
    widths = [max(len(line[index]) for line in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip()

    return "\n".join([rule, line(cells[0]), rule] + [line(values) for values in cells[1:]] + [rule, ""])


def ps(value):
    return f"{value:+.1f}"


def cells(text):
    found = []
    for item in text.split():
        name, master, delay = item.rsplit(":", 2)
        found.append((name, master, float(delay)))
    return found


def slice_port(port):
    return "pe_" + port.split("_", 1)[1]


def cut(fast_cells, slow_cells, allowed):
    """Padding left out, the largest fast delay first, while the fast delay removed stays within allowed. The cell
    that the port meets (first on an input, last on an output) stays. Returns the fast and slow delay removed."""
    slow = {name: delay for name, _, delay in slow_cells}
    removed_fast = removed_slow = 0.0
    for name, _, delay in sorted(fast_cells, key=lambda item: -item[2]):
        if name in slow and removed_fast + delay <= allowed:
            removed_fast += delay
            removed_slow += slow[name]
    return removed_fast, removed_slow


def main():
    if len(sys.argv) != 3:
        fail("usage: budget_1g.py BUILD OUT")
    build, out = Path(sys.argv[1]), Path(sys.argv[2])
    study, signed, check = out / "study", out / "signed", out / "check"
    report = []
    misses = []

    def summary(folder, level, mode, corner):
        return rows(folder / f"{level}_{mode}_{corner}.summary.tsv")[0]

    # calibration at the signed-off period
    body = []
    for level in ("slice", "top"):
        for mode in MODES:
            line = [level, mode]
            for corner in CORNERS:
                ours = summary(signed, level, mode, corner)
                theirs = dict(zip(("setup_ps", "hold_ps"), signoff_worst(build, level, mode, corner)))
                for key in ("setup_ps", "hold_ps"):
                    line.append(f"{number(ours, key):+.1f} / {theirs[key]:+.1f}")
                    if abs(number(ours, key) - theirs[key]) > TOLERANCE:
                        misses.append(f"{level} {mode} {corner} {key}: {number(ours, key):+.1f} against sign-off's {theirs[key]:+.1f}")
            body.append(line)
    for mode in MODES:
        line = ["flat", mode]
        for corner in CORNERS:
            ours = summary(check, "flat", mode, corner)
            recorded = rows(build / "r13" / "checks" / "flat" / f"{mode}_{corner}.tsv")[0]
            pinned = summary(signed, "flat", mode, corner)
            for key in ("setup_ps", "hold_ps"):
                line.append(f"{number(ours, key):+.1f} / {number(recorded, key):+.1f} ({number(pinned, key):+.1f})")
                if abs(number(ours, key) - number(recorded, key)) > TOLERANCE:
                    misses.append(f"flat {mode} {corner} {key}: {number(ours, key):+.1f} against the check's {number(recorded, key):+.1f}")
        body.append(line)
    report.append("Calibration at the signed-off period: this session / sign-off, or for the flat design / the flat check, "
                  "with the reading by sign-off's reference register in parentheses, ps\n")
    report.append(grid(["level", "mode", "setup, slow", "hold, slow", "setup, fast", "hold, fast"], body))

    # worst slack at the study's period
    period = number(summary(study, "slice", "func", "slow"), "period_ps")
    body = []
    for level in LEVELS:
        for mode in MODES:
            slow, fast = summary(study, level, mode, "slow"), summary(study, level, mode, "fast")
            body.append([level, mode, ps(number(slow, "setup_ps")), f"{number(slow, 'setup_tns_ps'):.1f}", slow["setup_failing"],
                         ps(number(fast, "setup_ps")), ps(number(slow, "hold_ps")), ps(number(fast, "hold_ps")),
                         f"{number(fast, 'hold_tns_ps'):.1f}", fast["hold_failing"]])
    report.append(f"Worst slack with clk at {period:.0f} ps, ps\n")
    report.append(grid(["level", "mode", "setup, slow", "TNS", "failing", "setup, fast", "hold, slow", "hold, fast", "TNS",
                        "failing"], body))

    # failing classes in any mode, by start and end unit
    for level in LEVELS:
        classes = {}
        for mode in MODES:
            for line in rows(study / f"{level}_{mode}_slow.setup.tsv"):
                if int(line["failing"]) == 0:
                    continue
                entry = classes.setdefault((line["start_unit"], line["end_unit"]),
                                           {"modes": [], "worst": 1e9, "failing": 0, "tns": 0.0, "endpoints": line["endpoints"]})
                entry["modes"].append(mode)
                entry["worst"] = min(entry["worst"], number(line, "worst_ps"))
                entry["failing"] = max(entry["failing"], int(line["failing"]))
                entry["tns"] = min(entry["tns"], number(line, "tns_ps"))
        body = [[start, end, entry["endpoints"], entry["failing"], f"{entry['tns']:.1f}", ps(entry["worst"]),
                 "all" if len(entry["modes"]) == len(MODES) else ", ".join(entry["modes"])]
                for (start, end), entry in sorted(classes.items(), key=lambda item: item[1]["worst"])]
        report.append(f"Failing setup classes of {level} at the slow corner\n")
        report.append(grid(["start unit", "end unit", "endpoints", "failing", "TNS", "worst", "modes"], body) if body else "none\n")
        failing = sum(int(line["failing"]) for mode in MODES for corner in CORNERS
                      for line in rows(study / f"{level}_{mode}_{corner}.hold.tsv"))
        report.append(f"Failing hold endpoints of {level}, both corners and every mode: {failing}\n")

    # the sample interface as the top's sign-off sees it
    ports = {(level, corner): {(line["slice"], line["port"]): line for line in rows(study / f"{level}_func_{corner}.ports.tsv")}
             for level in LEVELS for corner in CORNERS}
    sample = {corner: {(line["slice"], line["direction"], line["check"]): line for line in rows(study / f"top_func_{corner}.sample.tsv")}
              for corner in CORNERS}
    slice_clocks = {corner: {line["group"]: line for line in rows(study / f"slice_func_{corner}.clocks.tsv")} for corner in CORNERS}

    def padding(port, corner, side):
        return sum(delay for _, _, delay in cells(ports["slice", corner]["slice", slice_port(port)][f"{side}_cells"]))

    def table(direction, check_name, corner, parts):
        return [[label] + [value(sample[corner][slice, direction, check_name]) for slice in SLICES] for label, value in parts]

    body = table("input", "setup", "slow", [
        ("worst input", lambda line: line["start"]),
        ("reference register, late", lambda line: line["launch_ps"]),
        ("budget", lambda line: f"{PE_BUDGET:.1f}"),
        ("port driver", lambda line: f"{number(line, 'budget_ps') - PE_BUDGET:.1f}"),
        ("port buffer", lambda line: f"{line['buffer_ps']} {line['cells'].replace('_ASAP7_75t', '')}"),
        ("wire", lambda line: line["wire_ps"]),
        ("slice clock pin, early", lambda line: line["capture_ps"]),
        ("uncertainty", lambda line: f"{UNCERTAINTY:.1f}"),
        ("slice setup arc", lambda line: line["arc_ps"]),
        ("of which padding in the slice", lambda line: f"{padding(line['start'], 'slow', 'setup'):.1f}"),
        ("slack", lambda line: line["slack_ps"])])
    report.append(f"Sample inputs at the slow corner, clk {period:.0f} ps, ps\n")
    report.append(grid(["part"] + list(SLICES), body))
    top_reference = {corner: {line["group"]: line for line in rows(study / f"top_func_{corner}.clocks.tsv")}["reference"]
                     for corner in CORNERS}
    spread = number(top_reference["slow"], "max_ps") - number(top_reference["slow"], "min_ps")
    body = table("output", "setup", "slow", [
        ("worst output", lambda line: line["start"].split("/")[-1]),
        ("slice clock pin, late", lambda line: line["launch_ps"]),
        ("slice clock-to-output arc", lambda line: line["arc_ps"]),
        ("port buffers", lambda line: f"{line['buffer_ps']} ({len(line['cells'].split())} cells, {line['cells'].count('HB')} hold)"),
        ("wire", lambda line: line["wire_ps"]),
        ("budget", lambda line: line["budget_ps"]),
        ("reference register, late", lambda line: f"{number(line, 'capture_ps') + spread:.1f}"),
        ("uncertainty", lambda line: f"{UNCERTAINTY:.1f}"),
        ("slack", lambda line: line["slack_ps"]),
        ("slack, early reference with credit", lambda line: ps(number(line, "slack_ps") - spread + number(line, "crpr_ps")))])
    body.append(["sum of input and output slack"] + [ps(number(sample["slow"][slice, "input", "setup"], "slack_ps")
                                                        + number(sample["slow"][slice, "output", "setup"], "slack_ps")) for slice in SLICES])
    report.append("Sample outputs at the slow corner, as sign-off reads them (against the reference register's late "
                  "arrival), and against its early arrival with reconvergence credit as the layout tool's timer reads them, ps\n")
    report.append(grid(["part"] + list(SLICES), body))
    body = []
    for direction in ("input", "output"):
        body.append([f"{direction} hold"] + [sample["fast"][slice, direction, "hold"]["slack_ps"] for slice in SLICES])
        body.append([f"{direction} setup"] + [sample["fast"][slice, direction, "setup"]["slack_ps"] for slice in SLICES])
    body.append(["padding in the slice"] + [f"{padding(sample['fast'][slice, 'input', 'hold']['start'], 'fast', 'hold'):.1f}"
                                            for slice in SLICES])
    report.append("Sample interface at the fast corner, ps\n")
    report.append(grid(["check"] + list(SLICES), body))

    # levers as measured in the sessions
    levers = {}
    for level in LEVELS:
        for corner in CORNERS:
            for line in rows(study / f"{level}_func_{corner}.levers.tsv"):
                levers[level, corner, line["lever"], line["slice"]] = line

    def lever(level, name, slice, key):
        return number(levers[level, "fast" if "hold" in key else "slow", name, slice], key)

    def change(level, name, slice, key, against="base"):
        return lever(level, name, slice, key) - lever(level, against, slice, key)

    aim = {corner: rows(study / f"slice_func_{corner}.aim.tsv")[0] for corner in CORNERS}
    top_aim = {corner: {line["slice"]: line for line in rows(study / f"top_func_{corner}.aim.tsv")} for corner in CORNERS}
    top_clocks = {corner: {line["group"]: line for line in rows(study / f"top_func_{corner}.clocks.tsv")} for corner in CORNERS}
    body = []
    for level, name, label in (("slice", "aims", "c) port flop aims"),
                               ("slice", "slvt_flops", "d) slvt port flops"),
                               ("slice", "slvt_ports", "d) and slvt INVx3 output drivers"),
                               ("slice", "aims_slvt_ports", "c) and d)"),
                               ("top", "slvt_buffers", "d) slvt port buffers"),
                               ("top", "slice_later", "e) slice clocked later"),
                               ("top", "slice_earlier", "e) slice clocked earlier"),
                               ("flat", "aims", "c)"),
                               ("flat", "aims_slvt", "c) and d)"),
                               ("flat", "aims_slvt_later", "c), d), e) later"),
                               ("flat", "aims_slvt_later_cones", "the same and slvt cones")):
        for slice in (("slice",) if level == "slice" else SLICES):
            fast = levers[level, "fast", name, slice]
            body.append([level, label, slice] + [ps(change(level, name, slice, key)) for key in KEYS]
                        + [ps(change(level, name, slice, "level_setup_ps")), f"{ps(number(fast, 'level_hold_ps'))} {fast['hold_end']}"])
    report.append(f"Levers tried in the sessions: change of the worst slack against each level's base, ps. The input flops "
                  f"are {aim['slow']['later_ps']} ps later and the output flops {aim['slow']['earlier_ps']} ps earlier at the "
                  f"slow corner ({aim['fast']['later_ps']} and {aim['fast']['earlier_ps']} ps at the fast one), which puts the "
                  f"slice's skew at {aim['slow']['skew_ps']} ps and its farthest port flop {aim['slow']['port_window_ps']} ps "
                  f"from the mean. The slices are clocked later by "
                  f"{', '.join(top_aim['slow'][slice]['later_ps'] for slice in SLICES)} ps or earlier by "
                  f"{', '.join(top_aim['slow'][slice]['earlier_ps'].lstrip('-') for slice in SLICES)} ps.\n")
    report.append(grid(["level", "lever", "slice", "input setup", "input hold", "output setup", "output hold", "level setup",
                        "level hold, fast, at"], body))

    # a) the margin from the measured error of the slice's clock, b) hold padding cut to the goal
    offsets = {corner: [number(top_clocks[corner][slice], "offset_ps") for slice in SLICES] for corner in CORNERS}
    errors = [number(ports["slice", "fast"]["slice", slice_port(port)], "hold_ps") + MARGIN - number(line, "hold_ps")
              for (slice, port), line in ports["flat", "fast"].items() if line["direction"] == "input"]
    error = max(max(errors), max(offsets["fast"]))
    margin = float(math.ceil(max(error, 0.0)))
    slice_goal = GOALS["slice"][1]
    slice_inputs = [port for (_, port), line in ports["slice", "fast"].items() if line["direction"] == "input"]

    def slice_padding(margin_used, goal):
        setup = hold = 1e9
        gained = []
        for port in slice_inputs:
            held = number(ports["slice", "fast"]["slice", port], "hold_ps") + MARGIN - margin_used
            removed_fast, removed_slow = cut(cells(ports["slice", "fast"]["slice", port]["hold_cells"])[1:],
                                             cells(ports["slice", "slow"]["slice", port]["setup_cells"]), max(held - goal, 0.0))
            gained.append(removed_slow)
            setup = min(setup, number(ports["slice", "slow"]["slice", port], "setup_ps") + removed_slow)
            hold = min(hold, held - removed_fast)
        return setup, hold, gained

    base_setup = lever("slice", "base", "slice", "input_setup_ps")
    base_hold = lever("slice", "base", "slice", "input_hold_ps")
    body = []
    for label, margin_used, goal in (("a) margin alone", margin, base_hold),
                                     ("b) hold to the goal", MARGIN, slice_goal),
                                     ("a) and b)", margin, slice_goal)):
        setup, hold, gained = slice_padding(margin_used, goal)
        body.append([label, f"{margin_used:.0f}", ps(setup), ps(setup - base_setup), ps(hold), f"{min(gained):.1f} to {max(gained):.1f}"])
    report.append(f"Hold padding of the sample inputs at the slice. The slices' registers stand "
                  f"{', '.join(f'{value:+.1f}' for value in offsets['fast'])} ps from the top's mean at the fast corner "
                  f"({', '.join(f'{value:+.1f}' for value in offsets['slow'])} ps slow), and in context the inputs' hold reads "
                  f"{min(errors):+.1f} to {max(errors):+.1f} ps against the slice alone without a margin, so the margin is "
                  f"{margin:.0f} ps in place of {MARGIN:.0f}. Before: input setup {ps(base_setup)} ps, hold {ps(base_hold)} ps.\n")
    report.append(grid(["padding", "margin", "input setup", "gain", "input hold", "setup gained a port"], body))

    # everything together, port by port: the slice's own levers, the padding cut at the slice's inputs and the
    # top's outputs, the top's buffers, and each slice's clock pin moved to balance its inputs and outputs
    def combined(level, slice, slice_lever, top_lever=True, input_cut=True, output_cut=True):
        slice_change = {key: change("slice", slice_lever, "slice", key) for key in KEYS}
        top_change = ({key: change("top", "slvt_buffers", slice, key) for key in KEYS} if level != "slice" and top_lever
                      else dict.fromkeys(KEYS, 0.0))
        owner = "slice" if level == "slice" else slice
        result = dict.fromkeys(KEYS, 1e9)
        for (name, port), line in ports[level, "slow"].items():
            if name != owner:
                continue
            fast = ports[level, "fast"][name, port]
            direction = line["direction"]
            setup = number(line, "setup_ps") + slice_change[f"{direction}_setup_ps"] + top_change[f"{direction}_setup_ps"]
            hold = number(fast, "hold_ps") + slice_change[f"{direction}_hold_ps"] + top_change[f"{direction}_hold_ps"]
            removed_fast = removed_slow = 0.0
            if direction == "input":
                held = (number(ports["slice", "fast"]["slice", slice_port(port)], "hold_ps") + MARGIN - margin
                        + slice_change["input_hold_ps"])
                if input_cut:
                    removed_fast, removed_slow = input_cut_of(slice_port(port), held)
                if level == "slice":
                    hold = held
            elif level != "slice" and output_cut:
                top_cells = [item for item in cells(fast["hold_cells"]) if not item[0].startswith("u_slice")][:-1]
                removed_fast, removed_slow = cut(top_cells, cells(line["setup_cells"]), max(hold - GOALS["top"][1], 0.0))
            result[f"{direction}_setup_ps"] = min(result[f"{direction}_setup_ps"], setup + removed_slow)
            result[f"{direction}_hold_ps"] = min(result[f"{direction}_hold_ps"], hold - removed_fast)
        return result

    def balance(values, slice, goal_hold, shift=None):
        """The clock pin shift within the top's bounds that evens the inputs' and outputs' setup, holds kept."""
        later, earlier = number(top_aim["slow"][slice], "later_ps"), number(top_aim["slow"][slice], "earlier_ps")
        scale = number(top_aim["fast"][slice], "pin_ps") / number(top_aim["slow"][slice], "pin_ps")
        if shift is None:
            best = (0.0, -1e9)
            for step in range(int(round((later - earlier) * 10)) + 1):
                trial = earlier + step / 10.0
                if values["input_hold_ps"] - trial * scale < goal_hold or values["output_hold_ps"] + trial * scale < goal_hold:
                    continue
                score = min(values["input_setup_ps"] + trial, values["output_setup_ps"] - trial)
                if score > best[1]:
                    best = (trial, score)
            shift = best[0]
        return shift, {"input_setup_ps": values["input_setup_ps"] + shift, "output_setup_ps": values["output_setup_ps"] - shift,
                       "input_hold_ps": values["input_hold_ps"] - shift * scale, "output_hold_ps": values["output_hold_ps"] + shift * scale}

    def input_cut_of(port, held):
        return cut(cells(ports["slice", "fast"]["slice", port]["hold_cells"])[1:],
                   cells(ports["slice", "slow"]["slice", port]["setup_cells"]), max(held - slice_goal, 0.0))

    # the top's output padding alone
    body = []
    for slice in SLICES:
        bare = combined("top", slice, "base", top_lever=False, input_cut=False, output_cut=False)
        with_cut = combined("top", slice, "base", top_lever=False, input_cut=False)
        body.append([slice, ps(bare["output_setup_ps"]), ps(with_cut["output_setup_ps"]), ps(with_cut["output_setup_ps"] - bare["output_setup_ps"]),
                     ps(bare["output_hold_ps"]), ps(with_cut["output_hold_ps"])])
    report.append(f"Hold padding of the top's sample outputs cut to +{GOALS['top'][1]:.0f} ps of hold, the port's own driver "
                  f"kept, ps\n")
    report.append(grid(["slice", "output setup", "after the cut", "gain", "output hold", "after the cut"], body))

    closing = {}
    for slice_lever, label in (("slvt_ports", "without c)"), ("aims_slvt_ports", "with c)")):
        body = []
        values = combined("slice", "slice", slice_lever)
        body.append(["slice", "slice", "", ps(values["input_setup_ps"] + values["output_setup_ps"])] + [ps(values[key]) for key in KEYS])
        closing["slice", label] = (min(values["input_setup_ps"], values["output_setup_ps"]), min(values["input_hold_ps"], values["output_hold_ps"]))
        shifts = {}
        for level in ("top", "flat"):
            setup = hold = 1e9
            for slice in SLICES:
                values = combined(level, slice, slice_lever)
                shift, balanced = balance(values, slice, GOALS["top"][1], shifts.get(slice))
                shifts[slice] = shift
                body.append([level, slice, f"{shift:+.1f}", ps(values["input_setup_ps"] + values["output_setup_ps"])]
                            + [ps(balanced[key]) for key in KEYS])
                setup = min(setup, balanced["input_setup_ps"], balanced["output_setup_ps"])
                hold = min(hold, balanced["input_hold_ps"], balanced["output_hold_ps"])
            closing[level, label] = (setup, hold)
        report.append(f"All levers together on the sample interface, {label}, port by port: slvt port flops and INVx3 "
                      f"drivers in the slice, a {margin:.0f} ps margin and the slice's input padding cut to "
                      f"+{slice_goal:.0f} ps of hold, the top's output padding cut to +{GOALS['top'][1]:.0f} ps, slvt top "
                      f"port buffers, and each slice's clock pin moved to even its inputs and outputs within its bounds "
                      f"and the top's hold goal, ps\n")
        report.append(grid(["level", "slice", "clock pin moved", "sum of setup", "input setup", "input hold", "output setup",
                            "output hold"], body))

    # the loop and slvt on the critical cones
    body = []
    cones = {}
    for level in ("slice", "top"):
        slow = {line["cone"]: line for line in rows(study / f"{level}_func_slow.slvt.tsv")}
        fast = {line["cone"]: line for line in rows(study / f"{level}_func_fast.slvt.tsv")}
        for cone in (name for name in ("loop", "internal") if name in slow):
            line = slow[cone]
            share = 100.0 * number(line, "cells_swapped") / number(line, "cells")
            body.append([level, cone, ps(number(line, "worst_before_ps")), line["loop_after_ps"] or "", ps(number(line, "internal_after_ps")),
                         f"{line['cells_swapped']} of {line['cells']} ({share:.2f}%)",
                         f"{ps(number(fast['hold_after'], 'worst_before_ps'))} {fast['hold_after']['at']}"])
        cones[level] = (number(slow["internal"], "internal_after_ps"), number(fast["hold_after"], "worst_before_ps"))
    report.append("SLVT on the critical cones at the slow corner: worst internal setup before and after, and the worst hold "
                  "of the level at the fast corner with the same swaps, ps\n")
    report.append(grid(["level", "cone", "worst before", "loop after", "internal after", "cells swapped", "hold, fast"], body))

    # north ports: the top's side and the slice's side of each budget, and the slack of each side under a split
    north_slice = rows(study / "slice_func_slow.north.tsv")
    north_top = rows(study / "top_func_slow.north.tsv")
    reference = slice_clocks["slow"]["reference"]
    splits = ((450.0, 450.0), (500.0, 400.0))
    body = []
    for direction in ("input", "output"):
        inside = min(number(line, "setup_ps") for line in north_slice if line["direction"] == direction)
        slice_side = period - UNCERTAINTY - NORTH_BUDGET - inside
        for line in (line for line in north_top if line["direction"] == direction):
            pin = number(line, "pin_arrival_ps")
            if direction == "input":
                top_side = pin - number(line, "clock_pin_early_ps") - number(reference, "max_ps")
            else:
                top_side = (period - UNCERTAINTY - number(line, "setup_ps") - pin + number(line, "clock_pin_late_ps")
                            + number(reference, "min_ps"))
            body.append([direction, line["slice"], line["pin"].split("/")[-1], f"{top_side:.1f}", f"{slice_side:.1f}",
                         ps(number(line, "setup_ps"))]
                        + [f"{ps(top - top_side)} / {ps(own - slice_side)}" for top, own in splits])
    report.append(f"North ports at {period:.0f} ps: the delay of each side in the slice's frame, the slack in context, "
                  f"and the slack of the top's and the slice's side under each split, ps\n")
    report.append(grid(["direction", "slice", "worst pin", "top side", "slice side", "in context"]
                       + [f"{top:.0f} / {own:.0f}" for top, own in splits], body))

    # with every lever, against the goals, and the shortest period that the sample interface allows
    body = []
    for label in ("without c)", "with c)"):
        for level in LEVELS:
            setup, hold = closing[level, label]
            if level == "flat":
                inside, inside_hold = min(cones["slice"][0], cones["top"][0]), min(cones["slice"][1], cones["top"][1])
            else:
                inside, inside_hold = cones[level]
            goal_setup, goal_hold = GOALS[level]
            body.append([label, level, ps(setup), f"{period - (setup - goal_setup):.0f}", ps(inside), f"+{goal_setup:.0f}",
                         ps(hold), ps(inside_hold), f"+{goal_hold:.0f}"])
    report.append("With every lever: the worst setup of the sample interface and the shortest period at which it still meets "
                  "the setup goal, the worst internal setup after the slvt cones, and the worst hold of each, against the "
                  "2.0 goals, ps\n")
    report.append(grid(["levers", "level", "interface setup", "shortest period", "internal setup", "goal",
                        "interface hold", "internal hold", "goal"], body))

    text = "\n".join(report)
    (out / "budget.rst").write_text(text)
    print(text)
    for miss in misses:
        print(f"budget: calibration: {miss}")
    if misses:
        fail(f"{len(misses)} figures at the signed-off period lie more than {TOLERANCE:.0f} ps from the recorded ones")


if __name__ == "__main__":
    main()
