#!/usr/bin/env python3
"""Layer-by-layer XOR of a GDS stream against the stream it was changed from."""

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

METAL_ONLY = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4")
LAYER_PROPERTIES = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


def fail(message):
    sys.exit(f"FAIL gds_compare: {message}")


def read_layer_names(path):
    """Name of each layer/datatype in the kit's layer properties (Metal1.drawing for 8/0)."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"can't read the layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if not name or not source:
            continue
        layer, _, datatype = source.split("@")[0].partition("/")
        if layer.isdigit() and datatype.isdigit():
            names[int(layer), int(datatype)] = name
    if not names:
        fail(f"{path} names no layers")
    return names


def allowed_layers(names):
    """GDS layer numbers of the metal-only layers, every datatype of each."""
    numbers = {}
    for (layer, _), name in names.items():
        numbers.setdefault(name.split(".")[0], set()).add(layer)
    allowed = set()
    for name in METAL_ONLY:
        found = numbers.get(name, set())
        if len(found) != 1:
            fail(f"the layer properties give {name} {len(found)} layer numbers")
        allowed |= found
    return allowed


def read_stream(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except (RuntimeError, OSError) as error:
        fail(f"can't read {path}: {str(error).splitlines()[0]}")
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells ({', '.join(tops[:5])})")
    return layout


def layers_of(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}


class Sum(db.TileOutputReceiver):
    """Adds up the figure that each tile puts out."""

    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


def xor_areas(start, new, layers, tile_um, threads):
    """XOR area in dbu^2 of each layer/datatype over the whole die, tile by tile."""
    # Tiled, not deep: the deep XOR takes a minute on equal streams but ran
    # for over half an hour on a stream with every cell moved. Each tile's
    # result is clipped to the tile, because a shape that crosses a tile
    # border is fetched by both tiles.
    processor = db.TilingProcessor()
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    areas = {}
    script = []
    for number, layer in enumerate(layers):
        for side, layout in (("a", start), ("b", new)):
            processor.input(f"{side}{number}", layout, layout.top_cell().cell_index(), layout.layer(*layer))
        areas[layer] = Sum()
        processor.output(f"area{number}", areas[layer])
        script.append(f"_output(area{number}, ((a{number} ^ b{number}) & _tile).area)")
    processor.queue("; ".join(script))
    processor.execute("gds_compare")
    return {layer: receiver.total for layer, receiver in areas.items()}


def text_counts(layout):
    """Flat number of texts on each layer/datatype, from each cell's texts and copies."""
    copies = {layout.top_cell().cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = copies.get(index, 0)
        for instance in layout.cell(index).each_inst() if count else ():
            copies[instance.cell_index] = copies.get(instance.cell_index, 0) + count * instance.size()
    counts = {}
    for index, count in copies.items():
        for layer_index in layout.layer_indexes():
            texts = sum(1 for _ in layout.cell(index).shapes(layer_index).each(db.Shapes.STexts))
            if texts:
                info = layout.get_info(layer_index)
                counts[info.layer, info.datatype] = counts.get((info.layer, info.datatype), 0) + texts * count
    return counts


def top_texts(layout):
    """The top cell's own texts on each layer/datatype, with their places."""
    texts = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        found = sorted((shape.text_string, shape.text_pos.x, shape.text_pos.y)
                       for shape in layout.top_cell().shapes(layer_index).each(db.Shapes.STexts))
        if found:
            texts[info.layer, info.datatype] = found
    return texts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", type=Path, help="the stream the ECO was made on")
    parser.add_argument("new", type=Path, help="the ECO's stream")
    parser.add_argument("--layer-properties", type=Path, default=LAYER_PROPERTIES,
                        help="the kit's KLayout layer properties, for layer names and numbers")
    parser.add_argument("--threads", type=int, default=4, help="threads of the XOR")
    parser.add_argument("--tile", type=float, default=200.0, help="tile size of the XOR, um")
    args = parser.parse_args()
    started = time.time()

    names = read_layer_names(args.layer_properties)
    allowed = allowed_layers(names)

    streams = {}
    for name in ("start", "new"):
        path = getattr(args, name)
        if not path.is_file():
            fail(f"no {path}")
        streams[name] = read_stream(path)
    start_top, new_top = (streams[name].top_cell().name for name in ("start", "new"))
    if start_top != new_top:
        fail(f"top cell {new_top} of {args.new} is not {start_top} of {args.start}")
    if abs(streams["start"].dbu - streams["new"].dbu) > 1e-12:
        fail(f"database unit {streams['new'].dbu} um of {args.new} is not {streams['start'].dbu} um")
    die = streams["start"].top_cell().dbbox() + streams["new"].top_cell().dbbox()
    print(f"gds_compare: {args.new} against {args.start}, top cell {new_top}, die {die.width():.2f} x {die.height():.2f} um")

    # Layers missing from one stream are compared with an empty layer, which
    # layout.layer() adds in memory.
    layers = sorted(layers_of(streams["start"]) | layers_of(streams["new"]))
    texts = [text_counts(streams[name]) for name in ("start", "new")]
    labels = [top_texts(streams[name]) for name in ("start", "new")]
    areas = xor_areas(streams["start"], streams["new"], layers, args.tile, max(1, args.threads))

    print(f"{'layer':<20} {'gds':>7} {'xor um2':>14} {'texts':>17}  verdict")
    failed = []
    for layer in layers:
        name = names.get(layer, "-")
        start_texts, new_texts = (counts.get(layer, 0) for counts in texts)
        moved = labels[0].get(layer) != labels[1].get(layer)
        if not areas[layer] and start_texts == new_texts and not moved:
            verdict = "same"
        elif layer[0] in allowed:
            verdict = "differs, allowed"
        else:
            verdict = "FAIL differs"
            failed.append(f"{name} {layer[0]}/{layer[1]}")
        text_column = f"{start_texts}" if start_texts == new_texts else f"{start_texts} -> {new_texts}"
        text_column += " moved" if moved and start_texts == new_texts else ""
        area = areas[layer] * streams["new"].dbu ** 2
        print(f"{name:<20} {f'{layer[0]}/{layer[1]}':>7} {area:14.3f} {text_column:>17}  {verdict}")

    elapsed = time.time() - started
    if failed:
        layers_text = "1 layer" if len(failed) == 1 else f"{len(failed)} layers"
        fail(f"{layers_text} outside Metal1-Metal5 and Via1-Via4 differ: {', '.join(failed)} ({elapsed:.0f} s)")
    print(f"pass gds_compare: {args.new} differs from {args.start} on Metal1-Metal5 and Via1-Via4 at most, "
          f"{len(layers)} layers compared in {elapsed:.0f} s")


if __name__ == "__main__":
    main()
