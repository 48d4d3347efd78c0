# ============================================================================
# mask_changes.py  Mask change list of two GDS files
# ============================================================================
# Run as: klayout -zz -r scripts/mask_changes.py -rd before=A.gds -rd after=B.gds
#         -rd allowed=M1,M2 -rd out=FILE, or with $PYTHON_EXE and KEY=VALUE words
import hashlib
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

SETTINGS = ("before", "after", "allowed", "out", "layers", "names", "threads", "tile")


def fail(text):
    print(f"mask changes: FAIL, {text}")
    sys.exit(1)


def settings():
    found = {key: globals()[key] for key in SETTINGS if isinstance(globals().get(key), str)}
    if __name__ == "__main__":
        for word in sys.argv[1:]:
            key, equal, value = word.partition("=")
            if not equal or key not in SETTINGS:
                fail(f"unknown argument '{word}', expected one of {', '.join(SETTINGS)} as KEY=VALUE")
            found[key] = value
    for key in ("before", "after", "allowed", "out"):
        if not found.get(key):
            fail(f"{key} is not given")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    found.setdefault("layers", os.path.join(flow_home, "platforms", "asap7", "KLayout", "asap7.lyt"))
    found.setdefault("names", "")
    found.setdefault("threads", "4")
    found.setdefault("tile", "20")
    return found


# ----------------------------------------------------------------------------
# Layer names
# ----------------------------------------------------------------------------
# Each entry maps (layer, datatype) to (layer name, purpose). The allowed
# list names layers, so M1 covers M1's drawing, pin and label datatypes.
LYP_NAME = re.compile(r"^\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s*(.*?)\s*$")
LYP_SOURCE = re.compile(r"^\s*(\d+)/(\d+)(@\d+)?\s*$")
MAP_ENTRY = re.compile(r"'\s*([^':\s]+)\s*:\s*(\d+)/(\d+)\s*'")


def read_lyp(path, names):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer properties {path}: {error}")
    for entry in root.iter("properties"):
        source = LYP_SOURCE.match(entry.findtext("source") or "")
        label = LYP_NAME.match(entry.findtext("name") or "")
        if not source or not label:
            continue
        key = (int(source.group(1)), int(source.group(2)))
        names.setdefault(key, (label.group(3), label.group(4) or "drawing"))


def read_layer_map(text, names):
    for name, layer, datatype in MAP_ENTRY.findall(text):
        base, _, purpose = name.partition(".")
        names.setdefault((int(layer), int(datatype)), (base, purpose.lower() or "drawing"))


def layer_names(path, extra):
    """The .lyp first, then the layer maps of the .lyt, then extra entries."""
    names = {}
    if path.endswith(".lyp"):
        read_lyp(path, names)
    else:
        try:
            root = ElementTree.parse(path).getroot()
        except (OSError, ElementTree.ParseError) as error:
            fail(f"cannot read the technology {path}: {error}")
        properties = root.findtext("layer-properties_file")
        if properties:
            read_lyp(os.path.join(os.path.dirname(path), properties), names)
        for layer_map in root.iter("layer-map"):
            read_layer_map(layer_map.text or "", names)
    for item in filter(None, extra.split(",")):
        found = re.match(r"^\s*(\d+)/(\d+):(\w+)\s*$", item)
        if not found:
            fail(f"cannot read the extra layer name '{item}', expected LAYER/DATATYPE:NAME")
        names[(int(found.group(1)), int(found.group(2)))] = (found.group(3), "drawing")
    if not names:
        fail(f"no layer names in {path}")
    return names


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------
def sha256(path):
    if not os.path.isfile(path):
        return "missing"
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def read_gds(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, expected one")
    return layout, tops[0]


def layer_keys(layout):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 or info.datatype < 0:
            fail(f"layer '{info.name}' has no GDS number")
        keys[(info.layer, info.datatype)] = index
    return keys


def main():
    options = settings()
    allowed = sorted(set(filter(None, options["allowed"].replace(" ", ",").split(","))))
    names = layer_names(options["layers"], options["names"])
    unknown = [name for name in allowed if name not in {entry[0] for entry in names.values()}]
    if unknown:
        fail(f"the allowed list names {' '.join(unknown)}, which the layer map lacks")
    threads = int(options["threads"])
    tile_um = float(options["tile"])
    start = time.time()

    # The checksums are taken before reading and again at the end, so a file
    # that a build rewrites during the comparison fails the list
    checksums = {key: sha256(options[key]) for key in ("before", "after") if os.path.isfile(options[key])}
    before, before_top = read_gds(options["before"])
    after, after_top = read_gds(options["after"])
    if abs(before.dbu - after.dbu) > 1e-12:
        fail(f"database units differ: {before.dbu} and {after.dbu}")

    before_layers = layer_keys(before)
    after_layers = layer_keys(after)
    keys = sorted(set(before_layers) | set(after_layers))
    unnamed = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]

    # Empty cells have no shapes in either file, such as an SRAM without a layout
    empty_cells = sorted({cell.name for layout in (before, after) for cell in layout.each_cell() if cell.is_empty()})

    # ------------------------------------------------------------------------
    # XOR of every layer, flat, tile by tile
    # ------------------------------------------------------------------------
    # A layer that one file lacks is compared against an empty layer. Each
    # tile reads the cells' shapes through the hierarchy, so a change inside
    # a library cell is seen wherever the cell is placed.
    processor = db.TilingProcessor()
    processor.dbu = before.dbu
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    results = {}
    script = []
    for number, key in enumerate(keys):
        before_index = before_layers.get(key)
        if before_index is None:
            before_index = before.layer(db.LayerInfo(*key))
        after_index = after_layers.get(key)
        if after_index is None:
            after_index = after.layer(db.LayerInfo(*key))
        processor.input(f"a{number}", before, before_top.cell_index(), before_index)
        processor.input(f"b{number}", after, after_top.cell_index(), after_index)
        results[key] = db.Region()
        processor.output(f"x{number}", results[key])
        script.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue("; ".join(script))
    processor.execute("mask changes")

    # ------------------------------------------------------------------------
    # Change list
    # ------------------------------------------------------------------------
    rows = []
    changed_layers = set()
    refused = set()
    for key in keys:
        name, purpose = names.get(key, ("unnamed", "-"))
        difference = results[key].merged()
        area_um2 = difference.area() * before.dbu * before.dbu
        polygons = difference.count()
        changed = polygons > 0
        permitted = name in allowed
        if changed:
            changed_layers.add(name)
            if not permitted:
                refused.add(name)
        rows.append((name, purpose, f"{key[0]}/{key[1]}", f"{area_um2:.6f}", str(polygons),
                     "changed" if changed else "unchanged", "yes" if permitted else "no"))

    header = ("layer", "purpose", "gds", "xor_area_um2", "xor_polygons", "status", "allowed")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = [
        "# Mask change list: flat XOR of every layer and datatype of either file",
        f"# before   {options['before']}  sha256 {checksums['before']}",
        f"# after    {options['after']}  sha256 {checksums['after']}",
        f"# top      {before_top.name} and {after_top.name}, database unit {before.dbu} um",
        f"# layers   {options['layers']}{', extra ' + options['names'] if options['names'] else ''}",
        f"# allowed  {' '.join(allowed)}",
        f"# cells without shapes: {' '.join(empty_cells) if empty_cells else 'none'}",
        f"# tiles of {tile_um:g} um, {threads} threads, {time.time() - start:.0f} s",
        "",
        "  ".join(word.ljust(width) for word, width in zip(header, widths)).rstrip(),
    ]
    lines += ["  ".join(word.ljust(width) for word, width in zip(row, widths)).rstrip() for row in rows]
    lines.append("")
    summary = f"{len(changed_layers)} of {len({row[0] for row in rows})} layers changed" + \
              (f" ({' '.join(sorted(changed_layers))})" if changed_layers else "")
    rewritten = [options[key] for key in ("before", "after") if sha256(options[key]) != checksums[key]]
    if rewritten:
        verdict = f"mask changes: FAIL, {' and '.join(rewritten)} changed during the comparison; {summary}"
    elif unnamed:
        verdict = f"mask changes: FAIL, no layer name for {' '.join(unnamed)} in {options['layers']}; {summary}"
    elif refused:
        verdict = f"mask changes: FAIL, {' '.join(sorted(refused))} changed outside {','.join(allowed)}; {summary}"
    else:
        verdict = f"mask changes: PASS, {summary}, all within {','.join(allowed)}"
    lines.append(verdict)

    out = options["out"]
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    with open(out + ".tmp", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(out + ".tmp", out)
    print(verdict)
    print(f"mask changes: list in {out}")
    sys.exit(0 if verdict.startswith("mask changes: PASS") else 1)


main()
