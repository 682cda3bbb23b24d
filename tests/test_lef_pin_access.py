import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "lef_pin_access.py"

LEF = """MACRO block
  PIN a
    DIRECTION INPUT ;
    PORT
      LAYER M3 ;
        RECT  1.0 9.9 1.018 10.0 ;
    END
  END a
  PIN b
    DIRECTION INPUT ;
    PORT
      LAYER M3 ;
        RECT  5.0 9.9 5.018 10.0 ;
    END
  END b
{obs}END block
"""

OBS = """  OBS
    LAYER M3 ;
     RECT  0 0 10 10.02 ;
  END
"""


def run(tmp_path, text):
    path = tmp_path / "block.lef"
    path.write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), str(path), "--layers", "M3"], capture_output=True, text=True)
    return result, path.read_text()


def test_pins_get_notches(tmp_path):
    result, text = run(tmp_path, LEF.format(obs=OBS))
    assert result.returncode == 0
    assert "RECT  0.000 0.000 10.000 9.900 ;" in text
    assert "RECT  1.118 9.900 4.900 10.020 ;" in text
    assert "RECT  0.000 9.900 0.900 10.020 ;" in text


def test_pins_without_obstruction_fail(tmp_path):
    result, _ = run(tmp_path, LEF.format(obs=""))
    assert result.returncode == 1
    assert "no obstruction over the pins of M3" in result.stdout
