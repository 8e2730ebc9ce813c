#!/usr/bin/env python3
import argparse
import datetime
import glob
import hashlib
import os
import subprocess
import sys

FLOW = "build/flow"

# the stage of the flow that wrote each database
DATABASES = {
    f"{FLOW}/final.odb": "finish",
    f"{FLOW}/final.v": "finish",
    f"{FLOW}/final.gds": "gds, from final.def",
    f"{FLOW}/scan_chains.txt": "global_place",
    "build/platform": "platform (flow/cut_stack.tcl)",
}

# view, databases it came from, and the step that made it
VIEWS = [
    ("bss_top.gds", [f"{FLOW}/final.gds"], "copy, checked by scripts/check_layers.py"),
    ("bss_top.v", [f"{FLOW}/final.v"], "copy"),
    ("bss_top.scan.txt", [f"{FLOW}/scan_chains.txt", f"{FLOW}/final.v"],
     "flow/scan_description.py, traced through the netlist"),
    ("bss_top.lef", [f"{FLOW}/final.odb"],
     "flow/handoff_lef.tcl and flow/abstract_lef.py, checked by scripts/check_lef.py"),
    ("bss_top.func.sdc", [f"{FLOW}/final.odb"],
     "flow/handoff_sdc.tcl (SS, TT, FF) and flow/flatten_sdc.py on constraints/bss_top.func.sdc"),
    ("bss_top.shift.sdc", [f"{FLOW}/final.odb"],
     "flow/handoff_sdc.tcl (SS, TT, FF) and flow/flatten_sdc.py on constraints/bss_top.shift.sdc"),
] + [
    (f"bss_top_{corner}.{kind}", [f"{FLOW}/final.odb"], f"flow/handoff.tcl, {corner} alone, {text}")
    for corner in ("SS", "TT", "FF")
    for kind, text in (("spef", "extracted with build/platform/rcx_patterns.rules"),
                       ("lib", "functional mode, timed on that SPEF"))
] + [
    ("bss_top.cut_stack.tcl", ["flow/cut_stack.tcl"], "copy"),
    ("bss_top.cut_stack.txt", ["build/platform"], "flow/stack_note.py, the kit's platform against the cut copy"),
]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"handoff_manifest: git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout.strip()


def last_line(path):
    if not os.path.isfile(path):
        return f"{path} missing"
    with open(path) as stream:
        lines = [line.strip() for line in stream if line.strip()]
    return lines[-1] if lines else f"{path} empty"


def main():
    parser = argparse.ArgumentParser(description="The hand-off folder's manifest.")
    parser.add_argument("folder")
    parser.add_argument("output")
    args = parser.parse_args()

    names = {name for name, _, _ in VIEWS}
    missing = [name for name in names if not os.path.isfile(os.path.join(args.folder, name))]
    unlisted = [name for name in os.listdir(args.folder)
                if os.path.isfile(os.path.join(args.folder, name)) and name not in names
                and name != os.path.basename(args.output) and not name.endswith(".inputs")]
    if missing or unlisted:
        sys.exit(f"handoff_manifest: missing {' '.join(sorted(missing)) or 'none'}, "
                 f"unlisted {' '.join(sorted(unlisted)) or 'none'}")

    commit = git("rev-parse", "HEAD")
    describe = git("describe", "--always", "--dirty", "--abbrev=12")
    changed = git("status", "--porcelain", "--untracked-files=no")
    lines = [
        "bss_top hand-off views",
        "",
        f"commit     {commit}",
        f"describe   {describe}",
        f"checkout   {'dirty: ' + str(len(changed.splitlines())) + ' tracked files differ from the commit' if changed else 'clean'}",
        f"written    {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC",
        "",
        "databases",
    ]
    for path, stage in DATABASES.items():
        if os.path.isdir(path):
            lines.append(f"  {path:<26} {stage}")
        else:
            lines.append(f"  {path:<26} {stage:<30} sha256 {digest(path)}")

    lines += ["", "views"]
    width = max(len(name) for name in names)
    for name, sources, step in VIEWS:
        path = os.path.join(args.folder, name)
        lines.append(f"  {name:<{width}}  {os.path.getsize(path):>10} bytes  sha256 {digest(path)}")
        lines.append(f"  {'':<{width}}  from {', '.join(sources)}")
        lines.append(f"  {'':<{width}}  by {step}")

    work = os.path.join(args.folder, "work")
    lines += ["", "checks",
              f"  {last_line(os.path.join(work, 'check_layers.log'))}",
              f"  {last_line(os.path.join(work, 'check_lef.log'))}",
              "  netlist, SPEF and SDC read back alone and timed by the layout tool, not by sign-off:"]
    for name in sorted(glob.glob(os.path.join(work, "readback_*.log"))):
        lines.append(f"  {last_line(name)}")

    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
