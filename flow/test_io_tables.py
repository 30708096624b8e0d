# ----------------------------------------------------------------------------
# test_io_tables.py  routed tables of specification 10.4 against made-up runs
# ----------------------------------------------------------------------------
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow" / "io_tables.py"
SPECIFICATION = ROOT / "doc" / "specification.rst"

sys.path.insert(0, str(ROOT / "flow"))
import check_io  # noqa: E402


def write_summary(path, seed, failing=None):
    """An io.txt as flow/check_io.py writes it, each delay shifted by the seed."""
    lines = [f"routed delays of build/pnr/seed{seed} in ns",
             f"{'interface':<34} {'check':<5} {'pins':>4} {'min':>8} {'max':>8} {'bound':>14}"]
    for row in check_io.load_table(ROOT / "flow" / "io_budget.tsv"):
        state = "FAILED" if failing == row["line"] else "met"
        if row["check"] == "cell":
            lines.append(f"{row['interface']:<34} {'cell':<5} {len(row['pins']):4d} {'':>8} {'':>8} {'':>14}  {state}")
            continue
        low, high = row["bound"]
        base = low if low is not None else 0.0
        limits = f"{'' if low is None else f'{low:.2f}'}..{'' if high is None else f'{high:.2f}'}"
        lines.append(f"{row['interface']:<34} {row['check']:<5} {len(row['pins']):4d} {base + 0.1 * seed:8.3f} "
                     f"{base + 0.2 + 0.1 * seed:8.3f} {limits:>14}  {state}")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def make_run(root, seeds=(1, 2, 3, 4), failing=None):
    for seed in seeds:
        write_summary(root / f"seed{seed}" / "io.txt", seed, failing if seed == 2 else None)
    return root


def run(document, pnr, *extra):
    result = subprocess.run([sys.executable, str(SCRIPT), str(document), "--run", "R99", "--pnr", str(pnr),
                             *extra], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def written(tmp_path, **case):
    document = tmp_path / "specification.rst"
    document.write_text(SPECIFICATION.read_text())
    pnr = make_run(tmp_path / "pnr", **case)
    code, output = run(document, pnr, "--write")
    assert code == 0, output
    return document, pnr


def test_written_tables_pass_their_check(tmp_path):
    document, pnr = written(tmp_path)
    code, output = run(document, pnr)
    assert code == 0, output
    text = document.read_text()
    assert "R99, seeds 1 to 4 (ns)" in text
    assert "     - routed, R99" in text
    # trigger row: 0.1 to 0.6 over the four seeds, longest 0.6 on seed 4
    assert "   * - Trigger\n     - pad to the first synchronizer flop\n     - at most 10.00\n" \
           "     - 0.100 to 0.600\n     - met" in text


def test_rest_of_the_document_is_kept(tmp_path):
    document, _ = written(tmp_path)
    old, new = SPECIFICATION.read_text().splitlines(), document.read_text().splitlines()
    start = next(index for index, line in enumerate(old) if line.startswith("10.4 "))
    end = next(index for index, line in enumerate(old) if line.startswith("11 "))
    assert old[:start] == new[:start]
    assert old[end:] == new[len(new) - (len(old) - end):]


def test_changed_figure_fails(tmp_path):
    document, pnr = written(tmp_path)
    text = document.read_text()
    document.write_text(text.replace("     - 0.100 to 0.600", "     - 0.100 to 0.601", 1))
    code, output = run(document, pnr)
    assert code == 1, output
    assert "document '- 0.100 to 0.601', R99 '- 0.100 to 0.600'" in output, output


def test_other_run_fails(tmp_path):
    document, _ = written(tmp_path)
    other = tmp_path / "other"
    for seed in (1, 2, 3, 4):
        write_summary(other / f"seed{seed}" / "io.txt", seed + 1)
    code, output = run(document, other)
    assert code == 1, output
    assert "differ from R99" in output, output


def test_failed_row_is_shown(tmp_path):
    line = next(row["line"] for row in check_io.load_table(ROOT / "flow" / "io_budget.tsv")
                if row["pins"][0] == "sdram_cke/LSR")
    document, _ = written(tmp_path, failing=line)
    assert "     - failed on seed 2" in document.read_text()


def test_missing_seed_fails(tmp_path):
    document, pnr = written(tmp_path)
    (pnr / "seed3" / "io.txt").unlink()
    code, output = run(document, pnr)
    assert code == 1, output
    assert "seed3/io.txt is missing" in output, output


def test_unparsed_summary_line_fails(tmp_path):
    document, pnr = written(tmp_path)
    summary = pnr / "seed1" / "io.txt"
    lines = summary.read_text().splitlines()
    lines[5] = lines[5].replace("met", "passed")
    summary.write_text("\n".join(lines) + "\n")
    code, output = run(document, pnr)
    assert code == 1, output
    assert "cannot parse" in output, output


def test_unknown_routed_term_fails(tmp_path):
    document, pnr = written(tmp_path)
    text = document.read_text().replace("   * - Trigger\n     - pad to the first synchronizer flop\n     - 0.",
                                        "   * - Trigger\n     - pad to the second synchronizer flop\n     - 0.", 1)
    document.write_text(text)
    code, output = run(document, pnr)
    assert code == 1, output
    assert "is not built by flow/io_tables.py" in output, output


def test_missing_marker_fails(tmp_path):
    document, pnr = written(tmp_path)
    document.write_text(document.read_text().replace(".. Generated by flow/io_tables.py (seeds)", ".. seeds"))
    code, output = run(document, pnr)
    assert code == 1, output
    assert "no marked table for seeds" in output, output
