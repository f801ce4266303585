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

# Bad inputs that the bench and the RTL's own assertions also fail, with the
# checks that must fire on them, run at bru_l4. Verilator's error limit is
# raised so that a run goes on past the first failed assertion.
ALSO_FAILING = {
    "read_on_delay_write": {"delay_read_write", "ram_schedule"},
}
ERROR_LIMIT = "+verilator+error+limit+1000000"

# Bad inputs that the bench's own runs fail as well, at bru, with the checks
# that must fire on them and the runs that must fail. An edge reset that
# follows rst_ni at once cuts the coefficient writes under reset, and their
# taps are missing from the read-back.
BENCH_FAILING = {
    "edge_reset_async": ({"sram_pin_edge"}, ["test=reset"]),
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
    checks |= set().union(*ALSO_FAILING.values())
    checks |= set().union(*(fired for fired, _ in BENCH_FAILING.values()))
    assert named == checks, f"checks without a case: {sorted(named - checks)}, cases of no check: {sorted(checks - named)}"
    assert sorted(path.name for path in CASES.iterdir() if path.is_dir()) == \
        sorted(list(EXPECTED) + list(ALSO_FAILING) + list(BENCH_FAILING))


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


# At bru_l4 as well, with the fourth lane and the second coefficient RAM
def test_bad_input_fails_at_bru_l4(tmp_path):
    design = "design_bru_l4.json"
    binary = checker_bench.build(tmp_path, [bad_input("long_open_pad_inverted")], JOBS, design)
    results = checker_bench.run_all(binary, design)
    assert len(results) == len(checker_bench.design(design)["bench"]["plusargs"])
    assert all(result.finished and not result.errors and not result.bench_failures for result in results), \
        describe(results)
    assert set().union(*(result.checks for result in results)) == {"long_open_span"}, describe(results)


# A read phase on the delay RAM's write phase loses the read, which the
# checker names. The read takes a stale long bin and the sequencer's
# read-phase assertion fails as well.
@pytest.mark.parametrize("name", list(ALSO_FAILING))
def test_bad_input_fails_with_the_bench(tmp_path, name):
    design = "design_bru_l4.json"
    spec = checker_bench.design(design)
    binary = checker_bench.build(tmp_path, [bad_input(name)], JOBS, design)
    period = spec["clocks"][0]["period_ns"]
    results = [checker_bench.run(binary, f"{plusargs} {ERROR_LIMIT}", period) for plusargs in spec["bench"]["plusargs"]]
    assert all(result.finished for result in results), describe(results)
    assert any(result.bench_failures for result in results), describe(results)
    assert any("read_phase_free" in line for result in results for line in result.errors), describe(results)
    assert set().union(*(result.checks for result in results)) == ALSO_FAILING[name], describe(results)


@pytest.mark.parametrize("name", list(BENCH_FAILING))
def test_bad_input_fails_its_check_and_runs(tmp_path, name):
    checks, runs = BENCH_FAILING[name]
    binary = checker_bench.build(tmp_path, [bad_input(name)], JOBS)
    results = checker_bench.run_all(binary)
    assert all(result.finished and not result.errors for result in results), describe(results)
    assert [result.name for result in results if result.bench_failures] == runs, describe(results)
    assert set().union(*(result.checks for result in results)) == checks, describe(results)


# At bru_l4 the cases sit in the protocol run, and the check fires on the
# second coefficient RAM, which lane 3's packet writes, as well
def test_edge_reset_at_bru_l4(tmp_path):
    design = "design_bru_l4.json"
    binary = checker_bench.build(tmp_path, [bad_input("edge_reset_async")], JOBS, design)
    results = checker_bench.run_all(binary, design)
    assert all(result.finished and not result.errors for result in results), describe(results)
    assert [result.name for result in results if result.bench_failures] == ["test=protocol"], describe(results)
    assert set().union(*(result.checks for result in results)) == {"sram_pin_edge"}, describe(results)
    lines = [line for result in results for line in result.lines if line.startswith("CHECK FAIL sram_pin_edge")]
    assert any("g_macro[1].u_coef_ram" in line for line in lines), "\n".join(lines)
