#!/usr/bin/env python3
"""Lockstep comparison with an earlier release: writes its renamed RTL, and runs and judges the bench runs."""
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
COMPARED = re.compile(r"^LOCKSTEP (\d+) clk cycles and (\d+) lite_clk cycles compared", re.M)
DIFFERENCE = re.compile(r"LOCKSTEP DIFFERENCE in (\w+) after clk edge (\d+).*", re.M)
CASE_ITEM = re.compile(r'^\s*"(\w+)"\s*:\s*run_\w+\s*\(\s*\)\s*;', re.M)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


# Reference RTL
def write_reference(release, prefix, output):
    """Extracts the release's RTL files and prefixes every module that they declare."""
    if os.path.isdir(output):
        shutil.rmtree(output)
    os.makedirs(output)
    design = json.loads(subprocess.run(["git", "show", f"{release}:design.json"], check=True, capture_output=True,
                                       text=True).stdout)
    files = design["files"]
    archive = subprocess.run(["git", "archive", release] + files, check=True, capture_output=True).stdout
    subprocess.run(["tar", "-x", "-C", output], input=archive, check=True)

    texts = {}
    for path in files:
        with open(os.path.join(output, path)) as handle:
            texts[path] = handle.read()
    modules = [name for text in texts.values() for name in MODULE.findall(strip_comments(text))]
    if not modules or len(set(modules)) != len(modules):
        raise ValueError(f"modules of {release}: {modules}")

    # declarations and instantiations
    alternation = "|".join(modules)
    declaration = re.compile(rf"^(\s*module\s+)({alternation})\b", re.M)
    instantiation = re.compile(rf"^(\s*)({alternation})(\s+(#|[A-Za-z_]\w*\s*\())", re.M)
    renamed = {}
    counts = {name: 0 for name in modules}
    for path, text in texts.items():
        text = declaration.sub(lambda match: match.group(1) + prefix + match.group(2), text)

        def instance(match):
            counts[match.group(2)] += 1
            return match.group(1) + prefix + match.group(2) + match.group(3)

        renamed[path] = instantiation.sub(instance, text)

    # Every module but the top is instantiated, and no name is left without the prefix outside comments.
    top = design["top"]
    for name in modules:
        if name != top and counts[name] == 0:
            raise ValueError(f"module {name} of {release} is instantiated nowhere after renaming")
        for path, text in renamed.items():
            left = re.findall(rf"(?<![\w$]){name}\b", strip_comments(text))
            if left:
                raise ValueError(f"{path}: {len(left)} uses of {name} were not renamed")

    listed = []
    for path, text in renamed.items():
        target = os.path.join(output, path)
        with open(target, "w") as handle:
            handle.write(text)
        listed.append(os.path.abspath(target))
    with open(os.path.join(output, "files.txt"), "w") as handle:
        handle.write("\n".join(listed) + "\n")
    instances = sum(counts.values())
    print(f"reference: {len(modules)} modules of {release} renamed to {prefix}*, {instances} instantiations, "
          f"in {output}")
    return 0


# Runs
def bench_runs(bench_source, design_path):
    """Plusargs of every run: design.json's entries, and any test of the bench that none of them names."""
    with open(bench_source) as handle:
        tests = CASE_ITEM.findall(strip_comments(handle.read()))
    if not tests:
        raise ValueError(f"no test names found in {bench_source}")
    with open(design_path) as handle:
        listed = json.load(handle)["bench"]["plusargs"]
    named = set()
    for plusargs in listed:
        found = re.search(r"\+test=(\w+)", plusargs)
        if not found or found.group(1) not in tests:
            raise ValueError(f"run '{plusargs}' of {design_path} names no test of {bench_source}")
        named.add(found.group(1))
    return list(listed) + [f"+test={test}" for test in tests if test not in named], tests


def run_one(bench, plusargs, work, timeout):
    name = plusargs.replace("+", "").replace(" ", ",")
    log = os.path.join(work, f"{name}.log")
    command = [bench] + plusargs.split() + ["+period_ns=10"]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    with open(log) as handle:
        text = handle.read()
    return name, status, text, log


def judge(name, status, text, log):
    """The verdict of one run: 'pass', ('difference', port) or 'fail', and a line that says why."""
    lines = text.splitlines()
    difference = DIFFERENCE.search(text)
    compared = COMPARED.search(text)
    summary = next((line for line in lines if line.startswith("SUMMARY ")), "no SUMMARY line")
    if difference:
        return ("difference", difference.group(1)), f"{name}: {difference.group(0)}"
    if status == "timeout":
        return "fail", f"{name}: FAIL, timed out, see {log}"
    if status != 0:
        return "fail", f"{name}: FAIL, exit status {status}, see {log}"
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        return "fail", f"{name}: FAIL, the bench did not pass ({summary}), see {log}"
    if not compared or int(compared.group(1)) == 0:
        return "fail", f"{name}: FAIL, no lockstep comparison count printed, see {log}"
    return "pass", (f"{name}: PASS, {compared.group(1)} clk cycles and {compared.group(2)} lite_clk cycles compared, "
                    f"no difference ({summary})")


def run_all(arguments):
    runs, tests = bench_runs(arguments.bench_source, arguments.design)
    if os.path.isdir(arguments.work):
        shutil.rmtree(arguments.work)
    os.makedirs(arguments.work)
    bench = os.path.abspath(arguments.bench)
    if not os.access(bench, os.X_OK):
        print(f"LOCKSTEP FAILED: bench {bench} is missing")
        return 1
    print(f"{len(runs)} runs of {len(tests)} tests, {arguments.jobs} at a time")
    verdicts = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_one, bench, plusargs, arguments.work, arguments.timeout) for plusargs in runs]
        for future in concurrent.futures.as_completed(futures):
            name, status, text, log = future.result()
            verdict, line = judge(name, status, text, log)
            verdicts[name] = verdict
            print(line, flush=True)

    names = [plusargs.replace("+", "").replace(" ", ",") for plusargs in runs]
    missing = [name for name in names if name not in verdicts]
    passed = [name for name in names if verdicts.get(name) == "pass"]
    differing = {name: verdicts[name][1] for name in names if isinstance(verdicts.get(name), tuple)}
    failed = [name for name in names if verdicts.get(name) == "fail"]
    for name in missing:
        print(f"{name}: FAIL, no result")

    if arguments.expect_difference:
        port = arguments.expect_difference
        wrong = {name: seen for name, seen in differing.items() if seen != port}
        hits = [name for name, seen in differing.items() if seen == port]
        print(f"planted difference in {port}: seen by {len(hits)} of {len(names)} runs ({', '.join(hits) or 'none'}), "
              f"{len(passed)} runs passed, {len(failed) + len(missing)} failed otherwise")
        if hits and not wrong and not failed and not missing:
            print("LOCKSTEP SELFTEST PASSED: the planted difference was reported")
            return 0
        for name, seen in wrong.items():
            print(f"{name}: difference in {seen}, not in the planted {port}")
        print("LOCKSTEP SELFTEST FAILED")
        return 1

    print(f"lockstep: {len(passed)} of {len(names)} runs passed, {len(differing)} differ, "
          f"{len(failed) + len(missing)} failed otherwise")
    if len(passed) == len(names):
        print("LOCKSTEP PASSED")
        return 0
    print("LOCKSTEP FAILED")
    return 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    reference = commands.add_parser("reference", help="write the release's RTL with prefixed module names")
    reference.add_argument("--release", required=True)
    reference.add_argument("--prefix", default="rel12_")
    reference.add_argument("--output", required=True)
    runs = commands.add_parser("run", help="run every bench run in parallel and judge it")
    runs.add_argument("--bench", required=True)
    runs.add_argument("--work", required=True)
    runs.add_argument("--bench-source", default="tb/backprojector_tb.sv")
    runs.add_argument("--design", default="design.json")
    runs.add_argument("--jobs", type=int, default=4)
    runs.add_argument("--timeout", type=int, default=1800)
    runs.add_argument("--expect-difference", metavar="PORT", help="pass only if the runs report a difference in PORT")
    arguments = parser.parse_args()

    try:
        if arguments.command == "reference":
            return write_reference(arguments.release, arguments.prefix, arguments.output)
        return run_all(arguments)
    except (OSError, ValueError, KeyError, subprocess.CalledProcessError) as error:
        print(f"LOCKSTEP FAILED: {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
