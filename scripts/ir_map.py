# ------------------------------------------------------------------
# ir_map.py   Static IR drop summary and map per rail
# ------------------------------------------------------------------

# python3 scripts/ir_map.py IR_DIR SOURCES_TOML OUT_DIR

import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np

SUPPLY_V = 0.7
RAILS = ("VDD", "VSS")
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
MAP_WIDTH = 400
PAD_LINK_UM = 6.0


def fail(message):
    sys.exit(f"ir_map: {message}")


# ==================================================================
# Inputs
# ==================================================================

def read_voltages(path):
    if not path.is_file():
        fail(f"{path}: missing")
    names, xs, ys, volts = [], [], [], []
    with path.open() as handle:
        header = handle.readline().strip()
        if header != HEADER:
            fail(f"{path}:1: header is '{header}'")
        for number, line in enumerate(handle, start=2):
            fields = line.strip().split(",")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields in '{line.strip()}'")
            try:
                x, y, volt = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                fail(f"{path}:{number}: no number in '{line.strip()}'")
            names.append(fields[0])
            xs.append(x)
            ys.append(y)
            volts.append(volt)
    if not volts:
        fail(f"{path}: no nodes")
    xs, ys, volts = np.array(xs), np.array(ys), np.array(volts)
    finite = np.isfinite(xs) & np.isfinite(ys) & np.isfinite(volts)
    if not finite.all():
        fail(f"{path}:{int(np.argmin(finite)) + 2}: a value is not finite")
    return names, xs, ys, volts


def read_sources(path, rail):
    if not path.is_file():
        fail(f"{path}: missing")
    try:
        with path.open("rb") as handle:
            points = tomllib.load(handle)["power"]["sources"][rail]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        fail(f"{path}: no power.sources.{rail} ({error})")
    if not points:
        fail(f"{path}: power.sources.{rail} is empty")
    for point in points:
        if len(point) != 3 or not all(isinstance(value, (int, float)) for value in point[1:]):
            fail(f"{path}: source point {point} of {rail} is not [layer, x, y]")
    return np.array([[point[1], point[2]] for point in points])


# A pad is fed at several points a few um apart, and pads stand tens
# of um apart, so points chained within PAD_LINK_UM form one pad.
def pads_of(points):
    pads = []
    for x, y in points:
        near = [pad for pad in pads if any(abs(px - x) < PAD_LINK_UM and abs(py - y) < PAD_LINK_UM for px, py in pad)]
        merged = [(x, y)] + [point for pad in near for point in pad]
        pads = [pad for pad in pads if pad not in near] + [merged]
    pads.sort(key=lambda pad: (np.mean([p[1] for p in pad]), np.mean([p[0] for p in pad])))
    return [(np.mean([p[0] for p in pad]), np.mean([p[1] for p in pad]), len(pad)) for pad in pads]


# ==================================================================
# PNG
# ==================================================================

def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                     + chunk(b"IEND", b""))


# blue, cyan, green, yellow, red from no drop to the worst
RAMP = np.array([[40, 60, 160], [40, 180, 220], [60, 180, 80], [240, 220, 60], [210, 40, 40]], dtype=float)


def colours(fractions):
    position = np.clip(fractions, 0.0, 1.0) * (len(RAMP) - 1)
    low = np.minimum(position.astype(int), len(RAMP) - 2)
    weight = (position - low)[..., None]
    return (RAMP[low] * (1.0 - weight) + RAMP[low + 1] * weight).astype(np.uint8)


def draw_map(path, xs, ys, drops, pads, worst_xy, extent):
    width_um, height_um = extent
    scale = MAP_WIDTH / width_um
    height = int(round(height_um * scale))
    columns = np.clip((xs * scale).astype(int), 0, MAP_WIDTH - 1)
    rows = np.clip(((height_um - ys) * scale).astype(int), 0, height - 1)

    # Worst drop in each pixel; pixels without a node (macros) stay grey.
    worst = np.full((height, MAP_WIDTH), -1.0)
    np.maximum.at(worst, (rows, columns), drops)
    pixels = np.full((height, MAP_WIDTH, 3), 200, dtype=np.uint8)
    covered = worst >= 0.0
    pixels[covered] = colours(worst[covered] / max(drops.max(), 1e-12))

    def pixel_of(x, y):
        return int(round((height_um - y) * scale)), int(round(x * scale))

    for x, y, _ in pads:
        row, column = pixel_of(x, y)
        pixels[max(row - 3, 0):row + 4, max(column - 3, 0):column + 4] = 0
        pixels[max(row - 2, 0):row + 3, max(column - 2, 0):column + 3] = 255

    # The cross leaves the worst pixel itself open.
    row, column = pixel_of(*worst_xy)
    for step in (-6, -5, -4, -3, -2, 2, 3, 4, 5, 6):
        for dr, dc in ((step, step), (step, -step)):
            if 0 <= row + dr < height and 0 <= column + dc < MAP_WIDTH:
                pixels[row + dr, column + dc] = 0
    write_png(path, pixels)


# ==================================================================
# Rails
# ==================================================================

def main():
    if len(sys.argv) != 4:
        fail("usage: ir_map.py IR_DIR SOURCES_TOML OUT_DIR")
    ir_dir, sources_file, out_dir = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])

    rails = {}
    for rail in RAILS:
        names, xs, ys, volts = read_voltages(ir_dir / f"{rail}.voltage.csv")
        drops = SUPPLY_V - volts if rail == "VDD" else volts
        rails[rail] = (names, xs, ys, drops, pads_of(read_sources(sources_file, rail)))

    extent = (max(max(r[1].max() for r in rails.values()), max(p[0] for r in rails.values() for p in r[4])),
              max(max(r[2].max() for r in rails.values()), max(p[1] for r in rails.values() for p in r[4])))
    out_dir.mkdir(parents=True, exist_ok=True)

    lines = [f"Static IR drop from {ir_dir}, sources from {sources_file}, supply {SUPPLY_V} V", ""]
    for rail, (names, xs, ys, drops, pads) in rails.items():
        worst = int(np.argmax(drops))
        worst_mv = 1e3 * drops[worst]
        distances = [np.hypot(x - xs[worst], y - ys[worst]) for x, y, _ in pads]
        nearest = pads[int(np.argmin(distances))]
        lines += [f"{rail}",
                  f"  nodes            {len(drops)}",
                  f"  worst drop       {worst_mv:.1f} mV  {100.0 * drops[worst] / SUPPLY_V:.2f} %",
                  f"  mean drop        {1e3 * drops.mean():.1f} mV",
                  f"  at               {names[worst]} ({xs[worst]:.2f}, {ys[worst]:.2f})",
                  f"  nearest bump     ({nearest[0]:.2f}, {nearest[1]:.2f}), "
                  f"{nearest[0] - xs[worst]:+.1f} um in x, {nearest[1] - ys[worst]:+.1f} um in y",
                  f"  map              ir_{rail}.png, blue at 0 mV to red at {worst_mv:.1f} mV, "
                  f"bumps white, worst node crossed",
                  "",
                  f"  {'bump':>4} {'x (um)':>9} {'y (um)':>9} {'points':>6} {'node (um)':>10} {'drop (mV)':>10}"]

        # Drop at the node nearest each bump, which a bump list that
        # does not match the analysis shows as a large figure.
        for number, (x, y, count) in enumerate(pads, start=1):
            distances = np.hypot(xs - x, ys - y)
            node = int(np.argmin(distances))
            lines.append(f"  {number:>4} {x:>9.2f} {y:>9.2f} {count:>6} {distances[node]:>10.1f} "
                         f"{1e3 * drops[node]:>10.1f}")
        lines.append("")
        draw_map(out_dir / f"ir_{rail}.png", xs, ys, drops, pads, (xs[worst], ys[worst]), extent)

    (out_dir / "ir_summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
