#!/usr/bin/env python3

import argparse
import os
import shutil
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_tree_report import CORNERS, ROOT, CannotRun, modes  # noqa: E402

MODE = "func"
TIMEOUT = 1800


def start(db, sdcs, name, folder):
    out = os.path.join(folder, name + ".nets")
    env = dict(os.environ, LSC_FANOUT_LIBS=" ".join(CORNERS["slow"]), LSC_FANOUT_DB=db,
               LSC_FANOUT_SDCS=" ".join(sdcs), LSC_FANOUT_OUT=out)
    log = open(os.path.join(folder, name + ".log"), "w")
    command = ["openroad", "-exit", "-no_init", "-threads", "1", os.path.join(ROOT, "scripts", "tree_fanout.tcl")]
    return subprocess.Popen(command, cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT), out, log.name


def finish(name, process, out, log):
    try:
        code = process.wait(timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        process.kill()
        raise CannotRun(f"{name}: openroad timed out after {TIMEOUT} s")
    if code != 0 or not os.path.exists(out):
        raise CannotRun(f"{name}: openroad failed ({code}):\n" + open(log).read()[-2000:])
    return read_nets(out)


def read_nets(path):
    nets = []
    copies = []
    named = []
    count = None
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == "NET" and len(fields) == 5:
            nets.append({"name": fields[1], "driver": fields[2], "clocks": fields[3].split(","),
                         "loads": int(fields[4])})
        elif fields and fields[0] in ("COPY", "NAMED") and len(fields) == 4:
            entry = {"name": fields[1], "original": fields[2], "drives": fields[3]}
            (copies if fields[0] == "COPY" else named).append(entry)
        elif fields and fields[0] == "NETS" and len(fields) == 2:
            count = int(fields[1])
        else:
            raise CannotRun(f"{path}: unexpected line: {line.strip()}")
    if count is None:
        raise CannotRun(f"{path}: incomplete, no NETS line")
    if count != len(nets) or not nets:
        raise CannotRun(f"{path}: {len(nets)} clock nets listed of {count}")
    return nets, copies, named


def judge(db, nets, limit):
    problems = []
    print(f"== {db}: {len(nets)} clock-tree nets in {MODE}")
    print(f"{'clock':10} {'nets':>6} {'largest fanout':>15}  driver")
    clocks = sorted({clock for net in nets for clock in net["clocks"]})
    for clock in clocks:
        tree = [net for net in nets if clock in net["clocks"]]
        largest = max(tree, key=lambda net: net["loads"])
        print(f"{clock:10} {len(tree):6d} {largest['loads']:15d}  {largest['driver']} ({largest['name']})")
        over = sorted((net for net in tree if net["loads"] > limit), key=lambda net: -net["loads"])
        for net in over[:20]:
            print(f"  OVER {net['loads']} loads {net['driver']} ({net['name']})")
        if over:
            problems.append(f"{clock}: {len(over)} of {len(tree)} clock-tree drivers over a fanout of {limit}, "
                            f"largest {largest['driver']} with {largest['loads']}")
    return problems


def judge_copies(db, copies, named):
    problems = []
    print(f"\n== {db}: copies of clock buffers made by the routed repair")
    if not copies:
        print("none on a clock net")
    for copy in copies:
        role = f"drives {copy['drives']}" if copy["drives"] != "-" else "drives no clock-tree net"
        print(f"  COPY {copy['name']} of {copy['original']}, {role}")
        if copy["drives"] != "-":
            problems.append(f"final layout: {copy['name']}, the routed repair's copy of {copy['original']}, "
                            f"drives clock-tree net {copy['drives']}")
    for entry in named:
        print(f"  named like a copy but not one of {entry['original']}: {entry['name']}")
    return problems


def run(args):
    found = dict(modes(args.config))
    if MODE not in found:
        raise CannotRun(f"no mode {MODE} in {args.config}")
    databases = [args.db] + ([args.final_db] if args.final_db else [])
    for path in databases + found[MODE] + CORNERS["slow"]:
        if not os.path.exists(path):
            raise CannotRun(f"{path} not found")
    if not shutil.which("openroad"):
        raise CannotRun("openroad not found on PATH")

    with tempfile.TemporaryDirectory(prefix="tree_fanout_") as folder:
        tree = start(args.db, found[MODE], "tree", folder)
        final = start(args.final_db, found[MODE], "final", folder) if args.final_db else None

        # A session that fails stops the check, so the other one is ended
        # before its folder is removed.
        try:
            nets, _, _ = finish("tree stage", *tree)
            problems = judge(args.db, nets, args.limit)
            if final:
                _, copies, named = finish("final layout", *final)
                problems += judge_copies(args.final_db, copies, named)
        finally:
            for session in (tree, final):
                if session and session[0].poll() is None:
                    session[0].kill()
                    session[0].wait()
    return problems


def main():
    parser = argparse.ArgumentParser(description="Fanout of every clock-tree driver after the tree stage, and "
                                                 "the routed repair's copies of clock buffers in the final layout.")
    parser.add_argument("--db", default=os.path.join(ROOT, "build", "lsc", "cts.odb"), help="tree stage .odb")
    parser.add_argument("--final-db", default="", help="final .odb whose clock nets are searched for copies")
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff", "lsc.toml"), help="modes and their SDC files")
    parser.add_argument("--limit", type=int, default=8, help="input pins that one clock-tree driver may drive")
    args = parser.parse_args()
    try:
        problems = run(args)
    except (CannotRun, OSError, ValueError, KeyError) as error:
        print(f"tree_fanout: cannot run: {error}")
        return 2
    for problem in problems:
        print(f"FAIL {problem}")
    print("tree_fanout: " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
