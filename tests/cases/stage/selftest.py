import argparse
import os
import shutil
import subprocess
import sys
import time

CASES = os.path.dirname(os.path.abspath(__file__))
STAGES = ["first", "second", "third"]

parser = argparse.ArgumentParser(description="Check flow/stage.py on the three stages of flow.mk.")
parser.add_argument("--script", required=True, help="the stage script under test")
parser.add_argument("--work", required=True, help="scratch folder, emptied first")
options = parser.parse_args()
script = os.path.abspath(options.script)
checkout = os.path.join(os.path.abspath(options.work), "checkout")

# a checkout of the fake flow, with its build folder inside
shutil.rmtree(options.work, ignore_errors=True)
os.makedirs(os.path.join(checkout, "build"))
for name in ["flow.mk", "stages.py", "source"]:
    copy = shutil.copytree if os.path.isdir(os.path.join(CASES, name)) else shutil.copy
    copy(os.path.join(CASES, name), os.path.join(checkout, name))


def path(name):
    return os.path.join(checkout, name)


# every committed file gets a new date, as a checkout laid anew does; build/ keeps its own
def new_checkout():
    time.sleep(0.01)
    for folder, folders, files in os.walk(checkout):
        folders[:] = [name for name in folders if name != "build"]
        for name in files:
            os.utime(os.path.join(folder, name))


def edit(name, text, append=True):
    with open(path(name), "a" if append else "w") as sink:
        sink.write(text)


def stage_run(*assignments):
    for name in ["build/ran.txt", "build/signoff_run/summary.txt"]:
        if os.path.exists(path(name)):
            os.remove(path(name))
    command = [sys.executable, script, "run", "--table", "stages.py", "--stamps", "build/stamps",
               "--out", "build/signoff_run", *assignments]
    result = subprocess.run(command, cwd=checkout, capture_output=True, text=True)
    ran = open(path("build/ran.txt")).read().split() if os.path.exists(path("build/ran.txt")) else []
    status = {}
    if os.path.exists(path("build/signoff_run/summary.txt")):
        for line in open(path("build/signoff_run/summary.txt")):
            words = line.split()
            if len(words) > 1 and words[0] in STAGES + ["check-result", "check-marker"]:
                status[words[0]] = words[1]
    return result, ran, status


results = []


def check(name, what, run, steps, status, code=0):
    result, ran, found = run
    problems = []
    stage_steps = [step for step in ran if not step.startswith("check-")]
    if stage_steps != steps:
        problems.append(f"steps {stage_steps} ran, expected {steps}")
    for stage, expected in status.items():
        if found.get(stage) != expected:
            problems.append(f"{stage} is {found.get(stage)}, expected {expected}")
    if result.returncode != code:
        problems.append(f"exit {result.returncode}, expected {code}")
    results.append(f"FAIL {name}: " + "; ".join(problems) if problems else f"PASS {name}: {what}")
    if problems:
        results.append("  " + (result.stdout + result.stderr).strip().replace("\n", "\n  "))


every = ["first", "2_1_second", "2_second", "third"]
later = ["2_1_second", "2_second", "third"]
passed = {"first": "PASS", "second": "PASS", "third": "PASS", "check-result": "PASS", "check-marker": "PASS"}
kept = {"first": "SKIPPED-unchanged", "second": "SKIPPED-unchanged", "third": "SKIPPED-unchanged"}

check("first run", "every step ran and every stage passed", stage_run(), every, passed)

new_checkout()
check("new checkout", "no step ran after every source got a new date; the checks ran",
      stage_run(), [], dict(kept, **{"check-result": "PASS"}))

new_checkout()
edit("source/second.txt", "x")
new_checkout()
check("one byte", "a byte added to an input of the second stage reran it and the third, not the first",
      stage_run(), later, {"first": "SKIPPED-unchanged", "second": "PASS", "third": "PASS"})

edit("source/settings.txt", "x")
check("setting", "a changed file that make does not date-check reran the second stage and the third",
      stage_run(), later, {"first": "SKIPPED-unchanged", "second": "PASS"})

edit("source/helper.tcl", "\n")
check("sourced", "a changed file that a script of the second stage sources reran it and the third",
      stage_run(), later, {"first": "SKIPPED-unchanged", "second": "PASS"})

check("variable", "THREADS=2 on the command line reran the second stage and the third",
      stage_run("THREADS=2"), later, {"first": "SKIPPED-unchanged", "second": "PASS"})

check("same again", "a second run with THREADS=2 ran no step", stage_run("THREADS=2"), [], kept)

check("matched variable", "THIRD_MODE=fast, which THIRD_* in the table matches, reran the third stage only",
      stage_run("THREADS=2", "THIRD_MODE=fast"), ["third"],
      {"first": "SKIPPED-unchanged", "second": "SKIPPED-unchanged", "third": "PASS"})

edit("source/third.txt", "fail\n")
check("failed stage", "a failing third stage failed the run, left its check not run and the other check run",
      stage_run("THREADS=2"), ["third"],
      dict(kept, third="FAIL", **{"check-result": "NOT-RUN", "check-marker": "PASS"}), code=1)
if os.path.exists(path("build/stamps/third")):
    results.append("FAIL failed stage: the failed third stage has a stamp")

edit("source/third.txt", "input of the third stage\n", append=False)
check("repaired", "once repaired, only the third stage ran", stage_run("THREADS=2"), ["third"],
      {"first": "SKIPPED-unchanged", "second": "SKIPPED-unchanged", "third": "PASS"})

edit("build/results/1_first.txt", "x")
check("changed output", "an output of the first stage changed in place reran every stage",
      stage_run("THREADS=2"), every, passed)

os.remove(path("build/stamps/second"))
check("forced", "with the second stage's stamp deleted, the second and third stages ran",
      stage_run("THREADS=2"), later,
      {"first": "SKIPPED-unchanged", "second": "PASS", "third": "PASS"})

checkout_moved = checkout + "_moved"
shutil.move(checkout, checkout_moved)
checkout = checkout_moved
new_checkout()
check("moved checkout", "the same checkout and build folder in another folder ran no step",
      stage_run("THREADS=2"), [], kept)

edit("source/broken", "")
check("failed check", "a failing check failed the run and the other check still ran",
      stage_run("THREADS=2"), [], dict(kept, **{"check-result": "PASS", "check-marker": "FAIL"}), code=1)

print("# tests/cases/stage/selftest.py on " + os.path.relpath(script))
print("\n".join(results))
failed = [line for line in results if line.startswith("FAIL")]
print(f"FAIL stage self-test: {len(failed)} failed" if failed else
      f"PASS stage self-test: {len(results)} cases of stage redo by content")
sys.exit(1 if failed else 0)
