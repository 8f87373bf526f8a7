# layers that differ between two GDS files, as flattened shapes of every datatype of each metal and via layer
# usage: klayout -b -r scripts/mask_diff.py -rd before=A.gds -rd after=B.gds [-rd threads=4]
import sys
import pya

LAYERS = [
    ("Metal1", 8), ("Via1", 19), ("Metal2", 10), ("Via2", 29), ("Metal3", 30), ("Via3", 49), ("Metal4", 50),
    ("Via4", 66), ("Metal5", 67), ("TopVia1", 125), ("TopMetal1", 126), ("TopVia2", 133), ("TopMetal2", 134),
]


def fail(text):
    print("mask_diff: FAIL %s" % text, flush=True)
    sys.exit(1)


def load(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail("%s cannot be read: %s" % (path, error))
    if layout.top_cell() is None:
        fail("%s has no single top cell" % path)
    return layout


def shapes(layout, number, store):
    region = pya.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number:
            region += pya.Region(layout.top_cell().begin_shapes_rec(index), store)
    return region


for name in ("before", "after"):
    if name not in globals():
        fail("no -rd %s=FILE given" % name)
store = pya.DeepShapeStore()
store.threads = int(globals().get("threads", "4"))
first = load(before)
second = load(after)
changed = []
for layer_name, number in LAYERS:
    old = shapes(first, number, store)
    new = shapes(second, number, store)
    if old.is_empty() and new.is_empty():
        fail("%s (%d) is empty in both files" % (layer_name, number))
    difference = old ^ new
    area = difference.area() * first.dbu * first.dbu
    state = "changed" if not difference.is_empty() else "unchanged"
    if state == "changed":
        changed.append(layer_name)
    print("mask_diff: %-10s %-9s %12.3f um2 differ" % (layer_name, state, area), flush=True)
print("mask_diff: %d of %d metal and via masks changed: %s" % (len(changed), len(LAYERS), " ".join(changed) or "none"))
