import csv
import json
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))

import fec3d_model as model  # noqa: E402
import overrun_statistics as statistics  # noqa: E402

QUIET_PASS = 256 + 10


def quiet_traffic():
    return [{} for _ in range(6)]


def stream_errors(seed, ber, count):
    """Error patterns in the order that fec3d_model.py generate draws them."""
    rng = np.random.default_rng(seed)
    for _ in range(count):
        rng.integers(0, 2, size=(57, 57, 57), dtype=np.uint8)
        yield model.error_pattern(rng, ber)


def play_stream(seed, ber, count):
    pointers = None
    windows = []
    for errors in stream_errors(seed, ber, count):
        _, traffic = statistics.cube_passes(errors, 16)
        window = statistics.play_window(traffic, pointers=pointers)
        pointers = window["pointers"]
        windows.append(window)
    return windows


def test_quiet_window_takes_the_budgeted_passes():
    window = statistics.play_window(quiet_traffic())
    assert window["barriers"] == [266 + QUIET_PASS * k for k in range(1, 7)]
    assert window["converged"] and not window["overrun"] and window["passes"] == 6
    assert window["passes_end"] == 266 + 3 * QUIET_PASS
    assert window["queue_peak"] == 0 and window["cut"] == -1 and window["stall_cycles"] == 0


def test_correction_in_the_last_step_adds_one_cycle():
    traffic = quiet_traffic()
    traffic[0] = {255: [(3, (1, 2, 0))]}
    window = statistics.play_window(traffic)
    assert window["first_end"] == 266 + QUIET_PASS + 1
    assert window["last_write"] < window["barriers"][1]


def test_queue_full_early_in_the_first_pass_is_cut():
    # every line corrects, and every flip goes to cube bank 0
    traffic = quiet_traffic()
    traffic[0] = {step: [(lane, (lane % 4, (lane + step) % 4, 0)) for lane in range(16)] for step in range(256)}
    window = statistics.play_window(traffic)
    assert window["stuck"] and window["early_commit"] == -1
    assert window["cut"] == 1681 and window["cut_pass"] == 0
    assert window["overrun"] and window["completed"] == 0 and window["passes"] == 0
    assert window["queue_peak"] == statistics.QUEUE_DEPTH
    assert window["last_write"] == -1


def bank_lines(bank):
    """x-lines (y, z) whose flips go to one cube bank, in read order."""
    return [(y, z) for z in range(64) for y in range(64) if model.cube_bank(y, z) == bank]


def single_errors(rng, lines):
    errors = np.zeros((64, 64, 64), dtype=np.uint8)
    for y, z in lines:
        errors[rng.integers(0, 64), y, z] = 1
    return errors


def assert_committed_early_and_complete(window):
    assert window["stuck"] and window["early_commit"] >= 0 and window["early_passes"] == 1
    assert window["cut"] == -1 and not window["early_cut"]
    assert window["early_end"] == window["first_end"] and window["early_margin"] >= 0
    assert window["completed"] == 6 and not window["overrun"]


# A queue that fills while the reads stop is still committed early, because
# the condition counts the flips that the pass has still to queue.

def test_full_queue_with_the_reads_stopped_is_committed_early():
    errors = single_errors(np.random.default_rng(24), bank_lines(0)[:205])
    result, traffic = statistics.cube_passes(errors, 16)
    assert [r.corrections for r in result.records] == [205, 0, 0, 0]
    assert {entry[1][2] for entries in traffic[0].values() for entry in entries} == {0}
    window = statistics.play_window(traffic)
    assert window["queue_peak"] == statistics.QUEUE_DEPTH
    assert_committed_early_and_complete(window)
    assert window["converged"] and window["passes"] == 6

    # the RTL's cycles for this cube
    assert (window["early_commit"], window["first_end"], window["stall_cycles"]) == (450, 677, 145)


def test_full_queue_with_32_lanes_is_committed_early():
    errors = single_errors(np.random.default_rng(24), bank_lines(0)[:205])
    _, traffic = statistics.cube_passes(errors, 32)
    window = statistics.play_window(traffic, lanes=32)

    # the RTL's cycles; the cut comes after convergence, in the idle twelfth pass
    assert (window["early_commit"], window["first_end"], window["stall_cycles"]) == (450, 523, 119)
    assert window["early_end"] == window["first_end"] and window["early_margin"] >= 0
    assert window["converged"] and window["passes"] == 12 and not window["overrun"]
    assert window["cut"] == 2033 and window["cut_pass"] == 11 and not window["early_cut"]


@pytest.mark.parametrize("seed", [0, 1, 2])
def test_full_queue_among_random_errors_is_committed_early(seed):
    # 177 single errors on bank 0's first x-lines, errors at 1e-3 on the other banks' x-lines
    rng = np.random.default_rng([24, 2, seed])
    errors = single_errors(rng, bank_lines(0)[:177])
    noise = (rng.random((64, 64, 64)) < 1e-3).astype(np.uint8)
    for bank in (1, 2, 3):
        for y, z in bank_lines(bank):
            errors[:, y, z] = noise[:, y, z]
    result, traffic = statistics.cube_passes(errors, 16)
    assert result.records[0].corrections > 340
    assert_committed_early_and_complete(statistics.play_window(traffic))


@pytest.mark.parametrize("step", [64, 80, 113, 150, 191])
def test_full_queue_committed_early_whatever_the_stall(step):
    # 175 single errors on bank 0's first x-lines, then one in each of the steps from `step` on
    rng = np.random.default_rng([24, 3, step])
    lines = bank_lines(0)
    errors = single_errors(rng, lines[:175])
    for later in range(step, step + 25):
        choices = [(y, z) for y, z in lines if model.line_index(y, z) // 16 == later]
        y, z = choices[rng.integers(0, len(choices))]
        errors[rng.integers(0, 64), y, z] = 1
    result, traffic = statistics.cube_passes(errors, 16)
    assert [r.corrections for r in result.records] == [200, 0, 0, 0]
    assert_committed_early_and_complete(statistics.play_window(traffic))


def test_early_commit_judges_only_its_own_pass():
    # 175 single errors on bank 0's last x-lines fill queue 0 at the first
    # pass's barrier, and 300 double errors on its first x-lines send 600
    # second-pass flips to bank 0
    rng = np.random.default_rng(7)
    lines = bank_lines(0)
    errors = single_errors(rng, lines[-175:])
    used = {}
    for y, z in lines[:300]:
        free = [x for x in range(64) if x not in used.setdefault(z, set())]
        first, second = rng.choice(free, 2, replace=False)
        used[z] |= {int(first), int(second)}
        errors[first, y, z] = 1
        errors[second, y, z] = 1
    result, traffic = statistics.cube_passes(errors, 16)
    assert [r.corrections for r in result.records][:2] == [175, 600]
    window = statistics.play_window(traffic)
    assert window["early_passes"] == 1 and not window["early_cut"]
    assert window["completed"] == 1 and window["cut"] == 1681


# Figures of the RTL (window cycles read from the sequencer) for the cubes that
# fec3d_model.py generate writes with these seeds, played back to back.
RTL_WINDOWS = [
    (1, 2e-3, [
        {"first_end": 538, "passes_end": 1869, "queue_peak": 124, "stall_cycles": 4, "early_commit": -1},
        {"first_end": 547, "passes_end": 1878, "queue_peak": 129, "stall_cycles": 11, "early_commit": -1},
        {"first_end": 536, "passes_end": 1866, "queue_peak": 132, "stall_cycles": 0, "early_commit": -1},
        {"first_end": 537, "passes_end": 1868, "queue_peak": 132, "stall_cycles": 4, "early_commit": -1},
    ]),
    (3, 3e-3, [
        {"first_end": 606, "passes_end": 1936, "queue_peak": 176, "stall_cycles": 57, "early_commit": 576,
         "barriers": [606, 872, 1138, 1404, 1670, 1936]},
    ]),
    (5, 4e-3, [
        {"first_end": 632, "passes_end": 1962, "queue_peak": 176, "stall_cycles": 92, "early_commit": 561,
         "passes": 6, "overrun": False},
        {"first_end": 648, "passes_end": 1978, "queue_peak": 176, "stall_cycles": 111, "early_commit": 560,
         "cut": -1, "passes": 6, "overrun": False,
         "barriers": [648, 914, 1180, 1446, 1712, 1978]},
    ]),
]


@pytest.mark.parametrize("seed, ber, expected", RTL_WINDOWS)
def test_windows_match_the_rtl(seed, ber, expected):
    windows = play_stream(seed, ber, len(expected))
    for window, figures in zip(windows, expected):
        assert {key: window[key] for key in figures} == figures


def test_pointers_carry_the_stream():
    errors = next(stream_errors(1, 2e-3, 1))
    _, traffic = statistics.cube_passes(errors, 16)
    first = statistics.play_window(traffic)
    again = statistics.play_window(traffic, pointers=first["pointers"])
    assert first["pointers"] != [0] * 12
    record, _ = statistics.cube_record(4, 2e-3, 0, first["pointers"])
    assert record["pointers"] == statistics.pointers_text(first["pointers"])
    assert statistics.pointers_value(record["pointers"]) == first["pointers"]
    assert again["barriers"][0] >= 266 + QUIET_PASS


def test_rate_bound():
    assert statistics.rate_bound(0, 10000) == pytest.approx(2.995e-4, rel=1e-3)
    assert statistics.rate_bound(3, 10000) == pytest.approx(7.75e-4, rel=1e-2)


@pytest.fixture(scope="module")
def small_result(tmp_path_factory):
    folder = tmp_path_factory.mktemp("result")
    assert statistics.main(["run", "--out", str(folder), "--cubes", "12", "--least-cubes", "12",
                            "--bers", "3e-3", "--seed", "2"]) == 0
    return folder


def copy_result(source, target):
    os.makedirs(target)
    for name in ("cubes.csv", "summary.json"):
        with open(os.path.join(source, name)) as stream:
            text = stream.read()
        with open(os.path.join(target, name), "w") as stream:
            stream.write(text)
    return target


def test_result_passes_its_check(small_result):
    assert statistics.check_result(small_result, least_cubes=12) == []
    summary = json.loads((small_result / "summary.json").read_text())
    figures = summary["bers"]["0.003"]
    assert figures["cubes"] == 12 and summary["seed"] == 2
    assert "--seed 2" in summary["command"]


def test_run_refuses_too_few_cubes(tmp_path):
    assert statistics.main(["run", "--out", str(tmp_path / "few"), "--cubes", "50"]) == 2
    assert not (tmp_path / "few").exists()


def test_check_fails_on_too_few_cubes(small_result):
    faults = statistics.check_result(small_result)
    assert any("fewer than 10000" in fault for fault in faults)


def test_check_fails_on_a_mangled_record(small_result, tmp_path):
    folder = copy_result(small_result, tmp_path / "record")
    with open(os.path.join(folder, "cubes.csv"), newline="") as stream:
        rows = list(csv.DictReader(stream))
    worst = max(range(len(rows)), key=lambda index: int(rows[index]["window_used"]))
    rows[worst]["window_used"] = str(int(rows[worst]["window_used"]) - 40)
    rows[worst]["last_pass_end"] = rows[worst]["window_used"]
    with open(os.path.join(folder, "cubes.csv"), "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=statistics.RECORD_FIELDS)
        writer.writeheader()
        writer.writerows(rows)

    # the summary no longer follows from the records
    faults = statistics.check_result(folder, least_cubes=12)
    assert any("summary differs" in fault for fault in faults)

    # with the summary made to agree, the new play of the cube still differs
    summary = json.loads(open(os.path.join(folder, "summary.json")).read())
    summary["bers"]["0.003"] = statistics.summarise(statistics.read_records(folder))
    with open(os.path.join(folder, "summary.json"), "w") as stream:
        json.dump(summary, stream)
    faults = statistics.check_result(folder, least_cubes=12)
    assert faults == [f"BER 0.003, cube {worst}: the stored record differs from a new play of the cube"]


def test_check_fails_on_a_record_whose_early_commit_fields_disagree(small_result, tmp_path):
    folder = copy_result(small_result, tmp_path / "early")
    with open(os.path.join(folder, "cubes.csv"), newline="") as stream:
        rows = list(csv.DictReader(stream))
    early = [index for index, row in enumerate(rows) if int(row["early_commits"])]
    assert early, "the small result needs an early-committed cube"
    rows[early[0]]["early_end"] = "-1"
    with open(os.path.join(folder, "cubes.csv"), "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=statistics.RECORD_FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    faults = statistics.check_result(folder, least_cubes=12)
    assert f"BER 0.003, cube {early[0]}: fields contradict each other" in faults


def test_check_fails_on_an_early_committed_pass_at_the_backstop(small_result, tmp_path):
    folder = copy_result(small_result, tmp_path / "backstop")
    with open(os.path.join(folder, "cubes.csv"), newline="") as stream:
        rows = list(csv.DictReader(stream))
    early = [index for index, row in enumerate(rows) if int(row["early_commits"])]
    row = rows[early[0]]
    row.update(early_cut="1", cut=str(statistics.LAST_CYCLE - 1), cut_pass="5", completed="5", passes="5",
               overrun="1", converged="0")
    with open(os.path.join(folder, "cubes.csv"), "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=statistics.RECORD_FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    summary = json.loads(open(os.path.join(folder, "summary.json")).read())
    summary["bers"]["0.003"] = statistics.summarise(statistics.read_records(folder))
    with open(os.path.join(folder, "summary.json"), "w") as stream:
        json.dump(summary, stream)
    faults = statistics.check_result(folder, least_cubes=12)
    assert f"BER 0.003, cube {early[0]}: a pass committed early was cut in window cycle 2042" in faults


def test_check_fails_on_a_mangled_summary(small_result, tmp_path):
    folder = copy_result(small_result, tmp_path / "summary")
    summary = json.loads(open(os.path.join(folder, "summary.json")).read())
    summary["bers"]["0.003"]["overruns"] += 1
    with open(os.path.join(folder, "summary.json"), "w") as stream:
        json.dump(summary, stream)
    assert statistics.check_result(folder, least_cubes=12) != []


def test_check_fails_on_a_missing_result(tmp_path):
    assert statistics.check_result(tmp_path / "nothing", least_cubes=12)[0].startswith("result unreadable")


def test_largest_bank_distribution():
    distribution = statistics.largest_bank_distribution(2e-3)
    assert sum(distribution) == pytest.approx(1.0, abs=1e-12)
    assert statistics.first_pass_probability(2e-3) * 1024 == pytest.approx(115.8, abs=0.05)

    # one bank's upper tail, summed term by term, four banks
    probability = statistics.first_pass_probability(2e-3)
    single = sum(np.exp(np.sum(np.log(np.arange(1024 - k + 1, 1025))) - np.sum(np.log(np.arange(1, k + 1)))
                        + k * np.log(probability) + (1024 - k) * np.log1p(-probability)) for k in range(197, 400))
    assert sum(distribution[197:]) == pytest.approx(4 * single, rel=1e-6)


def test_overrun_tail_needs_overruns():
    record = {"largest_bank_flips": 150, "overrun": 0}
    with pytest.raises(ValueError):
        statistics.overrun_tail([record], [2e-3])
    threshold, below, rows = statistics.overrun_tail([record, {"largest_bank_flips": 200, "overrun": 1}], [3e-3])
    assert (threshold, below) == (200, [record])
    assert rows[0]["estimate"] == pytest.approx(rows[0]["bound"])

    # a threshold of its own needs no overrun
    threshold, below, rows = statistics.overrun_tail([record], [3e-3], threshold=140)
    assert (threshold, below) == (140, [])
    assert rows[0]["bound"] == pytest.approx(sum(statistics.largest_bank_distribution(3e-3)[140:]))
