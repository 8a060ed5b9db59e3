import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

USAGE = "klayout -zz -r scripts/gds_xor.py -rd base_gds=GDS -rd new_gds=GDS -rd top=CELL -rd report=FILE " \
        "[-rd base_layers=LIST]"
ROUTING_STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
                 "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
THREADS = 4

started = time.time()
lines = []


def say(text=""):
    print(text, flush=True)
    lines.append(text)


def finish(verdict):
    say(verdict)
    report = globals().get("report")
    if report:
        try:
            os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
            with open(report, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        except OSError as error:
            print(f"FAIL: cannot write {report}: {error}", flush=True)
            sys.exit(1)
    sys.exit(0 if verdict.startswith("PASS") else 1)


def kit_layers():
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    if not os.path.isfile(path):
        finish(f"FAIL: no layer properties file {path} (is PDK_ROOT set?)")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name
    routing = {number for (number, datatype), name in names.items() if name.split(".")[0] in ROUTING_STACK}
    missing = set(ROUTING_STACK) - {name.split(".")[0] for name in names.values()}
    if missing:
        finish(f"FAIL: {path} names no layer for " + ", ".join(sorted(missing)))
    return names, routing


def layer_name(names, key):
    if key in names:
        return names[key]
    # a datatype the kit does not name keeps the name of its layer number
    prefixes = {name.split(".")[0] for (number, datatype), name in names.items() if number == key[0]}
    if len(prefixes) == 1:
        return f"{prefixes.pop()}.{key[1]}"
    return "unnamed"


def read_gds(path, top_name):
    if not os.path.isfile(path):
        finish(f"FAIL: no file {path}")
    options = pya.LoadLayoutOptions()
    options.properties_enabled = False
    layout = pya.Layout()
    try:
        layout.read(path, options)
    except Exception as error:
        finish(f"FAIL: cannot read {path}: {error}")
    if not layout.has_cell(top_name):
        finish(f"FAIL: no cell {top_name} in {path}")
    return layout


def layers_of(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def shapes_on(layout, index, flags, store):
    if index is None:
        return pya.Region()
    iterator = layout.cell(top).begin_shapes_rec(index)
    iterator.shape_flags = flags
    return pya.Region(iterator, store)


def has_texts(layout, index):
    if index is None:
        return False
    cells = [layout.cell(top).cell_index()] + list(layout.cell(top).called_cells())
    return any(next(iter(layout.cell(cell).shapes(index).each(pya.Shapes.STexts)), None) is not None
               for cell in cells)


def parse_base_layers(text, names, present):
    chosen = set()
    for word in re.split(r"[\s,]+", text.strip()):
        number = re.fullmatch(r"(\d+)/(\d+)", word)
        if number:
            chosen.add((int(number.group(1)), int(number.group(2))))
            continue
        matches = {key for key, name in names.items() if name == word or name.split(".")[0] == word}
        matches |= {key for key in present if layer_name(names, key) == word}
        if not matches:
            finish(f"FAIL: base layer {word} is not a layer of the kit")
        if "." not in word:
            numbers = {key[0] for key in matches}
            matches |= {key for key in present if key[0] in numbers}
        chosen |= matches
    return chosen


# inputs
for variable in ("base_gds", "new_gds", "top", "report"):
    if not globals().get(variable):
        finish(f"FAIL: {variable} not given, usage: {USAGE}")

try:
    names, routing = kit_layers()
    base = read_gds(base_gds, top)
    new = read_gds(new_gds, top)
    if abs(base.dbu - new.dbu) > 1e-12:
        finish(f"FAIL: database units differ ({base.dbu} and {new.dbu} um)")

    base_layers_in = layers_of(base)
    new_layers_in = layers_of(new)
    present = sorted(set(base_layers_in) | set(new_layers_in))
    if globals().get("base_layers"):
        fixed = parse_base_layers(base_layers, names, present)
    else:
        fixed = {key for key in present if key[0] not in routing}

    say(f"base GDS  {base_gds}")
    say(f"new GDS   {new_gds}")
    say(f"top cell  {top}, flattened, {len(present)} layers")
    say()

    # polygons and texts
    # Texts become 2x2 dbu boxes that carry their string, and those are compared only with boxes of the same
    # string, because a plain boolean would miss a renamed label.
    geometry_store = pya.DeepShapeStore()
    geometry_store.threads = THREADS
    text_store = pya.DeepShapeStore()
    text_store.threads = THREADS
    text_store.text_enlargement = 1
    text_store.text_property_name = "text"
    same_text = pya.Region.SamePropertiesConstraint
    polygons = pya.Shapes.SAll & ~pya.Shapes.STexts

    rows = []
    for key in present:
        base_index = base_layers_in.get(key)
        new_index = new_layers_in.get(key)
        base_region = shapes_on(base, base_index, polygons, geometry_store)
        new_region = shapes_on(new, new_index, polygons, geometry_store)
        base_count = base_region.count()
        new_count = new_region.count()
        xor_count = (base_region ^ new_region).merged().count()

        if has_texts(base, base_index) or has_texts(new, new_index):
            base_texts = shapes_on(base, base_index, pya.Shapes.STexts, text_store)
            new_texts = shapes_on(new, new_index, pya.Shapes.STexts, text_store)
            base_count += base_texts.count()
            new_count += new_texts.count()
            xor_count += base_texts.not_(new_texts, same_text).count() + new_texts.not_(base_texts, same_text).count()

        note = ""
        if base_index is None:
            note = "only in new"
        elif new_index is None:
            note = "only in base"
        if xor_count or note:
            rows.append((layer_name(names, key), f"{key[0]}/{key[1]}", base_count, new_count, xor_count,
                         "base" if key in fixed else "routing" if key[0] in routing else "other", note))

    # report
    if rows:
        say(f"{'layer':<20} {'gds':>7} {'in base':>10} {'in new':>10} {'xor':>8}  {'class':<8} note")
        for name, gds, base_count, new_count, xor_count, kind, note in rows:
            say(f"{name:<20} {gds:>7} {base_count:>10} {new_count:>10} {xor_count:>8}  {kind:<8} {note}".rstrip())
    else:
        say("no layer differs")
    say()
    say(f"run time {time.time() - started:.1f} s, deep mode, {THREADS} threads")

    changed = [f"{name} ({gds})" for name, gds, *rest in rows]
    broken = [f"{name} ({gds})" for name, gds, *rest, kind, note in rows if kind == "base"]
    if broken:
        finish("FAIL: base layers differ: " + ", ".join(broken))
    if changed:
        finish("PASS: no base layer differs, changed layers: " + ", ".join(changed))
    finish("PASS: no layer differs")
except SystemExit:
    raise
except Exception as error:
    finish(f"FAIL: {type(error).__name__}: {error}")
