#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def tree_commit(tree):
    try:
        commit = subprocess.run(["git", "-C", tree, "rev-parse", "--short=7", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "-C", tree, "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return None, None
    return commit, bool(changed)


def read_run(run, layout):
    # The run's own record of what it read: its status by check, its figures and its inputs' digests.
    report = json.load(open(os.path.join(run, "report.json")))
    checks = {name: item.get("status") for name, item in report.get("checks", {}).items()}
    digests = report.get("inputs", {})
    def_digest = next((value for key, value in digests.items() if key.endswith("final.def")), None)
    return report, checks, def_digest


def write_if_changed(path, text):
    # Later steps follow this file's time, so an unchanged file keeps it.
    if os.path.exists(path) and open(path).read() == text:
        return False
    with open(path + ".new", "w") as out:
        out.write(text)
    os.replace(path + ".new", path)
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tree", required=True, help="the release 3.0 tree whose RTL and bench are run")
    parser.add_argument("--layout", required=True, help="folder of final.def, final.spef and nle.final.v")
    parser.add_argument("--run", required=True, help="the sign-off run of that layout")
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--macro-liberty", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, help="functional constraints, relative to the tree")
    parser.add_argument("--out", required=True, help="folder of inputs.txt and inputs.sh")
    arguments = parser.parse_args()
    tree, layout, run = (os.path.abspath(path) for path in (arguments.tree, arguments.layout, arguments.run))

    needed = [os.path.join(run, name) for name in ("report.json", "power/instances.tsv", "activity/activity.tcl",
                                                   "parasitics/TT.spef")]
    needed += [os.path.join(layout, name) for name in ("final.def", "final.spef", "nle.final.v")]
    needed += [os.path.join(tree, name) for name in ("design.json", "build/lib/lef.txt", "build/lib/liberty_TT.txt")]
    needed += [os.path.join(tree, name) for name in arguments.sdc]
    missing = [path for path in needed if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if missing:
        for path in missing:
            print(f"power inputs: FAIL, {path} is missing or empty")
        return 1

    report, checks, def_digest = read_run(run, layout)
    problems = []
    layout_digest = sha256(os.path.join(layout, "final.def"))
    if def_digest != layout_digest:
        problems.append(f"the run signed off a final.def with digest {def_digest}, the layout's is {layout_digest}")
    if checks.get("power") != "pass":
        problems.append(f"the run's power check is {checks.get('power', 'not run')}")
    if "power_mw" not in report.get("figures", {}):
        problems.append("the run has no power_mw")
    for problem in problems:
        print(f"power inputs: FAIL, {problem}")
    if problems:
        return 1

    commit, changed = tree_commit(tree)
    summary = {
        "tree": tree, "commit": commit, "changed": changed, "layout": layout, "run": run,
        "verdict": report.get("verdict"), "checks": checks, "not_run": report.get("not_run", []),
        "sha256": {path: sha256(path) for path in (
            os.path.join(layout, "final.def"), os.path.join(layout, "nle.final.v"),
            os.path.join(run, "power", "instances.tsv"), os.path.join(run, "activity", "activity.tcl"))},
    }
    os.makedirs(arguments.out, exist_ok=True)
    write_if_changed(os.path.join(arguments.out, "inputs.txt"), json.dumps(summary, indent=1) + "\n")

    def words(path):
        return " ".join(open(path).read().split())

    lines = [f"# {path} {digest}" for path, digest in summary["sha256"].items()]
    lines += [
        f"export POWER_TREE={tree}",
        f"export POWER_LAYOUT={layout}",
        f"export POWER_RUN={run}",
        f"export POWER_DESIGN={os.path.join(tree, 'design.json')}",
        f"export POWER_DEF={os.path.join(layout, 'final.def')}",
        f"export POWER_LEFS=\"{words(os.path.join(tree, 'build/lib/lef.txt'))} {arguments.macro_lef}\"",
        f"export POWER_LIBS=\"{words(os.path.join(tree, 'build/lib/liberty_TT.txt'))} {arguments.macro_liberty}\"",
        f"export POWER_SDC=\"{' '.join(os.path.join(tree, path) for path in arguments.sdc)}\"",
    ]
    write_if_changed(os.path.join(arguments.out, "inputs.sh"), "\n".join(lines) + "\n")
    state = "with local changes" if changed else "clean"
    print(f"power inputs: tree {tree} at commit {commit} ({state}), run {run} ({report.get('verdict')}, "
          + ", ".join(f"{name} {status}" for name, status in checks.items()) + f"), layout {layout}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
