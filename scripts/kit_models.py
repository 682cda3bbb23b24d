import os
import re
from pathlib import Path

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(SL|R|L)$")
FLAVORS = ("R", "L", "SL")


class ModelError(Exception):
    pass


def kit_directory():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    return Path(platform) / "verilog" / "stdcell"


# CELL MODELS
# The kit ships behavioral models of its RVT cells only. The LVT and SLVT
# cells have the same function, so their models are the RVT text with the
# suffix changed. Physical-only cells get empty modules.
def write(directory, cells):
    kit = kit_directory()
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        raise ModelError(f"no cell models in {kit}")
    text = "\n".join(path.read_text() for path in sources)
    known = set(re.findall(r"^\s*module\s+(\w+)_ASAP7_75t_R\b", text, re.MULTILINE))

    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    wanted = set()
    physical = set()
    missing = []
    for cell in sorted(cells):
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(SL|R|L)", cell)
        if PHYSICAL_ONLY.match(cell):
            physical.add(cell)
        elif match and match.group(1) in known:
            wanted.add(match.group(2))
        else:
            missing.append(cell)
    if missing:
        raise ModelError(f"no model for {len(missing)} cells: {' '.join(missing[:8])}")

    files = []
    for flavor in FLAVORS:
        if flavor not in wanted:
            continue
        path = directory / f"asap7_cells_{flavor}.v"
        path.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
        files.append(path)
    path = directory / "asap7_physical.v"
    path.write_text("".join(f"module {cell};\nendmodule\n" for cell in sorted(physical)))
    files.append(path)
    return files
