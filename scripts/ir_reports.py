#!/usr/bin/env python3
"""Static IR drop of both levels from their sign-off runs, the readout macro's pins, and the top's drop map."""

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

MICRONS_PER_PIXEL = 2.0

# dark blue through green to yellow, for no drop to the worst drop
COLOURS = numpy.array([[48, 18, 59], [33, 102, 172], [32, 164, 134], [122, 209, 81], [253, 231, 37]], dtype=float)


def read_voltages(path):
    names, xs, ys, volts = [], [], [], []
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            names.append(row["Instance"].replace("\\", ""))
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            volts.append(float(row["Voltage"]))
    return names, numpy.array(xs), numpy.array(ys), numpy.array(volts)


def read_log(path):
    text = Path(path).read_text()
    figures = {}
    for key, label in (("supply", "Supply voltage"), ("worst", "Worstcase IR drop")):
        found = re.search(label + r"\s*:\s*([-0-9.eE+]+)", text)
        if found:
            figures[key] = float(found.group(1))
    return figures


def level_report(folder, level, limit_pct, faults):
    """Worst drop on each supply net of one level's sign-off IR run."""
    rows = []
    maps = {}
    readout = {}
    for path in sorted(Path(folder).glob("*.voltage.csv")):
        net = path.name.split(".")[0]
        log = read_log(folder / f"{net}.log")
        if "supply" not in log or "worst" not in log:
            faults.append(f"{level} {net}: the sign-off IR log gives no supply or worst drop")
            continue
        names, xs, ys, volts = read_voltages(path)
        if not len(volts):
            faults.append(f"{level} {net}: no voltages in {path}")
            continue
        drops = numpy.abs(volts - log["supply"])
        worst = int(numpy.argmax(drops))
        # The log rounds to three digits, so the two agree within 1%.
        if abs(drops[worst] - log["worst"]) > 0.01 * log["worst"] + 1e-5:
            faults.append(f"{level} {net}: worst drop {drops[worst] * 1e3:.2f} mV in the voltages, "
                          f"{log['worst'] * 1e3:.2f} mV in the log")
        rows.append([level, net, f"{log['supply']:.2f}", f"{drops[worst] * 1e3:.2f}",
                     f"{drops[worst] / 0.7 * 100:.3f}", f"{numpy.mean(drops) * 1e3:.2f}",
                     f"({xs[worst]:.1f}, {ys[worst]:.1f})", names[worst], str(len(drops))])
        maps[net] = (xs, ys, drops)
        if "u_readout" in names:
            script = folder / f"{net}.tcl"
            power = re.search(r'"u_readout" "([-0-9.eE+]+)"', script.read_text()) if script.is_file() else None
            readout[net] = (drops[names.index("u_readout")], float(power.group(1)) * 1e3 if power else None)
    return rows, maps, readout


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def drop_map(xs, ys, drops, scale):
    """Worst drop in each 2 um square, north up, with a colour bar on the east side."""
    width = int(numpy.ceil(xs.max() / MICRONS_PER_PIXEL)) + 1
    height = int(numpy.ceil(ys.max() / MICRONS_PER_PIXEL)) + 1
    grid = numpy.full((height, width), -1.0)
    columns = (xs / MICRONS_PER_PIXEL).astype(int)
    rows = height - 1 - (ys / MICRONS_PER_PIXEL).astype(int)
    numpy.maximum.at(grid, (rows, columns), drops)
    bar = numpy.repeat(numpy.linspace(scale, 0, height)[:, None], 8, axis=1)
    grid = numpy.hstack([grid, numpy.full((height, 4), -1.0), bar])
    level = numpy.clip(grid / scale, 0, 1) * (len(COLOURS) - 1)
    low = numpy.floor(level).astype(int).clip(0, len(COLOURS) - 2)
    fraction = (level - low)[..., None]
    pixels = COLOURS[low] * (1 - fraction) + COLOURS[low + 1] * fraction
    pixels[grid < 0] = 255
    return pixels


def read_macro_ir(path, faults):
    rows = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        faults.append(f"no macro IR report ({error})")
        return rows
    header = lines[0].split()
    for line in lines[1:]:
        fields = dict(zip(header, line.split()))
        rows[fields["net"]] = fields
    return rows


def format_table(table):
    widths = [max(len(line[column]) for line in table) for column in range(len(table[0]))]
    return "\n".join("  ".join(cell.rjust(width) for cell, width in zip(line, widths)).rstrip() for line in table)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's sign-off IR folder")
    parser.add_argument("--slice", required=True, help="the slice's sign-off IR folder")
    parser.add_argument("--macro-ir", required=True, help="macro_ir.rpt of the readout macro's own IR check")
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--grade", help="speed grade in MHz of the runs, for the title")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    faults = []
    table = [["level", "net", "supply V", "worst mV", "worst %", "mean mV", "at (um)", "instance", "points"]]
    maps = {}
    for level, folder in (("hacc_top", Path(args.top)), ("hacc_slice", Path(args.slice))):
        if not folder.is_dir():
            faults.append(f"{level}: no IR folder {folder}")
            continue
        rows, level_maps, readout = level_report(folder, level, args.limit_pct, faults)
        if not rows:
            faults.append(f"{level}: no supply net in {folder}")
        table += rows
        if level == "hacc_top":
            maps, signoff_readout = level_maps, readout

    own = read_macro_ir(args.macro_ir, faults)
    macro = [["net", "sign-off mW", "sign-off mV", "sign-off %", "own mW", "own mV", "own %", "limit %", "verdict"]]
    for net in ("VDD", "VDDA", "VSS"):
        drop, milliwatts = signoff_readout.get(net, (None, None)) if maps else (None, None)
        mine = own.get(net, {})
        worst = max([value for value in (drop / 0.7 * 100 if drop is not None else None,
                                         float(mine["readout_pct"]) if mine else None) if value is not None],
                    default=None)
        if worst is None:
            faults.append(f"no drop at the readout macro's {net} pins")
        verdict = "-" if worst is None else ("met" if worst <= args.limit_pct else "OVER")
        if verdict == "OVER":
            faults.append(f"readout macro {net}: {worst:.3f}% over {args.limit_pct}%")
        macro.append([net, f"{milliwatts:.1f}" if milliwatts is not None else "-",
                      f"{drop * 1e3:.2f}" if drop is not None else "-",
                      f"{drop / 0.7 * 100:.3f}" if drop is not None else "-",
                      mine.get("macro_mw", "-"), mine.get("readout_mv", "-"), mine.get("readout_pct", "-"),
                      f"{args.limit_pct:.2f}", verdict])

    pictures = []
    for net in ("VDD", "VSS"):
        if net not in maps:
            continue
        xs, ys, drops = maps[net]
        scale = float(drops.max()) or 1e-6
        image = out / f"hacc_top_ir_{net}.png"
        write_png(image, drop_map(xs, ys, drops, scale))
        pictures.append(f"{image.name}: {net} drop, {MICRONS_PER_PIXEL:g} um a pixel, north up, colour bar on the east "
                        f"side from 0 (bottom, dark blue) to {scale * 1e3:.2f} mV (top, yellow)")

    grade = f" at the {float(args.grade) / 1000:g} GHz grade" if args.grade else ""
    text = "\n".join([
        f"Static IR drop{grade}, from each level's sign-off run (TT, 0.7 V, the sign-off power of every instance)",
        f"top: {args.top}",
        f"slice: {args.slice}",
        "",
        format_table(table),
        "",
        "Readout macro pins: the worst voltage along each supply pin's shapes. Sign-off draws the macro's",
        "figure from its limits and its Liberty's own power from every net. The own check draws the macro's",
        f"own figure from VDD and from VDDA, and their sum from VSS ({args.macro_ir}).",
        "",
        format_table(macro),
        "",
    ] + pictures)
    (out / "ir_summary.txt").write_text(text + "\n")
    print(text)
    for fault in faults:
        print("  " + fault)
    print("IR REPORT " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
