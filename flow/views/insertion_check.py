import re
import sys

# the clock-tree values of a timing view against the clock arrivals that the session which
# wrote it measured at the register and SRAM clock pins: each minimum at or below its maximum,
# and each within the tolerance of the earliest (minimum) or latest (maximum) arrival


def view_values(path):
    with open(path) as source:
        text = source.read()
    values = {}
    for clock, body in re.findall(r'pin\("(\w+)"\) \{\n\s+direction : input;\n\s+clock : true;\n(.*?)\n    \}\n', text, re.S):
        arcs = re.findall(
            r'timing_sense : (positive|negative)_unate;\s+timing_type : (min|max)_clock_tree_path;\s+'
            r'cell_rise\(scalar\) \{\s+values\("([-\d.e]+)"\);\s+\}\s+'
            r'cell_fall\(scalar\) \{\s+values\("([-\d.e]+)"\);\s+\}', body)
        if len(arcs) != body.count("_clock_tree_path;"):
            sys.exit(f"views: FAIL, unparsed clock-tree values of {clock} in {path}")
        for sense, kind, rise, fall in arcs:
            # the model's value for a pin edge counts from the source edge of the same sense
            for edge, value in (("rise", rise), ("fall", fall)):
                source = edge if sense == "positive" else {"rise": "fall", "fall": "rise"}[edge]
                values[(clock, source, edge, kind)] = float(value)
    return values


def arrivals(path):
    found = {}
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 7 or fields[3] not in ("early", "late"):
                sys.exit(f"views: FAIL, unparsed arrival line '{line.strip()}' in {path}")
            clock, source_edge, edge, side, time, _, _ = fields
            found[(clock, source_edge, edge, "min" if side == "early" else "max")] = float(time)
    return found


def main(view, measured, tolerance):
    values = view_values(view)
    times = arrivals(measured)
    problems = []
    clocks = sorted({key[0] for key in times})
    if not clocks:
        problems.append(f"no clock arrival in {measured}")
    for clock in clocks:
        arcs = [key for key in values if key[0] == clock]
        if not arcs:
            problems.append(f"{clock} has no clock-tree values in the view")
    for key, time in sorted(times.items()):
        clock, source, edge, kind = key
        if key not in values:
            problems.append(f"{clock} {source} to {edge}: no {kind}_clock_tree_path value in the view")
            continue
        name = "earliest" if kind == "min" else "latest"
        if abs(values[key] - time) > tolerance:
            problems.append(f"{clock} {source} to {edge}: {kind}_clock_tree_path {values[key]:.1f} ps is "
                            f"{values[key] - time:+.1f} ps off the {name} arrival, {time:.1f} ps (tolerance {tolerance} ps)")
    for key, value in sorted(values.items()):
        clock, source, edge, kind = key
        if key not in times:
            problems.append(f"{clock} {source} to {edge}: the view's {kind}_clock_tree_path has no measured arrival")
        other = (clock, source, edge, "max")
        if kind == "min" and other in values and value > values[other]:
            problems.append(f"{clock} {source} to {edge}: min_clock_tree_path {value:.1f} ps is above "
                            f"max_clock_tree_path {values[other]:.1f} ps")
    if problems:
        for problem in problems:
            print(f"views: {problem}", file=sys.stderr)
        sys.exit(f"views: FAIL, {len(problems)} clock-tree values of {view} wrong")
    for clock in clocks:
        rise = (values[(clock, "rise", "rise", "min")], values[(clock, "rise", "rise", "max")])
        print(f"views: {view}, {clock} rising edge {rise[0]:.1f} to {rise[1]:.1f} ps, within {tolerance} ps of the arrivals")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: insertion_check.py VIEW ARRIVALS TOLERANCE_PS")
    main(sys.argv[1], sys.argv[2], float(sys.argv[3]))
