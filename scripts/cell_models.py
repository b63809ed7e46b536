#!/usr/bin/env python3
# ============================================================================
# cell_models.py : ASAP7 cell models for the LVT and SLVT cells
# ============================================================================

# The kit ships simulation models for its RVT cells only. The LVT and SLVT
# cells have the same function, so their models are the RVT modules under the
# other suffix. The primitives stay in the RVT files, where they are defined,
# and the physical-only cells of empty.v are renamed as well.

import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^module\s+(\w+)_75t_R\b(.*?)^endmodule\b", re.DOTALL | re.MULTILINE)
SUFFIXES = {"lvt": "L", "slvt": "SL"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="folder of the kit's RVT models")
    parser.add_argument("--out", required=True, help="folder for the derived models")
    arguments = parser.parse_args()

    folder = Path(arguments.models)
    sources = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v")) + sorted(folder.glob("empty.v"))
    if not sources:
        print(f"FAIL no RVT cell models in {arguments.models}")
        return 1

    modules = []
    for source in sources:
        modules.extend(MODULE.findall(source.read_text()))

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, suffix in SUFFIXES.items():
        text = ["`timescale 1ns/10ps", "`celldefine"]
        for cell, body in modules:
            text.append(f"module {cell}_75t_{suffix}{body}endmodule")
        text.append("`endcelldefine")
        (out / f"asap7_{name}_cells.v").write_text("\n".join(text) + "\n")
    print(f"{len(modules)} cells in {len(sources)} files, written for {', '.join(SUFFIXES)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
