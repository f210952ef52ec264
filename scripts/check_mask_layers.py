#!/usr/bin/env python3
"""Fails unless a metal-only stepping's GDS differs from its base stepping's on metal and via layers alone."""
import argparse
import collections
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL = re.compile(r"M[1-9]$")
VIA = re.compile(r"V[0-8]$")
MASK_PURPOSES = ("drawing", "pin", "label")
GDS_HEADER = b"\x00\x06\x00\x02"
RULE = (
    "M1 to M9 and V0 to V8 count as metal and via layers with their drawing, pin and label purposes, "
    "because pins and labels annotate the drawing of the same layer and make no mask of their own. "
    "V0 joins the local interconnect to M1 and is the first cut of the stack that the kit's connectivity "
    "runs from V0 up to M9. "
    "V9 has no kit layer above it, and the net and blockage purposes carry no mask, so these count as "
    "base layers with everything else (wells, fin, gate, active, select, LIG, LISD, threshold, boundary, die area)."
)


class CheckError(Exception):
    pass


def split_name(name):
    if "." in name:
        base, purpose = name.split(".", 1)
        return base, purpose.lower()
    words = name.split()
    return words[0], " ".join(words[1:]).lower() or "drawing"


def kind_of(name):
    base, purpose = split_name(name)
    if purpose in MASK_PURPOSES and METAL.match(base):
        return "metal", base
    if purpose in MASK_PURPOSES and VIA.match(base):
        return "via", base
    return "base", None


def kit_layers(lyp_path, lyt_path):
    for path in (lyp_path, lyt_path):
        if not os.path.isfile(path):
            raise CheckError(f"no kit layer file {path}")

    # layer properties name every layer and purpose of the cells
    names = {}
    try:
        root = ElementTree.parse(lyp_path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"{lyp_path}: {error}")
    for entry in root.iter("properties"):
        source = entry.findtext("source") or ""
        label = (entry.findtext("name") or "").strip()
        match = re.match(r"(\d+)/(\d+)(@\d+)?$", source.strip())
        if not match or not label:
            continue
        label = re.sub(r"^\d+\s*/\s*\d+\s+", "", label).strip()
        names[(int(match.group(1)), int(match.group(2)))] = label

    # the technology's def map names what the router writes
    try:
        root = ElementTree.parse(lyt_path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"{lyt_path}: {error}")
    text = root.findtext("reader-options/lefdef/layer-map") or ""
    mapped = {}
    for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", text):
        mapped[(int(layer), int(datatype))] = name
    if not names or not mapped:
        raise CheckError(f"no layer table read from {lyp_path} and {lyt_path}")

    table = {}
    for key in sorted(set(names) | set(mapped)):
        kinds = {kind_of(label) for label in (names.get(key), mapped.get(key)) if label}
        if len(kinds) != 1:
            raise CheckError(f"the kit's layer files disagree on {key[0]}/{key[1]}: "
                             f"{names.get(key)!r} against {mapped.get(key)!r}")
        kind, mask = kinds.pop()
        table[key] = (names.get(key) or mapped[key], kind, mask)
    return table


class Side:
    def __init__(self, label, path, top_name):
        self.label = label
        if not os.path.isfile(path):
            raise CheckError(f"{label}: no file {path}")
        with open(path, "rb") as stream:
            if stream.read(4) != GDS_HEADER:
                raise CheckError(f"{label}: {path} is not a GDSII stream")
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise CheckError(f"{label}: {path} cannot be read: {error}".strip())

        if top_name:
            self.top = self.layout.cell(top_name)
            if self.top is None:
                raise CheckError(f"{label}: no cell {top_name} in {path}")
        else:
            tops = self.layout.top_cells()
            if len(tops) != 1:
                raise CheckError(f"{label}: {len(tops)} top cells in {path} "
                                 f"({', '.join(c.name for c in tops[:5])}), name one with --top")
            self.top = tops[0]

        self.cells = {index: self.layout.cell(index).name for index in self.top.called_cells()}
        self.cells[self.top.cell_index()] = self.top.name
        self.empty = {index for index in self.cells
                      if self.layout.cell(index).is_ghost_cell() or self.layout.cell(index).bbox().empty()}
        self.ghosts = sorted(self.cells[index] for index in self.empty)
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            if not self.top.bbox(index).empty():
                self.layers[(info.layer, info.datatype)] = index
        self.texts = {}


def member_keys(array):
    return [(array.cell_index, str(transform)) for transform in array.each_cplx_trans()]


class Comparison:
    """Cells are paired by name and compared shape by shape and placement by placement. What
    differs, placed along the paths of placements that match, bounds the flattened difference,
    which is then computed exactly inside that bound."""

    # without Verbose the compare stops at the first difference and reports none of them
    FLAGS = (db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.BoxesAsPolygons
             | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.FlattenArrayInsts | db.LayoutDiff.NoProperties
             | db.LayoutDiff.NoTextOrientation | db.LayoutDiff.NoTextDetails
             | db.LayoutDiff.DontSummarizeMissingLayers)

    def __init__(self, a0, a1):
        self.a0 = a0
        self.a1 = a1
        self.pairs = {}
        self.own = {}
        self.ghosts = {}
        self.paths = {}
        self.unmatched_counts = {}

    # differences of each pair of cells, in its own coordinates
    def collect(self):
        state = {"cell": None, "layer": None}
        own = self.own

        def record(cell):
            return own.setdefault(cell, {"shapes": {}, "texts": collections.Counter(), "only": ([], [])})

        def begin_cell(cell0, cell1):
            state["cell"] = cell0.cell_index()
            self.pairs[cell0.cell_index()] = cell1.cell_index()

        def begin_layer(info, index0, index1):
            state["layer"] = (info.layer, info.datatype)

        def shape(polygon, _):
            shapes = record(state["cell"])["shapes"]
            shapes.setdefault(state["layer"], db.Region()).insert(polygon)

        def text(sign):
            def add(item, _):
                record(state["cell"])["texts"][(state["layer"], item.string, item.x, item.y)] += sign
            return add

        def instance(side):
            def add(array, _):
                record(state["cell"])["only"][side].append(array.dup())
            return add

        diff = db.LayoutDiff()
        diff.on_begin_cell = begin_cell
        diff.on_begin_layer = begin_layer
        for name in ("polygon", "box", "path", "edge"):
            setattr(diff, f"on_{name}_in_a_only", shape)
            setattr(diff, f"on_{name}_in_b_only", shape)
        diff.on_text_in_a_only = text(1)
        diff.on_text_in_b_only = text(-1)
        diff.on_instance_in_a_only = instance(0)
        diff.on_instance_in_b_only = instance(1)
        diff.compare(self.a0.top, self.a1.top, self.FLAGS)

    def full_texts(self, side, index):
        if index not in side.texts:
            cell = side.layout.cell(index)
            texts = []
            for key, layer in side.layers.items():
                if cell.bbox(layer).empty():
                    continue
                iterator = cell.begin_shapes_rec(layer)
                iterator.shape_flags = db.Shapes.STexts
                for item in iterator.each():
                    text = item.shape().text
                    point = item.trans() * db.Point(text.x, text.y)
                    texts.append((key, text.string, point.x, point.y))
            side.texts[index] = texts
        return side.texts[index]

    def ghost_placements(self, side, index):
        memo = self.ghosts.setdefault(side.label, {})
        if index not in memo:
            cell = side.layout.cell(index)
            found = []
            if index in side.empty:
                found.append((cell.name, db.ICplxTrans()))
            elif side.empty.intersection(cell.called_cells()):
                for instance in cell.each_inst():
                    for transform in instance.cell_inst.each_cplx_trans():
                        for name, inner in self.ghost_placements(side, instance.cell_index):
                            found.append((name, transform * inner))
            memo[index] = found
        return memo[index]

    # placements of a cell of A0 from the top, through placements that match in A1
    def matched_paths(self, index):
        if index in self.paths:
            return self.paths[index]
        found = []
        if index == self.a0.top.cell_index():
            found.append(db.ICplxTrans())
        elif index in self.pairs:
            for parent in self.a0.layout.cell(index).each_parent_inst():
                parent_index = parent.parent_cell_index()
                outer = self.matched_paths(parent_index) if parent_index in self.pairs else []
                if not outer:
                    continue
                unmatched = self.unmatched(parent_index)
                for transform in parent.child_inst().cell_inst.each_cplx_trans():
                    key = (index, str(transform))
                    if unmatched[key] > 0:
                        unmatched[key] -= 1
                        continue
                    found.extend(path * transform for path in outer)
        self.paths[index] = found
        return found

    def unmatched(self, index):
        if index not in self.unmatched_counts:
            counts = collections.Counter()
            record = self.own.get(index)
            if record:
                for array in record["only"][0]:
                    counts.update(member_keys(array))
            self.unmatched_counts[index] = counts
        return self.unmatched_counts[index]

    def run(self):
        self.collect()
        geometry = {}
        texts = collections.Counter()
        ghosts = collections.Counter()
        for index, record in self.own.items():
            paths = self.matched_paths(index)
            if not paths:
                continue

            # this cell's own differences, with the whole content of unmatched placements
            shapes = {key: region.dup() for key, region in record["shapes"].items()}
            local_texts = collections.Counter(record["texts"])
            local_ghosts = []
            for side, sign, arrays in ((self.a0, 1, record["only"][0]), (self.a1, -1, record["only"][1])):
                for array in arrays:
                    child = side.layout.cell(array.cell_index)
                    for transform in array.each_cplx_trans():
                        for key, layer in side.layers.items():
                            if not child.bbox(layer).empty():
                                shapes.setdefault(key, db.Region()).insert(child.begin_shapes_rec(layer), transform)
                        for key, string, x, y in self.full_texts(side, array.cell_index):
                            point = transform * db.Point(x, y)
                            local_texts[(key, string, point.x, point.y)] += sign
                        for name, inner in self.ghost_placements(side, array.cell_index):
                            local_ghosts.append((name, transform * inner, sign))

            for path in paths:
                for key, region in shapes.items():
                    geometry.setdefault(key, db.Region()).insert(region.transformed(path))
                for (key, string, x, y), count in local_texts.items():
                    point = path * db.Point(x, y)
                    texts[(key, string, point.x, point.y)] += count
                for name, inner, sign in local_ghosts:
                    ghosts[(name, str(path * inner))] += sign

        # exact xor, inside the area that may differ
        exact = {}
        for key, bound in sorted(geometry.items()):
            bound.merge()
            regions = []
            for side in (self.a0, self.a1):
                layer = side.layers.get(key)
                if layer is None:
                    regions.append(db.Region())
                    continue
                # a flat copy first, because a boolean straight on the iterator's region is several times slower
                region = db.Region()
                region.insert(db.RecursiveShapeIterator(side.layout, side.top, layer, bound, False))
                regions.append(region & bound)
            xor = regions[0] ^ regions[1]
            if not xor.is_empty():
                exact[key] = xor

        by_layer = collections.defaultdict(lambda: [0, 0])
        first_text = {}
        for (key, string, x, y), count in sorted(texts.items()):
            if count:
                by_layer[key][0 if count > 0 else 1] += abs(count)
                first_text.setdefault(key, (string, x, y))
        moved = collections.Counter()
        for (name, _), count in ghosts.items():
            moved[name] += abs(count)
        return exact, by_layer, first_text, {name: count for name, count in moved.items() if count}


def main():
    flow_home = os.environ.get("FLOW_HOME", "")
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(flow_home, "platforms", "asap7")
    parser = argparse.ArgumentParser()
    parser.add_argument("--a0", required=True, help="GDS of the base stepping")
    parser.add_argument("--a1", required=True, help="GDS of the metal-only stepping")
    parser.add_argument("--top", help="top cell, or A0CELL=A1CELL where the names differ")
    parser.add_argument("--pair", action="append", default=[], metavar="A0CELL=A1CELL",
                        help="cells that are compared with each other although their names differ")
    parser.add_argument("--lyp", default=os.path.join(platform, "KLayout", "asap7.lyp"))
    parser.add_argument("--lyt", default=os.path.join(platform, "KLayout", "asap7.lyt"))
    parser.add_argument("--report", help="also write the report to this file")
    arguments = parser.parse_args()

    lines = []

    def say(line=""):
        print(line, flush=True)
        lines.append(line)

    def finish(status):
        if arguments.report:
            with open(arguments.report, "w") as report:
                report.write("\n".join(lines) + "\n")
        return status

    start = time.time()
    try:
        table = kit_layers(arguments.lyp, arguments.lyt)
        pairs = {}
        for item in arguments.pair:
            if item.count("=") != 1:
                raise CheckError(f"--pair {item}: expected A0CELL=A1CELL")
            old, new = item.split("=")
            pairs[old] = new
        top0 = top1 = arguments.top
        if arguments.top and "=" in arguments.top:
            top0, top1 = arguments.top.split("=", 1)

        a0 = Side("A0", arguments.a0, top0)
        a1 = Side("A1", arguments.a1, top1)
        if abs(a0.layout.dbu - a1.layout.dbu) > 1e-12:
            raise CheckError(f"database units differ: {a0.layout.dbu} um in A0, {a1.layout.dbu} um in A1")
        read_time = time.time() - start

        say(f"a0 {arguments.a0} top {a0.top.name}")
        say(f"a1 {arguments.a1} top {a1.top.name}")
        box = a0.top.dbbox()
        say(f"extent {box.width():.3f} x {box.height():.3f} um, database unit {a0.layout.dbu} um")
        say(f"kit layers {arguments.lyp} {arguments.lyt}")
        for kind in ("metal", "via"):
            masks = collections.defaultdict(list)
            for key, (name, entry_kind, mask) in table.items():
                if entry_kind == kind:
                    masks[mask].append(f"{key[0]}/{key[1]}")
            order = sorted(masks, key=lambda mask: int(mask[1:]))
            say(f"{kind} layers " + ", ".join(f"{mask} {' '.join(masks[mask])}" for mask in order))
        say(f"rule {RULE}")
        for side in (a0, a1):
            if side.ghosts:
                say(f"note {side.label} holds no layout for {', '.join(side.ghosts)}, "
                    f"so only their placements are compared")

        # layers present
        keys = sorted(set(a0.layers) | set(a1.layers))
        unknown = [key for key in keys if key not in table]
        only = {key: "A0" if key in a0.layers else "A1" for key in keys if (key in a0.layers) != (key in a1.layers)}

        # cells compared under the name they have in A0
        if a1.top.name != a0.top.name:
            pairs[a0.top.name] = a1.top.name
        for old, new in sorted(pairs.items()):
            cell = a1.layout.cell(new)
            if cell is None:
                raise CheckError(f"--pair {old}={new}: no cell {new} in A1")
            clash = a1.layout.cell(old)
            if clash is not None and clash.cell_index() != cell.cell_index():
                raise CheckError(f"--pair {old}={new}: A1 holds a cell {old} as well")
            cell.name = old
            say(f"note A1 cell {new} is compared with A0 cell {old}")

        comparison = Comparison(a0, a1)
        geometry, texts, first_text, moved_cells = comparison.run()
    except CheckError as error:
        say(f"ERROR {error}")
        say("SUMMARY ERROR the comparison did not run")
        return finish(2)
    except Exception as error:
        say(f"ERROR {type(error).__name__}: {error}")
        say("SUMMARY ERROR the comparison did not run")
        return finish(2)

    # one line a differing layer
    dbu = a0.layout.dbu
    differing = []
    for key in keys:
        name, kind, mask = table.get(key, ("unknown to the kit", "unknown", None))
        region = geometry.get(key)
        removed, added = texts.get(key, (0, 0))
        fields = []
        if key in only:
            fields.append(f"present in {only[key]} only")
        if region is not None:
            box = region.bbox()
            fields.append(f"xor {region.count()} polygons of {region.area() * dbu ** 2:.3f} um2 within "
                          f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}; {box.right * dbu:.3f}, {box.top * dbu:.3f})")
        if removed or added:
            string, x, y = first_text[key]
            fields.append(f"texts {removed} only in A0 and {added} only in A1, such as '{string}' "
                          f"at ({x * dbu:.3f}, {y * dbu:.3f})")
        if not fields:
            if key in unknown:
                say(f"UNKNOWN {key[0]}/{key[1]:<4} equal in both, but the kit does not name it")
            continue
        differing.append((key, name, kind, mask))
        say(f"DIFF {key[0]:>3}/{key[1]:<4} {name:<18} {kind:<7} " + ", ".join(fields))
    if moved_cells:
        say("DIFF placements of cells without layout that are in one file only: "
            + ", ".join(f"{name} ({count})" for name, count in sorted(moved_cells.items())))

    elapsed = time.time() - start
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 ** 2
    masks = sorted({mask for _, _, _, mask in differing if mask}, key=lambda mask: 2 * int(mask[1:]) + (mask[0] == "V"))
    say(f"metal and via masks that differ: {' '.join(masks) if masks else 'none'}")

    reasons = []
    base = [(key, name) for key, name, kind, _ in differing if kind == "base"]
    if base:
        reasons.append(f"base layers differ (" + ", ".join(f"{key[0]}/{key[1]} {name}" for key, name in base) + ")")
    if unknown:
        reasons.append("layers unknown to the kit (" + ", ".join(f"{key[0]}/{key[1]}" for key in unknown) + ")")
    whole = [key for key in only if table.get(key, (None, "unknown"))[1] in ("metal", "via")]
    if whole:
        reasons.append("metal or via layers in one file only (" + ", ".join(f"{key[0]}/{key[1]}" for key in whole) + ")")
    if moved_cells:
        reasons.append("cells without layout are placed differently")
    usage = f"{elapsed:.1f} s, {read_time:.1f} s of it reading, {memory:.2f} GB"
    count = f"{len(differing)} layer differs" if len(differing) == 1 else f"{len(differing)} layers differ"
    if reasons:
        say(f"SUMMARY FAIL {count}: " + "; ".join(reasons) + f"; {usage}")
        return finish(1)
    say(f"SUMMARY PASS {count}, all metal or via; {usage}")
    return finish(0)


if __name__ == "__main__":
    sys.exit(main())
