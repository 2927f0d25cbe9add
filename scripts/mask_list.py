# Usage: klayout -b -r scripts/mask_list.py -rd old=OLD.gds -rd new=NEW.gds -rd top=CELL -rd out=LIST.rst [-rd old_name=NAME -rd new_name=NAME]
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
import pya

METALS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
          "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}


def kit_layer_names():
    properties = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    names = {}
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source = re.fullmatch(r"(\d+)/(\d+)", (entry.findtext("source") or "").strip())
        if source and entry.findtext("name"):
            names[(int(source[1]), int(source[2]))] = entry.findtext("name").strip()
    if not names:
        raise RuntimeError(f"no layer names in {properties}")
    return names


def read(path):
    if not os.path.isfile(path):
        raise RuntimeError(f"no file {path}")
    layout = pya.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise RuntimeError(f"no cell {top} in {path}")
    return layout, cell


# KLayout turns an exception inside a LayoutDiff event into a warning, so each event keeps its error for the verdict.
class Guard:
    def __init__(self):
        self.errors = []

    def __enter__(self):
        return self

    def __exit__(self, kind, error, trace):
        if error is not None:
            self.errors.append(repr(error))
        return True


guard = Guard()


def layers_below(layout, cell_index, memo):
    if cell_index not in memo:
        cell = layout.cell(cell_index)
        found = {(layout.get_info(index).layer, layout.get_info(index).datatype)
                 for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}
        for child in cell.each_child_cell():
            found |= layers_below(layout, child, memo)
        memo[cell_index] = found
    return memo[cell_index]


def compare():
    old_layout, old_top = read(old)
    new_layout, new_top = read(new)
    if old_layout.dbu != new_layout.dbu:
        raise RuntimeError(f"database units differ ({old_layout.dbu} and {new_layout.dbu})")

    old_memo, new_memo = {}, {}
    only_old, only_new, differs = {}, {}, set()
    layer = [None]

    def begin_layer(info, index_old, index_new):
        with guard:
            layer[0] = (info.layer, info.datatype)

    def shape_old(shape, property_id):
        with guard:
            only_old[layer[0]] = only_old.get(layer[0], 0) + 1
            differs.add(layer[0])

    def shape_new(shape, property_id):
        with guard:
            only_new[layer[0]] = only_new.get(layer[0], 0) + 1
            differs.add(layer[0])

    def instance_old(instance, property_id):
        with guard:
            differs.update(layers_below(old_layout, instance.cell_index, old_memo))

    def instance_new(instance, property_id):
        with guard:
            differs.update(layers_below(new_layout, instance.cell_index, new_memo))

    diff = pya.LayoutDiff()
    diff.on_begin_layer = begin_layer
    for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
        setattr(diff, f"on_{kind}_in_a_only", shape_old)
        setattr(diff, f"on_{kind}_in_b_only", shape_new)
    diff.on_instance_in_a_only = instance_old
    diff.on_instance_in_b_only = instance_new
    flags = (pya.LayoutDiff.Verbose | pya.LayoutDiff.NoLayerNames | pya.LayoutDiff.NoProperties
             | pya.LayoutDiff.BoxesAsPolygons | pya.LayoutDiff.PathsAsPolygons | pya.LayoutDiff.DontSummarizeMissingLayers)
    diff.compare(old_top, new_top, flags, 0)
    if guard.errors:
        raise RuntimeError(f"layout comparison stopped: {guard.errors[0]}")

    # a layer under one top only
    old_used = layers_below(old_layout, old_top.cell_index(), old_memo)
    new_used = layers_below(new_layout, new_top.cell_index(), new_memo)
    differs |= old_used ^ new_used
    if not old_used and not new_used:
        raise RuntimeError(f"no shapes under {top} in either file")

    layers = {(info.layer, info.datatype) for layout in (old_layout, new_layout)
              for info in layout.layer_infos() if info.layer >= 0}
    return sorted(layers), differs, only_old, only_new


def layer_name(key):
    return names.get(key, f"{key[0]}/{key[1]}")


def layer_label(key):
    number = f"{key[0]}/{key[1]}"
    return f"{names[key]} ({number})" if key in names else number


def layer_class(key):
    return "metal" if layer_name(key).split(".")[0] in METALS else "base"


def write_list(layers, differs, only_old, only_new, verdict):
    rows = [("Layer", "GDS", "Class", "Status", "Only in old", "Only in new")]
    for key in layers:
        rows.append((layer_name(key), f"{key[0]}/{key[1]}", layer_class(key), "differs" if key in differs else "equal",
                     str(only_old.get(key, 0)), str(only_new.get(key, 0))))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    title = f"Mask list of {top}"
    lines = [".. Generated by scripts/mask_list.py.", "", title, "=" * len(title), "",
             f"This list compares every GDS layer of {top} in {new_name} with {old_name}, over the whole hierarchy "
             f"below {top}. It is generated by scripts/mask_list.py. A layer differs when a shape of any cell or an "
             f"instance that places shapes on it has changed. The shape counts are per cell, not per placement, so a "
             f"layer that differs only through changed instances shows counts of zero. "
             f"{verdict}", "", rule]
    for number, row in enumerate(rows):
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        if number == 0:
            lines.append(rule)
    lines += [rule, ""]
    with open(out, "w") as stream:
        stream.write("\n".join(lines))


try:
    if os.path.exists(out):
        os.remove(out)
    old_name = globals().get("old_name", old)
    new_name = globals().get("new_name", new)
    names = kit_layer_names()
    layers, differs, only_old, only_new = compare()
    base_changes = [layer_label(key) for key in layers if key in differs and layer_class(key) == "base"]
    metal_changes = [key for key in layers if key in differs and layer_class(key) == "metal"]
    if base_changes:
        verdict = f"These base layers differ: {', '.join(base_changes)}."
    else:
        verdict = f"{len(metal_changes)} metal layers differ, and every base layer is equal."
    write_list(layers, differs, only_old, only_new, verdict)
except Exception as error:
    print(f"FAIL mask_list: {error}")
    sys.exit(1)

if len(base_changes) == 1:
    print(f"FAIL mask_list: base layer {base_changes[0]} differs, list in {out}")
    sys.exit(1)
if base_changes:
    print(f"FAIL mask_list: base layers {', '.join(base_changes)} differ, list in {out}")
    sys.exit(1)
print(f"PASS mask_list: {len(metal_changes)} metal layers differ, every base layer is equal, list in {out}")
