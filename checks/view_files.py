# ===========================================================================
# view_files.py    Readers of the hand-off views
# ===========================================================================

import gzip
import os
import re

import layout_files

FormatError = layout_files.FormatError


def _open(path):
    if not os.path.isfile(path):
        raise FormatError(f"{path}: no such file")
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# ---------------------------------------------------------------------------
# Abstract LEF
# ---------------------------------------------------------------------------
class Abstract:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.database_microns = None
        self.size = None
        self.origin = (0.0, 0.0)
        self.foreign = None
        self.pins = {}
        self.obstructions = []


def read_abstract(path):
    """The one macro of an abstract LEF: size, pins with their shapes, and
    the obstructions, in microns."""
    abstract = Abstract(path)
    stack = []
    pin = None
    layer = None
    macros = 0
    with _open(path) as handle:
        for number, line in enumerate(handle, 1):
            tokens = layout_files.tokens_of(line)
            if not tokens:
                continue
            where = f"{path}:{number}"
            key = tokens[0]
            context = stack[-1] if stack else None
            if key == "END":
                if not stack:
                    if tokens[1:] == ["LIBRARY"]:
                        break
                    raise FormatError(f"{where}: END outside a block")
                stack.pop()
                if context == "PIN":
                    pin = None
                layer = None
                continue
            if context is None:
                if key == "MACRO":
                    macros += 1
                    abstract.name = tokens[1]
                    stack.append("MACRO")
                elif key == "UNITS":
                    stack.append("UNITS")
                elif key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                    pass
                else:
                    raise FormatError(f"{where}: {key} not understood outside a macro")
            elif context == "UNITS":
                if key == "DATABASE":
                    abstract.database_microns = int(float(tokens[2]))
            elif context == "MACRO":
                if key == "SIZE":
                    if len(tokens) < 4 or tokens[2] != "BY":
                        raise FormatError(f"{where}: SIZE not understood")
                    abstract.size = (float(tokens[1]), float(tokens[3]))
                elif key == "ORIGIN":
                    abstract.origin = (float(tokens[1]), float(tokens[2]))
                elif key == "FOREIGN":
                    abstract.foreign = tokens[1]
                elif key == "PIN":
                    name = tokens[1]
                    if name in abstract.pins:
                        raise FormatError(f"{where}: pin {name} given twice")
                    pin = {"name": name, "direction": None, "use": None, "shapes": []}
                    abstract.pins[name] = pin
                    stack.append("PIN")
                elif key == "OBS":
                    stack.append("OBS")
                elif key in ("CLASS", "SYMMETRY", "SITE", "PROPERTY"):
                    pass
                else:
                    raise FormatError(f"{where}: {key} not understood in the macro")
            elif context == "PIN":
                if key == "DIRECTION":
                    pin["direction"] = tokens[1]
                elif key == "USE":
                    pin["use"] = tokens[1]
                elif key == "PORT":
                    stack.append("PORT")
                elif key in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL",
                             "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA", "PROPERTY"):
                    pass
                else:
                    raise FormatError(f"{where}: {key} not understood in pin {pin['name']}")
            elif context in ("PORT", "OBS"):
                if key == "LAYER":
                    layer = tokens[1]
                elif key == "RECT":
                    values = [token for token in tokens[1:] if token != ";"]
                    if values and values[0] == "MASK":
                        values = values[2:]
                    if len(values) != 4 or layer is None:
                        raise FormatError(f"{where}: RECT not understood")
                    x1, y1, x2, y2 = (float(value) for value in values)
                    rect = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                    if context == "PORT":
                        pin["shapes"].append((layer, rect))
                    else:
                        abstract.obstructions.append((layer, rect))
                else:
                    raise FormatError(f"{where}: {key} not understood in {context.lower()}")
    if stack:
        raise FormatError(f"{path}: the file ends inside {stack[-1]}")
    if macros != 1:
        raise FormatError(f"{path}: {macros} macros, one expected")
    if abstract.size is None:
        raise FormatError(f"{path}: macro {abstract.name} has no SIZE")
    return abstract


# ---------------------------------------------------------------------------
# DEF header and pins
# ---------------------------------------------------------------------------
def read_def_pins(path):
    """Units, die and pins of a DEF, with each pin's direction and use.

    Lines are skipped up to the PINS section, so that a routed DEF is read
    in seconds.
    """
    design = layout_files.Def(path)
    header = []
    pins = []
    found = False
    with _open(path) as handle:
        statement = []
        for line in handle:
            if not found:
                stripped = line.lstrip()
                if re.match(r"PINS\s+\d+\s*;", stripped):
                    found = True
                    continue
                if re.match(r"(UNITS|DIEAREA|DESIGN)\b", stripped):
                    header.append(layout_files.tokens_of(line))
                continue
            tokens = layout_files.tokens_of(line)
            if tokens[:2] == ["END", "PINS"]:
                break
            for token in tokens:
                if token == ";":
                    pins.append(statement)
                    statement = []
                else:
                    statement.append(token)
        else:
            raise FormatError(f"{path}: no PINS section" if not found else f"{path}: PINS section not ended")
    design.name = None
    for tokens in header:
        tokens = [token for token in tokens if token != ";"]
        if tokens[0] == "DESIGN":
            design.name = tokens[1]
        else:
            layout_files._header(design, tokens, path)
    if design.dbu is None or design.die is None:
        raise FormatError(f"{path}: no UNITS or DIEAREA ahead of the pins")
    for tokens in pins:
        pin = layout_files._pin(tokens, path)
        pin["direction"] = None
        for index, token in enumerate(tokens[:-2]):
            if token == "+" and tokens[index + 1] == "DIRECTION":
                pin["direction"] = tokens[index + 2]
        design.pins.append(pin)
    return design


def def_components(path):
    """Instance name and master of every component of a DEF."""
    found = {}
    with _open(path) as handle:
        inside = False
        for line in handle:
            if not inside:
                if re.match(r"\s*COMPONENTS\s+\d+\s*;", line):
                    inside = True
                continue
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "END" and tokens[1:2] == ["COMPONENTS"]:
                return found
            if tokens[0] == "-":
                found[layout_files.plain(tokens[1])] = tokens[2]
    raise FormatError(f"{path}: no complete COMPONENTS section")


# ---------------------------------------------------------------------------
# Structural Verilog
# ---------------------------------------------------------------------------
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                           re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.instances = {}
        self.assigns = set()


def _verilog_tokens(text):
    for token in VERILOG_TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token


def _name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    """Ports and instances of a flat structural netlist with one module.

    Each instance is (master, {pin: (net, ...)}); a bus pin given as a
    concatenation keeps the order written, most significant bit first.
    """
    netlist = Netlist(path)
    with _open(path) as handle:
        tokens = list(_verilog_tokens(handle.read()))
    count = len(tokens)
    index = 0

    def expect(value):
        nonlocal index
        if index >= count or tokens[index] != value:
            found = tokens[index] if index < count else "end of file"
            raise FormatError(f"{path}: '{value}' expected, found '{found}'")
        index += 1

    def net():
        # name, name[bit], \escaped [bit], constant
        nonlocal index
        name = _name(tokens[index])
        index += 1
        if index < count and tokens[index] == "[":
            close = tokens.index("]", index)
            name += "[" + "".join(tokens[index + 1:close]) + "]"
            index = close + 1
        return name

    modules = 0
    while index < count:
        token = tokens[index]
        if token != "module":
            raise FormatError(f"{path}: 'module' expected, found '{token}'")
        modules += 1
        netlist.module = _name(tokens[index + 1])
        index += 2
        if tokens[index] == "(":
            index = tokens.index(")", index) + 1
        expect(";")
        while index < count and tokens[index] != "endmodule":
            token = tokens[index]
            if token in ("input", "output", "inout", "wire"):
                end = tokens.index(";", index)
                words = tokens[index + 1:end]
                width = None
                if words and words[0] == "[":
                    close = words.index("]")
                    msb, lsb = int(words[1]), int(words[3])
                    width = (msb, lsb)
                    words = words[close + 1:]
                if token != "wire":
                    for word in words:
                        if word != ",":
                            netlist.ports[_name(word)] = (token, width)
                index = end + 1
            elif token == "assign":
                end = tokens.index(";", index)
                index += 1
                left = net()
                expect("=")
                right = net()
                if index != end:
                    raise FormatError(f"{path}: assign to {left} not understood")
                index += 1
                netlist.assigns.add((left, right))
            else:
                master = _name(token)
                name = _name(tokens[index + 1])
                index += 2
                expect("(")
                pins = {}
                while tokens[index] != ")":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    expect(".")
                    pin = _name(tokens[index])
                    index += 1
                    expect("(")
                    nets = []
                    if tokens[index] == "{":
                        index += 1
                        while tokens[index] != "}":
                            if tokens[index] == ",":
                                index += 1
                            else:
                                nets.append(net())
                        index += 1
                    elif tokens[index] != ")":
                        nets.append(net())
                    expect(")")
                    pins[pin] = tuple(nets)
                index += 1
                expect(";")
                if name in netlist.instances:
                    raise FormatError(f"{path}: instance {name} given twice")
                netlist.instances[name] = (master, pins)
        expect("endmodule")
    if modules != 1:
        raise FormatError(f"{path}: {modules} modules, one expected")
    return netlist


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[A-Za-z0-9_.+\-\[\]!\']+|[(){}:;,]', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or (group.args and group.args[0] == name))]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def _unquote(value):
    return value[1:-1] if value.startswith('"') and value.endswith('"') else value


def read_liberty(path):
    """The library group of a Liberty file, as nested groups."""
    with _open(path) as handle:
        text = handle.read()
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if not token.startswith("/*") and token != "\\\n"]
    count = len(tokens)
    index = 0
    root = Group("file", [])
    stack = [root]
    while index < count:
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise FormatError(f"{path}: '}}' without a group")
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        if index + 1 >= count:
            raise FormatError(f"{path}: the file ends after '{token}'")
        if tokens[index + 1] == ":":
            # A missing ';' ends the value at the next attribute name
            end = index + 2
            while end < count and tokens[end] not in (";", "}"):
                if end > index + 2 and tokens[end + 1:end + 2] == [":"]:
                    break
                end += 1
            stack[-1].attributes[token] = _unquote(" ".join(tokens[index + 2:end]))
            index = end
        elif tokens[index + 1] == "(":
            close = index + 2
            depth = 1
            while close < count:
                if tokens[close] == "(":
                    depth += 1
                elif tokens[close] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                close += 1
            args = [_unquote(value) for value in tokens[index + 2:close] if value != ","]
            index = close + 1
            if index < count and tokens[index] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.setdefault(token, args)
        else:
            raise FormatError(f"{path}: '{token}' is neither an attribute nor a group")
    if len(stack) != 1:
        raise FormatError(f"{path}: the file ends inside {stack[-1].kind}")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise FormatError(f"{path}: {len(libraries)} library groups, one expected")
    return libraries[0]


def numbers(values):
    """Floats of a Liberty index or values attribute."""
    found = []
    for value in values:
        found.extend(float(item) for item in value.replace("\\", "").split(",") if item.strip())
    return found
