#!/usr/bin/env python3

import argparse
import concurrent.futures
import csv
import glob
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import tomllib

STARTED = re.compile(r"^test \S+: \d+ expected results")


def fail(message):
    print("CHANGE MUTANTS ERROR: " + message)
    sys.exit(2)


def read_mutants(path, src):
    with open(path, "rb") as source:
        mutants = tomllib.load(source).get("mutant", [])
    if not mutants:
        fail("%s lists no mutant" % path)
    names = set()
    for mutant in mutants:
        for key in ("name", "file", "find", "replace"):
            if not isinstance(mutant.get(key), str) or not mutant[key]:
                fail("mutant %r has no %s" % (mutant.get("name"), key))
        if mutant["name"] in names or not re.fullmatch(r"[A-Za-z0-9_]+", mutant["name"]):
            fail("mutant name %r is repeated or not a plain word" % mutant["name"])
        names.add(mutant["name"])
        if mutant["find"] == mutant["replace"]:
            fail("mutant %s replaces its text with itself" % mutant["name"])
        with open(os.path.join(src, mutant["file"])) as source:
            text = source.read()
        count = text.count(mutant["find"])
        if count != 1:
            fail("mutant %s: its text occurs %d times in %s, not once" % (mutant["name"], count,
                                                                          mutant["file"]))
        mutant["text"] = text.replace(mutant["find"], mutant["replace"])
    return mutants


# One simulation through the make rule, judged as the sign-off bench judges a run
def simulate(make, files, plusargs, period_ns, log, timeout):
    command = [make, "--no-print-directory", "-s", "change-mutant-run",
               "CHANGE_MUTANT_FILES=" + " ".join(files),
               "CHANGE_MUTANT_ARGS=%s +period_ns=%s" % (plusargs, period_ns),
               "CHANGE_MUTANT_LOG=" + log]
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
    process = subprocess.Popen(command, env=environment, start_new_session=True,
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        return "fail", "no end after %d s" % timeout
    lines = []
    if os.path.exists(log):
        with open(log, errors="replace") as source:
            lines = [line.rstrip() for line in source if line.strip()]
    if not any(STARTED.match(line) for line in lines):
        return "error", "the bench did not start: " + (output.strip().splitlines() or ["no output"])[-1]
    errors = [line for line in lines if line.startswith(("BENCH ERROR", "BENCH FAIL"))]
    if process.returncode == 0 and lines[-1] == "BENCH PASS" and not errors:
        return "pass", "BENCH PASS"
    return "fail", (errors or lines[-1:])[0]


def main():
    parser = argparse.ArgumentParser(
        description="Run hand-written mutants of release 3.2's change on the bench.")
    parser.add_argument("--src", required=True, help="the sources' root, with its design.json")
    parser.add_argument("--list", required=True, help="TOML list of mutants")
    parser.add_argument("--out", required=True, help="folder for the mutants and their logs")
    parser.add_argument("--period-ns", default="0.941")
    parser.add_argument("--first", default="", help="run tried first on each mutant")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=600, help="seconds a simulation may take")
    parser.add_argument("--make", default=os.environ.get("MAKE", "make"))
    args = parser.parse_args()

    with open(os.path.join(args.src, "design.json")) as source:
        design = json.load(source)
    models = sorted(glob.glob(os.path.join(args.src, "tb", "models", "*.v")))
    files = design["bench"]["files"] + design["files"] + models
    for path in files:
        if not os.path.isfile(path):
            fail("missing source " + path)
    runs = list(design["bench"]["plusargs"])
    if not runs:
        fail("the design lists no bench run")
    if args.first:
        first = [plusargs for plusargs in runs if "+" + args.first in plusargs.split()]
        if not first:
            fail("the design has no run +%s" % args.first)
        runs = first + [plusargs for plusargs in runs if plusargs not in first]
    mutants = read_mutants(args.list, args.src)

    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    for mutant in mutants:
        path = os.path.join(args.out, mutant["name"], mutant["file"])
        os.makedirs(os.path.dirname(path))
        with open(path, "w") as out:
            out.write(mutant["text"])
        original = os.path.normpath(os.path.join(args.src, mutant["file"]))
        mutant["files"] = [path if os.path.normpath(f) == original else f for f in files]
        if mutant["files"] == files:
            fail("mutant %s: %s is not among the design's files" % (mutant["name"], mutant["file"]))

    def run_name(plusargs):
        return ",".join(word[1:] for word in plusargs.split() if word.startswith("+test="))

    # UNMUTATED COPY
    status = 0
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        verdicts = list(pool.map(
            lambda plusargs: simulate(args.make, files, plusargs, args.period_ns,
                                      os.path.join(args.out, "original.%s.log" % run_name(plusargs)),
                                      args.timeout), runs))
    passed = sum(1 for verdict, _ in verdicts if verdict == "pass")
    for plusargs, (verdict, line) in zip(runs, verdicts):
        if verdict != "pass":
            print("original %s: %s" % (run_name(plusargs), line))
    print("CHANGE MUTANTS: the unmutated copy passes %d of %d runs" % (passed, len(runs)))
    if passed != len(runs):
        print("CHANGE MUTANTS FAIL: the unmutated copy must pass every run")
        return 1

    # MUTANTS
    def try_mutant(mutant):
        for plusargs in runs:
            log = os.path.join(args.out, mutant["name"], "%s.log" % run_name(plusargs))
            verdict, line = simulate(args.make, mutant["files"], plusargs, args.period_ns, log,
                                     args.timeout)
            if verdict != "pass":
                return verdict, run_name(plusargs), line
        return "survived", "", ""

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        outcomes = list(pool.map(try_mutant, mutants))

    killed = 0
    with open(os.path.join(args.out, "mutants.csv"), "w", newline="") as out:
        table = csv.writer(out)
        table.writerow(["mutant", "file", "verdict", "run", "first failure"])
        for mutant, (verdict, run, line) in zip(mutants, outcomes):
            if verdict == "fail":
                killed += 1
                print("mutant %s: killed by %s (%s)" % (mutant["name"], run, line))
            elif verdict == "error":
                status = 2
                print("mutant %s: ERROR in %s (%s)" % (mutant["name"], run, line))
            else:
                print("mutant %s: SURVIVED every run" % mutant["name"])
            table.writerow([mutant["name"], mutant["file"], "killed" if verdict == "fail" else verdict,
                            run, line])

    if killed == len(mutants):
        print("CHANGE MUTANTS PASS: %d of %d mutants killed" % (killed, len(mutants)))
        return 0
    print("CHANGE MUTANTS FAIL: %d of %d mutants killed" % (killed, len(mutants)))
    return status or 1


if __name__ == "__main__":
    sys.exit(main())
