#!/usr/bin/env python3
"""Run named checks side by side, print one line each and a closing count.

usage: run_checks.py LOGDIR [--jobs N] NAME[<AFTER,...]=COMMAND ...
A check starts once the checks it names after '<' have passed; if one of them failed,
the check fails without running. A check passes only on exit code 0.
"""
import os
import subprocess
import sys
import threading
import time


def main():
    log_dir = sys.argv[1]
    args = sys.argv[2:]
    jobs = 4
    if args and args[0] == "--jobs":
        jobs, args = int(args[1]), args[2:]
    os.makedirs(log_dir, exist_ok=True)
    checks = []
    for item in args:
        head, _, command = item.partition("=")
        name, _, after = head.partition("<")
        checks.append((name, [a for a in after.split(",") if a], command))
    names = [name for name, _, _ in checks]
    for name, after, _ in checks:
        for other in after:
            if other not in names:
                sys.exit(f"run_checks: {name} waits for unknown check {other}")

    done = {}
    lock = threading.Condition()
    slots = threading.Semaphore(jobs)
    printed = []

    def report(name, verdict, seconds, note=""):
        with lock:
            line = f"{verdict} {name} ({seconds:.0f} s{note})"
            print(line, flush=True)
            if verdict == "FAIL":
                log_path = os.path.join(log_dir, name + ".log")
                if os.path.isfile(log_path):
                    with open(log_path, errors="replace") as log:
                        for text in log.readlines()[-25:]:
                            print("    " + text.rstrip(), flush=True)
            printed.append(name)

    def run(name, after, command):
        with lock:
            lock.wait_for(lambda: all(other in done for other in after))
            blocked = [other for other in after if not done[other]]
        if blocked:
            with lock:
                done[name] = False
                lock.notify_all()
            report(name, "FAIL", 0, f", not run: {', '.join(blocked)} failed")
            return
        with slots:
            start = time.time()
            with open(os.path.join(log_dir, name + ".log"), "w") as log:
                result = subprocess.run(["bash", "-o", "pipefail", "-c", command],
                                        stdout=log, stderr=subprocess.STDOUT)
            seconds = time.time() - start
        with lock:
            done[name] = result.returncode == 0
            lock.notify_all()
        report(name, "PASS" if result.returncode == 0 else "FAIL", seconds,
               "" if result.returncode == 0 else f", exit {result.returncode}")

    threads = [threading.Thread(target=run, args=check) for check in checks]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    failed = [name for name in names if not done.get(name)]
    print(f"{len(names) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
