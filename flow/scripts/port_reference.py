#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# port_reference.py  Reference register of the top's port delays
# ----------------------------------------------------------------------------
# Seen to fail on run 107's top with a reference 460 ps after the mean
# (tests/cases/port_reference_far.sdc) and with a register that is absent
# (tests/cases/port_reference_missing.sdc).
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT    = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT  = os.path.join(ROOT, "flow", "scripts", "port_reference.tcl")
MODES   = ["func", "shift"]
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
SRAM    = "sky130_sram_2kbyte_1rw1r_32x512_8"
READS   = ["view", "flat"]

# The sign-off tool takes a port delay's reference as the mean clock arrival
# when it lies within 1% of that mean at the corner.
SIGNOFF_SHARE = 0.01


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
def environment(read, mode, corner, args):
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd", "lib")
    build = os.path.join(ROOT, "build")
    libs = [os.path.join(kit, f"sky130_fd_sc_hd__{corner}.lib"), os.path.join(build, "kit", f"{SRAM}_TT_1p8V_25C.lib")]
    files = {"PORTREF_SDC": [os.path.join(ROOT, "flow", f"sika_tg.{mode}.sdc")],
             "PORTREF_SPEF": [os.path.join(args.top, f"7_final_{corner}.spef")]}
    if read == "view":
        libs.append(os.path.join(args.channel, "views", f"tg_channel_{corner}.lib"))
        files["PORTREF_ODB"] = [os.path.join(args.top, "7_final.odb")]
    else:
        files["PORTREF_TOP_NETLIST"] = [os.path.join(args.top, "7_final.v")]
        files["PORTREF_CHANNEL_NETLIST"] = [os.path.join(args.channel, "7_final.v")]
        files["PORTREF_CHANNEL_SPEF"] = [os.path.join(args.channel, f"7_final_{corner}.spef")]
    files["PORTREF_LIBS"] = libs
    return files


def session(read, mode, corner, args):
    name = f"{read} {mode} {corner}"
    files = environment(read, mode, corner, args)
    missing = [path for paths in files.values() for path in paths if not os.path.isfile(path)]
    if missing:
        return name, None, f"{len(missing)} inputs missing, first {missing[0]}"

    output = os.path.join(args.out, f"{read}_{mode}_{corner}.tsv")
    log = os.path.join(args.out, f"{read}_{mode}_{corner}.log")
    if os.path.exists(output):
        os.remove(output)
    tool = ["openroad", "-no_init", "-no_splash"] if read == "view" else ["sta", "-no_init", "-no_splash"]
    settings = dict(os.environ, PORTREF_READ=read, PORTREF_OUT=output,
                    **{key: " ".join(paths) for key, paths in files.items()})
    with open(log, "w") as handle:
        result = subprocess.run(tool + ["-threads", "1", "-exit", SCRIPT], cwd=ROOT, env=settings,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    if result.returncode or not os.path.isfile(output):
        return name, None, f"session ended with code {result.returncode}, see {log}"

    means, arrivals, ended = {}, {}, False
    with open(output) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] == "mean":
                means[words[1]] = float(words[2])
            elif words[0] == "pin":
                arrivals.setdefault(words[1], {})[words[3]] = float(words[2])
            elif words[0] == "end":
                ended = True
    if not ended:
        return name, None, f"{output} is cut short"
    return name, (means, arrivals), ""


# ----------------------------------------------------------------------------
# Named references
# ----------------------------------------------------------------------------
# {(clock, corner): pin} of the SDC's table of references, which names each
# clock and then its corners and clock pins, one a line
def named_pins(file):
    found = {}
    with open(file) as handle:
        text = handle.read()
    table = re.search(r"^set references \{\n(.*?)^\}", text, re.M | re.S)
    if not table:
        return found
    clock = None
    for line in table.group(1).splitlines():
        words = line.split()
        if len(words) == 2 and words[1] == "{":
            clock = words[0]
        elif len(words) == 2 and clock:
            found[clock, words[0]] = words[1]
        elif words and words != ["}"]:
            raise ValueError(f"{file}: unparsed line '{line.strip()}' in the table of references")
    return found


# {clock: (early, late)} bounds of the SDC: how far before and after the
# mean a clock's reference may lie while its port delays cover the budgets
def reference_bounds(file):
    with open(file) as handle:
        text = handle.read()
    found = {}
    for index, name in enumerate(("reference_early", "reference_late")):
        line = re.search(rf"^set {name}\s+\{{([^}}]*)\}}\s*$", text, re.M)
        if not line:
            raise ValueError(f"{file}: no value of {name}")
        words = line.group(1).split()
        if len(words) % 2 or not all(re.match(r"^[0-9.]+$", value) for value in words[1::2]):
            raise ValueError(f"{file}: unparsed {name} '{line.group(1)}'")
        for clock, value in zip(words[0::2], words[1::2]):
            found.setdefault(clock, [None, None])[index] = float(value)
    for clock, pair in found.items():
        if None in pair:
            raise ValueError(f"{file}: {clock} has no early or no late bound")
    return {clock: tuple(pair) for clock, pair in found.items()}


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Offset of a register from the view mean in ns, the worst of the modes
def offset(data, modes, clock, corner, pin):
    return max((data["view", mode, corner][1][clock][pin] - data["view", mode, corner][0][clock] for mode in modes), key=abs)


# The offset as a share of sign-off's tolerance, over the given corners
def share(data, modes, clock, corners, pin):
    return max(abs(offset(data, modes, clock, corner, pin)) / (SIGNOFF_SHARE * data["view", modes[0], corner][0][clock])
               for corner in corners)


# Largest difference in ns of a register's own arrival between the view and flat sessions
def apart(data, modes, clock, corners, pin):
    return max(abs(data["flat", mode, corner][1][clock].get(pin, float("inf")) - data["view", mode, corner][1][clock][pin])
               for mode in modes for corner in corners)


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for row in [header, ["-" * width for width in widths]] + rows:
        cells = [str(cell).ljust(width) if index == 0 or not re.match(r"^[-+]?[0-9.]+$|^-+$", str(cell))
                 else str(cell).rjust(width) for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  " + "  ".join(cells).rstrip())
    return lines + [""]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Mean clock arrivals of the top and the registers nearest them")
    parser.add_argument("--top", default=os.path.join(ROOT, "build", "sika_tg"), metavar="FOLDER",
                        help="build folder of the top's final database, netlist and parasitics")
    parser.add_argument("--channel", default=os.path.join(ROOT, "build", "tg_channel"), metavar="FOLDER",
                        help="build folder of the partition's netlist, parasitics and views")
    parser.add_argument("--mode", action="append", choices=MODES, help="mode, both by default")
    parser.add_argument("--corner", action="append", choices=CORNERS, help="corner, all three by default")
    parser.add_argument("--check", action="append", metavar="FILE",
                        help="SDC whose table of references is judged, the top's own of each mode by default")
    parser.add_argument("--bound", type=float, default=0.75, metavar="SHARE",
                        help="largest offset of a reference from the mean, as a share of sign-off's 1 percent")
    parser.add_argument("--apart", type=float, default=0.005, metavar="NS",
                        help="largest difference of a reference's arrival between the view and flat sessions")
    parser.add_argument("--candidates", type=int, default=5, help="registers listed for each clock and corner")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "own", "port_reference"), help="result folder")
    parser.add_argument("--jobs", type=int, default=4, help="sessions run at once, one thread each")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session may take")
    args = parser.parse_args()
    args.top = os.path.abspath(args.top)
    args.channel = os.path.abspath(args.channel)
    modes = args.mode or MODES
    corners = [corner for corner in CORNERS if corner in (args.corner or CORNERS)]
    checks = args.check or [os.path.join(ROOT, "flow", f"sika_tg.{mode}.sdc") for mode in modes]
    missing = [file for file in checks if not os.path.isfile(file)]
    if missing:
        print(f"FAIL port_reference: {missing[0]} is missing")
        sys.exit(1)
    try:
        named = {file: named_pins(file) for file in checks}
        bounds = {file: reference_bounds(file) for file in checks}
    except ValueError as problem:
        print(f"FAIL port_reference: {problem}")
        sys.exit(1)
    os.makedirs(args.out, exist_ok=True)

    runs = [(read, mode, corner) for mode in modes for corner in corners for read in READS]
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda run: session(*run, args), runs))
    failed = [f"{name}: {problem}" for name, data, problem in results if data is None]
    if failed:
        print("\n".join(f"FAIL port_reference {line}" for line in failed))
        sys.exit(1)
    data = {run: result[1] for run, result in zip(runs, results)}
    clocks = sorted(data[runs[0]][0])

    # Means
    lines = ["Mean clock arrival in ns over the top's registers, the partitions as timing views (view), and over",
             "every register with both levels as netlists (flat), the worst mode:", ""]
    rows = []
    for clock in clocks:
        for corner in corners:
            view = [data["view", mode, corner][0][clock] for mode in modes]
            flat = [data["flat", mode, corner][0][clock] for mode in modes]
            rows.append([clock, corner, f"{max(view):.4f}", f"{max(flat):.4f}", f"{max(flat) - max(view):+.4f}",
                         f"{max(view) - min(view):.4f}", len(data["view", modes[0], corner][1][clock]),
                         len(data["flat", modes[0], corner][1][clock])])
    lines += table(["clock", "corner", "view", "flat", "flat-view", "modes", "view regs", "flat regs"], rows)

    # Candidates: registers of the top, spares aside, timed in every session. A spare can be taken by a change
    # on the layout.
    candidates = {}
    for clock in clocks:
        common = None
        for run, (means, arrivals) in data.items():
            pins = {pin for pin in arrivals[clock] if not pin.startswith("spare_")}
            common = pins if common is None else common & pins
        candidates[clock] = sorted(common)

    # One register for every corner where one lies within the bound at all of them, otherwise the nearest at
    # each corner
    chosen = {}
    for clock in clocks:
        every = sorted(candidates[clock], key=lambda pin: (share(data, modes, clock, corners, pin), pin))
        lines += [f"Registers of {clock} nearest the view mean at every corner: offset from it in ns, share of",
                  "sign-off's tolerance, and the largest view to flat difference of the register's own arrival:", ""]
        rows = []
        for pin in every[:args.candidates]:
            rows.append([pin] + [f"{offset(data, modes, clock, corner, pin):+.4f}" for corner in corners]
                        + [f"{share(data, modes, clock, corners, pin):.2f}", f"{apart(data, modes, clock, corners, pin):.4f}"])
        lines += table(["register clock pin"] + corners + ["share", "flat"], rows)
        single = every and share(data, modes, clock, corners, every[0]) <= args.bound
        for corner in corners:
            near = sorted(candidates[clock], key=lambda pin: (share(data, modes, clock, [corner], pin), pin))
            if single:
                chosen[clock, corner] = every[0]
                continue
            chosen[clock, corner] = near[0]
            lines += [f"Registers of {clock} nearest the view mean at {corner}, the same columns:", ""]
            rows = []
            for pin in near[:args.candidates]:
                rows.append([pin, f"{data['view', modes[0], corner][1][clock][pin]:.4f}",
                             f"{offset(data, modes, clock, corner, pin):+.4f}",
                             f"{share(data, modes, clock, [corner], pin):.2f}", f"{apart(data, modes, clock, [corner], pin):.4f}"])
            lines += table(["register clock pin", "arrival", "offset", "share", "flat"], rows)

    lines += ["Proposed references, with their offsets from the view and flat means:", ""]
    rows = []
    for (clock, corner), pin in chosen.items():
        view = data["view", modes[0], corner]
        flat = data["flat", modes[0], corner]
        rows.append([clock, corner, pin, f"{view[1][clock][pin]:.4f}", f"{view[0][clock]:.4f}",
                     f"{offset(data, modes, clock, corner, pin):+.4f}", f"{share(data, modes, clock, [corner], pin):.2f}",
                     f"{flat[0][clock]:.4f}", f"{flat[1][clock][pin] - flat[0][clock]:+.4f}"])
    lines += table(["clock", "corner", "register clock pin", "arrival", "view mean", "offset", "share", "flat mean",
                    "flat offset"], rows)

    # Named references
    faults = []
    for file, pins in named.items():
        label = os.path.relpath(file, ROOT)
        if not pins:
            faults.append(f"{label} has no table of references")
            continue
        lines += [f"References of {label}:", ""]
        rows = []
        for clock in clocks:
            for corner in corners:
                if (clock, corner) not in pins:
                    faults.append(f"{label} names no reference of {clock} at {corner}")
                    continue
                pin = pins[clock, corner]
                if pin not in candidates[clock]:
                    faults.append(f"{label}: {pin} is no register of {clock} in every session (spares aside)")
                    rows.append([clock, corner, pin, "-", "-", "-", "-", "-"])
                    continue
                own = share(data, modes, clock, [corner], pin)
                rows.append([clock, corner, pin, f"{data['view', modes[0], corner][1][clock][pin]:.4f}",
                             f"{offset(data, modes, clock, corner, pin):+.4f}", f"{own:.2f}",
                             f"{share(data, modes, clock, corners, pin):.2f}", f"{apart(data, modes, clock, [corner], pin):.4f}"])
                if clock not in bounds[file]:
                    faults.append(f"{label} gives no bounds for {clock}")
                    continue
                early, late = bounds[file][clock]
                for mode in modes:
                    moved = data["view", mode, corner][1][clock][pin] - data["view", mode, corner][0][clock]
                    if not -early <= moved <= late:
                        faults.append(f"{label}: {pin} lies {moved:+.4f} ns from the mean of {clock} at {corner} "
                                      f"in {mode}, outside the SDC's bounds of -{early:.2f} and +{late:.2f} ns")
                if apart(data, modes, clock, [corner], pin) > args.apart:
                    faults.append(f"{label}: {pin} arrives {apart(data, modes, clock, [corner], pin) * 1000:.1f} ps "
                                  f"apart in the view and flat sessions at {corner}, over {args.apart * 1000:.1f} ps")
        lines += table(["clock", "corner", "register clock pin", "arrival", "offset", "share", "every corner", "flat"], rows)

    with open(os.path.join(args.out, "port_reference.txt"), "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))
    if faults:
        print("\n".join(f"FAIL port_reference: {fault}" for fault in faults))
        sys.exit(1)
    print(f"PASS port_reference: every reference within its SDC's bounds of the mean and within "
          f"{args.apart * 1000:.1f} ps in flat timing, see {args.out}")


if __name__ == "__main__":
    main()
