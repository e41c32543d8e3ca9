"""Self-test of the corner-to-corner deck (flow/drc/corner_spacing.drc).

Draws the cases of tests/cases/drc/corner_cases.txt side by side in one layout, each in a column
20 um wide, runs the deck on it with KLayout as the sign-off command does (input, top_cell, report)
and compares the markers of each rule in each column with that case's counts. Then runs three broken copies of the deck, each of which must fail a case:
one that allows 15 nm, one that also counts edges that face each other, and one that reads M3 from
M4's layer. Writes DIR/selftest.txt and exits non-zero on any miss; a missing report, an unreadable
report or an unparsed case line is a miss.

    python3 flow/drc/selftest.py DECK CASES DIR
"""

import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40}
RULES = ["M2.S.6", "M3.S.6"]
BROKEN = {
    "15 nm": ("space(20.nm,", "space(15.nm,"),
    "facing edges": (", projection_limits(0, 1.dbu)", ""),
    "M3 from M4's layer": ("[30, \"M3\"]", "[40, \"M3\"]"),
}


def read_cases(path):
    cases, case = [], None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "case" and len(words) >= 2:
                counts = dict(word.split("=") for word in words[2:])
                if not set(counts) <= set(RULES):
                    sys.exit(f"{path}:{number}: unknown rule in {line.strip()}")
                case = {"name": words[1], "counts": {rule: int(counts.get(rule, 0)) for rule in RULES}, "boxes": []}
                cases.append(case)
            elif words[0] == "box" and len(words) == 6 and words[1] in LAYERS and case:
                case["boxes"].append((words[1], [float(word) for word in words[2:]]))
            else:
                sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
    if not cases:
        sys.exit(f"{path}: no case")
    return cases


PITCH_UM = 20.0  # each case is drawn in a column of its own, and a marker belongs to the column it lies in


def draw(cases, path):
    layout = db.Layout()
    layout.dbu = 0.00025
    cell = layout.create_cell("corner_cases")
    for column, case in enumerate(cases):
        offset = column * PITCH_UM
        for layer, (left, bottom, right, top) in case["boxes"]:
            index = layout.layer(LAYERS[layer], 0)
            cell.shapes(index).insert(db.DBox(offset + left / 1000, bottom / 1000, offset + right / 1000, top / 1000))
    layout.write(path)


def markers(deck, gds, report, columns):
    """[{rule: markers}] of each column from the deck's report, or a text saying why there is none."""
    if os.path.exists(report):
        os.remove(report)
    run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", "top_cell=corner_cases",
                          "-rd", f"report={report}"], capture_output=True, text=True, timeout=600)
    if run.returncode != 0 or not os.path.exists(report):
        return f"klayout exit {run.returncode}, no report: {(run.stderr or run.stdout).strip()[-300:]}"
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        return f"report unreadable: {error}"
    names = [category.findtext("name") for category in root.iter("category")]
    if not set(RULES) <= set(names):
        return f"report lacks rules {sorted(set(RULES) - set(names))}"
    counts = [{rule: 0 for rule in RULES} for _ in range(columns)]
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip("'")
        value = item.findtext("values/value", "")
        numbers = [float(number) for number in value.split("(", 1)[-1].rstrip(")").replace(";", ",").split(",") if number]
        if rule not in RULES or not value.startswith("polygon") or not numbers:
            return f"report has a marker that is not read: {rule} {value[:80]}"
        column = int(min(numbers[0::2]) // PITCH_UM)
        if not 0 <= column < columns:
            return f"marker {rule} {value[:80]} lies outside every case"
        counts[column][rule] += 1
    return counts


def run_cases(deck, cases, folder):
    """The lines of one deck's run; whether the deck ran; whether every case gave its counts."""
    os.makedirs(folder, exist_ok=True)
    gds, report = os.path.join(folder, "corner_cases.gds"), os.path.join(folder, "corner_cases.lyrdb")
    draw(cases, gds)
    found = markers(deck, gds, report, len(cases))
    if isinstance(found, str):
        return [f"FAIL {found}"], False, False
    lines, good = [], True
    for case, counts in zip(cases, found):
        wanted = case["counts"]
        text = ", ".join(f"{rule} {counts[rule]}" for rule in RULES)
        if counts == wanted:
            lines.append(f"PASS {case['name']}: {text}")
        else:
            lines.append(f"FAIL {case['name']}: {text}, expected " + ", ".join(f"{rule} {wanted[rule]}" for rule in RULES))
            good = False
    return lines, True, good


def main():
    deck, cases_path, folder = [os.path.abspath(path) for path in sys.argv[1:4]]
    os.makedirs(folder, exist_ok=True)
    cases = read_cases(cases_path)
    lines, ran, good = run_cases(deck, cases, os.path.join(folder, "deck"))
    out = [f"# {deck} on {cases_path}: {len(cases)} cases"] + lines
    text = open(deck).read()
    for name, (old, new) in BROKEN.items():
        if old not in text:
            out.append(f"FAIL broken copy '{name}': '{old}' is not in the deck")
            good = False
            continue
        copy_folder = os.path.join(folder, name.replace(" ", "_").replace("'", ""))
        os.makedirs(copy_folder, exist_ok=True)
        copy = os.path.join(copy_folder, "deck.drc")
        with open(copy, "w") as target:
            target.write(text.replace(old, new))
        copy_lines, copy_ran, copy_good = run_cases(copy, cases, copy_folder)
        missed = [line.split(":")[0].removeprefix("FAIL ") for line in copy_lines if line.startswith("FAIL")]
        if not copy_ran:
            out.append(f"FAIL broken copy '{name}' did not run: {copy_lines[0]}")
            good = False
        elif copy_good:
            out.append(f"FAIL broken copy '{name}': every case passed")
            good = False
        else:
            out.append(f"PASS broken copy '{name}': fails {', '.join(missed)}")
    out.append("PASS" if good else "FAIL")
    with open(os.path.join(folder, "selftest.txt"), "w") as target:
        target.write("\n".join(out) + "\n")
    print("\n".join(out))
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
