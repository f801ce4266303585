# -----------------------------------------------------------------------------
# test_checkers.py  Each white-box checker fails on its bad RTL
# -----------------------------------------------------------------------------

import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "checkers"
sys.path.insert(0, str(ROOT / "scripts"))

import checker_bench  # noqa: E402

# Bad input and the checks that must fire on it, and no others
EXPECTED = {
    "short_start_in_long":    {"short_quiet_in_long"},
    "sram_clock_inverted":    {"sram_clock_edge"},
    "capture_gate_inverted":  {"sram_capture_gate"},
    "long_open_pad_inverted": {"long_open_span"},
    "in_noise_without_reset": {"in_noise_reset"},
    "read_enable_stuck":      {"sram_one_access"},
    "extra_gate_read":        {"gate_read_pair"},
    "late_entry_write":       {"ram_schedule"},
    "mix_gate_open":          {"datapath_gates_idle"},
    "late_operand_swap":      {"operands_held"},
}

# Two builds at a time of three jobs each keep the test at six threads
WORKERS = 2
JOBS = 3


def bad_input(name):
    files = sorted((CASES / name).glob("*.sv"))
    assert len(files) == 1, f"{name}: expected one RTL copy, found {files}"
    return files[0]


def build_and_run(name, work):
    replacements = [] if name == "clean" else [bad_input(name)]
    binary = checker_bench.build(work / name, replacements, JOBS)
    return checker_bench.run_all(binary)


@pytest.fixture(scope="module")
def outcomes(tmp_path_factory):
    work = tmp_path_factory.mktemp("checkers")
    names = ["clean"] + list(EXPECTED)
    with ThreadPoolExecutor(WORKERS) as pool:
        futures = {name: pool.submit(build_and_run, name, work) for name in names}
    return {name: future.result() for name, future in futures.items()}


def describe(results):
    return "\n".join(f"{result.name}: checks {sorted(result.checks)}, bench {result.bench_failures[:2]}, "
                     f"errors {result.errors[:2]}, summary {result.summary}" for result in results)


def test_every_check_has_a_case():
    checks = set().union(*EXPECTED.values())
    source = "".join(path.read_text() for path in (ROOT / "tb" / "checkers").glob("*.sv"))
    named = set(re.findall(r'fail\("(\w+)"', source))
    assert named == checks, f"checks without a case: {sorted(named - checks)}, cases of no check: {sorted(checks - named)}"
    assert sorted(path.name for path in CASES.iterdir() if path.is_dir()) == sorted(EXPECTED)


def test_clean_design_passes(outcomes):
    results = outcomes["clean"]
    assert len(results) == len(checker_bench.design()["bench"]["plusargs"])
    assert all(result.passed for result in results), describe(results)


@pytest.mark.parametrize("name", list(EXPECTED))
def test_bad_input_fails_on_its_check(outcomes, name):
    results = outcomes[name]
    assert all(result.finished and not result.errors for result in results), describe(results)
    assert not any(result.bench_failures for result in results), describe(results)
    fired = set().union(*(result.checks for result in results))
    assert fired == EXPECTED[name], describe(results)


# At bru_l3 the block-level binds follow the DUT define, so the sweep check
# fires on the parser's padding term there as well
def test_bad_input_fails_at_bru_l3(tmp_path):
    design = "design_bru_l3.json"
    binary = checker_bench.build(tmp_path, [bad_input("long_open_pad_inverted")], JOBS, design)
    results = checker_bench.run_all(binary, design)
    assert len(results) == len(checker_bench.design(design)["bench"]["plusargs"])
    assert all(result.finished and not result.errors and not result.bench_failures for result in results), \
        describe(results)
    assert set().union(*(result.checks for result in results)) == {"long_open_span"}, describe(results)
