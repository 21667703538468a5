#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def testbench_files():
    """The package first and tb_top last, as tb/top/run.sh compiles them."""
    names = sorted(os.path.basename(path) for path in os.listdir(os.path.join(ROOT, "tb", "top")) if path.endswith(".sv"))
    middle = [name for name in names if name not in ("tb_pkg.sv", "tb_top.sv")]
    return [f"tb/top/{name}" for name in ["tb_pkg.sv", *middle]], "tb/top/tb_top.sv"


def run(command, log, timeout, **options):
    """Run a command in its own process group, so a time-out ends its children too."""
    process = subprocess.Popen(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                               stdin=subprocess.DEVNULL, start_new_session=True, **options)
    try:
        return process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        return "time-out"


def read_list(name):
    path = name if name.endswith(".list") else os.path.join(ROOT, "tb", "top", f"{name}.list")
    if not os.path.isfile(path):
        raise SystemExit(f"no case list {path}")
    cases = []
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        name, scenario, plusargs = fields[0], fields[1], fields[2:]
        expect_fail = name.startswith("!")
        cases.append({"name": name.lstrip("!"), "scenario": scenario, "plusargs": plusargs,
                      "expect_fail": expect_fail})
    return cases


def build(args):
    obj = os.path.join(args.out, "obj")
    mode = ["--cc", "--exe", "--build", os.path.join(ROOT, args.main)] if args.main else ["--binary"]
    testbench, top = testbench_files()
    command = ["verilator", *mode, "--timing", "-j", str(args.jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Itb/top", *args.verilator_arg,
               "--top-module", "tb_top", "-Mdir", obj, "-o", "Vtb_top",
               *testbench, *args.dut, top]
    log = os.path.join(args.out, "build.log")
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(part) for part in command) + "\n")
        handle.flush()
        code = run(command, handle, args.build_timeout)
    if code != 0:
        print(open(log).read()[-3000:])
        print(f"build FAIL ({code}, see {log})")
        return None
    print(f"build {time.time() - start:.0f} s")
    return os.path.join(obj, "Vtb_top")


def first_match(path, pattern):
    if not os.path.isfile(path):
        return None
    for line in open(path, errors="replace"):
        if re.match(pattern, line):
            return line.strip()
    return None


def run_case(args, binary, case):
    directory = os.path.join(args.out, "cases", case["name"])
    subprocess.run(["rm", "-rf", directory])
    os.makedirs(directory)
    env = dict(os.environ, PYTHONPATH=os.path.join(ROOT, "model"), TMPDIR="/tmp")
    start = time.time()
    sim_reason = check_reason = "not run"
    case_dir = os.path.join(directory, "case")
    capture = os.path.join(directory, "capture.txt")
    with open(os.path.join(directory, "model.log"), "w") as log:
        model = subprocess.run([sys.executable, "-m", "qfmodel", "case", case["scenario"], case_dir],
                               cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
        if model.returncode != 0:
            sim_reason = "model case failed"
        elif subprocess.run([sys.executable, "tb/top/prep_case.py", case_dir], cwd=ROOT, env=env, stdout=log,
                            stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL).returncode != 0:
            sim_reason = "case preparation failed"
    if sim_reason == "not run":
        plusargs = [f"+case={case_dir}", f"+capture={capture}", *case["plusargs"]]
        plusargs += [item.replace("{case}", directory) for item in args.plusarg]
        sim_log = os.path.join(directory, "sim.log")
        with open(sim_log, "w") as log:
            code = run([binary, *plusargs], log, args.case_timeout, env=env)
        if code == "time-out":
            sim_reason = f"simulation ran past {args.case_timeout} s"
        elif code != 0 or not first_match(sim_log, r"^TB PASS"):
            sim_reason = first_match(sim_log, r"^(ERROR|TB FAIL|%Error)") or f"simulation exit {code}"
        else:
            sim_reason = ""
        if os.path.isfile(capture):
            check_log = os.path.join(directory, "check.log")
            with open(check_log, "w") as log:
                # the same check options as tb/top/run.sh gives the case
                options = ["--no-ip-id"] if "+model_no_ip_id=1" in case["plusargs"] else []
                check = subprocess.run([sys.executable, "-m", "qfmodel", "check-frames", *options, capture,
                                        os.path.join(case_dir, "expect.txt")], cwd=ROOT, env=env, stdout=log,
                                       stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
            check_reason = "" if check.returncode == 0 else \
                f"check-frames: {first_match(check_log, r'.*FAIL') or 'failed'}"
        else:
            check_reason = "no capture file"
    seconds = time.time() - start
    simulated = first_match(os.path.join(directory, "sim.log"), r"^TB (PASS|FAIL)") or ""

    # a self-test passes only when both the simulation and the model check reject it
    if case["expect_fail"]:
        rejected = sim_reason not in ("", "not run") and check_reason not in ("", "not run", "no capture file")
        verdict = "PASS" if rejected else "FAIL"
        detail = f"rejected: {sim_reason}" if rejected else \
            f"self-test not rejected: sim '{sim_reason}', check '{check_reason}'"
    else:
        verdict = "PASS" if not sim_reason and not check_reason else "FAIL"
        detail = simulated if verdict == "PASS" else (sim_reason or check_reason)
    return verdict, f"{verdict} {case['name']:22s} {seconds:6.0f} s  {detail}"


def main():
    parser = argparse.ArgumentParser(description="Build the top-level testbench around a given design and run a case list")
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", required=True, help="case list: LIST for tb/top/LIST.list, or a path ending in .list")
    parser.add_argument("--case", action="append", default=[], help="run only these cases")
    parser.add_argument("--dut", nargs="+", required=True, help="design and model sources")
    parser.add_argument("--verilator-arg", action="append", default=[])
    parser.add_argument("--plusarg", action="append", default=[], help="extra plusarg, {case} is the case folder")
    parser.add_argument("--main", help="C++ main to use instead of the generated one")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--parallel", type=int, default=2)
    parser.add_argument("--build-timeout", type=int, default=1200)
    parser.add_argument("--no-build", action="store_true", help="run the cases on the binary built last time")
    parser.add_argument("--case-timeout", type=int, default=1200)
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    os.makedirs(os.path.join(args.out, "cases"), exist_ok=True)

    cases = read_list(args.list)
    known = {case["name"] for case in cases}
    missing = [name for name in args.case if name not in known]
    if missing:
        print(f"cases not in the {args.list} list: {' '.join(missing)}")
        print("0 passed, 1 failed")
        return 1
    if args.case:
        cases = [case for case in cases if case["name"] in args.case]
    if not cases:
        print(f"no cases to run in the {args.list} list")
        print("0 passed, 1 failed")
        return 1
    for case in cases:
        if not os.path.isfile(os.path.join(ROOT, case["scenario"])):
            print(f"case {case['name']}: no scenario {case['scenario']}")
            print("0 passed, 1 failed")
            return 1

    binary = os.path.join(args.out, "obj", "Vtb_top") if args.no_build else build(args)
    if binary is None or not os.path.isfile(binary):
        print("0 passed, 1 failed")
        return 1

    with ThreadPoolExecutor(max_workers=args.parallel) as pool:
        results = list(pool.map(lambda case: run_case(args, binary, case), cases))
    for verdict, line in results:
        print(line)
    passed = sum(verdict == "PASS" for verdict, _ in results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
