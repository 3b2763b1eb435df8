"""Layer XOR of a base and an ECO layout below the routing layers

python3 scripts/eco_xor.py LAYER_PROPERTIES FIRST_ROUTED BASE.gds ECO.gds DIFF.gds [THREADS]
"""
import re
import sys
import time

import klayout.db as db


def kit_layers(path):
    """Layers of the kit's layer properties as {(layer, datatype): name}, in their order"""
    text = open(path).read()
    layers = {}
    for entry in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        source = re.search(r"<source>\s*(\d+)/(\d+)@\d+\s*</source>", entry)
        name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+(.*?)\s*</name>", entry)
        if source and name:
            layers[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    return layers


def main():
    if len(sys.argv) not in (6, 7):
        sys.exit(__doc__)
    properties, first_routed, base_path, eco_path, diff_path = sys.argv[1:6]
    threads = int(sys.argv[6]) if len(sys.argv) == 7 else 4

    # Split the kit's layers at the first one that routing draws: from there up,
    # every metal and via of the stack belongs to the router
    kit = kit_layers(properties)
    if not kit:
        sys.exit(f"eco xor: FAIL, no layers read from {properties}")
    names = list(kit.values())
    first = next((index for index, name in enumerate(names) if name.split()[0] == first_routed), None)
    if first is None:
        sys.exit(f"eco xor: FAIL, {properties} has no layer {first_routed}")
    routed_names = {name.split()[0] for name in names[first:] if re.match(r"^[MV]\d+$", name.split()[0])}
    routed_numbers = {layer for (layer, _), name in kit.items() if name.split()[0] in routed_names}
    print(f"eco xor: routing may draw on {', '.join(sorted(routed_names, key=lambda n: (int(n[1:]), n[0])))}"
          f" (GDS layers {', '.join(str(n) for n in sorted(routed_numbers))}); every other layer is compared")

    # Read both layouts
    layouts = []
    for path in (base_path, eco_path):
        start = time.time()
        layout = db.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"eco xor: FAIL, {path} has {len(tops)} top cells")
        print(f"eco xor: read {path}, top cell {tops[0].name}, {layout.cells()} cells, "
              f"{time.time() - start:.1f} s")
        layouts.append((layout, tops[0]))
    (base, base_top), (eco, eco_top) = layouts
    if base_top.name != eco_top.name or abs(base.dbu - eco.dbu) > 1e-12:
        sys.exit("eco xor: FAIL, the layouts differ in top cell or database unit")

    # The layers that either layout holds, without the routing stack
    present = {}
    for layout in (base, eco):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            present[(info.layer, info.datatype)] = True
    compared = sorted(key for key in present if key[0] not in routed_numbers)
    unnamed = [key for key in compared if key not in kit]
    if unnamed:
        print(f"eco xor: layers outside the kit's map, compared all the same: "
              f"{', '.join(f'{l}/{d}' for l, d in unnamed)}")
    if not compared:
        sys.exit("eco xor: FAIL, no layer to compare")

    # XOR each layer flat, in tiles
    diff = db.Layout()
    diff.dbu = base.dbu
    diff_top = diff.create_cell(base_top.name + "_xor")
    failed = 0
    filled = 0
    for layer, datatype in compared:
        start = time.time()
        info = db.LayerInfo(layer, datatype)
        indexes = [layout.find_layer(info) for layout in (base, eco)]
        inputs = [top.begin_shapes_rec(index) if index is not None else None
                  for top, index in zip((base_top, eco_top), indexes)]
        if inputs[0] is not None and not inputs[0].at_end():
            filled += 1
        xor = db.Region()
        processor = db.TilingProcessor()
        processor.dbu = base.dbu
        processor.threads = threads
        processor.tile_size(40.0, 40.0)
        for name, shapes in zip(("a", "b"), inputs):
            if shapes is None:
                processor.input(name, db.Region())
            else:
                processor.input(name, shapes)
        processor.output("o", xor)
        processor.queue("_output(o, a ^ b)")
        processor.execute(f"XOR {layer}/{datatype}")
        count = xor.count()
        name = kit.get((layer, datatype), "not in the kit's map")
        print(f"eco xor: {layer}/{datatype} {name}: {count} differences, {time.time() - start:.1f} s")
        if count:
            failed += 1
            diff_top.shapes(diff.layer(layer, datatype)).insert(xor)
    if not filled:
        sys.exit("eco xor: FAIL, every compared layer is empty in the base layout")
    diff.write(diff_path)

    if failed:
        print(f"eco xor: FAIL, {failed} of {len(compared)} layers differ; shapes in {diff_path}")
        sys.exit(1)
    print(f"eco xor: PASS, {len(compared)} layers below {first_routed} equal, {filled} of them with shapes")


if __name__ == "__main__":
    main()
