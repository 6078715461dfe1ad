import argparse
import subprocess
import sys
from pathlib import Path

import klayout.db as db

TOP_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6480 4320 ) ;
COMPONENTS 3 ;
- inv0 INVx1_ASAP7_75t_R + PLACED ( 540 270 ) N ;
- tap0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
- u_block block + PLACED ( 2160 1080 ) N ;
END COMPONENTS
END DESIGN
"""

BLOCK_LEF = """VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO block
  FOREIGN {foreign} 0 0 ;
  CLASS BLOCK ;
  SIZE 2.16 BY 2.16 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M2 ;
        RECT 0 1.0 0.4 1.018 ;
    END
  END a
END block

END LIBRARY
"""

# The bad abstract names a kit cell that the top does not place as its FOREIGN
# cell. The reader then puts that cell inside the abstract, the kit fills it,
# and it is left without a parent once the abstract is deleted.
CASES = {
    "good": {"foreign": "block", "message": None},
    "foreign_kit_cell": {"foreign": "TAPCELL_ASAP7_75t_L",
                         "message": "cells outside the top: TAPCELL_ASAP7_75t_L"},
}


def write_block_gds(path):
    layout = db.Layout()
    layout.dbu = 0.00025
    metal2 = layout.layer(20, 0)
    block = layout.create_cell("block")
    block.shapes(metal2).insert(db.DBox(0, 1.0, 0.4, 1.018))
    inverter = layout.create_cell("INVx1_ASAP7_75t_R")
    inverter.shapes(metal2).insert(db.DBox(0, 0, 0.018, 0.27))
    block.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0.54, 0.54)))
    layout.write(str(path))


def run_merge(folder, options):
    command = [
        "klayout", "-zz",
        "-rd", f"layout_def={folder / 'tiny.def'}",
        "-rd", f"out={folder / 'tiny.gds'}",
        "-rd", f"tech={options.tech}",
        "-rd", f"lefs={options.lefs} {folder / 'block.lef'}",
        "-rd", f"gds={options.gds}",
        "-rd", f"blocks={folder / 'block.gds'}",
        "-rd", f"empty={options.empty}",
        "-r", options.merge,
    ]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        return None, "time-out after 120 s"
    log = result.stdout + result.stderr
    (folder / "log.txt").write_text(log)
    return result.returncode, log


def only_top(path):
    layout = db.Layout()
    layout.read(str(path))
    return [cell.name for cell in layout.top_cells()] == ["tiny"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--merge", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--empty", default="fakeram.* fakeregfile.*")
    options = parser.parse_args()
    options.merge = str(Path(options.merge).resolve())

    failures = 0
    for name, case in CASES.items():
        folder = Path(options.out).resolve() / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "tiny.def").write_text(TOP_DEF)
        (folder / "block.lef").write_text(BLOCK_LEF.format(foreign=case["foreign"]))
        write_block_gds(folder / "block.gds")

        status, log = run_merge(folder, options)
        lines = [line for line in log.splitlines() if line.strip()]
        last = lines[-1] if lines else "no output"
        if case["message"] is None:
            passed = status == 0 and (folder / "tiny.gds").exists() and only_top(folder / "tiny.gds")
            expected = "merge passes with one top cell"
        else:
            passed = status not in (0, None) and case["message"] in lines
            expected = f"merge stops with '{case['message']}'"
        print(f"{'PASS' if passed else 'FAIL'} {name}: {expected}; exit {status}, last line: {last}")
        failures += not passed

    print(f"gds merge bad inputs: {len(CASES) - failures} of {len(CASES)} as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
