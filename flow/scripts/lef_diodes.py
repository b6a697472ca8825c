#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_diodes.py  Run-time copy of the cell LEF with diodes as diffusion only
# ----------------------------------------------------------------------------
# The kit's antenna cell, sky130_fd_sc_hd__diode_2, gives its pin an
# ANTENNAGATEAREA equal to its ANTENNADIFFAREA (0.4347 um2), though its
# layout has no gate: poly does not cross its diffusion. check_antennas adds
# that area to the gates of every net that a diode joins, so each diode
# cuts the net's ratio as a second gate would, where the layout gains only
# the diffusion, which raises the limit by 400 a um2. This copy keeps each
# antenna cell's diffusion area and drops its gate area, so that the flow's
# check and repair count a diode as the layout does.
#
# Usage: lef_diodes.py INPUT.lef OUTPUT.lef
import sys


def strip(lines):
    out = []
    macro = None
    antenna_cell = False
    cells = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["MACRO"] and len(words) == 2:
            macro, antenna_cell = words[1], False
        elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
            macro = None
        elif macro and words[:1] == ["CLASS"] and "ANTENNACELL" in words:
            antenna_cell = True
            cells[macro] = {"gate": 0, "diff": 0}
        elif macro and antenna_cell and words[:1] == ["ANTENNAGATEAREA"]:
            cells[macro]["gate"] += 1
            continue
        elif macro and antenna_cell and words[:1] == ["ANTENNADIFFAREA"]:
            cells[macro]["diff"] += 1
        out.append(line)
    return out, cells


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: lef_diodes.py INPUT.lef OUTPUT.lef")
    with open(sys.argv[1]) as handle:
        lines = handle.readlines()
    out, cells = strip(lines)
    if not cells:
        raise SystemExit(f"lef_diodes: no antenna cell in {sys.argv[1]}")
    for name, count in cells.items():
        if count["diff"] == 0:
            raise SystemExit(f"lef_diodes: antenna cell {name} has no diffusion area")
    with open(sys.argv[2], "w") as handle:
        handle.writelines(out)
    for name, count in sorted(cells.items()):
        print(f"lef_diodes: {name}: {count['gate']} gate areas dropped, "
              f"{count['diff']} diffusion areas kept")


if __name__ == "__main__":
    main()
