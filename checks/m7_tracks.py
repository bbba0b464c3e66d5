#!/usr/bin/env python3
# ===========================================================================
# m7_tracks.py    No shape on an M7 track that the top owns
# ===========================================================================

import argparse
import bisect
import sys

import layout_files
import view_files

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
REPORT_LIMIT = 10
check_name = "m7_tracks"


def result(passed, figure, note=None):
    if note:
        print(f"{check_name}: {note}")
    print(f"CHECK {check_name} {'PASS' if passed else 'FAIL'} {figure} 0")
    return 0 if passed else 1


class Shapes:
    """Collects the shapes of one layer from routes, vias, pins and fill."""

    def __init__(self, layer, widths, vias):
        self.layer = layer
        self.widths = widths
        self.vias = vias
        self.found = []

    def via(self, name, x, y, orient, where, owner):
        for layer, rect in self.vias[name]:
            if layer == self.layer:
                self.found.append((layout_files.transform(rect, (x, y), orient), owner, f"via {name}"))

    def segment(self, start, end, width, owner, where):
        (x1, y1, e1), (x2, y2, e2) = start, end
        half = width / 2
        if x1 == x2:
            rect = (x1 - half, min(y1, y2) - (e1 if y1 <= y2 else e2), x1 + half, max(y1, y2) + (e2 if y1 <= y2 else e1))
        elif y1 == y2:
            rect = (min(x1, x2) - (e1 if x1 <= x2 else e2), y1 - half, max(x1, x2) + (e2 if x1 <= x2 else e1), y1 + half)
        else:
            raise layout_files.FormatError(f"{where}: diagonal wire in {owner}")
        self.found.append((rect, owner, "wire"))

    def route(self, tokens, index, special, rule, owner, where):
        """Walks one routing statement from its first layer; returns the index after it."""
        count = len(tokens)
        while True:
            layer = tokens[index]
            index += 1
            width = None
            if special:
                width = int(tokens[index])
                index += 1
            while index < count:
                if tokens[index] == "+" and index + 1 < count and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                elif tokens[index] == "TAPER":
                    rule = None
                    index += 1
                elif tokens[index] in ("TAPERRULE", "STYLE"):
                    index += 2
                else:
                    break
            if width is None:
                width = self.widths(layer, rule)
            previous = None
            while index < count:
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    if len(values) not in (2, 3):
                        raise layout_files.FormatError(f"{where}: point with {len(values)} values in {owner}")
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    # Regular wires extend half their width past a point
                    # unless it says otherwise, and special wires end on it.
                    extension = int(values[2]) if len(values) == 3 else (0 if special else width // 2)
                    point = (x, y, extension)
                    if previous is not None and layer == self.layer:
                        self.segment(previous, point, width, owner, where)
                    previous = point
                    index = close + 1
                elif token == "MASK":
                    index += 2
                elif token == "VIRTUAL":
                    close = tokens.index(")", index)
                    values = tokens[index + 2:close]
                    previous = (int(values[0]), int(values[1]), 0)
                    index = close + 1
                elif token == "RECT":
                    values = [int(value) for value in tokens[index + 2:index + 6]]
                    if previous is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                        raise layout_files.FormatError(f"{where}: patch RECT not understood in {owner}")
                    if layer == self.layer:
                        x, y = previous[0], previous[1]
                        self.found.append(((x + values[0], y + values[1], x + values[2], y + values[3]), owner, "patch"))
                    index += 7
                elif token in self.vias:
                    index += 1
                    orient = "N"
                    if index < count and tokens[index] in ORIENTS:
                        orient = tokens[index]
                        index += 1
                    if previous is None:
                        raise layout_files.FormatError(f"{where}: via {token} without a point in {owner}")
                    columns = rows = 1
                    step_x = step_y = 0
                    if index < count and tokens[index] == "DO":
                        columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                        step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                        index += 7
                    for column in range(columns):
                        for row in range(rows):
                            self.via(token, previous[0] + column * step_x, previous[1] + row * step_y, orient, where, owner)
                elif token == "NEW":
                    index += 1
                    break
                elif token == "+":
                    return index
                else:
                    raise layout_files.FormatError(f"{where}: '{token}' not understood in the route of {owner}")
            else:
                return index

    def net(self, tokens, special, nondefault, where):
        owner = tokens[1]
        rule = None
        for index in range(len(tokens) - 2):
            if tokens[index] == "+" and tokens[index + 1] == "NONDEFAULTRULE":
                rule = tokens[index + 2]
                if rule not in nondefault:
                    raise layout_files.FormatError(f"{where}: rule {rule} of {owner} is not defined")
        index = 2
        count = len(tokens)
        while index < count:
            if tokens[index] != "+" or index + 1 >= count:
                index += 1
                continue
            key = tokens[index + 1]
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = self.route(tokens, index + 2, special, rule, owner, where)
            elif key == "SHIELD":
                index = self.route(tokens, index + 3, special, rule, owner, where)
            elif key in ("RECT", "POLYGON") and special:
                layer = tokens[index + 2]
                index += 3
                if tokens[index] == "+" and tokens[index + 1] == "MASK":
                    index += 3
                points, index = layout_files._points(tokens, index, where)
                if layer == self.layer:
                    xs = [int(point[0]) for point in points]
                    ys = [int(point[1]) for point in points]
                    self.found.append(((min(xs), min(ys), max(xs), max(ys)), owner, key.lower()))
            elif key == "VIA" and special:
                name = tokens[index + 2]
                index += 3
                orient = "N"
                if tokens[index] in ORIENTS:
                    orient = tokens[index]
                    index += 1
                points, index = layout_files._points(tokens, index, where)
                if name not in self.vias:
                    raise layout_files.FormatError(f"{where}: via {name} of {owner} is not defined")
                for point in points:
                    self.via(name, int(point[0]), int(point[1]), orient, where, owner)
            else:
                index += 2


def main():
    parser = argparse.ArgumentParser(description="Shapes on the M7 tracks reserved for the top")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--abstract", help="abstract LEF of the block, checked in place of the DEF's shapes")
    options = parser.parse_args()
    global check_name
    if options.abstract:
        check_name = "m7_abstract"

    try:
        settings = layout_files.settings(options.settings)
        target = layout_files.setting(settings, "reserved_layer")
        period = layout_files.setting(settings, "reserved_period", int)
        phase = layout_files.setting(settings, "reserved_phase", int)
        lef = layout_files.read_lef(options.lef)
    except (layout_files.FormatError, OSError) as error:
        return result(False, "none", str(error))
    if target not in lef.layers or "width" not in lef.layers[target]:
        return result(False, "none", f"layer {target} has no width in the LEF files")

    # Nets are kept only where they name the layer or a via that touches it
    def touches(tokens, design):
        names = {target}
        for name, shapes in design.vias.items():
            if any(layer == target for layer, _ in shapes):
                names.add(name)
        names.update(lef_target_vias)
        return not names.isdisjoint(tokens)

    lef_target_vias = {name for name, shapes in lef.vias.items() if any(layer == target for layer, _ in shapes)}
    try:
        design = layout_files.read_def(options.def_file,
                                       keep={"VIAS", "NONDEFAULTRULES", "PINS", "BLOCKAGES", "FILLS",
                                             "SPECIALNETS", "NETS"},
                                       net_filter=touches)
    except (layout_files.FormatError, OSError) as error:
        return result(False, "none", str(error))
    dbu = design.dbu
    scale = dbu / (lef.database_microns or dbu)

    # Tracks and the reserved ones, as flow/tracks.tcl takes them
    positions = set()
    for track in design.tracks:
        if track["axis"] == "X" and target in track["layers"]:
            positions.update(track["start"] + index * track["step"] for index in range(track["count"]))
    tracks = sorted(positions)
    if len(tracks) < period:
        return result(False, "none", f"the DEF has {len(tracks)} {target} tracks across the block")
    reserved = {tracks[index] for index in range(phase, len(tracks), period)}
    half = round(lef.layers[target]["width"] * dbu) / 2
    pitch = tracks[1] - tracks[0]
    print(f"{check_name}: {len(tracks)} {target} tracks at {pitch / dbu:.3f} um from x = {tracks[0] / dbu:.3f} um, "
          f"{len(reserved)} reserved (every {period} from index {phase})")

    # The flow's blockages must stand on exactly those tracks
    if design.die is None:
        return result(False, "none", "the DEF has no die area")
    blocked = set()
    for blockage in design.blockages:
        if blockage["layer"] != target:
            continue
        for x1, y1, x2, y2 in blockage["rects"]:
            if y1 > design.die[1] or y2 < design.die[3]:
                return result(False, "none", f"a {target} blockage at x = {(x1 + x2) / 2 / dbu:.3f} um "
                                             "does not span the die height")
            blocked.add((x1 + x2) // 2)
    if not blocked:
        return result(False, "none", f"the DEF has no {target} blockages, so the flow's reservation is missing")
    if blocked != reserved:
        extra = sorted(blocked - reserved)[:3]
        missing = sorted(reserved - blocked)[:3]
        return result(False, "none", f"blockages and reserved tracks disagree: {len(blocked - reserved)} blocked "
                                     f"tracks not reserved {[x / dbu for x in extra]}, {len(reserved - blocked)} "
                                     f"reserved tracks not blocked {[x / dbu for x in missing]}")
    print(f"{check_name}: the {len(blocked)} {target} blockages stand on the reserved tracks")

    # Shapes of the layer
    vias = dict(design.vias)
    for name, shapes in lef.vias.items():
        if name not in vias:
            vias[name] = [(layer, tuple(round(value * dbu) for value in rect)) for layer, rect in shapes]

    def width(layer, rule):
        if rule and layer in design.nondefault.get(rule, {}):
            return design.nondefault[rule][layer]
        if layer not in lef.layers or "width" not in lef.layers[layer]:
            raise layout_files.FormatError(f"layer {layer} has no width in the LEF files")
        return round(lef.layers[layer]["width"] * dbu)

    shapes = Shapes(target, width, vias)
    try:
        for section, special in (("SPECIALNETS", True), ("NETS", False)):
            for where, tokens in design.routes[section]:
                shapes.net(tokens, special, design.nondefault, where)
    except (layout_files.FormatError, ValueError, IndexError) as error:
        return result(False, "none", f"route not understood: {error}")
    for pin in design.pins:
        for layer, rect in pin["shapes"]:
            if layer == target:
                shapes.found.append((rect, f"pin {pin['name']}", "pin"))
    for fill in design.fills:
        if fill["layer"] == target:
            for rect in fill["rects"]:
                shapes.found.append((rect, "fill", "fill"))

    # A shape uses a reserved track where it overlaps the track's wire
    offenders = []
    kinds = {}
    for rect, owner, kind in shapes.found:
        kinds[kind.split()[0]] = kinds.get(kind.split()[0], 0) + 1
        low = bisect.bisect_right(tracks, rect[0] - half)
        high = bisect.bisect_left(tracks, rect[2] + half)
        first = low + (phase - low) % period
        if first < high:
            offenders.append((owner, kind, rect, tracks[first]))
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    print(f"{check_name}: {len(shapes.found)} {target} shapes {'of the DEF ' if options.abstract else ''}checked "
          f"({summary or 'none'})")
    if options.abstract:
        return abstract_mode(options.abstract, design, tracks, period, phase, half, target, shapes.found)
    for owner, kind, rect, x in offenders[:REPORT_LIMIT]:
        print(f"m7_tracks: {owner} ({kind}) from x = {rect[0] / dbu:.3f} to {rect[2] / dbu:.3f} um "
              f"covers the reserved track at x = {x / dbu:.3f} um")
    return result(not offenders, str(len(offenders)))


def uncovered(rect, cover):
    """Parts of rect that the rectangles in cover leave bare."""
    pieces = [rect]
    for x1, y1, x2, y2 in cover:
        left = []
        for px1, py1, px2, py2 in pieces:
            if x1 >= px2 or x2 <= px1 or y1 >= py2 or y2 <= py1:
                left.append((px1, py1, px2, py2))
                continue
            if px1 < x1:
                left.append((px1, py1, x1, py2))
            if x2 < px2:
                left.append((x2, py1, px2, py2))
            if py1 < y1:
                left.append((max(px1, x1), py1, min(px2, x2), y1))
            if y2 < py2:
                left.append((max(px1, x1), y2, min(px2, x2), py2))
        pieces = left
        if not pieces:
            break
    return pieces


def abstract_mode(path, design, tracks, period, phase, half, target, block_shapes):
    """The abstract's obstruction and pins on the layer leave every reserved
    track open, and still cover every shape of the block on it."""
    try:
        abstract = view_files.read_abstract(path)
    except (view_files.FormatError, OSError, ValueError) as error:
        return result(False, "none", str(error))
    dbu = design.dbu
    x0, y0 = design.die[0], design.die[1]
    ox, oy = abstract.origin

    def placed(rect):
        return (round((rect[0] + ox) * dbu) + x0, round((rect[1] + oy) * dbu) + y0,
                round((rect[2] + ox) * dbu) + x0, round((rect[3] + oy) * dbu) + y0)

    obstructions = [placed(rect) for layer, rect in abstract.obstructions if layer == target]
    pins = [(name, placed(rect)) for name, pin in abstract.pins.items()
            for layer, rect in pin["shapes"] if layer == target]
    if not obstructions:
        return result(False, "none", f"the abstract has no {target} obstruction")
    print(f"{check_name}: abstract {path}: {len(obstructions)} {target} obstruction rectangles, "
          f"{len(pins)} {target} pin rectangles")

    # No rectangle of the abstract on a reserved track
    offenders = []
    for owner, rect in [("obstruction", rect) for rect in obstructions] + [(f"pin {name}", rect) for name, rect in pins]:
        low = bisect.bisect_right(tracks, rect[0] - half)
        high = bisect.bisect_left(tracks, rect[2] + half)
        first = low + (phase - low) % period
        if first < high:
            offenders.append((owner, rect, tracks[first]))
    open_tracks = len(range(phase, len(tracks), period))
    print(f"{check_name}: {len(offenders)} abstract rectangles cover a reserved track, "
          f"{open_tracks - len({x for _, _, x in offenders})} of {open_tracks} reserved tracks open")
    for owner, rect, x in offenders[:REPORT_LIMIT]:
        print(f"{check_name}: {owner} from x = {rect[0] / dbu:.3f} to {rect[2] / dbu:.3f} um "
              f"covers the reserved track at x = {x / dbu:.3f} um")

    # Every shape of the block stays under the abstract
    cover = sorted(obstructions + [rect for _, rect in pins])
    starts = [rect[0] for rect in cover]
    widest = max(rect[2] - rect[0] for rect in cover)
    bare = []
    for rect, owner, kind in block_shapes:
        first = bisect.bisect_left(starts, rect[0] - widest)
        last = bisect.bisect_right(starts, rect[2])
        nearby = [other for other in cover[first:last] if other[2] > rect[0] and other[0] < rect[2]]
        if uncovered(rect, nearby):
            bare.append((rect, owner, kind))
    print(f"{check_name}: {len(bare)} of {len(block_shapes)} block {target} shapes outside the abstract's "
          f"{target} obstruction and pins")
    for rect, owner, kind in bare[:REPORT_LIMIT]:
        print(f"{check_name}: {owner} ({kind}) from x = {rect[0] / dbu:.3f} to {rect[2] / dbu:.3f} um, "
              f"y = {rect[1] / dbu:.3f} to {rect[3] / dbu:.3f} um is not covered")
    return result(not offenders and not bare, str(len(offenders) + len(bare)))


if __name__ == "__main__":
    sys.exit(main())
