import argparse
import csv
import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path} cannot be read ({error.strerror})")


def read_table(path, columns=None):
    text = read_text(path)
    rows = list(csv.DictReader(text.splitlines(), delimiter="\t"))
    if not rows:
        raise Unreadable(f"{path} holds no row")
    header = list(rows[0].keys())
    if columns and not set(columns) <= set(header):
        raise Unreadable(f"{path} lacks the columns {sorted(set(columns) - set(header))}")
    for row in rows:
        if None in row or None in row.values():
            raise Unreadable(f"{path}: a line that cannot be read: {row}")
    return rows


def number(row, column, path):
    try:
        return float(row[column])
    except (KeyError, ValueError):
        raise Unreadable(f"{path}: {column} of {row} is no number")


# activity windows
# every time in the file is scaled and the toggle counts are kept, so each pin toggles as often per cycle at
# the shorter period. the duty stays that of the window, since the time in each state scales with it.
TIMES = re.compile(r"\((DURATION|T0|T1|TZ|TX|TB) (\d+)\)")


def scale_saif(source, output, factor):
    scaled = 0
    duration = None
    with open(source) as reader, open(output, "w") as writer:
        head = reader.readline()
        if "SAIF" not in head and not head.startswith("//"):
            raise Unreadable(f"{source} is no SAIF file")
        writer.write(head)
        for line in reader:
            if line.startswith("(TIMESCALE") and line.strip() != "(TIMESCALE 1ps)":
                raise Unreadable(f"{source}: timescale {line.strip()} is not 1ps")

            def replace(match):
                nonlocal scaled, duration
                scaled += 1
                value = round(int(match.group(2)) * factor)
                if match.group(1) == "DURATION":
                    duration = (int(match.group(2)), value)
                return f"({match.group(1)} {value})"

            writer.write(TIMES.sub(replace, line))
    if duration is None:
        raise Unreadable(f"{source} has no DURATION")
    print(f"{Path(source).name}: duration {duration[0]} ps to {duration[1]} ps, {scaled} times scaled, toggle counts kept")


def scale_limits(source, output, factor):
    lines = []
    scaled = []
    for line in read_text(source).splitlines():
        match = re.match(r"^(\s*macro_mw\.(\w+)\s*=\s*)([0-9.]+)(.*)$", line)
        if match:
            value = float(match.group(3)) / factor
            line = f"{match.group(1)}{value:.2f}{match.group(4)}"
            scaled.append(f"{match.group(2)} {match.group(3)} to {value:.2f} mW")
        lines.append(line)
    if not scaled:
        raise Unreadable(f"{source} gives no macro_mw estimate")
    Path(output).write_text("\n".join(lines) + "\n")
    print(f"{Path(source).name}: " + ", ".join(scaled))


# summary
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def verdict(good):
    return "meets" if good else "misses"


def check_verdicts(folder):
    lines = []
    for level, name in (("tseq_slice", "check_slice"), ("tseq_top", "check_top")):
        path = folder / "logs" / f"{name}.txt"
        verdicts = re.findall(r"^clock_tree: (PASS|FAIL: .*)$", read_text(path), re.MULTILINE)
        if len(verdicts) != 1:
            raise Unreadable(f"{path} holds no verdict of the clock-tree check")
        lines.append(f"clock-tree check of {level}: {verdicts[0]}")
    return lines


def clock_summary(folder, reference, spare_bound, skew_goal):
    lines = []
    slice_rows = read_table(folder / "tseq_slice_clocks.tsv", ["clock", "corner", "skew_ps"])
    top_path = folder / "tseq_top_clocks.tsv"
    top_rows = read_table(top_path, ["clock", "corner", "skew_ps", "rest_skew_ps", "far_spares"])
    spares_path = folder / "tseq_top_spares.tsv"
    spares = read_table(spares_path, ["flop", "corner", "from_mean_ps"])
    pins_path = folder / "tseq_top_pins.tsv"
    pins = read_table(folder / "tseq_slice_pins.tsv", ["pin", "kind", "corner", "from_mean_ps"]) + \
        read_table(pins_path, ["pin", "kind", "corner", "from_mean_ps", "registers_ps"])
    checked = {(row["level"], row["clock"], row["corner"]): row for row in read_table(reference[0]) + read_table(reference[1])}

    rows = []
    for row in slice_rows + top_rows:
        path = top_path if row["level"] == "tseq_top" else folder / "tseq_slice_clocks.tsv"
        skew = number(row, "skew_ps", path)
        bound = number(row, "bound_ps", path)
        old = checked.get((row["level"], row["clock"], row["corner"]))
        if old is None:
            raise Unreadable(f"the 1.3 check has no {row['clock']} {row['corner']} row of {row['level']}")
        same = all(abs(number(row, column, path) - number(old, column, reference[0])) <= 0.15
                   for column in ("insertion_min_ps", "insertion_mean_ps", "insertion_max_ps", "skew_ps"))
        far = int(row["far_spares"])
        rows.append([row["level"], row["clock"], row["corner"], row["insertion_mean_ps"], row["skew_ps"],
                     row["rest_skew_ps"] if far else "-", f"{bound:.1f}", verdict(skew <= bound),
                     "same" if same else f"check read {old['skew_ps']}"])
    lines += table(["level", "clock", "corner", "mean ps", "skew ps", "w/o far spares", "bound", "result", "1.3 check"], rows)

    goal_rows = []
    for row in top_rows:
        if row["clock"] != "clk":
            continue
        goal_rows.append(f"top clk {row['corner']}: skew {row['skew_ps']} ps against the {skew_goal:.0f} ps goal "
                         f"({verdict(number(row, 'skew_ps', top_path) <= skew_goal)}), "
                         f"{row['rest_skew_ps']} ps without the far spare flops "
                         f"({row['rest_min_pin']} {row['rest_min_ps']} to {row['rest_max_pin']} {row['rest_max_ps']} ps); "
                         f"extremes {row['min_pin']} {row['insertion_min_ps']} and {row['max_pin']} {row['insertion_max_ps']} ps")
    lines += [""] + goal_rows

    # far spare flops against the register mean
    lines += ["", f"far spare flops against the register mean (rule: within {spare_bound:.0f} ps)"]
    by_flop = {}
    for row in spares:
        by_flop.setdefault(row["flop"], {})[row["corner"]] = row
    spare_rows = []
    outside = {"slow": 0, "fast": 0}
    for flop in sorted(by_flop):
        entry = by_flop[flop]
        if set(entry) != {"slow", "fast"}:
            raise Unreadable(f"{spares_path} lacks a corner of {flop}")
        cells = [flop]
        for corner in ("slow", "fast"):
            offset = number(entry[corner], "from_mean_ps", spares_path)
            if abs(offset) > spare_bound:
                outside[corner] += 1
            cells += [entry[corner]["arrival_ps"], entry[corner]["from_mean_ps"]]
        slow = entry["slow"]
        cells += [slow["master"], slow["wire_um"], "outside" if any(abs(number(entry[c], "from_mean_ps", spares_path)) > spare_bound
                                                                    for c in ("slow", "fast")) else "within"]
        spare_rows.append(cells)
    lines += table(["flop", "slow ps", "from mean", "fast ps", "from mean", "buffer", "wire um", "rule"], spare_rows)
    for corner in ("slow", "fast"):
        offsets = [number(by_flop[flop][corner], "from_mean_ps", spares_path) for flop in by_flop]
        lines.append(f"{corner}: {len(offsets)} far spare flops, {min(offsets):+.1f} to {max(offsets):+.1f} ps from the mean, "
                     f"{outside[corner]} outside {spare_bound:.0f} ps")

    # slices and SRAMs
    lines += ["", "clock pins of the blocks against the register mean of their level (slice SRAMs first)"]
    pin_rows = []
    for row in pins:
        if row["kind"] == "slice":
            registers = number(row, "registers_ps", pins_path)
            pin_rows.append([row["pin"], row["corner"], row["arrival_ps"], row["from_mean_ps"], row["registers_ps"],
                             f"+/-{row['bound_ps']}", verdict(abs(registers) <= number(row, "bound_ps", pins_path))])
        elif row["kind"] == "sram" and row["corner"] == "slow":
            lead = -number(row, "from_mean_ps", pins_path)
            pin_rows.append([row["pin"], row["corner"], row["arrival_ps"], row["from_mean_ps"], "-", "lead 50 +/- 20",
                             verdict(abs(lead - 50.0) <= 20.0)])
        elif row["kind"] == "axi_clk":
            offset = number(row, "from_mean_ps", pins_path)
            pin_rows.append(["axi_clk registers", row["corner"], row["arrival_ps"], row["from_mean_ps"], "-",
                             f"+/-{row['bound_ps']}", verdict(abs(offset) <= number(row, "bound_ps", pins_path))])
    lines += table(["pin", "corner", "arrival ps", "from mean", "its registers", "bound", "result"], pin_rows)
    return lines


def worst_drops(rows):
    worst = {}
    for row in rows:
        key = (row["level"], row["net"], row["load"])
        if key not in worst or float(row["worst_mv"]) > float(worst[key]["worst_mv"]):
            worst[key] = row
    return worst


def ir_summary(folder, reference, shares, factor):
    lines = []
    new = {}
    old = {}
    for level in ("tseq_slice", "tseq_top"):
        path = folder / f"{level}.tsv"
        new[level] = read_table(path, ["level", "load", "instance", "net", "logic_mw", "macro_mw", "total_mw", "supply_v", "worst_mv"])
        old[level] = read_table(reference[level], ["level", "load", "instance", "net", "worst_mv"])
    supply = float(new["tseq_top"][0]["supply_v"])

    # power of each load
    power_rows = []
    for load in ("workload", "bist"):
        figures = []
        for tables in (old, new):
            top = next(row for row in tables["tseq_top"] if row["load"] == load and row["net"] == "VDD")
            slices = [row for row in tables["tseq_slice"] if row["load"] == load and row["net"] == "VDD"]
            if len(slices) != 4:
                raise Unreadable(f"the slice table does not hold four slices under {load}")
            slice_logic = sum(float(row["logic_mw"]) for row in slices)
            srams = float(top["macro_mw"]) - sum(float(row["total_mw"]) for row in slices) + \
                sum(float(row["macro_mw"]) for row in slices)
            figures.append((float(top["logic_mw"]), slice_logic, srams, float(top["total_mw"])))
        (_, _, _, before), (top_logic, slice_logic, srams, block) = figures
        power_rows.append([load, f"{top_logic:.2f}", f"{slice_logic:.2f}", f"{srams:.2f}", f"{block:.2f}", f"{before:.2f}",
                           f"{block / before:.3f}"])
    lines += table(["load", "top logic mW", "slices' logic mW", "SRAMs mW", "block mW", "1.3 block mW", "ratio"], power_rows)

    # each level at 1.0 times the load against its share
    level_rows = []
    worse = {}
    for level in ("tseq_top", "tseq_slice"):
        now = worst_drops(new[level])
        then = worst_drops(old[level])
        for net in ("VDD", "VSS"):
            cells = [level, net]
            larger = None
            for load in ("workload", "bist"):
                if (level, net, load) not in now or (level, net, load) not in then:
                    raise Unreadable(f"no {load} drop on {net} of {level}")
                row = now[(level, net, load)]
                millivolts = float(row["worst_mv"])
                cells.append(f"{millivolts:.3f} mV, {100 * millivolts / supply / 1000:.3f}%")
                if larger is None or millivolts > larger[0]:
                    larger = (millivolts, load, row["instance"], float(then[(level, net, load)]["worst_mv"]))
            worse[(level, net)] = larger
            percent = 100 * larger[0] / supply / 1000
            cells += [f"{100 * larger[3] / supply / 1000:.3f}%", f"{shares[level]}%", verdict(percent <= shares[level])]
            level_rows.append(cells)
    lines += [""] + table(["level", "rail", "workload", "BIST", "1.3, worse", "share", "result"], level_rows)

    # both levels at 1.25 times the worse load
    limit = 1.25 * (shares["tseq_top"] + shares["tseq_slice"])
    block_rows = []
    for net in ("VDD", "VSS"):
        top = worse[("tseq_top", net)]
        part = worse[("tseq_slice", net)]
        scaled = 1.25 * (top[0] + part[0])
        before = 1.25 * (top[3] + part[3])
        percent = 100 * scaled / supply / 1000
        block_rows.append([net, f"{top[0]:.2f} mV, {top[1]}", f"{part[0]:.2f} mV, {part[1]}", f"{scaled:.2f} mV, {percent:.3f}%",
                           f"{100 * before / supply / 1000:.3f}%", f"{limit:.1f}%", verdict(percent <= limit)])
    lines += [""] + table(["rail", "top, 1.0 x", "slice, 1.0 x", "both, 1.25 x", "1.3, 1.25 x", "limit", "result"], block_rows)
    slice_share = 100 * worse[("tseq_slice", "VDD")][0] / supply / 1000
    lines.append(f"slice peak {slice_share:.3f}% of its {shares['tseq_slice']}% share "
                 f"({100 * slice_share / shares['tseq_slice']:.0f}% of it), at a supply of {supply:.2f} V")

    # where each level peaks
    for level in ("tseq_slice", "tseq_top"):
        path = folder / f"{level}_peak.tsv"
        if not path.exists() and level == "tseq_top":
            continue
        peaks = read_table(path, ["net", "rank", "cell", "drop_mv"])
        lines += ["", f"{level}: spots with the largest drop, the worst cell of each, spots 5 um apart"]
        lines += table(["rail", "spot", "cell", "master", "at (um)", "drop mV", "nearest block", "um", "nearest clock cell", "um"],
                       [[row["net"], row["rank"], row["cell"], row["master"], f"{row['x_um']}, {row['y_um']}", row["drop_mv"],
                         row["nearest_block"], row["block_um"], row["nearest_clock_cell"], row["clock_um"]] for row in peaks])
    return lines


def summary(arguments):
    folder = Path(arguments.folder)
    shares = {}
    for level, path in (("tseq_slice", arguments.slice_limits), ("tseq_top", arguments.top_limits)):
        match = re.search(r"^\s*ir_drop_pct\s*=\s*([0-9.]+)", read_text(path), re.MULTILINE)
        if not match:
            raise Unreadable(f"{path} gives no ir_drop_pct")
        shares[level] = float(match.group(1))
    lines = [f"clock skew and static drop of the release 1.3 layouts at {arguments.period:.0f} ps ({arguments.run})", "",
             "clock trees, the clock-tree check's arrivals with the bounds at this period"]
    lines += check_verdicts(folder) + [""]
    lines += clock_summary(folder / "clock", arguments.clock_reference, arguments.spare_bound, arguments.skew_goal)
    lines += ["", f"static drop with the activity at this period and the SRAM estimates over {arguments.factor}"]
    lines += ir_summary(folder / "ir", {"tseq_slice": arguments.ir_reference[0], "tseq_top": arguments.ir_reference[1]},
                        shares, arguments.factor)
    text = "\n".join(lines) + "\n"
    Path(arguments.output).write_text(text)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    saif = commands.add_parser("saif")
    saif.add_argument("source")
    saif.add_argument("output")
    saif.add_argument("factor", type=float)
    limits = commands.add_parser("limits")
    limits.add_argument("source")
    limits.add_argument("output")
    limits.add_argument("factor", type=float)
    report = commands.add_parser("summary")
    report.add_argument("folder")
    report.add_argument("output")
    report.add_argument("--period", type=float, required=True)
    report.add_argument("--factor", type=float, required=True)
    report.add_argument("--clock-reference", nargs=2, required=True, metavar=("SLICE", "TOP"))
    report.add_argument("--ir-reference", nargs=2, required=True, metavar=("SLICE", "TOP"))
    report.add_argument("--slice-limits", required=True)
    report.add_argument("--top-limits", required=True)
    report.add_argument("--spare-bound", type=float, default=20.0)
    report.add_argument("--skew-goal", type=float, default=45.0)
    report.add_argument("--run", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "saif":
            scale_saif(arguments.source, arguments.output, arguments.factor)
        elif arguments.command == "limits":
            scale_limits(arguments.source, arguments.output, arguments.factor)
        else:
            summary(arguments)
    except (Unreadable, OSError) as error:
        print(f"budget_clock_ir: ERROR: {error}")
        sys.exit(2)


if __name__ == "__main__":
    main()
