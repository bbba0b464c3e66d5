#!/usr/bin/env python3
# ===========================================================================
# abstract_lef.py    Abstract LEF obstructions kept on routing layers
# ===========================================================================

import argparse
import bisect
import collections
import os
import re
import sys
import tempfile

TOKEN = re.compile(r'(?P<string>"[^"]*")|(?P<comment>#[^\n]*)|(?P<word>[^\s";#]+)|(?P<semicolon>;)|(?P<quote>")')
NOTE = "# Obstructions on routing layers only, kept by flow/abstract_lef.py"


class FormatError(Exception):
    pass


# ---------------------------------------------------------------------------
# Tokens
# ---------------------------------------------------------------------------
def tokens_of(text, path):
    """(token, line) pairs of a LEF text, lines from 0, comments dropped."""
    starts = [0] + [match.end() for match in re.finditer("\n", text)]
    found = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "comment":
            continue
        line = bisect.bisect_right(starts, match.start()) - 1
        if kind == "quote":
            raise FormatError(f"{path}:{line + 1}: string not closed")
        found.append((match.group(), line))
    return found


class Statement:
    def __init__(self, tokens, first, last):
        self.words = [token for token, _ in tokens]
        self.first = first
        self.last = last


def statement_at(tokens, start, path):
    """The tokens of the statement that begins at tokens[start], up to its ';'."""
    end = start
    while end < len(tokens) and tokens[end][0] != ";":
        end += 1
    if end == len(tokens):
        raise FormatError(f"{path}:{tokens[start][1] + 1}: {tokens[start][0]} statement not ended by ';'")
    return tokens[start:end + 1], end + 1


def name_after(tokens, index, path):
    if index + 1 >= len(tokens) or tokens[index + 1][0] == ";":
        raise FormatError(f"{path}:{tokens[index][1] + 1}: {tokens[index][0]} without a name")
    return tokens[index + 1][0]


# ---------------------------------------------------------------------------
# Technology LEF
# ---------------------------------------------------------------------------
TECH_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"}
TECH_SECTIONS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}


def layer_types(path):
    """TYPE of every LAYER of a technology LEF."""
    try:
        with open(path) as handle:
            tokens = tokens_of(handle.read(), path)
    except OSError as error:
        raise FormatError(f"{path}: {error.strerror}")
    types = {}
    index = 0
    while index < len(tokens):
        key, line = tokens[index]
        where = f"{path}:{line + 1}"
        if key == "END":
            if index + 1 < len(tokens) and tokens[index + 1][0] == "LIBRARY":
                break
            raise FormatError(f"{where}: END outside a block")
        if key in TECH_BLOCKS or key in TECH_SECTIONS:
            name = name_after(tokens, index, path) if key in TECH_BLOCKS else key
            close = index + 1
            while close + 1 < len(tokens) and not (tokens[close][0] == "END" and tokens[close + 1][0] == name):
                close += 1
            if close + 1 >= len(tokens):
                raise FormatError(f"{where}: {key} {name} not ended")
            if key == "LAYER":
                body = [token for token, _ in tokens[index + 2:close]]
                kinds = {body[position + 1] for position, token in enumerate(body[:-1])
                         if token == "TYPE" and (position == 0 or body[position - 1] == ";")}
                if len(kinds) != 1:
                    raise FormatError(f"{where}: layer {name} has {len(kinds)} types {sorted(kinds)}, one expected")
                if name in types:
                    raise FormatError(f"{where}: layer {name} defined twice")
                types[name] = kinds.pop()
            index = close + 2
        else:
            _, index = statement_at(tokens, index, path)
    if not types:
        raise FormatError(f"{path}: no LAYER found")
    return types


# ---------------------------------------------------------------------------
# Abstract LEF
# ---------------------------------------------------------------------------
TOP_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                  "CLEARANCEMEASURE", "USEMINSPACING"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "EEQ", "SIZE", "SYMMETRY", "SITE", "SOURCE", "PROPERTY",
                    "FIXEDMASK"}
PIN_STATEMENTS = {"TAPERRULE", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                  "SHAPE", "MUSTJOIN", "PROPERTY"}
PORT_STATEMENTS = {"CLASS", "LAYER", "WIDTH", "RECT", "POLYGON", "PATH", "VIA"}
OBS_STATEMENTS = {"LAYER", "WIDTH", "RECT", "POLYGON", "PATH", "VIA"}


def parse(tokens, path):
    """Statements of an abstract LEF; each OBS becomes one list of them."""
    stack = []
    blocks = []
    obstruction = None
    index = 0
    while index < len(tokens):
        key, line = tokens[index]
        where = f"{path}:{line + 1}"
        context = stack[-1] if stack else None
        if key == "END":
            if context is None:
                if index + 1 < len(tokens) and tokens[index + 1][0] == "LIBRARY":
                    if index + 2 < len(tokens):
                        raise FormatError(f"{path}:{tokens[index + 2][1] + 1}: text after END LIBRARY")
                    break
                raise FormatError(f"{where}: END outside a block")
            kind, name = context
            if kind in ("PORT", "OBS"):
                used = tokens[index:index + 1]
            else:
                if index + 1 >= len(tokens) or tokens[index + 1][0] != name:
                    raise FormatError(f"{where}: END of {kind} {name} expected")
                used = tokens[index:index + 2]
            stack.pop()
            if kind == "OBS":
                obstruction.append(Statement(used, used[0][1], used[-1][1]))
                blocks.append(obstruction)
                obstruction = None
            index += len(used)
            continue

        opened = None
        if context is None:
            if key == "MACRO":
                opened = ("MACRO", name_after(tokens, index, path))
            elif key in ("UNITS", "PROPERTYDEFINITIONS"):
                opened = (key, key)
            elif key not in TOP_STATEMENTS:
                raise FormatError(f"{where}: {key} not understood outside a macro")
        elif context[0] == "MACRO":
            if key == "PIN":
                opened = ("PIN", name_after(tokens, index, path))
            elif key == "OBS":
                opened = ("OBS", "OBS")
            elif key not in MACRO_STATEMENTS:
                raise FormatError(f"{where}: {key} not understood in macro {context[1]}")
        elif context[0] == "PIN":
            if key == "PORT":
                opened = ("PORT", "PORT")
            elif key not in PIN_STATEMENTS and not key.startswith("ANTENNA"):
                raise FormatError(f"{where}: {key} not understood in pin {context[1]}")
        elif context[0] in ("PORT", "OBS"):
            if key not in (PORT_STATEMENTS if context[0] == "PORT" else OBS_STATEMENTS):
                raise FormatError(f"{where}: {key} not understood in {context[0]}")

        if opened:
            count = 1 if opened[0] in ("OBS", "PORT") or opened[0] == opened[1] else 2
            used = tokens[index:index + count]
            stack.append(opened)
            if opened[0] == "OBS":
                if obstruction is not None:
                    raise FormatError(f"{where}: OBS inside OBS")
                obstruction = [Statement(used, line, line)]
            index += count
            continue
        used, index = statement_at(tokens, index, path)
        if obstruction is not None:
            obstruction.append(Statement(used, used[0][1], used[-1][1]))
    else:
        raise FormatError(f"{path}: no END LIBRARY")
    if stack:
        raise FormatError(f"{path}: the file ends inside {stack[-1][0]} {stack[-1][1]}")
    return blocks


def numbers(words, count, where):
    try:
        values = [float(word) for word in words]
    except ValueError:
        raise FormatError(f"{where}: coordinates {' '.join(words)} not understood")
    if count and len(values) != count:
        raise FormatError(f"{where}: {len(values)} coordinates, {count} expected")
    return values


def shape_kind(words, where):
    """RECT, POLYGON or PATH, after its coordinates were checked."""
    key = words[0]
    body = words[1:-1]
    if body[:1] == ["MASK"]:
        body = body[2:]
    iterate = body[:1] == ["ITERATE"]
    if iterate:
        body = body[1:]
        if "DO" not in body:
            raise FormatError(f"{where}: ITERATE without DO")
        step = body.index("DO")
        repeat = body[step:]
        if len(repeat) != 7 or repeat[2] != "BY" or repeat[4] != "STEP":
            raise FormatError(f"{where}: DO {' '.join(repeat[1:])} not understood")
        numbers([repeat[1], repeat[3], repeat[5], repeat[6]], 4, where)
        body = body[:step]
    if key == "RECT":
        numbers(body, 4, where)
    elif key == "POLYGON":
        if len(body) < 6 or len(body) % 2:
            raise FormatError(f"{where}: POLYGON with {len(body)} coordinates")
        numbers(body, 0, where)
    else:
        if len(body) < 2 or len(body) % 2:
            raise FormatError(f"{where}: PATH with {len(body)} coordinates")
        numbers(body, 0, where)
    return key


def filter_obstruction(block, types, path, before, after):
    """Lines of one OBS to drop, and whether any layer is left in it."""
    layer = None
    keep = False
    dropped = []
    kept_layers = 0
    for statement in block[1:-1]:
        words = statement.words
        key = words[0]
        where = f"{path}:{statement.first + 1}"
        if key == "LAYER":
            if len(words) < 3:
                raise FormatError(f"{where}: LAYER without a name")
            layer = words[1]
            options = words[2:-1]
            if options[:1] == ["EXCEPTPGNET"]:
                options = options[1:]
            if options and not (len(options) == 2 and options[0] in ("SPACING", "DESIGNRULEWIDTH")):
                raise FormatError(f"{where}: LAYER {layer} {' '.join(options)} not understood")
            if options:
                numbers(options[1:], 1, where)
            if layer not in types:
                raise FormatError(f"{where}: obstruction layer {layer} is not in the technology LEF")
            keep = types[layer] == "ROUTING"
            kept_layers += keep
        elif layer is None:
            raise FormatError(f"{where}: {key} ahead of the first LAYER of the OBS")
        elif key == "WIDTH":
            numbers(words[1:-1], 1, where)
        elif key in ("RECT", "POLYGON", "PATH"):
            kind = shape_kind(words, where)
            before[(layer, kind)] += 1
            if keep:
                after[(layer, kind)] += 1
        else:
            # A via stands on a cut layer and two metals at once
            raise FormatError(f"{where}: {key} in an OBS cannot be split by layer")
        if not keep:
            dropped.append(statement)
    return dropped, kept_layers > 0


def filter_lef(source, types, target):
    try:
        with open(source) as handle:
            text = handle.read()
    except OSError as error:
        raise FormatError(f"{source}: {error.strerror}")
    tokens = tokens_of(text, source)
    blocks = parse(tokens, source)
    if not blocks:
        raise FormatError(f"{source}: no OBS section")

    # A line is dropped only when one statement holds all of its tokens
    owners = collections.Counter()
    for _, line in tokens:
        owners[line] += 1
    before = collections.Counter()
    after = collections.Counter()
    drop = set()
    for block in blocks:
        dropped, any_left = filter_obstruction(block, types, source, before, after)
        if not any_left:
            dropped = block
        for statement in dropped:
            lines = range(statement.first, statement.last + 1)
            held = sum(owners[line] for line in lines)
            if held != len(statement.words):
                raise FormatError(f"{source}:{statement.first + 1}: a line to drop holds more than one statement")
            drop.update(lines)

    lines = text.split("\n")
    kept = [line for number, line in enumerate(lines) if number not in drop]
    if NOTE not in kept:
        head = 0
        while head < len(kept) and kept[head].startswith("#"):
            head += 1
        kept.insert(head, NOTE)
    folder = os.path.dirname(os.path.abspath(target))
    handle = tempfile.NamedTemporaryFile("w", dir=folder, prefix=".abstract_lef.", delete=False)
    try:
        with handle:
            handle.write("\n".join(kept))
        os.chmod(handle.name, 0o644)
        os.replace(handle.name, target)
    except OSError:
        os.unlink(handle.name)
        raise
    return before, after, len(blocks)


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Drop abstract LEF obstructions that are not on routing layers")
    parser.add_argument("lef", help="abstract LEF as the views script writes it")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the layer types")
    parser.add_argument("--output", required=True, help="filtered LEF, which may be the input itself")
    options = parser.parse_args()

    try:
        types = layer_types(options.tech_lef)
        before, after, blocks = filter_lef(options.lef, types, options.output)
    except FormatError as error:
        print(f"abstract_lef: ERROR {error}", file=sys.stderr)
        return 1

    print(f"abstract_lef: {options.lef} -> {options.output}, {blocks} OBS section(s)")
    print(f"abstract_lef: {'layer':<8} {'type':<12} {'shape':<8} {'before':>8} {'after':>8}")
    for layer, kind in sorted(before, key=lambda item: (list(types).index(item[0]), item[1])):
        print(f"abstract_lef: {layer:<8} {types[layer]:<12} {kind:<8} {before[(layer, kind)]:>8} "
              f"{after[(layer, kind)]:>8}")
    print(f"abstract_lef: {sum(after.values())} of {sum(before.values())} obstruction shapes kept, "
          f"all on routing layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
