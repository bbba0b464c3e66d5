# ===========================================================================
# layout_files.py    DEF, LEF and flow settings readers
# ===========================================================================

import math
import os
import re

TOKEN = re.compile(r'"[^"]*"|[^\s"]+')


class FormatError(Exception):
    pass


def tokens_of(line):
    # A comment starts at a '#' outside quotes
    if "#" in line:
        quoted = False
        for index, char in enumerate(line):
            if char == '"':
                quoted = not quoted
            elif char == "#" and not quoted:
                line = line[:index]
                break
    return TOKEN.findall(line)


def statements(path):
    """Yields (line number, tokens) for each statement ended by ';'."""
    if not os.path.isfile(path):
        raise FormatError(f"{path}: no such file")
    opener = open
    if path.endswith(".gz"):
        import gzip
        opener = gzip.open
    current = []
    start = 0
    with opener(path, "rt") as handle:
        for number, line in enumerate(handle, 1):
            for token in tokens_of(line):
                if not current:
                    start = number
                if token == ";":
                    yield start, current
                    current = []
                elif token.endswith(";") and not token.startswith('"'):
                    current.append(token[:-1])
                    yield start, current
                    current = []
                else:
                    current.append(token)
    if current:
        # Block ends (END X) carry no ';' and come through here at the end
        yield start, current


def settings(path):
    """Values of the 'set NAME VALUE' lines of a Tcl settings file.

    Braced values may span lines; other values stay as written.
    """
    if not os.path.isfile(path):
        raise FormatError(f"{path}: no such file")
    with open(path) as handle:
        text = handle.read()
    values = {}
    for match in re.finditer(r"^set\s+(\w+)\s+", text, re.M):
        name = match.group(1)
        rest = text[match.end():]
        if rest.startswith("{"):
            depth = 0
            for index, char in enumerate(rest):
                depth += char == "{"
                depth -= char == "}"
                if depth == 0:
                    values[name] = rest[1:index]
                    break
        else:
            values[name] = rest.split("\n", 1)[0].split("#", 1)[0].strip()
    return values


def setting(values, name, kind=str):
    if name not in values:
        raise FormatError(f"flow settings have no '{name}'")
    try:
        return kind(values[name])
    except ValueError:
        raise FormatError(f"flow setting '{name}' = {values[name]!r} is not a {kind.__name__}")


def spare_plan(values, sizes, cells):
    """Clusters, cells and area (um2) of the spares that the floorplan sets
    aside for a netlist of the given number of standard cells. sizes maps a
    master to its width and height."""
    words = setting(values, "spare_cells").split()
    masters = words[1::2] + [setting(values, "spare_tie")]
    if not words or len(words) % 2:
        raise FormatError("flow setting 'spare_cells' is not a list of kinds and cells")
    for master in masters:
        if sizes.get(master) is None:
            raise FormatError(f"spare cell {master} is not in the LEF files")
    clusters = math.ceil(setting(values, "spare_share", float) * cells / len(masters))
    area = clusters * sum(sizes[master][0] * sizes[master][1] for master in masters)
    return clusters, clusters * len(masters), area


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------
class Lef:
    def __init__(self):
        self.database_microns = None
        self.layers = {}
        self.vias = {}
        self.macros = {}
        self.sites = {}


def read_lef(paths, lef=None):
    """Layers, fixed vias, sites and macro sizes of the LEF files given."""
    lef = lef or Lef()
    for path in paths:
        _read_one_lef(path, lef)
    return lef


def _block_lines(path):
    # LEF is read line by line: blocks open with a keyword line and close
    # with 'END name', and statements inside end with ';'.
    if not os.path.isfile(path):
        raise FormatError(f"{path}: no such file")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            tokens = tokens_of(line)
            if tokens:
                yield number, tokens


def _read_one_lef(path, lef):
    stack = []
    layer = via = macro = None
    via_layer = None
    for number, tokens in _block_lines(path):
        key = tokens[0]
        if key == "END":
            if stack:
                stack.pop()
            if not stack:
                layer = via = macro = None
            continue
        context = stack[-1][0] if stack else None
        if context is None:
            if key in ("LAYER", "VIA", "MACRO", "SITE", "VIARULE", "UNITS",
                       "PROPERTYDEFINITIONS", "NONDEFAULTRULE", "SPACING"):
                name = tokens[1] if len(tokens) > 1 else key
                stack.append((key, name))
                if key == "LAYER":
                    layer = lef.layers.setdefault(name, {"name": name})
                elif key == "VIA":
                    via = lef.vias.setdefault(name, [])
                    via_layer = None
                elif key == "MACRO":
                    macro = lef.macros.setdefault(name, {"name": name, "class": None, "size": None, "site": None,
                                                         "pins": {}})
                elif key == "SITE":
                    lef.sites.setdefault(name, None)
            continue
        if context == "UNITS" and key == "DATABASE" and len(tokens) >= 3:
            lef.database_microns = int(float(tokens[2]))
        elif context == "LAYER" and layer is not None and len(stack) == 1:
            if key == "TYPE":
                layer["type"] = tokens[1]
            elif key == "DIRECTION":
                layer["direction"] = tokens[1]
            elif key == "WIDTH" and tokens[2:] == [";"] and "width" not in layer:
                layer["width"] = float(tokens[1])
            elif key == "PITCH" and "pitch" not in layer:
                layer["pitch"] = float(tokens[1])
        elif context == "VIA" and via is not None:
            if key == "LAYER":
                via_layer = tokens[1]
            elif key == "RECT" and via_layer:
                values = [float(value) for value in tokens[1:5]]
                via.append((via_layer, tuple(values)))
        elif context == "SITE" and key == "SIZE":
            lef.sites[stack[-1][1]] = (float(tokens[1]), float(tokens[3]))
        elif context == "MACRO" and macro is not None:
            if key in ("PIN", "OBS"):
                stack.append((key, tokens[1] if len(tokens) > 1 else key))
            elif key == "CLASS":
                macro["class"] = " ".join(token for token in tokens[1:] if token != ";")
            elif key == "SIZE":
                macro["size"] = (float(tokens[1]), float(tokens[3]))
            elif key == "SITE":
                macro["site"] = tokens[1]
        elif context == "PIN" and key == "PORT":
            stack.append(("PORT", "PORT"))
        elif context == "PIN" and key in ("DIRECTION", "USE") and macro is not None:
            macro["pins"].setdefault(stack[-1][1], {})[key.lower()] = tokens[1]
        elif context == "NONDEFAULTRULE" and key in ("LAYER", "VIA", "SPACING"):
            stack.append((key, tokens[1] if len(tokens) > 1 else key))
    return lef


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------
HEADER_KEYS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA",
               "ROW", "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE"}
SECTION_KEYS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS",
                "PINS", "PINPROPERTIES", "BLOCKAGES", "SPECIALNETS", "NETS", "GROUPS",
                "FILLS", "SCANCHAINS", "STYLES", "SLOTS", "COMPONENTMASKSHIFT", "BEGINEXT"}


class Def:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.die = None
        self.rows = []
        self.tracks = []
        self.vias = {}
        self.nondefault = {}
        self.components = []
        self.pins = []
        self.blockages = []
        self.fills = []
        self.routes = {"SPECIALNETS": [], "NETS": []}
        self.sections = set()


def read_def(path, keep=(), net_filter=None):
    """Reads a DEF. keep names the sections whose statements are kept.

    Header statements (units, die, rows, tracks) are always read. Nets and
    special nets are kept as token lists, and only those for which
    net_filter(tokens, design) is true when a filter is given.
    """
    design = Def(path)
    section = None
    ended = False
    for number, tokens in statements(path):
        where = f"{path}:{number}"
        key = tokens[0]
        if section is None:
            if key == "END" and len(tokens) > 1 and tokens[1] == "DESIGN":
                ended = True
                break
            if key in SECTION_KEYS:
                section = key
                design.sections.add(key)
                continue
            if key not in HEADER_KEYS:
                raise FormatError(f"{where}: unknown statement {key}")
            _header(design, tokens, where)
            continue
        if key == "END":
            # 'END SECTION' shares a statement with the next one (no ';')
            if len(tokens) < 2 or tokens[1] != section:
                raise FormatError(f"{where}: 'END {section}' expected")
            rest = tokens[2:]
            section = None
            if rest:
                if rest[0] == "END" and len(rest) > 1 and rest[1] == "DESIGN":
                    ended = True
                    break
                if rest[0] in SECTION_KEYS:
                    section = rest[0]
                    design.sections.add(section)
                elif rest[0] in HEADER_KEYS:
                    _header(design, rest, where)
                else:
                    raise FormatError(f"{where}: unknown statement {rest[0]}")
            continue
        if section not in keep:
            continue
        if key != "-":
            raise FormatError(f"{where}: {section} entry does not start with '-'")
        if section == "COMPONENTS":
            design.components.append(_component(tokens, where))
        elif section == "PINS":
            design.pins.append(_pin(tokens, where))
        elif section == "BLOCKAGES":
            design.blockages.append(_blockage(tokens, where))
        elif section == "VIAS":
            design.vias[tokens[1]] = _via(tokens, where, design)
        elif section == "NONDEFAULTRULES":
            design.nondefault[tokens[1]] = _nondefault(tokens, where)
        elif section == "FILLS":
            design.fills.append(_fill(tokens, where))
        elif section in ("SPECIALNETS", "NETS"):
            if net_filter is None or net_filter(tokens, design):
                design.routes[section].append((where, tokens))
    if not ended:
        raise FormatError(f"{path}: no 'END DESIGN', the file is cut short")
    if design.dbu is None:
        raise FormatError(f"{path}: no UNITS DISTANCE MICRONS")
    return design


def _number(token, where):
    try:
        return int(token)
    except ValueError:
        try:
            return float(token)
        except ValueError:
            raise FormatError(f"{where}: number expected, found {token!r}")


def _points(tokens, start, where):
    """Reads '( x y ) ( x y ) ...' from start; returns the points and the end."""
    points = []
    index = start
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        values = tokens[index + 1:close]
        if len(values) < 2:
            raise FormatError(f"{where}: point with {len(values)} values")
        points.append(tuple(values))
        index = close + 1
    return points, index


def _header(design, tokens, where):
    key = tokens[0]
    if key == "UNITS":
        if tokens[1:3] != ["DISTANCE", "MICRONS"]:
            raise FormatError(f"{where}: UNITS DISTANCE MICRONS expected")
        design.dbu = int(tokens[3])
    elif key == "DIEAREA":
        points, _ = _points(tokens, 1, where)
        xs = [_number(point[0], where) for point in points]
        ys = [_number(point[1], where) for point in points]
        design.die = (min(xs), min(ys), max(xs), max(ys))
    elif key == "ROW":
        # ROW name site x y orient DO nx BY ny STEP sx sy
        name, site, x, y, orient = tokens[1:6]
        count_x = count_y = 1
        step_x = step_y = 0
        if "DO" in tokens:
            at = tokens.index("DO")
            count_x = int(tokens[at + 1])
            count_y = int(tokens[at + 3])
            if "STEP" in tokens:
                step = tokens.index("STEP")
                step_x = int(tokens[step + 1])
                step_y = int(tokens[step + 2])
        design.rows.append({"name": name, "site": site, "x": int(x), "y": int(y),
                            "orient": orient, "count_x": count_x, "count_y": count_y,
                            "step_x": step_x, "step_y": step_y})
    elif key == "TRACKS":
        # TRACKS X|Y start DO count STEP step [MASK ..] LAYER l1 [l2 ..]
        if tokens[3] != "DO" or tokens[5] != "STEP" or "LAYER" not in tokens:
            raise FormatError(f"{where}: TRACKS statement not understood")
        layers = tokens[tokens.index("LAYER") + 1:]
        design.tracks.append({"axis": tokens[1], "start": int(tokens[2]), "count": int(tokens[4]),
                              "step": int(tokens[6]), "layers": layers})


def _component(tokens, where):
    # - name master [+ STATUS ( x y ) orient] [+ other ..]
    name, master = tokens[1], tokens[2]
    status = None
    x = y = None
    orient = None
    for index, token in enumerate(tokens):
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("PLACED", "FIXED", "COVER", "UNPLACED"):
            status = tokens[index + 1]
            if status != "UNPLACED":
                if tokens[index + 2] != "(":
                    raise FormatError(f"{where}: component {name} has no location")
                x = int(tokens[index + 3])
                y = int(tokens[index + 4])
                orient = tokens[index + 6]
    return {"name": name, "master": master, "status": status, "x": x, "y": y, "orient": orient}


def transform(rect, origin, orient):
    """A rectangle relative to a pin's or via's origin, turned by orient."""
    x1, y1, x2, y2 = rect
    ox, oy = origin
    corners = [(x1, y1), (x2, y2)]
    turned = []
    for x, y in corners:
        if orient == "N":
            point = (x, y)
        elif orient == "S":
            point = (-x, -y)
        elif orient == "E":
            point = (y, -x)
        elif orient == "W":
            point = (-y, x)
        elif orient == "FN":
            point = (-x, y)
        elif orient == "FS":
            point = (x, -y)
        elif orient == "FE":
            point = (y, x)
        elif orient == "FW":
            point = (-y, -x)
        else:
            raise FormatError(f"orientation {orient} not understood")
        turned.append(point)
    xs = [point[0] for point in turned]
    ys = [point[1] for point in turned]
    return (min(xs) + ox, min(ys) + oy, max(xs) + ox, max(ys) + oy)


def _pin(tokens, where):
    # Shapes are relative to the PLACED or FIXED point of their port, which
    # follows them. A pin may have several ports.
    name = tokens[1]
    pin = {"name": name, "net": None, "use": None, "shapes": []}
    pending = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token != "+":
            raise FormatError(f"{where}: pin {name}: '+' expected, found {token!r}")
        key = tokens[index + 1]
        if key == "NET":
            pin["net"] = tokens[index + 2]
            index += 3
        elif key == "USE":
            pin["use"] = tokens[index + 2]
            index += 3
        elif key in ("DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            index += 3
        elif key in ("SPECIAL", "PORT"):
            index += 2
        elif key == "LAYER":
            layer = tokens[index + 2]
            index += 3
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            points, index = _points(tokens, index, where)
            values = [_number(value, where) for point in points for value in point[:2]]
            pending.append((layer, tuple(values)))
        elif key == "POLYGON":
            layer = tokens[index + 2]
            index += 3
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            points, index = _points(tokens, index, where)
            xs = [_number(point[0], where) for point in points]
            ys = [_number(point[1], where) for point in points]
            pending.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        elif key == "VIA":
            raise FormatError(f"{where}: pin {name}: VIA in a pin is not supported")
        elif key in ("PLACED", "FIXED", "COVER"):
            x = _number(tokens[index + 3], where)
            y = _number(tokens[index + 4], where)
            orient = tokens[index + 6]
            for layer, rect in pending:
                pin["shapes"].append((layer, transform(rect, (x, y), orient)))
            pending = []
            index += 7
        else:
            raise FormatError(f"{where}: pin {name}: '+ {key}' not understood")
    if pending:
        raise FormatError(f"{where}: pin {name} has shapes without a location")
    return pin


def _blockage(tokens, where):
    # - LAYER name [+ options] RECT ( ) ( ) .. | - PLACEMENT ..
    kind = tokens[1]
    layer = tokens[2] if kind == "LAYER" else None
    rects = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "RECT":
            points, index = _points(tokens, index + 1, where)
            values = [_number(value, where) for point in points for value in point[:2]]
            rects.append(tuple(values))
        elif tokens[index] == "POLYGON":
            points, index = _points(tokens, index + 1, where)
            xs = [_number(point[0], where) for point in points]
            ys = [_number(point[1], where) for point in points]
            rects.append((min(xs), min(ys), max(xs), max(ys)))
        else:
            index += 1
    return {"kind": kind, "layer": layer, "rects": rects}


def _fill(tokens, where):
    kind = tokens[1]
    layer = tokens[2] if kind == "LAYER" else None
    blockage = _blockage(tokens, where)
    return {"kind": kind, "layer": layer, "rects": blockage["rects"]}


def _via(tokens, where, design):
    """Shapes of a DEF via as (layer, rect), relative to its origin."""
    shapes = []
    options = {}
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise FormatError(f"{where}: via {tokens[1]}: '+' expected, found {tokens[index]!r}")
        key = tokens[index + 1]
        if key == "RECT":
            layer = tokens[index + 2]
            index += 3
            if tokens[index] == "+" and tokens[index + 1] == "MASK":
                index += 3
            points, index = _points(tokens, index, where)
            values = [_number(value, where) for point in points for value in point[:2]]
            shapes.append((layer, tuple(values)))
        elif key == "POLYGON":
            layer = tokens[index + 2]
            points, index = _points(tokens, index + 3, where)
            xs = [_number(point[0], where) for point in points]
            ys = [_number(point[1], where) for point in points]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
        else:
            sizes = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2,
                     "ENCLOSURE": 4, "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}
            if key not in sizes:
                raise FormatError(f"{where}: via {tokens[1]}: '+ {key}' not understood")
            options[key] = tokens[index + 2:index + 2 + sizes[key]]
            index += 2 + sizes[key]
    if "VIARULE" in options:
        for needed in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
            if needed not in options:
                raise FormatError(f"{where}: via {tokens[1]}: generated via without {needed}")
        cut_x, cut_y = (int(value) for value in options["CUTSIZE"])
        space_x, space_y = (int(value) for value in options["CUTSPACING"])
        rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in options["ENCLOSURE"])
        origin_x, origin_y = (int(value) for value in options.get("ORIGIN", ["0", "0"]))
        offset = [int(value) for value in options.get("OFFSET", ["0", "0", "0", "0"])]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        bottom, cut, top = options["LAYERS"]
        half_w, half_h = width / 2, height / 2
        shapes.append((bottom, (origin_x + offset[0] - half_w - bottom_x, origin_y + offset[1] - half_h - bottom_y,
                                origin_x + offset[0] + half_w + bottom_x, origin_y + offset[1] + half_h + bottom_y)))
        shapes.append((top, (origin_x + offset[2] - half_w - top_x, origin_y + offset[3] - half_h - top_y,
                             origin_x + offset[2] + half_w + top_x, origin_y + offset[3] + half_h + top_y)))
        shapes.append((cut, (origin_x - half_w, origin_y - half_h, origin_x + half_w, origin_y + half_h)))
    return shapes


def _nondefault(tokens, where):
    widths = {}
    index = 2
    while index < len(tokens):
        if tokens[index] == "+" and tokens[index + 1] == "LAYER":
            layer = tokens[index + 2]
            if tokens[index + 3] != "WIDTH":
                raise FormatError(f"{where}: rule {tokens[1]}: LAYER {layer} WIDTH expected")
            widths[layer] = int(tokens[index + 4])
            index += 5
        else:
            index += 1
    return widths


# ---------------------------------------------------------------------------
# Names
# ---------------------------------------------------------------------------
def plain(name):
    """Instance name without DEF or Verilog escapes."""
    return name.lstrip("\\").replace("\\", "")
