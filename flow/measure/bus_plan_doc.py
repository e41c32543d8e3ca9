import argparse
import os
import re
import sys
import tempfile
import textwrap
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
NUMBER = r"-?\d+(?:\.\d+)?"

INTRODUCTION = """\
This document gives, for each bus that the bus plan traces, its sinks,
sources and latency, its register stations and where they stand, and for
each stage the wire length by layer, the worst setup and hold slack and the
repeaters; then the wires across each SRAM column against its free tracks,
and the tracks along each channel between the partitions and between facing
SRAMs with the wires across it.
``make bus-plan`` writes it in two steps: ``flow/measure/bus_plan.tcl``
reads the database and writes ``{source}``, and
``flow/measure/bus_plan_doc.py`` turns that report into this document.
Every figure below is from the run and commit given here, on the database
and with the wires and timing that the report names.
"""

FIGURES = """\
Figures
-------

Sinks
   The bus's input pins at its sinks, counted by the instance that owns
   them; "ports" are output ports of the top. The width is the number of
   pins at each sink where all sinks have the same number.

Sources
   The registers, macros and input ports at which the trace back from the
   sinks ends, grouped by name; a number in brackets is the number of
   sources in the group.

Latency
   The register stages from every source to every sink, traced in the
   netlist of the database; an SRAM source counts its read cycle.
   ``flow/measure/bus_plan.tcl`` writes no report when a latency differs
   from the specification's.

Stations
   The registers on the shortest paths from the sinks to the sources,
   grouped by their RTL name. The cycle is the one the registers hold (stage
   cycles, above). The centre is the mean of the cell centres and the extent
   the box around the cells, in um on the die.

Stages
   The nets that one cycle's stations, or the sources, drive up to the next
   stations or the sinks; the cycle is the one the stage's wires carry. Wire
   length is the length of the stage's wires on each layer (wires, above).
   Setup is the worst slack of the paths from the stage's start to its end
   at the slow corner (SS), and hold the worst at the fast corner (FF)
   (timing, above). Repeaters are the buffers and inverters on the stage's
   nets (cells ``BUF*``, ``INV*``, ``HB*``); those added by the flow are the
   ones without a synthesis name. Other logic cells are the stage's other
   combinational cells.

SRAM columns
   Each macro flush with the core's north edge is a column, from the macro
   below it, or the core's south edge, to the north edge. A wire crosses a
   column on a layer when the horizontal segments of one net on that layer
   cover the column's width; the row "all" counts the nets that cross on any
   mix of horizontal layers. Used tracks are the horizontal wire length
   inside the column over its width. A track is free when a minimum-width
   wire on it can run across the column at minimum spacing from every macro
   obstruction and pin, supply wire and routing obstruction; tracks counts
   all tracks of the layer inside the column. Crossing wires by bus counts
   a net of several buses under the first, and nets of no bus as "other".

Channels
   The gaps between neighbouring partitions (``gsdf_part`` instances) and
   between the two SRAMs of each facing pair (the tile SRAMs of each slot,
   and the pose and sphere-table SRAMs), from the east edge of the west box
   to the west edge of the east box, over the height the two boxes share.
   The layers are those whose preferred direction runs along the channel,
   north to south. Tracks counts all tracks of the layer inside the
   channel's width; a track is free when a minimum-width wire on it can run
   the channel's whole length at minimum spacing from every macro and
   partition obstruction and pin, supply wire and routing obstruction. Used
   tracks are the layer's wire length along the channel inside it over the
   channel's length. A wire crosses a channel on a layer when the horizontal
   segments of one net on that layer cover the channel's width; "All"
   counts the nets that cross on any mix of horizontal layers, and by bus
   as for the columns.
"""


class Report:
    def __init__(self, path):
        self.path = path
        with open(path) as stream:
            self.lines = [line.rstrip() for line in stream.read().splitlines()]
        self.position = 0

    def fail(self, number, reason):
        text = self.lines[number - 1].strip() if 0 < number <= len(self.lines) else ""
        sys.exit(f"bus plan doc: {shown(self.path)} line {number}: {reason}" + (f": {text}" if text else ""))

    def peek(self):
        return self.lines[self.position] if self.position < len(self.lines) else None

    # the next line, which must match the pattern
    def take(self, pattern, expected):
        text = self.peek()
        found = re.fullmatch(pattern, text) if text is not None else None
        if not found:
            self.fail(self.position + 1, f"not parsed, expected {expected}" if text is not None
                      else f"the input ends, expected {expected}")
        self.position += 1
        return found


def shown(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(REPOSITORY)) if path.is_relative_to(REPOSITORY) else str(path)


def name_counts(text, report, number):
    items = []
    for item in text.split(", "):
        found = re.fullmatch(r"(\S+) (\d+)", item)
        if not found:
            report.fail(number, "not parsed")
        items.append((found.group(1), int(found.group(2))))
    return items


def parse_bus(report, name):
    start = report.position
    bus = {"name": name, "stations": [], "stages": []}

    # sinks, sources and latency
    found = report.take(r"  sinks: (\d+) pins \((.+)\)", "the sinks")
    bus["pins"] = int(found.group(1))
    bus["sinks"] = name_counts(found.group(2), report, report.position)
    if sum(count for _, count in bus["sinks"]) != bus["pins"]:
        report.fail(report.position, "sink counts do not add up to the pin count")
    found = report.take(r"  sources: (.+)", "the sources")
    bus["sources"] = []
    for item in found.group(1).split(", "):
        source = re.fullmatch(r"(\S+)(?: \((\d+)\))?", item)
        if not source:
            report.fail(report.position, "not parsed")
        bus["sources"].append((source.group(1), source.group(2)))
    found = report.take(r"  latency: (\d+) cycles from every source to every sink, as the specification gives",
                        "the latency, as the specification gives")
    bus["latency"] = int(found.group(1))

    # stations
    report.take(r"  stations:", "the stations")
    pattern = (rf"    t\+(\d+)  (\S+) +(\d+) registers, centre ({NUMBER}), ({NUMBER}); "
               rf"x ({NUMBER}) to ({NUMBER}), y ({NUMBER}) to ({NUMBER})")
    while report.peek() is not None and report.peek().startswith("    "):
        bus["stations"].append(report.take(pattern, "a station").groups())
    if not bus["stations"]:
        report.fail(start, f"bus {name} has no stations")

    # stages
    report.take(r"  stages, by the cycle their wires carry \(wire length in um\):", "the stages")
    while report.peek() is not None and report.peek().startswith("    t+"):
        found = report.take(r"    t\+(\d+): (.+)", "a stage")
        ends = found.group(2).split(" to ")
        if len(ends) != 2:
            report.fail(report.position, "not parsed")
        stage = {"cycle": found.group(1), "from": ends[0].split(", "), "to": ends[1].split(", ")}

        number = report.position + 1
        found = report.take(r"      (\d+) nets; ([^;]+)(?:; (.*))?", "the stage's nets")
        stage["nets"] = found.group(1)
        stage["wires"] = name_counts(found.group(2), report, number)
        timing = found.group(3) or ""
        for kind in ("setup", "hold"):
            slack = re.search(rf"(?:^|, ){kind} (\S+) ps(?:,|$)", timing)
            if not slack or not re.fullmatch(NUMBER, slack.group(1)):
                report.fail(number, f"stage t+{stage['cycle']} of bus {name} has no {kind} slack")
            stage[kind] = slack.group(1)
        if not re.fullmatch(rf"setup {NUMBER} ps, hold {NUMBER} ps", timing):
            report.fail(number, "not parsed")

        # the report leaves out the repeater line of a stage without repeaters
        stage["repeaters"], stage["added"], stage["types"] = 0, 0, []
        if report.peek() is not None and " repeaters (" in report.peek():
            number = report.position + 1
            found = report.take(r"      (\d+) repeaters \((\d+) added by the flow\): (.+)", "the stage's repeaters")
            stage["repeaters"], stage["added"] = int(found.group(1)), int(found.group(2))
            stage["types"] = name_counts(found.group(3), report, number)
            if sum(count for _, count in stage["types"]) != stage["repeaters"]:
                report.fail(number, "repeater types do not add up to the repeater count")
        stage["logic"] = report.take(r"      (\d+) other logic cells", "the stage's other logic cells").group(1)
        bus["stages"].append(stage)
    if not bus["stages"]:
        report.fail(start, f"bus {name} has no stages")
    layers = [layer for layer, _ in bus["stages"][0]["wires"]]
    for stage in bus["stages"]:
        if [layer for layer, _ in stage["wires"]] != layers:
            report.fail(start, f"stages of bus {name} do not give the same layers")
    bus["layers"] = layers

    if report.peek():
        report.fail(report.position + 1, "not parsed")
    return bus


def parse_column(report):
    found = report.take(rf"column (\S+), x ({NUMBER}) to ({NUMBER}), y ({NUMBER}) to ({NUMBER}) um", "a column")
    column = {"name": found.group(1), "box": found.groups()[1:], "rows": []}
    report.take(r"  layer +crossing +used +free +tracks", "the column's table header")
    while report.peek() is not None and not report.peek().startswith("  by bus:"):
        column["rows"].append(report.take(r"  (\S+) +(\d+) +(\d+) +(\d+) +(\d+)", "a layer").groups())
    if not column["rows"] or column["rows"][-1][0] != "all":
        report.fail(report.position, f"column {column['name']} has no row all")
    found = report.take(r"  by bus:(?: (.+))?", "the crossing wires by bus")
    column["buses"] = name_counts(found.group(1), report, report.position) if found.group(1) else []
    column["overflow"] = None
    if report.peek() is not None and report.peek().startswith("  global-route overflow"):
        column["overflow"] = report.take(r"  global-route overflow over the SRAM: (\d+) horizontal, (\d+) vertical;"
                                         r" below it: (\d+) horizontal, (\d+) vertical", "the overflow").groups()
    if report.peek():
        report.fail(report.position + 1, "not parsed")
    return column


def parse_channel(report):
    number = report.position + 1
    found = report.take(rf"channel (.+), x ({NUMBER}) to ({NUMBER}), y ({NUMBER}) to ({NUMBER}) um", "a channel")
    channel = {"name": found.group(1), "box": found.groups()[1:], "rows": [], "line": number}
    report.take(r"  layer +used +free +tracks", "the channel's table header")
    while report.peek() is not None and not report.peek().startswith("  crossing:"):
        channel["rows"].append(report.take(r"  (\S+) +(\d+) +(\d+) +(\d+)", "a layer").groups())
    if not channel["rows"] or channel["rows"][-1][0] != "all":
        report.fail(report.position, f"channel {channel['name']} has no row all")
    found = report.take(r"  crossing: (.+)", "the crossing wires by layer")
    channel["crossing"] = name_counts(found.group(1), report, report.position)
    if channel["crossing"][-1][0] != "all":
        report.fail(report.position, f"channel {channel['name']} has no crossing count all")
    found = report.take(r"  by bus:(?: (.+))?", "the crossing wires by bus")
    channel["buses"] = name_counts(found.group(1), report, report.position) if found.group(1) else []
    if sum(count for _, count in channel["buses"]) != channel["crossing"][-1][1]:
        report.fail(report.position, "crossing wires by bus do not add up to all")
    if report.peek():
        report.fail(report.position + 1, "not parsed")
    return channel


# a section's first line and the notes in brackets below it
def parse_notes(report, pattern, expected):
    notes = [report.take(pattern, expected).group(1)]
    while report.peek() and report.peek().startswith("("):
        note = [report.take(r"\((.*)", "a note").group(1)]
        while not note[-1].endswith(")"):
            if not report.peek():
                report.fail(report.position + 1, "note without its closing bracket")
            note.append(report.take(r"(.+)", "a note").group(1))
        notes.append(" ".join(note)[:-1])
    return notes


def parse(path):
    report = Report(path)
    report.take(r"# generated by flow/measure/bus_plan.tcl", "the report's first line")

    # header
    header = {}
    numbers = {}
    while report.peek():
        found = report.take(r"(database|wires|timing|stage cycles): (.+)", "a header line")
        if found.group(1) in header:
            report.fail(report.position, f"second {found.group(1)} line")
        header[found.group(1)] = found.group(2)
        numbers[found.group(1)] = report.position
    for key in ("database", "wires", "timing", "stage cycles"):
        if key not in header:
            report.fail(report.position, f"the header has no {key} line")
    if "setup at the slow corner, hold at the fast corner" not in header["timing"]:
        report.fail(numbers["timing"], "timing is not setup at the slow corner and hold at the fast corner")

    # buses, then the columns, then the channels
    buses = []
    columns = None
    channels = None
    while report.peek() is not None:
        text = report.peek()
        number = report.position + 1
        if not text:
            report.position += 1
        elif text.startswith("bus ") and columns is None and channels is None:
            name = report.take(r"bus (\S+)", "a bus").group(1)
            if name in [bus["name"] for bus in buses]:
                report.fail(number, f"second bus {name}")
            buses.append(parse_bus(report, name))
        elif text.startswith("SRAM columns: ") and columns is None and channels is None:
            columns = {"notes": parse_notes(report, r"SRAM columns: (.+)", "the columns"), "columns": []}
        elif text.startswith("column ") and columns is not None and channels is None:
            columns["columns"].append(parse_column(report))
        elif text.startswith("channels: ") and channels is None:
            channels = {"notes": parse_notes(report, r"channels: (.+)", "the channels"), "channels": []}
        elif text.startswith("channel ") and channels is not None:
            channels["channels"].append(parse_channel(report))
        else:
            report.fail(number, "not parsed")
    at_end = f"(the input ends at line {len(report.lines)})"
    if not buses:
        sys.exit(f"bus plan doc: {shown(path)}: no bus {at_end}")
    if columns is None:
        sys.exit(f"bus plan doc: {shown(path)}: no SRAM columns section {at_end}")
    if not columns["columns"]:
        sys.exit(f"bus plan doc: {shown(path)}: the SRAM columns section has no column")
    if channels is None:
        sys.exit(f"bus plan doc: {shown(path)}: no channels section {at_end}")
    if not channels["channels"]:
        sys.exit(f"bus plan doc: {shown(path)}: the channels section has no channel")
    layers = [layer for layer, _ in channels["channels"][0]["crossing"]]
    for channel in channels["channels"]:
        if [layer for layer, _ in channel["crossing"]] != layers:
            report.fail(channel["line"], "channels do not give the same crossing layers")
    return header, buses, columns, channels


# backslashes before the characters that reStructuredText would read as markup
def plain(text):
    text = re.sub(r"([\\*`|])", r"\\\1", text)
    return re.sub(r"_(?=\W|$)|(?<!\w)_", r"\\_", text)


def literal(name):
    return f"``{name}``"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines + [""]


def ends(names):
    return ", ".join(name if name == "ports" else literal(name) for name in names)


def wrap(text, indent=""):
    return textwrap.wrap(text, 76, subsequent_indent=indent, break_long_words=False, break_on_hyphens=False)


def section(title, underline):
    return [title, underline * len(title), ""]


def render(header, buses, columns, channels, source, commit, run):
    lines = [f".. generated by flow/measure/bus_plan_doc.py from {source} (make bus-plan); do not edit", ""]
    lines += section("Bus plan", "=")
    lines += INTRODUCTION.format(source=source).splitlines() + [""]
    fields = [("Run", run), ("Commit", commit)]
    fields += [(key.capitalize(), header[key]) for key in ("database", "wires", "timing", "stage cycles")]
    for key, value in fields:
        lines += wrap(f":{key}: {plain(value)}", "   ")
    lines += [""] + FIGURES.splitlines() + [""]

    for bus in buses:
        name = bus["name"]
        lines += section(f"Bus {plain(name)}", "-")

        # sinks, sources and latency
        counts = {count for _, count in bus["sinks"]}
        sinks = [f"{'ports' if owner == 'port' else literal(owner)} {count}" for owner, count in bus["sinks"]]
        width = str(counts.pop()) if len(counts) == 1 else ", ".join(sinks)
        sources = [literal(source) + (f" ({count})" if count else "") for source, count in bus["sources"]]
        lines += table(f"Bus {plain(name)}: sinks, sources and latency",
                       ["Width (pins at each sink)", "Sinks (pins)", "Sources", "Latency (cycles)",
                        "Specification (cycles)"],
                       [[width, f"{bus['pins']}: {', '.join(sinks)}", ", ".join(sources), bus["latency"],
                         bus["latency"]]])

        # stations
        rows = [[f"t+{cycle}", literal(group), count, f"{x}, {y}", f"{x0} to {x1}", f"{y0} to {y1}"]
                for cycle, group, count, x, y, x0, x1, y0, y1 in bus["stations"]]
        lines += table(f"Bus {plain(name)}: stations (um)",
                       ["Cycle", "Register group", "Registers", "Centre x, y", "Extent x", "Extent y"], rows)

        # stages
        rows = [[f"t+{stage['cycle']}", ends(stage["from"]), ends(stage["to"])] for stage in bus["stages"]]
        lines += table(f"Bus {plain(name)}: stage ends", ["Cycle", "From", "To"], rows)
        rows = []
        for stage in bus["stages"]:
            types = ", ".join(f"{literal(kind)} {count}" for kind, count in stage["types"]) or "none"
            rows.append([f"t+{stage['cycle']}", stage["nets"]] + [length for _, length in stage["wires"]]
                        + [stage["setup"], stage["hold"], f"{stage['repeaters']} ({stage['added']})", types,
                           stage["logic"]])
        lines += table(f"Bus {plain(name)}: stages (wire length in um)",
                       ["Cycle", "Nets"] + bus["layers"]
                       + ["Setup at SS (ps)", "Hold at FF (ps)", "Repeaters (added by the flow)", "Repeater types",
                          "Other logic cells"], rows)

    # columns
    lines += section("SRAM columns", "-")
    note = plain(columns["notes"][0]) + "".join(f" ({plain(note)})" for note in columns["notes"][1:])
    lines += wrap(f"The report's note on these figures: {note}.") + [""]
    for column in columns["columns"]:
        x0, x1, y0, y1 = column["box"]
        rows = [list(row) for row in column["rows"]]
        lines += table(f"Column {literal(column['name'])}: x {x0} to {x1} um, y {y0} to {y1} um",
                       ["Layer", "Crossing wires", "Used tracks", "Free tracks", "Tracks"], rows)
        buses_text = ", ".join(f"{plain(bus)} {count}" for bus, count in column["buses"]) or "none"
        lines += [f"Crossing wires by bus: {buses_text}.", ""]
        if column["overflow"]:
            lines += ["Global-route overflow over the SRAM: {} horizontal, {} vertical; below it: {} horizontal,"
                      " {} vertical.".format(*column["overflow"]), ""]

    # channels
    lines += section("Channels", "-")
    note = plain(channels["notes"][0]) + "".join(f" ({plain(note)})" for note in channels["notes"][1:])
    lines += wrap(f"The report's note on these figures: {note}.") + [""]
    for channel in channels["channels"]:
        x0, x1, y0, y1 = channel["box"]
        rows = [list(row) for row in channel["rows"]]
        lines += table(f"Channel {plain(channel['name'])}: x {x0} to {x1} um, y {y0} to {y1} um",
                       ["Layer", "Used tracks", "Free tracks", "Tracks"], rows)
    layers = [layer for layer, _ in channels["channels"][0]["crossing"]]
    rows = []
    for channel in channels["channels"]:
        buses_text = ", ".join(f"{plain(bus)} {count}" for bus, count in channel["buses"]) or "none"
        rows.append([plain(channel["name"])] + [count for _, count in channel["crossing"]] + [buses_text])
    lines += table("Channels: crossing wires by layer and by bus",
                   ["Channel"] + [layer.capitalize() for layer in layers] + ["By bus"], rows)
    return "\n".join(lines).rstrip() + "\n"


arguments = argparse.ArgumentParser()
arguments.add_argument("report")
arguments.add_argument("document")
arguments.add_argument("--commit", required=True)
arguments.add_argument("--run", required=True)
options = arguments.parse_args()

header, buses, columns, channels = parse(options.report)
text = render(header, buses, columns, channels, shown(options.report), options.commit, options.run)

# a partial document is never left in place
folder = os.path.dirname(os.path.abspath(options.document))
descriptor, temporary = tempfile.mkstemp(dir=folder, prefix=".bus_plan_doc.", suffix=".tmp")
try:
    with os.fdopen(descriptor, "w") as stream:
        stream.write(text)
    os.chmod(temporary, 0o644)
    os.replace(temporary, options.document)
except BaseException:
    os.unlink(temporary)
    raise
