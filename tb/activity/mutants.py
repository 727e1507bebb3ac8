#!/usr/bin/env python3
"""Copies of the RTL with one register-file gate enable mutated, for the activity monitors to catch."""
import pathlib
import shutil
import sys

# sign-off's control draws left these two alive, since a gate's enable changes no output of the block
MUTANTS = {
    "reset_dropped_128x64": ("iarb_regfile_128x64.sv", ".enable      (ren || !rst_n),", ".enable      (ren || !1'b1),"),
    "read_open_64x64": ("iarb_regfile_64x64.sv", ".enable      (ren || !rst_n),", ".enable      (1'b1 || !rst_n),"),
}


def main():
    source, target = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    for name, (file, old, new) in MUTANTS.items():
        folder = target / name
        if folder.exists():
            shutil.rmtree(folder)
        shutil.copytree(source, folder)
        path = folder / file
        text = path.read_text()
        if text.count(old) != 1:
            sys.exit(f"mutants: {file} does not hold '{old}' exactly once")
        path.write_text(text.replace(old, new))
        print(folder)


if __name__ == "__main__":
    main()
