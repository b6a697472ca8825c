# ----------------------------------------------------------------------------
# antenna_gds_case.py  Small layouts for the GDS antenna check
# ----------------------------------------------------------------------------
# Writes one GDS of cell antenna_case: a gate of 0.09 um2 (poly 0.15 um over
# diffusion 0.6 um wide) whose net runs 100 um on met3, about 1780 in
# side-area ratio against 400 with no diffusion, and a diode of 0.5 um2
# of diffusion, which raises the limit to about 2800.
#   late   the diode joins the net on met4 alone, so the met3 run stands
#          with no diffusion when met3 is etched: the check must fail on met3
#   early  the diode joins the gate's met1 pad, and the check must pass
#
# Usage:
#   klayout -b -r tests/cases/antenna_gds_case.py -rd variant=late|early -rd output=FILE.gds
#   klayout -b -r flow/scripts/antenna_gds.drc -rd input=FILE.gds -rd topcell=antenna_case \
#       -rd tlef=TECH_LEF -rd report=REPORT
import sys

import pya as db

LAYERS = {
    "diff": (65, 20), "poly": (66, 20), "licon": (66, 44), "li1": (67, 20),
    "mcon": (67, 44), "met1": (68, 20), "via": (68, 44), "met2": (69, 20),
    "via2": (69, 44), "met3": (70, 20), "via3": (70, 44), "met4": (71, 20),
}


# KLayout's batch mode exits 0 on sys.exit with a message, so a fault is
# printed and the exit code given.
def fail(message):
    print(message, file=sys.stderr)
    sys.exit(1)


def main(variant, output):
    if variant not in ("late", "early"):
        fail(f"antenna_gds_case: variant {variant} is neither late nor early")
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_case")

    def box(name, x1, y1, x2, y2):
        cell.shapes(layout.layer(*LAYERS[name])).insert(db.DBox(x1, y1, x2, y2))

    # Contact stack on a pad at x, from licon up to the named layer
    def stack(x, y, top):
        order = ["licon", "li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4"]
        for name in order[:order.index(top) + 1]:
            if name in ("licon", "mcon", "via", "via2", "via3"):
                box(name, x + 0.09, y + 0.09, x + 0.26, y + 0.26)
            else:
                box(name, x, y, x + 0.35, y + 0.35)

    # Gate: poly over diffusion, poly pad with its contact up to met3
    box("diff", 0.0, 0.0, 1.0, 0.6)
    box("poly", 0.4, -0.2, 0.55, 1.6)
    box("poly", 0.3, 1.2, 0.65, 1.6)
    stack(0.3, 1.2, "met3")
    # The long run on met3
    box("met3", 0.3, 1.2, 100.3, 1.5)

    # Diode: diffusion of 0.5 um2 with no poly across it
    if variant == "late":
        box("diff", 200.0, 0.0, 201.0, 0.5)
        stack(200.3, 0.1, "met4")
        box("met4", 99.95, 0.1, 200.65, 0.45)
        box("met4", 99.95, 0.1, 100.3, 1.5)
        box("via3", 100.04, 1.24, 100.21, 1.41)
    else:
        box("diff", -3.0, 0.0, -2.0, 0.5)
        stack(-2.85, 0.1, "met1")
        box("met1", -2.85, 0.1, -2.5, 1.55)
        box("met1", -2.85, 1.2, 0.65, 1.55)

    layout.write(output)
    print(f"antenna_gds_case: {variant} case written to {output}")


main(globals().get("variant", ""), globals().get("output", ""))
