import hashlib
import os
import subprocess
import sys

# the record of a views build: the target and scripts, every view with its
# size and a sha256 prefix, the inputs with paths relative to the project, and
# the commit with the tree's state at the start. Fails on a missing or empty view.


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:16]


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout


# the commit and the tree's state now, before the views write anything
def state():
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    tree = "tree clean" if not changed else f"tree not clean ({len(changed)} paths changed or untracked)"
    return f"commit {git('rev-parse', '--short', 'HEAD').strip()}, {tree} at the start"


# a path relative to the project where it lies inside it, also by way of a linked folder of
# the project such as build/, whose target lies elsewhere
def shown(path):
    project = os.getcwd()
    full = os.path.abspath(path)
    inside = os.path.relpath(full, project)
    if not inside.startswith(".."):
        return inside
    real = os.path.join(os.path.realpath(os.path.dirname(full)), os.path.basename(full))
    for name in sorted(os.listdir(project)):
        folder = os.path.join(project, name)
        if not os.path.islink(folder) or not os.path.isdir(folder):
            continue
        within = os.path.relpath(real, os.path.realpath(folder))
        if not within.startswith(".."):
            return os.path.normpath(os.path.join(name, within))
    return full


def main(record, made_by, origin, inputs, views):
    problems = [f"{path} is missing" for path in views if not os.path.isfile(path)]
    problems += [f"{path} is empty" for path in views if os.path.isfile(path) and os.path.getsize(path) == 0]
    if problems:
        for problem in problems:
            print(f"views: {problem}", file=sys.stderr)
        sys.exit(f"views: FAIL, {len(problems)} of {len(views)} views missing or empty; {record} not written")

    lines = [f"# made by {made_by}"]
    width = max(len(os.path.basename(path)) for path in views)
    for path in views:
        lines.append(f"{os.path.basename(path):{width}}  {os.path.getsize(path):>10} bytes  sha256 {digest(path)}")
    # a linked input with its target
    for path in inputs:
        target = ""
        if os.path.islink(path):
            target = f" ({shown(os.path.join(os.path.dirname(path), os.readlink(path)))})"
        lines.append(f"input {shown(path)}{target}")
    lines.append(origin)

    os.makedirs(os.path.dirname(record) or ".", exist_ok=True)
    with open(record, "w") as sink:
        sink.write("\n".join(lines) + "\n")
    print(f"views: {len(views)} views recorded in {record}")


if __name__ == "__main__":
    if sys.argv[1:] == ["--state"]:
        print(state())
        sys.exit()
    if len(sys.argv) < 6 or "--" not in sys.argv:
        sys.exit("usage: record.py --state, or record.py RECORD MADE_BY ORIGIN INPUT... -- VIEW...")
    split = sys.argv.index("--")
    main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:split], sys.argv[split + 1:])
