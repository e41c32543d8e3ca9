import argparse
import fnmatch
import glob
import hashlib
import json
import os
import re
import runpy
import shutil
import subprocess
import sys
import time

digests = {}


def file_digest(path):
    status = os.stat(path)
    known = (os.path.abspath(path), status.st_size, status.st_mtime_ns)
    if known not in digests:
        with open(path, "rb") as source:
            digests[known] = hashlib.file_digest(source, "sha256").hexdigest()
    return digests[known]


def text_digest(text):
    return hashlib.sha256(text.encode()).hexdigest()


# the checkout's folder, which a stamp holds as "." so that a clone elsewhere keeps its stamps
ROOTS = sorted({os.getcwd(), os.path.realpath(os.getcwd())}, key=len, reverse=True)


def portable(text):
    for root in ROOTS:
        text = re.sub(re.escape(root) + r"(?=/|\s|'|\"|$)", ".", text)
    return text


def path_digest(path):
    if os.path.isfile(path):
        return file_digest(path)
    if not os.path.isdir(path):
        return "missing"
    lines = []
    for folder, folders, files in os.walk(path):
        folders.sort()
        for name in sorted(files):
            file = os.path.join(folder, name)
            if os.path.isfile(file):
                lines.append(f"{os.path.relpath(file, path)} {file_digest(file)}")
    return text_digest("\n".join(lines))


def program_digest(name):
    path = shutil.which(name)
    if path is None:
        return "not found"
    parts = [file_digest(path)]

    # wrapper scripts: the programs they start
    if os.path.getsize(path) < 4096:
        with open(path, "rb") as source:
            text = source.read().decode(errors="replace")
        if text.startswith("#!"):
            for word in re.findall(r"/[\w./+-]+", text):
                if os.path.isfile(word):
                    parts.append(file_digest(word))
    return text_digest(" ".join(parts))


def rule_digest(makefile, target):
    if not os.path.isfile(makefile):
        return "missing"
    rule = []
    with open(makefile) as source:
        for line in source.read().splitlines():
            if rule and line and not line.startswith("\t"):
                break
            if rule or re.match(re.escape(target) + r"\s*:(?!=)", line):
                rule.append(line)
    return text_digest("\n".join(rule).rstrip()) if rule else "no rule"


# Tcl files that a script sources
def sourced(script, found):
    with open(script, errors="replace") as source:
        text = source.read()
    beside = r"^\s*source\s+\[file join \[file dirname \[info script\]\]\s+([^\]]+)\]"
    paths = [os.path.join(os.path.dirname(script), *words.split()) for words in re.findall(beside, text, re.M)]
    paths += re.findall(r"^\s*source\s+(/\S+)", text, re.M)
    for path in paths:
        path = os.path.normpath(path)
        if path not in found:
            found.append(path)
            if os.path.isfile(path):
                sourced(path, found)
    return found


def expand(text, values):
    return re.sub(r"\{(\w+)\}", lambda match: values[match.group(1)], text)


def referenced(stage):
    names = set(stage.get("variables", []))
    for text in stage.get("inputs", []) + stage.get("outputs", []):
        names.update(re.findall(r"\{(\w+)\}", text))
    return names


def needs(entry):
    return entry.get("needs", []) + ([entry["follows"]] if entry.get("follows") else [])


class Flow:
    def __init__(self, table, stamps, make_arguments):
        settings = runpy.run_path(table)
        self.entries = settings["STAGES"]
        self.make = settings.get("MAKE", ["make", "--no-print-directory"]) + make_arguments
        self.stamps = stamps
        self.by_name = {}
        for entry in self.entries:
            for name in needs(entry):
                if name not in self.by_name:
                    sys.exit(f"stage: {entry['name']} needs {name}, which comes later or not at all")
            self.by_name[entry["name"]] = entry

    def values(self, names):
        if not names:
            return {}
        command = self.make + ["-s", "stage-variables", "STAGE_VARIABLES=" + " ".join(sorted(names))]
        result = subprocess.run(command, capture_output=True, text=True)
        values = {}
        for line in result.stdout.splitlines():
            name, equals, value = line.partition("=")
            if equals and any(fnmatch.fnmatchcase(name, pattern) for pattern in names):
                values[name] = value
        if result.returncode or {name for name in names if "*" not in name} - values.keys():
            sys.exit(f"stage: could not read make variables with {' '.join(command)}\n{result.stderr}")
        return values

    def outputs(self, stage, values):
        paths = [expand(pattern, values) for pattern in stage["outputs"]]
        present = [path for path in paths if os.path.exists(path)]
        return present, [path for path in paths if path not in present]

    def outputs_digest(self, stage):
        present, missing = self.outputs(stage, self.values(referenced(stage)))
        if missing:
            return None
        return text_digest("\n".join(f"{portable(path)} {file_digest(path)}" for path in present))

    # inputs of a stage, by name
    def inputs(self, stage):
        values = self.values(referenced(stage))
        inputs = {}
        for pattern in stage.get("inputs", []):
            path = expand(pattern, values)
            matches = sorted(glob.glob(path)) if re.search(r"[*?[]", path) else [path]
            for match in matches:
                inputs[portable(match)] = path_digest(match)
                if match.endswith(".tcl") and os.path.isfile(match):
                    for script in sourced(match, []):
                        inputs[portable(script)] = path_digest(script)
            if not matches:
                inputs[portable(path)] = "no file"
        for rule in stage.get("rules", []):
            makefile, target = rule.split()
            inputs[f"rule {target} in {makefile}"] = rule_digest(makefile, target)
        for pattern in stage.get("variables", []):
            for name in sorted(name for name in values if fnmatch.fnmatchcase(name, pattern)):
                inputs[f"variable {name}"] = portable(values[name])
        for name in stage.get("programs", []):
            inputs[f"program {name}"] = program_digest(name)
        if stage.get("follows"):
            previous = self.by_name[stage["follows"]]
            inputs[f"outputs of {previous['name']}"] = self.outputs_digest(previous) or "missing"
        return inputs

    def stamp_path(self, stage):
        return os.path.join(self.stamps, stage["name"])

    def read_stamp(self, stage):
        try:
            with open(self.stamp_path(stage)) as source:
                return json.load(source)
        except (OSError, ValueError):
            return None

    # stages to redo, with the reason
    def plan(self):
        reasons = {}
        for stage in self.entries:
            if "outputs" not in stage:
                continue
            if stage.get("follows") in reasons:
                reasons[stage["name"]] = f"follows {stage['follows']}"
                continue
            stamp = self.read_stamp(stage)
            if stamp is None:
                reasons[stage["name"]] = "no stamp"
                continue
            inputs = self.inputs(stage)
            changed = [name for name in inputs if stamp["inputs"].get(name) != inputs[name]]
            changed += [name for name in stamp["inputs"] if name not in inputs]
            if changed:
                more = f" and {len(changed) - 3} more" if len(changed) > 3 else ""
                reasons[stage["name"]] = ", ".join(changed[:3]) + more + " changed"
            elif self.outputs_digest(stage) != stamp["outputs"]:
                reasons[stage["name"]] = "outputs changed or missing"
        return reasons


# unchanged stages: outputs dated now, in stage order, so that make's date rules find them
# newer than a checkout's sources
def date_outputs(flow, stages):
    paths = []
    for stage in stages:
        paths += flow.outputs(stage, flow.values(referenced(stage)))[0]
    start = time.time_ns() - (len(paths) + 1) * 1000
    for index, path in enumerate(paths):
        time_ns = start + index * 1000
        os.utime(path, ns=(time_ns, time_ns))


# stages to redo: outputs dated to 1970, so that make remakes them even when only a file
# that no rule names has changed
def age_outputs(flow, stages):
    for stage in stages:
        for path in flow.outputs(stage, flow.values(referenced(stage)))[0]:
            os.utime(path, (0, 0))


def commit():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if head.returncode:
        return "unknown", "commit unknown: not a git checkout"
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    state = "tree clean" if status.returncode == 0 and not status.stdout.strip() else "tree not clean"
    return head.stdout.strip(), f"commit {head.stdout.strip()}, {state} at the start"


def run_entry(flow, entry, log):
    stages = [stage for stage in flow.entries[:flow.entries.index(entry)] if "outputs" in stage]
    command = flow.make + [word for stage in stages for word in ("-o", stage["run"][0])] + entry["run"]
    with open(log, "w") as sink:
        sink.write(" ".join(command) + "\n")
        sink.flush()
        return subprocess.run(command, stdout=sink, stderr=subprocess.STDOUT).returncode


def run(flow, out):
    logs = os.path.join(out, "logs")
    os.makedirs(logs, exist_ok=True)
    os.makedirs(flow.stamps, exist_ok=True)
    head, origin = commit()

    # the tree's state at the start, for the records that later entries write
    os.environ["SIGNOFF_RUN_ORIGIN"] = origin

    # dates and stamps first
    reasons = flow.plan()
    stages = [entry for entry in flow.entries if "outputs" in entry]
    date_outputs(flow, [stage for stage in stages if stage["name"] not in reasons])
    age_outputs(flow, [stage for stage in stages if stage["name"] in reasons])
    for stage in stages:
        if stage["name"] in reasons and os.path.exists(flow.stamp_path(stage)):
            os.remove(flow.stamp_path(stage))

    lines = []
    status = {}
    for entry in flow.entries:
        name = entry["name"]
        start = time.time()
        blocked = [need for need in needs(entry) if status[need] in ("FAIL", "NOT-RUN")]
        if blocked:
            status[name] = "NOT-RUN"
            note = "needs " + ", ".join(blocked)
        elif entry in stages and name not in reasons:
            status[name] = "SKIPPED-unchanged"
            stamp = flow.read_stamp(entry)
            note = f"built in {stamp['minutes']:.1f} min at {stamp['commit']}"
        else:
            inputs = flow.inputs(entry) if entry in stages else None
            log = os.path.join(logs, name + ".log")
            code = run_entry(flow, entry, log)
            status[name] = "PASS" if code == 0 else "FAIL"
            note = reasons.get(name, "") if code == 0 else f"exit {code}, see {log}"
            made = inputs is not None and code == 0
            missing = flow.outputs(entry, flow.values(referenced(entry)))[1] if made else []
            if missing:
                status[name] = "FAIL"
                note = "made no " + ", ".join(missing)
            elif made:
                stamp = {"inputs": inputs, "outputs": flow.outputs_digest(entry),
                         "minutes": (time.time() - start) / 60, "commit": head}
                with open(flow.stamp_path(entry), "w") as sink:
                    json.dump(stamp, sink, indent=1)
        lines.append(f"{name:<22} {status[name]:<18} {(time.time() - start) / 60:7.1f} min   {note}".rstrip())
        print(lines[-1], flush=True)

        # summary so far
        failed = [name for name in status if status[name] in ("FAIL", "NOT-RUN")]
        progress = f"running: {len(status)} of {len(flow.entries)} done, {len(failed)} failed or not run"
        write_summary(out, lines + [origin, progress])

    verdict = f"PASS: {len(status)} of {len(status)}"
    if failed:
        verdict = f"FAIL: {len(failed)} of {len(status)} failed or not run"
    write_summary(out, lines + [origin, verdict])
    print(origin)
    print(verdict)
    return 1 if failed else 0


def write_summary(out, lines):
    with open(os.path.join(out, "summary.txt"), "w") as sink:
        sink.write("# make signoff (flow/stage.py): stage or check, result, wall time\n")
        sink.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Run the stages and checks of a table in order; "
                                     "a stage is redone only when the content of its inputs changed.")
    parser.add_argument("action", choices=["run", "plan"])
    parser.add_argument("--table", required=True, help="Python file with STAGES (and MAKE)")
    parser.add_argument("--stamps", required=True, help="folder of the stamps, one file a stage")
    parser.add_argument("--out", help="folder of summary.txt and the logs (run)")
    parser.add_argument("--verbose", action="store_true", help="list the inputs of each stage (plan)")
    parser.add_argument("assignments", nargs="*", metavar="NAME=VALUE", help="passed to every make")
    options = parser.parse_intermixed_args()
    flow = Flow(options.table, options.stamps, options.assignments)

    if options.action == "run":
        if not options.out:
            parser.error("run needs --out")
        sys.exit(run(flow, options.out))

    reasons = flow.plan()
    for entry in flow.entries:
        if "outputs" not in entry:
            print(f"{entry['name']:<22} runs always")
            continue
        reason = reasons.get(entry["name"])
        print(f"{entry['name']:<22} " + (f"redo: {reason}" if reason else "unchanged"))
        if options.verbose:
            for name, digest in flow.inputs(entry).items():
                print(f"    {name}  {digest[:12] if len(digest) == 64 else digest}")


main()
