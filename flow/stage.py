#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stage.py  run a flow stage when its inputs' content changes
# ----------------------------------------------------------------------------
"""Usage: stage.py NAME --in FILE... [--out FILE...] -- COMMAND...

The stage is skipped when a stamp holds the SHA-256 of the command and of every
input file's content and every output still exists. Dates are never looked at.
"""
import hashlib
import os
import subprocess
import sys


def parse(argv):
    if "--" not in argv:
        sys.exit("stage.py: missing -- before the command")
    split = argv.index("--")
    head, command = argv[:split], argv[split + 1:]
    if not head or not command:
        sys.exit("stage.py: need a stage name and a command")
    name, inputs, outputs, target = head[0], [], [], None
    for word in head[1:]:
        if word in ("--in", "--out"):
            target = inputs if word == "--in" else outputs
        elif target is None:
            sys.exit(f"stage.py: unexpected argument {word}")
        else:
            target.append(word)
    return name, inputs, outputs, command


def digest(inputs, command):
    hasher = hashlib.sha256()
    hasher.update("\0".join(command).encode())
    for path in sorted(set(inputs)):
        if not os.path.isfile(path):
            sys.exit(f"stage.py: input {path} is missing")
        hasher.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            hasher.update(hashlib.sha256(handle.read()).digest())
    return hasher.hexdigest()


def main():
    name, inputs, outputs, command = parse(sys.argv[1:])
    stamp = os.path.join("build", "stamps", name + ".sha256")
    key = digest(inputs, command)
    have = open(stamp).read().strip() if os.path.isfile(stamp) else ""
    if have == key and all(os.path.exists(path) for path in outputs):
        print(f"stage {name}: inputs unchanged, kept")
        return 0
    if os.path.isfile(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"stage {name}: failed with exit code {result.returncode}", file=sys.stderr)
        return result.returncode
    missing = [path for path in outputs if not os.path.exists(path)]
    if missing:
        print(f"stage {name}: outputs missing: {' '.join(missing)}", file=sys.stderr)
        return 1
    os.makedirs(os.path.dirname(stamp), exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
