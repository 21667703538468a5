#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs or its command changed.

usage: stage.py NAME STAMPDIR --in FILE... [--out FILE...] -- COMMAND...
"""
import hashlib
import os
import subprocess
import sys


def parse(argv):
    name, stamp_dir = argv[0], argv[1]
    inputs, outputs, command = [], [], []
    target = None
    rest = argv[2:]
    for index, word in enumerate(rest):
        if word == "--":
            command = rest[index + 1:]
            break
        if word == "--in":
            target = inputs
        elif word == "--out":
            target = outputs
        elif target is None:
            sys.exit(f"stage.py: unexpected argument {word}")
        else:
            target.append(word)
    if not command:
        sys.exit("stage.py: no command")
    return name, stamp_dir, inputs, outputs, command


def digest(inputs, command):
    total = hashlib.sha256()
    total.update("\0".join(command).encode())
    for path in sorted(inputs):
        total.update(path.encode())
        with open(path, "rb") as handle:
            total.update(hashlib.sha256(handle.read()).digest())
    return total.hexdigest()


def main():
    name, stamp_dir, inputs, outputs, command = parse(sys.argv[1:])
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"stage {name}: missing input {missing[0]}")
    os.makedirs(stamp_dir, exist_ok=True)
    stamp = os.path.join(stamp_dir, name + ".sha256")
    current = digest(inputs, command)
    done = os.path.isfile(stamp) and open(stamp).read().strip() == current
    if done and all(os.path.isfile(path) for path in outputs):
        print(f"stage {name}: inputs unchanged, kept")
        return 0
    if os.path.isfile(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"stage {name}: failed with exit code {result.returncode}", file=sys.stderr)
        return result.returncode
    for path in outputs:
        if not os.path.isfile(path):
            print(f"stage {name}: output {path} not written", file=sys.stderr)
            return 1
    with open(stamp, "w") as handle:
        handle.write(current + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
