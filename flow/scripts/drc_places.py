"""Counts detailed-route markers by type, layer and place: python3 drc_places.py REPORT PLACES.json OUT_PREFIX"""

import json
import math
import re
import struct
import sys
import zlib
from collections import Counter

PLACES = ["sram pins", "channel", "clock net", "hold buffer net", "supply grid", "other logic"]
PIN_REACH = 2.0
CHANNEL_WIDTH = 30.0
TABLE_BIN = 10.0
PICTURE_BIN = 2.0
PICTURE_WIDTH = 1000

TYPE = re.compile(r"violation type: (\S.*)$")
SOURCES = re.compile(r"\s*srcs:(.*)$")
COMMENT = re.compile(r"\s*comment: .*$")
NUMBER = r"(-?\d+(?:\.\d+)?)"
BBOX = re.compile(rf"\s*bbox = \({NUMBER}, {NUMBER}\) - \({NUMBER}, {NUMBER}\) on Layer (\S+)$")
SOURCE = re.compile(r"(net|inst|iterm|bterm):(\S+)$|obstruction:$")


def fail(message):
    print(f"FAIL drc_places: {message}")
    sys.exit(1)


def distance(a, b):
    return math.hypot(max(a[0] - b[2], b[0] - a[2], 0), max(a[1] - b[3], b[1] - a[3], 0))


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


if len(sys.argv) != 4:
    fail("usage: drc_places.py REPORT PLACES.json OUT_PREFIX")
report_path, places_path, prefix = sys.argv[1:]
places = json.load(open(places_path))
nets = places["nets"]
supplies = set(places["supplies"])
layers = places["layers"]

# markers
markers = []
marker = None
for number, line in enumerate(open(report_path), 1):
    line = line.rstrip("\n")
    where = f"{report_path}:{number}"
    if not line.strip():
        continue
    if match := TYPE.match(line):
        if marker:
            fail(f"{where}: marker of line {marker['line']} has no bbox")
        marker = {"type": match[1], "line": number, "nets": None}
    elif marker is None:
        fail(f"{where}: no violation type before '{line}'")
    elif match := SOURCES.match(line):
        if marker["nets"] is not None:
            fail(f"{where}: second srcs line")
        marker["nets"] = []
        for source in match[1].split():
            kind = SOURCE.match(source)
            if not kind:
                fail(f"{where}: cannot parse source '{source}'")
            if kind[1] == "net":
                if kind[2] not in nets and kind[2] not in supplies:
                    fail(f"{where}: net {kind[2]} is not in {places_path}, so the report and the database differ")
                marker["nets"].append(kind[2])
    elif COMMENT.match(line) and marker["nets"] is not None:
        continue
    elif match := BBOX.match(line):
        if marker["nets"] is None:
            fail(f"{where}: bbox before srcs")
        if match[5] not in layers:
            fail(f"{where}: unknown layer {match[5]}")
        marker["box"] = [float(value) for value in match.groups()[:4]]
        marker["layer"] = match[5]
        markers.append(marker)
        marker = None
    else:
        fail(f"{where}: cannot parse '{line}'")
if marker:
    fail(f"{report_path}: marker of line {marker['line']} has no bbox")

# sram columns and the channels between them
srams = sorted(places["srams"], key=lambda sram: sram["box"][0])
columns = []
for sram in srams:
    box = sram["box"]
    if columns and box[0] < columns[-1][2]:
        column = columns[-1]
        columns[-1] = [min(column[0], box[0]), min(column[1], box[1]), max(column[2], box[2]), max(column[3], box[3])]
    else:
        columns.append(list(box))
channels = []
for left, right in zip(columns, columns[1:]):
    if 0 < right[0] - left[2] < CHANNEL_WIDTH:
        channels.append([left[2], max(left[1], right[1]), right[0], min(left[3], right[3])])

# place of each marker
for marker in markers:
    box = marker["box"]
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    flags = [nets[name] for name in marker["nets"] if name in nets]
    if any(distance(box, sram["pins"]) <= PIN_REACH for sram in srams):
        marker["place"] = "sram pins"
    elif any(inside(x, y, channel) for channel in channels):
        marker["place"] = "channel"
    elif any(flag["clock"] for flag in flags):
        marker["place"] = "clock net"
    elif any(flag["hold"] for flag in flags):
        marker["place"] = "hold buffer net"
    elif supplies & set(marker["nets"]):
        marker["place"] = "supply grid"
    else:
        marker["place"] = "other logic"
    marker["centre"] = (x, y)

die = places["die"]


def binned(size):
    columns_count = math.ceil((die[2] - die[0]) / size)
    rows_count = math.ceil((die[3] - die[1]) / size)
    counts = Counter()
    for marker in markers:
        x, y = marker["centre"]
        column = min(max(int((x - die[0]) // size), 0), columns_count - 1)
        row = min(max(int((y - die[1]) // size), 0), rows_count - 1)
        counts[column, row] += 1
    return counts, columns_count, rows_count


lines = [f"{places['design']}: {len(markers)} markers in {report_path}", ""]
lines.append(f"SRAM columns (x um): {', '.join(f'{column[0]:.2f} to {column[2]:.2f}' for column in columns)}")
for channel in channels:
    lines.append(f"Channel: x {channel[0]:.2f} to {channel[2]:.2f} um, y {channel[1]:.2f} to {channel[3]:.2f} um")
lines.append("")

# type and layer table
used = [layer for layer in layers if any(marker["layer"] == layer for marker in markers)]
types = sorted({marker["type"] for marker in markers})
table = Counter((marker["type"], marker["layer"]) for marker in markers)
label_width = max([len("Viol/Layer")] + [len(name) for name in types]) + 2
lines.append("Viol/Layer".ljust(label_width) + "".join(f"{layer:>7}" for layer in used) + f"{'total':>8}")
for name in types:
    row = [table[name, layer] for layer in used]
    lines.append(name.ljust(label_width) + "".join(f"{count:>7}" for count in row) + f"{sum(row):>8}")
lines.append("total".ljust(label_width) + "".join(f"{sum(table[name, layer] for name in types):>7}" for layer in used) + f"{len(markers):>8}")
lines.append("")

# place table
by_place = Counter(marker["place"] for marker in markers)
lines.append(f"{'place':<18}{'markers':>8}{'share':>8}")
for place in PLACES:
    share = 100 * by_place[place] / len(markers) if markers else 0
    lines.append(f"{place:<18}{by_place[place]:>8}{share:>7.1f}%")
lines.append("")

# densest bins
counts, _, _ = binned(TABLE_BIN)
lines.append(f"Densest {TABLE_BIN:.0f} x {TABLE_BIN:.0f} um bins")
lines.append(f"{'centre (um)':<16}{'markers':>8}  {'main type and layer':<28}lies on")
for (column, row), count in counts.most_common(10):
    box = [die[0] + column * TABLE_BIN, die[1] + row * TABLE_BIN, die[0] + (column + 1) * TABLE_BIN, die[1] + (row + 1) * TABLE_BIN]
    here = [marker for marker in markers if inside(*marker["centre"], box)]
    kind, layer = Counter((marker["type"], marker["layer"]) for marker in here).most_common(1)[0][0]
    features = []
    if any(distance(box, sram["pins"]) <= PIN_REACH for sram in srams):
        features.append("sram pins")
    if any(overlaps(box, channel) for channel in channels):
        features.append("channel")
    if any(overlaps(box, sram["box"]) for sram in srams):
        features.append("sram")
    centre = f"({(box[0] + box[2]) / 2:.0f}, {(box[1] + box[3]) / 2:.0f})"
    lines.append(f"{centre:<16}{count:>8}  {kind + ' on ' + layer:<28}{', '.join(features) or 'standard cells'}")
if not counts:
    lines.append("no markers")
lines.append("")

# heat map
counts, columns_count, rows_count = binned(PICTURE_BIN)
peak = max(counts.values(), default=0)
scale = max(PICTURE_WIDTH // columns_count, 1)
lines.append(f"{prefix}.png shows markers per {PICTURE_BIN:.0f} um bin, brightness the square root of the count, full scale {peak}.")
open(f"{prefix}.txt", "w").write("\n".join(lines) + "\n")


def colour(level):
    stops = [(0, 0, 0), (170, 0, 0), (255, 190, 0), (255, 255, 255)]
    position = level * (len(stops) - 1)
    index = min(int(position), len(stops) - 2)
    part = position - index
    return bytes(round(low + (high - low) * part) for low, high in zip(stops[index], stops[index + 1]))


width = columns_count * scale
map_height = rows_count * scale
pixels = []
for row in reversed(range(rows_count)):
    line = b"".join(colour(math.sqrt(counts[column, row] / peak) if peak else 0) * scale for column in range(columns_count))
    pixels.extend(bytearray(line) for _ in range(scale))

# sram outlines
def fill(left, top, right, bottom, value):
    for y in range(max(top, 0), min(bottom, map_height)):
        for x in range(max(left, 0), min(right, width)):
            pixels[y][3 * x:3 * x + 3] = value


for sram in srams:
    left, right = (round((value - die[0]) / PICTURE_BIN * scale) for value in sram["box"][0::2])
    bottom, top = (map_height - round((value - die[1]) / PICTURE_BIN * scale) for value in sram["box"][1::2])
    for edge in ((left, top, right, top + 2), (left, bottom - 2, right, bottom), (left, top, left + 2, bottom), (right - 2, top, right, bottom)):
        fill(*edge, bytes((0, 200, 255)))

# colour bar under the map
pixels.append(bytearray(3 * width))
pixels.extend(bytearray(b"".join(colour(x / (width - 1)) for x in range(width))) for _ in range(16))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


raw = b"".join(b"\0" + bytes(row) for row in pixels)
header = struct.pack(">IIBBBBB", width, len(pixels), 8, 2, 0, 0, 0)
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
open(f"{prefix}.png", "wb").write(png)
print(f"drc_places: {len(markers)} markers, " + ", ".join(f"{by_place[place]} {place}" for place in PLACES))
