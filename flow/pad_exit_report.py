#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pad_exit_report.py  Pad.fR markers by layer and pad side
# ----------------------------------------------------------------------
import collections
import re
import sys

DIE = 2556.0
RING = 400.0

if len(sys.argv) != 2:
    sys.exit("usage: pad_exit_report.py REPORT.lyrdb")

text = open(sys.argv[1]).read()
if "<report-database>" not in text:
    sys.exit(f"{sys.argv[1]}: not a KLayout report database")

# Rule present in the deck at all
declared = set(re.findall(r"<name>(Pad\.fR_\w+)</name>", text))
if not declared:
    sys.exit(f"{sys.argv[1]}: no Pad.fR category, so the recommended rules did not run")

items = re.findall(r"<item>(.*?)</item>", text, re.S)
markers = collections.defaultdict(list)
for item in items:
    category = re.search(r"<category>'?([^<']+)'?</category>", item)
    if not category or not category.group(1).startswith("Pad.fR"):
        continue
    values = re.findall(r"<value>polygon: \(([^)]*)\)</value>", item)
    if not values:
        sys.exit(f"unparsed Pad.fR item: {item.strip()[:200]}")
    for value in values:
        points = [tuple(float(v) for v in p.split(",")) for p in value.split(";")]
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        markers[category.group(1)].append((min(xs), min(ys), max(xs), max(ys)))


def side(box):
    distances = {"west": box[0], "south": box[1], "east": DIE - box[2], "north": DIE - box[3]}
    name = min(distances, key=distances.get)
    return name if distances[name] < RING else "core"


def edge_distance(box):
    return min(box[0], box[1], DIE - box[2], DIE - box[3])


total = 0
print(f"{'rule':<12} {'markers':>7}  {'west':>4} {'east':>4} {'north':>5} {'south':>5} {'core':>4}  from die edge (um)")
for rule in sorted(declared):
    boxes = markers.get(rule, [])
    total += len(boxes)
    sides = collections.Counter(side(box) for box in boxes)
    spans = sorted({round(edge_distance(box), 2) for box in boxes})
    print(f"{rule:<12} {len(boxes):>7}  {sides['west']:>4} {sides['east']:>4} {sides['north']:>5} "
          f"{sides['south']:>5} {sides['core']:>4}  {', '.join(f'{s:.2f}' for s in spans) or '-'}")
print(f"{'total':<12} {total:>7}")
