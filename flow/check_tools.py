#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_tools.py  tools and Python packages of the release flow
# ----------------------------------------------------------------------------
"""Usage: check_tools.py [--requirements FILE] [--tools NAME...]

Exits 1 and names every missing tool and package, with the command that
installs the packages into this Python.
"""
import argparse
import re
import shlex
import shutil
import sys
from importlib import metadata

TOOLS = ("yosys", "nextpnr-ecp5", "ecppack", "verilator", "verilator_coverage", "iverilog", "vvp",
         "timeout")


def requirements(path):
    """(name, minimum version or None) of each line of a requirements file."""
    wanted = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            match = re.fullmatch(r"([A-Za-z0-9_.\-]+)\s*(?:>=\s*([0-9][0-9A-Za-z.]*))?", text)
            if not match:
                raise SystemExit(f"check_tools: {path}:{number}: cannot parse '{text}'")
            wanted.append((match.group(1), match.group(2)))
    if not wanted:
        raise SystemExit(f"check_tools: {path} names no package")
    return wanted


def release_number(text):
    parts = []
    for part in text.split("."):
        digits = re.match(r"\d+", part)
        if not digits:
            break
        parts.append(int(digits.group()))
    return tuple(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--requirements", default="requirements.txt")
    parser.add_argument("--tools", nargs="*", default=TOOLS)
    args = parser.parse_args()

    # tools
    missing_tools = [tool for tool in args.tools if shutil.which(tool) is None]

    # packages
    problems = []
    for name, minimum in requirements(args.requirements):
        try:
            version = metadata.version(name)
        except metadata.PackageNotFoundError:
            problems.append(f"{name} is not installed")
            continue
        if minimum and release_number(version) < release_number(minimum):
            problems.append(f"{name} {version} is older than {minimum}")

    python = shlex.quote(sys.executable)
    for tool in missing_tools:
        print(f"check_tools: tool {tool} is not on PATH (doc/release.rst, section 2.1)")
    for problem in problems:
        print(f"check_tools: Python package {problem} for {sys.executable}")
    if problems:
        print(f"check_tools: install the packages with: {python} -m pip install -r {args.requirements}")
    if missing_tools or problems:
        print(f"check_tools: FAIL, {len(missing_tools)} tool(s) and {len(problems)} package(s) missing")
        return 1
    print(f"check_tools: {len(args.tools)} tools and the packages of {args.requirements} present")
    return 0


if __name__ == "__main__":
    sys.exit(main())
