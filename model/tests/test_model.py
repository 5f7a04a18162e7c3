import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))

import fec3d_model as model  # noqa: E402


@pytest.fixture(scope="module")
def clean_cube():
    return model.random_cube(np.random.default_rng(7))


def test_field_and_columns():
    assert model.ALPHA[:6] == [1, 2, 4, 8, 16, 32]
    assert model.ALPHA[6] == 0b000011
    assert len(set(model.ALPHA)) == 63
    assert model.COLUMN[63] == 0x40
    for position in range(64):
        assert model.locate(int(model.COLUMN[position])) == position
    assert model.locate(0) == model.CLEAN


def test_encoder_gives_codewords(clean_cube):
    for syndromes in model.cube_syndromes(clean_cube):
        assert not syndromes.any()
    assert clean_cube[6:63, 6:63, 6:63].any()


def test_single_error_in_a_line_is_corrected(clean_cube):
    received = clean_cube.copy()
    received[17, 40, 9] ^= 1
    syndrome = model.cube_syndromes(received)[0][40, 9]
    assert model.locate(int(syndrome)) == 17

    result = model.decode(received)
    assert np.array_equal(result.bits, clean_cube)
    assert result.records[0].corrections == 1
    assert result.converged and not result.recent and not result.overrun
    assert result.passes == 12


def test_parity_bit_error_is_corrected(clean_cube):
    received = clean_cube.copy()
    received[63, 2, 5] ^= 1
    assert model.locate(int(model.cube_syndromes(received)[0][2, 5])) == 63
    assert np.array_equal(model.decode(received).bits, clean_cube)


def test_double_error_is_detected_and_left(clean_cube):
    received = clean_cube.copy()
    received[3, 11, 20] ^= 1
    received[50, 11, 20] ^= 1
    syndrome = int(model.cube_syndromes(received)[0][11, 20])
    assert syndrome & 0x40 == 0 and syndrome != 0
    assert model.locate(syndrome) == model.DOUBLE

    # the x pass leaves it, the y pass corrects both
    result = model.decode(received, completed=1)
    assert result.records[0].corrections == 0
    assert np.array_equal(result.bits, received)
    result = model.decode(received)
    assert result.records[1].corrections == 2
    assert np.array_equal(result.bits, clean_cube)


def test_syndromes_track_the_cube(clean_cube):
    rng = np.random.default_rng(3)
    decoder = model.Decoder(clean_cube ^ model.error_pattern(rng, 3e-3))
    for index in range(6):
        decoder.run_pass(index % 3)
        expected = model.cube_syndromes(decoder.bits)
        for axis in range(3):
            assert np.array_equal(decoder.syndromes[axis], expected[axis])


def test_decode_at_2e3_converges(clean_cube):
    rng = np.random.default_rng(11)
    for _ in range(4):
        received = clean_cube ^ model.error_pattern(rng, 2e-3)
        result = model.decode(received)
        assert result.converged
        assert result.passes == 12 and not result.overrun
        assert np.array_equal(result.bits, clean_cube)


def test_cut_cube_reports_completed_passes(clean_cube):
    rng = np.random.default_rng(5)
    received = clean_cube ^ model.error_pattern(rng, 2e-3)
    result = model.decode(received, completed=2)
    assert result.passes == 2
    assert result.overrun and not result.converged and result.recent
    first = model.decode(received, completed=1)
    assert result.corrections == first.corrections + result.records[1].corrections
    assert not np.array_equal(result.bits, first.bits)


def test_port_words_round_trip(clean_cube, tmp_path):
    words = model.cube_to_words(clean_cube)
    assert len(words) == 2048
    assert words[33] & 1 == clean_cube[0, 2, 1]
    assert (words[33] >> 64) & 1 == clean_cube[0, 3, 1]
    path = tmp_path / "cube.hex"
    model.write_words(path, clean_cube)
    assert np.array_equal(model.words_to_cube(model.read_words(path)), clean_cube)


def test_command_line_writes_only_into_its_folder(tmp_path):
    folder = tmp_path / "cubes"
    assert model.main(["generate", "--out", str(folder), "--cubes", "1", "--seed", "2"]) == 0
    names = sorted(os.listdir(folder))
    assert names == ["cube_0000.txt", "cube_0000_clean.hex", "cube_0000_in.hex", "cube_0000_out.hex"]
    assert sorted(os.listdir(tmp_path)) == ["cubes"]
    summary = dict(line.split(" ", 1) for line in (folder / "cube_0000.txt").read_text().splitlines())
    assert summary["residual_errors"] == "0"
    assert model.read_words(folder / "cube_0000_out.hex") == model.read_words(folder / "cube_0000_clean.hex")


def test_pass_limit_sets_the_passes(clean_cube):
    rng = np.random.default_rng(5)
    received = clean_cube ^ model.error_pattern(rng, 2e-3)

    bypass = model.decode(received, pass_limit=0)
    assert bypass.passes == 0 and not bypass.overrun and not bypass.recent
    assert np.array_equal(bypass.bits, received)

    four = model.decode(received, pass_limit=4)
    assert four.passes == 4 and not four.overrun and not four.converged
    assert four.recent == any(r.corrections > 0 for r in four.records[1:4])

    assert model.decode(received, pass_limit=15).pass_limit == 15
    assert model.decode(received, lanes=16, pass_limit=15).passes == 6


def test_addressing_example():
    line = model.line_index(22, 3)
    assert line == 214
    assert model.store_entry(line) == (26, 6)
    assert (model.store_bank(line), model.store_address(line)) == (2, 6)

    first, second, (x, y, z) = model.crossings(0, np.array([line]), np.array([17]))
    assert (x[0], y[0], z[0]) == (17, 22, 3)
    assert (first[0], second[0]) == (209, 1425)
    assert model.store_entry(1425) == (178, 1)
    assert model.store_address(1425) == 44
    assert (model.cube_bank(22, 3), model.cube_address(22, 3), model.cube_bit(17, 22)) == (0, 13, 145)
    assert model.COLUMN[22] == 0x75 and model.COLUMN[3] == 0x48


def test_crossings_match_the_decoder(clean_cube):
    rng = np.random.default_rng(9)
    received = clean_cube ^ model.error_pattern(rng, 2e-3)
    decoder = model.Decoder(received)
    for axis in range(3):
        before = [s.copy() for s in decoder.syndromes]
        record = decoder.run_pass(axis)
        first, second, _ = model.crossings(axis, record.lines, record.positions)
        stores = [a for a in range(3) if a != axis]
        for store, lines in zip(stores, (first, second)):
            touched = np.zeros(4096, dtype=bool)
            touched[lines] = True
            changed = (before[store] != decoder.syndromes[store])
            changed_lines = model.line_index(*np.nonzero(changed))
            assert touched[changed_lines].all()
