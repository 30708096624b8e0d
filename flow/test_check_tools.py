# ----------------------------------------------------------------------------
# test_check_tools.py  release tool check on made-up installations
# ----------------------------------------------------------------------------
import os
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "check_tools.py"


def run(tmp_path, tools, requirements, python=sys.executable):
    folder = tmp_path / "bin"
    folder.mkdir(exist_ok=True)
    for tool in tools:
        path = folder / tool
        path.write_text("#!/bin/sh\n")
        path.chmod(0o755)
    listing = tmp_path / "requirements.txt"
    listing.write_text(requirements)
    result = subprocess.run([python, str(SCRIPT), "--requirements", str(listing), "--tools", "yosys", "iverilog"],
                            capture_output=True, text=True, env=dict(os.environ, PATH=str(folder)))
    return result.returncode, result.stdout + result.stderr


def test_everything_present_passes(tmp_path):
    code, output = run(tmp_path, ["yosys", "iverilog"], "pytest>=7\n")
    assert code == 0, output


def test_missing_tool_fails(tmp_path):
    code, output = run(tmp_path, ["yosys"], "pytest>=7\n")
    assert code == 1, output
    assert "tool iverilog is not on PATH" in output, output


def test_missing_package_names_the_install_command(tmp_path):
    code, output = run(tmp_path, ["yosys", "iverilog"], "pytest>=7\nno-such-package-of-the-flow>=1\n")
    assert code == 1, output
    assert "no-such-package-of-the-flow is not installed" in output, output
    assert f"{sys.executable} -m pip install -r {tmp_path / 'requirements.txt'}" in output, output


def test_old_package_fails(tmp_path):
    code, output = run(tmp_path, ["yosys", "iverilog"], "pytest>=999\n")
    assert code == 1, output
    assert "is older than 999" in output, output


def test_unparsed_requirement_fails(tmp_path):
    code, output = run(tmp_path, ["yosys", "iverilog"], "pytest~=7\n")
    assert code != 0, output
    assert "cannot parse" in output, output
