import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree as tree

import pya

threads = globals().get("threads", 4)
wiring = {"Metal1", "Metal2", "Metal3", "Metal4", "Via1", "Via2", "Via3"}
wiring_purposes = {"drawing", "pin", "text"}
upper = {"Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}

started = time.time()
faults = []


def say(text=""):
    print(text, flush=True)


def finish():
    elapsed = time.time() - started
    if faults:
        for text in faults:
            say("FAIL  %s" % text)
        say("mask check: FAIL, %d faults (run time %.0f s)" % (len(faults), elapsed))
    else:
        say("mask check: PASS (run time %.0f s)" % elapsed)
    sys.exit(1 if faults else 0)


def read_names(path):
    names = {}
    if not os.path.isfile(path):
        faults.append("no layer properties at %s" % path)
        return names
    try:
        root = tree.parse(path).getroot()
    except tree.ParseError as error:
        faults.append("cannot read the layer properties %s: %s" % (path, error))
        return names
    for properties in root.iter("properties"):
        name = (properties.findtext("name") or "").strip()
        source = (properties.findtext("source") or "").strip()
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", source)
        if not name or not match:
            faults.append("layer properties: cannot read the entry '%s' at '%s'" % (name, source))
            continue
        names.setdefault((int(match.group(1)), int(match.group(2))), name)
    if not names:
        faults.append("no layer in the layer properties %s" % path)
    return names


def read_layout(path, role):
    if not os.path.isfile(path):
        faults.append("no %s GDS at %s" % (role, path))
        return None
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        faults.append("cannot read the %s GDS %s: %s" % (role, path, str(error).splitlines()[0]))
        return None
    tops = layout.top_cells()
    say("%-4s %s (%d bytes), top %s, %d cells, dbu %g um"
        % (role, path, os.path.getsize(path), " ".join(cell.name for cell in tops), layout.cells(), layout.dbu))
    if len(tops) != 1:
        faults.append("the %s GDS has %d top cells, where one belongs" % (role, len(tops)))
        return None
    return layout


# layers holding shapes or labels anywhere below the top
def used_layers(layout):
    top = layout.top_cell()
    used = {}
    for index in layout.layer_indexes():
        if not top.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            used[(info.layer, info.datatype)] = index
    return used


def group_of(name):
    layer, _, purpose = name.partition(".")
    if layer in wiring:
        return "wiring" if purpose in wiring_purposes else "wiring marker"
    if layer in upper:
        return "upper"
    return "base"


def short_name(name):
    return name[: -len(".drawing")] if name.endswith(".drawing") else name


def format_area(area):
    return "%.3f" % area if area == 0 or area >= 0.001 else "%.6f" % area


def compare():
    say("mask check of %s (new) against %s (old)" % (new, old))
    names = read_names(layer_properties)
    layouts = {"new": read_layout(new, "new"), "old": read_layout(old, "old")}
    if faults or None in layouts.values():
        return

    new_layout = layouts["new"]
    old_layout = layouts["old"]
    if new_layout.dbu != old_layout.dbu:
        faults.append("the database units differ (%g um new, %g um old)" % (new_layout.dbu, old_layout.dbu))
        return
    if new_layout.top_cell().name != old_layout.top_cell().name:
        say("note: the top cells differ in name (%s new, %s old)" % (new_layout.top_cell().name, old_layout.top_cell().name))
    say("read in %.0f s, compared with %d threads" % (time.time() - started, threads))

    new_layers = used_layers(new_layout)
    old_layers = used_layers(old_layout)
    # Both layouts go into one shape store and are compared through their
    # hierarchy, so the cells that an ECO leaves alone cost little. Areas and
    # label counts are still those of the flattened layout.
    store = pya.DeepShapeStore()
    store.threads = threads
    same = pya.Region.SamePropertiesConstraint
    unit = new_layout.dbu * new_layout.dbu

    def shapes(layout, used, key):
        top = layout.top_cell()
        if key in used:
            return top.begin_shapes_rec(used[key])
        return top.begin_shapes_rec(layout.layer(*key))

    say()
    say("%-8s %-22s %-14s %14s %8s  %s" % ("layer", "name", "group", "xor um2", "labels", "result"))
    changed = 0
    for key in sorted(set(new_layers) | set(old_layers)):
        begun = time.time()
        name = names.get(key, "?")
        group = group_of(name) if key in names else "unknown"

        new_region = pya.Region(shapes(new_layout, new_layers, key), store)
        old_region = pya.Region(shapes(old_layout, old_layers, key), store)
        area = (new_region ^ old_region).area() * unit

        # labels become small boxes carrying their string, so a moved or
        # renamed label leaves a box in either difference
        new_labels = pya.Texts(shapes(new_layout, new_layers, key), store).polygons(1, "text")
        old_labels = pya.Texts(shapes(old_layout, old_layers, key), store).polygons(1, "text")
        labels = new_labels.not_(old_labels, same).count() + old_labels.not_(new_labels, same).count()

        if area or labels:
            changed += 1
        if key not in names:
            result = "FAIL"
            faults.append("%d/%d: layer not in the kit's layer properties" % key)
        elif area == 0 and labels == 0:
            result = "same"
        elif group == "wiring":
            result = "changed, allowed"
        else:
            result = "FAIL"
            amounts = []
            if area:
                amounts.append("%s um2" % format_area(area))
            if labels:
                amounts.append("%d labels" % labels)
            faults.append("%s: %s differ" % (short_name(name), " and ".join(amounts)))
        say("%-8s %-22s %-14s %14s %8d  %s  (%.1f s)"
            % ("%d/%d" % key, name, group, format_area(area), labels, result, time.time() - begun))

    say()
    say("%d layers compared, %d differ, %d faults" % (len(set(new_layers) | set(old_layers)), changed, len(faults)))


try:
    threads = min(int(threads), 4)
    compare()
except Exception:
    for text in traceback.format_exc().splitlines():
        say(text)
    faults.append("the check crashed (traceback above)")
finish()
