"""Self-test of the whole-die layout deck (flow/drc/whole_die.drc).

Draws the cases of tests/cases/drc/spacing_cases.txt side by side in one layout, each in a column
20 um wide, runs the deck on it with KLayout as the sign-off command does (input, top_cell, report)
and compares the markers of each rule in each column with that case's counts, every rule of the
deck (names ending in .edges or .corners) in every case.

Then runs broken copies of the deck, each of which must fail: the corner rules alone (the deck as
it was before the short-edge rules), rules S.1, S.2 and S.4 one nm or more too lax, the edge classes'
bounds moved by one nm, facing edges counted as corners, and M3 read from M4's layer. Writes DIR/selftest.txt and exits non-zero on any miss; a missing or unreadable report, a
marker that is not read or an unparsed case line is a miss.

    python3 flow/drc/selftest.py DECK CASES DIR
"""

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40}
OWN = [f"{metal}.S.{rule}.edges" for metal in ("M2", "M3") for rule in range(1, 6)] + ["M2.S.6.corners", "M3.S.6.corners"]
# name: [(pattern, replacement)], regular expressions over the deck's text, each of which must match
BROKEN = {
    "corner rules alone": [(r"^.*\.edges\".*\n", "")],
    "S.1 at 17 nm": [(r"long\.space\(18\.nm", "long.space(17.nm")],
    "S.2 at 20 nm": [(r"separation\(long, 25\.nm", "separation(long, 20.nm")],
    "S.4 at 27 nm": [(r"short\.space\(31\.nm", "short.space(27.nm")],
    "long from 38 nm": [(r"36\.nm \+ 1\.dbu", "37.nm + 1.dbu")],
    "short up to 24 nm": [(r"with_length\(24\.nm,", "with_length(25.nm,"), (r"with_length\(nil, 24\.nm\)", "with_length(nil, 25.nm)")],
    "facing edges counted as corners": [(r", projection_limits\(0, 1\.dbu\)", "")],
    "M3 from M4's layer": [(r"\[30, \"M3\"\]", "[40, \"M3\"]")],
}
PITCH_UM = 20.0  # each case is drawn in a column of its own, and a marker belongs to the column it lies in
NUMBER = r"-?\d+(?:\.\d*)?(?:e-?\d+)?"


def read_cases(path):
    cases, case = [], None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "case" and len(words) >= 2 and all(word.count("=") == 1 for word in words[2:]):
                counts = {rule: int(count) for rule, count in (word.split("=") for word in words[2:])}
                case = {"name": words[1], "counts": counts, "boxes": []}
                cases.append(case)
            elif words[0] == "box" and len(words) == 6 and words[1] in LAYERS and case:
                case["boxes"].append((words[1], [float(word) for word in words[2:]]))
            else:
                sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
    if not cases:
        sys.exit(f"{path}: no case")
    return cases


def draw(cases, path):
    layout = db.Layout()
    layout.dbu = 0.00025
    cell = layout.create_cell("spacing_cases")
    for column, case in enumerate(cases):
        offset = column * PITCH_UM
        for layer, (left, bottom, right, top) in case["boxes"]:
            index = layout.layer(LAYERS[layer], 0)
            cell.shapes(index).insert(db.DBox(offset + left / 1000, bottom / 1000, offset + right / 1000, top / 1000))
    layout.write(path)


def markers(deck, gds, report, columns, checked):
    """([{rule: markers}] of each column, the checked rules that the report lacks), or a text saying why there is none."""
    if os.path.exists(report):
        os.remove(report)
    run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", "top_cell=spacing_cases",
                          "-rd", f"report={report}"], capture_output=True, text=True, timeout=900,
                         env=dict(os.environ, GSDF_DRC_THREADS="2"))
    if run.returncode != 0 or not os.path.exists(report):
        return f"klayout exit {run.returncode}, no report: {(run.stderr or run.stdout).strip()[-300:]}"
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        return f"report unreadable: {error}"
    names = {category.findtext("name") for category in root.iter("category")}
    lacking = sorted(set(checked) - names)
    counts = [{rule: 0 for rule in checked} for _ in range(columns)]
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip("'")
        value = item.findtext("values/value", "")
        xs = [float(x) for x, _ in re.findall(rf"({NUMBER}),({NUMBER})", value)]
        if not xs or not re.match(r"(polygon|edge-pair|edge|box): ", value):
            return f"report has a marker that is not read: {rule} {value[:80]}"
        column = int(min(xs) // PITCH_UM)
        if not 0 <= column < columns:
            return f"marker {rule} {value[:80]} lies outside every case"
        if rule in checked:
            counts[column][rule] += 1
    return counts, lacking


def run_cases(deck, cases, folder):
    """The lines of one deck's run; whether the deck ran; whether every case gave its counts."""
    os.makedirs(folder, exist_ok=True)
    gds, report = os.path.join(folder, "spacing_cases.gds"), os.path.join(folder, "spacing_cases.lyrdb")
    draw(cases, gds)
    checked = OWN + sorted({rule for case in cases for rule in case["counts"]} - set(OWN))
    found = markers(deck, gds, report, len(cases), checked)
    if isinstance(found, str):
        return [f"FAIL {found}"], False, False
    found, lacking = found
    lines, good = [], True
    if lacking:
        lines.append(f"FAIL report lacks rules {', '.join(lacking)}")
        good = False
    for case, counts in zip(cases, found):
        rules = [rule for rule in checked if rule in OWN or rule in case["counts"]]
        wanted = {rule: case["counts"].get(rule, 0) for rule in rules}
        got = {rule: counts[rule] for rule in rules}
        text = ", ".join(f"{rule} {got[rule]}" for rule in rules if got[rule]) or "no marker"
        if got == wanted:
            lines.append(f"PASS {case['name']}: {text}")
        else:
            expected = ", ".join(f"{rule} {wanted[rule]}" for rule in rules if wanted[rule]) or "no marker"
            lines.append(f"FAIL {case['name']}: {text}; expected {expected}")
            good = False
    return lines, True, good


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    deck, cases_path, folder = [os.path.abspath(path) for path in sys.argv[1:4]]
    os.makedirs(folder, exist_ok=True)
    cases = read_cases(cases_path)
    lines, ran, good = run_cases(deck, cases, os.path.join(folder, "deck"))
    out = [f"# {deck} on {cases_path}: {len(cases)} cases"] + lines
    text = open(deck).read()
    for name, changes in BROKEN.items():
        copy_text = text
        for pattern, replacement in changes:
            copy_text, made = re.subn(pattern, replacement, copy_text, flags=re.M)
            if not made:
                out.append(f"FAIL broken copy '{name}': '{pattern}' is not in the deck")
                good = False
                break
        else:
            copy_folder = os.path.join(folder, re.sub(r"\W+", "_", name))
            os.makedirs(copy_folder, exist_ok=True)
            copy = os.path.join(copy_folder, "deck.drc")
            with open(copy, "w") as target:
                target.write(copy_text)
            copy_lines, copy_ran, copy_good = run_cases(copy, cases, copy_folder)
            missed = [line.split(":")[0].removeprefix("FAIL ") for line in copy_lines if line.startswith("FAIL")]
            missed = [name if not name.startswith("report lacks") else "its report lacks rules" for name in missed]
            if not copy_ran:
                out.append(f"FAIL broken copy '{name}' did not run: {copy_lines[0]}")
                good = False
            elif copy_good:
                out.append(f"FAIL broken copy '{name}': every case passed")
                good = False
            else:
                out.append(f"PASS broken copy '{name}': fails {', '.join(missed)}")
    out.append("PASS" if good and ran else "FAIL")
    with open(os.path.join(folder, "selftest.txt"), "w") as target:
        target.write("\n".join(out) + "\n")
    print("\n".join(out))
    return 0 if good and ran else 1


if __name__ == "__main__":
    sys.exit(main())
