"""Tests of scripts/timing_only_condition.py on small Liberty texts shaped
like the clock gate of the sequential libraries, and on texts it must
refuse."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "timing_only_condition.py"
CONDITION = 'when : "(ENA) + (!ENA * SE)";'

GATE = """library (seq) {
  /* a comment with { a brace */
  cell (ICGx1_ASAP7_75t_R) {
    pin (GCLK) {
      timing () {
        related_pin : "CLK";
        timing_type : combinational_fall;
        %(c)s
        cell_fall (delay_template_7x7) {
          values ("1, 2");
        }
      }
      internal_power () {
        related_pin : "CLK";
        %(c)s
        rise_power (template) {
          values ("3, 4");
        }
      }
    }
    pin (CLK) {
      timing () {
        related_pin : "CLK";
        timing_type : min_pulse_width;
        %(c)s
        rise_constraint (mpw) {
          values ("5, 6");
        }
      }
    }
  }
}
"""


def run(tmp_path, text):
    source = tmp_path / "in.lib"
    target = tmp_path / "out.lib"
    source.write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), str(source), str(target)],
                            capture_output=True, text=True)
    return result, target


def test_condition_leaves_only_the_delay_arc(tmp_path):
    result, target = run(tmp_path, GATE % {"c": CONDITION})
    assert result.returncode == 0, result.stderr
    assert "3 conditions, 1 taken out, 2 kept" in result.stdout
    text = target.read_text()
    assert text.count(CONDITION) == 2
    delay_arc = text[text.index("combinational_fall"):text.index("internal_power")]
    assert CONDITION not in delay_arc
    assert CONDITION in text[text.index("min_pulse_width"):]


def test_file_without_condition_fails(tmp_path):
    result, target = run(tmp_path, GATE % {"c": ""})
    assert result.returncode == 1
    assert "no clock gate condition found" in result.stderr
    assert not target.exists()


def test_unbalanced_file_fails(tmp_path):
    result, target = run(tmp_path, (GATE % {"c": CONDITION}).rstrip()[:-1])
    assert result.returncode == 1
    assert "left open" in result.stderr
    assert not target.exists()


def test_condition_outside_a_group_fails(tmp_path):
    result, target = run(tmp_path, CONDITION + "\n" + GATE % {"c": CONDITION})
    assert result.returncode == 1
    assert "outside any group" in result.stderr
