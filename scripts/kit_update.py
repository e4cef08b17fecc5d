#!/usr/bin/env python3
# Kit update for the ECO

import gzip
import os
import re
import sys
import zlib
from pathlib import Path

THRESHOLDS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
CORNERS = ("SS", "TT", "FF")
KINDS = ("fractional inverter or buffer", "xp33 drive", "adder")
CAP_SCALE = {"M1": 1.12, "M2": 1.12, "M3": 1.12, "M4": 1.12, "M5": 1.08, "M6": 1.08, "M7": 1.08}
TOLERANCE = 0.005

# Layers that the wire estimates average over, as in flow/layer_rc.tcl
ESTIMATE_LAYERS = {"signal": ("M2", "M3", "M4", "M5", "M6", "M7"), "clock": ("M5", "M6", "M7")}


class KitError(Exception):
    pass


def fail(message):
    print(f"kit_update: FAIL, {message}", flush=True)
    sys.exit(1)


def read_kit_file(path):
    try:
        data = path.read_bytes()
        if path.name.endswith(".gz"):
            data = gzip.decompress(data)
    except (OSError, EOFError, zlib.error, gzip.BadGzipFile) as error:
        raise KitError(f"cannot read {path}: {error}")
    if not data.strip():
        raise KitError(f"{path} is empty")
    return data


def read_kit_text(path):
    try:
        return read_kit_file(path).decode()
    except UnicodeDecodeError as error:
        raise KitError(f"cannot read {path}: {error}")


# Liberty cells, pins and functions
# Only cell, pin, direction and function matter here. A pin is taken at the cell's own level, so
# the pins of a scan flop's test_cell group stay out.
LIBERTY_TOKEN = re.compile(
    rb'[{}]|^[ \t]*(cell|pin|direction|function)[ \t]*'
    rb'(?:\([ \t]*"?([^")\s]*)"?[ \t]*\)|:[ \t]*"?([^";\n]*)"?[ \t]*;)', re.M)


def read_liberty(path):
    cells = {}
    depth = 0
    cell = pin = None
    cell_depth = pin_depth = 0
    for match in LIBERTY_TOKEN.finditer(read_kit_file(path)):
        token = match.group(0)
        if token == b"{":
            depth += 1
            continue
        if token == b"}":
            depth -= 1
            if pin is not None and depth < pin_depth:
                pin = None
            if cell is not None and depth < cell_depth:
                cell = None
            continue
        keyword, name, value = match.group(1), match.group(2), match.group(3)
        if keyword == b"cell" and name:
            cell = cells.setdefault(name.decode(), {})
            cell_depth = depth + 1
            pin = None
        elif keyword == b"pin" and name and cell is not None and depth == cell_depth:
            pin = cell.setdefault(name.decode(), {})
            pin_depth = depth + 1
        elif keyword in (b"direction", b"function") and value is not None and pin is not None and depth == pin_depth:
            pin[keyword.decode()] = value.decode().strip()
    if depth != 0:
        raise KitError(f"unbalanced braces in {path}")
    if not cells:
        raise KitError(f"no cells in {path}")
    return cells


# Truth table of a Liberty function as a bit mask over every input combination
# Operators bind in Liberty's order: inversion, then XOR, then AND (*, & or a space), then OR.
def truth_table(function, inputs):
    rows = 1 << len(inputs)
    full = (1 << rows) - 1
    masks = {name: sum(1 << row for row in range(rows) if row >> index & 1) for index, name in enumerate(inputs)}
    text = function.replace(" ", "")
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", function)
    if "".join(tokens) != text:
        raise KitError(f"cannot parse function {function!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            value = either()
            if take() != ")":
                raise KitError(f"unbalanced parentheses in {function!r}")
        elif token == "0":
            value = 0
        elif token == "1":
            value = full
        elif token is not None and token in masks:
            value = masks[token]
        elif token is not None and re.match(r"[A-Za-z_]", token):
            raise LookupError(token)
        else:
            raise KitError(f"cannot parse function {function!r}")
        while peek() == "'":
            take()
            value = ~value & full
        return value

    def unary():
        if peek() == "!":
            take()
            return ~unary() & full
        return primary()

    def exclusive():
        value = unary()
        while peek() == "^":
            take()
            value ^= unary()
        return value

    def both():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            value &= exclusive()
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value |= both()
        return value

    try:
        value = either()
    except LookupError:
        return None
    if position != len(tokens):
        raise KitError(f"cannot parse function {function!r}")
    return value


def signature(pins):
    inputs = sorted(name for name, pin in pins.items() if pin.get("direction") == "input")
    outputs = {}
    for name, pin in pins.items():
        if pin.get("direction") == "output":
            function = pin.get("function")
            outputs[name] = truth_table(function, inputs) if function else None
    return tuple(inputs), tuple(sorted(outputs.items()))


def is_inverter_or_buffer(inputs, outputs):
    if len(inputs) != 1 or len(outputs) != 1:
        return False
    return outputs[0][1] in (0b10, 0b01)


# An adder has a sum output (odd parity of every input) and a carry output (two or more inputs
# high), either of them possibly inverted.
def is_adder(inputs, outputs):
    if len(inputs) not in (2, 3) or len(outputs) < 2:
        return False
    rows = 1 << len(inputs)
    full = (1 << rows) - 1
    parity = sum(1 << row for row in range(rows) if bin(row).count("1") % 2)
    carry = sum(1 << row for row in range(rows) if bin(row).count("1") >= 2)
    tables = [table for name, table in outputs]
    sums = [index for index, table in enumerate(tables) if table in (parity, ~parity & full)]
    carries = [index for index, table in enumerate(tables) if table in (carry, ~carry & full)]
    return any(first != second for first in sums for second in carries)


DRIVE = re.compile(r"^(?P<stem>.*?)x(?P<drive>\d*p\d+|\d+)(?P<variant>[A-Za-z]*)$")
SUFFIX = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<threshold>R|L|SL)$")


def drive_of(base):
    match = DRIVE.match(base)
    return match.group("drive") if match else None


# Return the kinds of ban that a cell falls under
# A drive is fractional when its name has a decimal point (xp33, x1p5, x5p33), so the clock
# inverters CKINVDCx5p33, x6p67 and x9p33 are banned along with INVxp33, INVxp67 and the HB
# buffers. The flow's own patterns (*xp* and *x1p*) miss those three.
def ban_kinds(name, inputs, outputs):
    base = SUFFIX.match(name).group("base")
    drive = drive_of(base)
    kinds = []
    if drive is not None and "p" in drive and is_inverter_or_buffer(inputs, outputs):
        kinds.append(KINDS[0])
    if drive == "p33":
        kinds.append(KINDS[1])
    if is_adder(inputs, outputs):
        kinds.append(KINDS[2])
    return kinds


def read_cells(platform):
    cells = {}
    origin = {}
    for flavour, threshold in THRESHOLDS.items():
        for corner in CORNERS:
            for group in GROUPS:
                pattern = f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*"
                files = sorted((platform / "lib" / "NLDM").glob(pattern))
                if not files:
                    raise KitError(f"no Liberty file {platform / 'lib' / 'NLDM' / pattern}")
                for path in files:
                    for name, pins in read_liberty(path).items():
                        match = SUFFIX.match(name)
                        if not match or match.group("threshold") != threshold:
                            raise KitError(f"cell {name} in {path} is not of threshold {threshold}")
                        found = signature(pins)
                        if name in cells and cells[name] != found:
                            raise KitError(f"function of {name} differs between {origin[name]} and {path}")
                        cells[name] = found
                        origin[name] = path
            print(f"kit_update: read the {flavour} {corner} Liberty, {len(cells)} cells so far", flush=True)
    return cells


def read_lef_macros(platform):
    macros = {}
    for threshold in THRESHOLDS.values():
        path = platform / "lef" / f"asap7sc7p5t_28_{threshold}_1x_220121a.lef"
        names = set(re.findall(r"^MACRO\s+(\S+)", read_kit_text(path), re.M))
        if not names:
            raise KitError(f"no MACRO in {path}")
        macros[threshold] = names
    return macros


def banned_cells(platform):
    cells = read_cells(platform)
    macros = read_lef_macros(platform)

    # Classify every cell
    banned = {}
    for name, (inputs, outputs) in sorted(cells.items()):
        kinds = ban_kinds(name, inputs, outputs)
        if kinds:
            banned[name] = kinds

    # Cross-check names against functions
    for name, (inputs, outputs) in cells.items():
        base = SUFFIX.match(name).group("base")
        drive = drive_of(base) or ""
        if re.match(r"(INV|BUF)", base) and "p" in drive and KINDS[0] not in banned.get(name, []):
            raise KitError(f"{name} is named as a fractional inverter or buffer, but its Liberty function is not one")
        if re.match(r"(FA|HA)x", base) and KINDS[2] not in banned.get(name, []):
            raise KitError(f"{name} is named as an adder, but its Liberty outputs are not a sum and a carry")

    # Confirm each banned cell in the LEF
    for name in banned:
        threshold = SUFFIX.match(name).group("threshold")
        if name not in macros[threshold]:
            raise KitError(f"banned cell {name} has no MACRO in the {threshold} LEF")
    for threshold, names in macros.items():
        missing = sorted(name for name in names if name not in cells)
        print(f"kit_update: {len(names)} {threshold} LEF macros, {len(missing)} without Liberty "
              f"({' '.join(sorted({SUFFIX.match(name).group('base') for name in missing}))})", flush=True)
    return banned


def report_banned(banned):
    print("kit_update: banned cells by threshold and kind (a cell can be of two kinds)")
    header = f"  {'threshold':<10}" + "".join(f"{kind:>32}" for kind in KINDS) + f"{'banned':>10}"
    print(header)
    for threshold in THRESHOLDS.values():
        names = [name for name in banned if SUFFIX.match(name).group("threshold") == threshold]
        counts = [sum(kind in banned[name] for name in names) for kind in KINDS]
        print(f"  {threshold:<10}" + "".join(f"{count:>32}" for count in counts) + f"{len(names):>10}")
    counts = [sum(kind in kinds for kinds in banned.values()) for kind in KINDS]
    print(f"  {'all':<10}" + "".join(f"{count:>32}" for count in counts) + f"{len(banned):>10}", flush=True)


# Layer values for the OpenROAD timer
LAYER_RC = re.compile(r"^(\s*set_layer_rc\s+-layer\s+)(\S+)(\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)(\s*)$")
VIA_RC = re.compile(r"^\s*set_layer_rc\s+-via\s+\S+\s+-resistance\s+\S+\s*$")
WIRE_RC = re.compile(r"^(\s*set_wire_rc\s+-(signal|clock)\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)(\s*)$")


def scale_set_rc(path):
    text = read_kit_text(path)
    layers = {}
    for line in text.splitlines():
        match = LAYER_RC.match(line)
        if match:
            layers[match.group(2)] = float(match.group(4))
    missing = [layer for layer in CAP_SCALE if layer not in layers]
    if missing:
        raise KitError(f"no set_layer_rc line for {' '.join(missing)} in {path}")

    # Scale each wire estimate by its layers' mean, weighted by the kit's capacitance
    estimate_scale = {}
    for kind, names in ESTIMATE_LAYERS.items():
        kit = sum(layers[name] for name in names)
        estimate_scale[kind] = sum(layers[name] * CAP_SCALE[name] for name in names) / kit

    lines = [f"# Written by scripts/kit_update.py from {path}"]
    for number, line in enumerate(text.splitlines(), 1):
        layer = LAYER_RC.match(line)
        wire = WIRE_RC.match(line)
        if layer:
            scale = CAP_SCALE.get(layer.group(2), 1.0)
            capacitance = float(layer.group(4)) * scale
            lines.append(f"{layer.group(1)}{layer.group(2)}{layer.group(3)}{capacitance:.5E}{layer.group(5)}")
            print(f"kit_update: {layer.group(2)} capacitance {float(layer.group(4)):.5E} x {scale:.2f}", flush=True)
        elif wire:
            scale = estimate_scale[wire.group(2)]
            lines.append(f"{wire.group(1)}{float(wire.group(3)) * scale:.5E}{wire.group(4)}")
            print(f"kit_update: {wire.group(2)} wire estimate capacitance x {scale:.4f}, "
                  f"the mean over {' '.join(ESTIMATE_LAYERS[wire.group(2)])}", flush=True)
        elif VIA_RC.match(line) or not line.strip() or line.lstrip().startswith("#"):
            lines.append(line)
        else:
            raise KitError(f"unparsed line {number} in {path}: {line}")
    return "\n".join(lines) + "\n"


# OpenRCX rules
# A table is headed "Metal N KIND ..." where N is the wire's own routing level and the other
# numbers name the planes over and under it. Its rows are the spacing, the coupling and the fringe
# capacitance and the resistance. A RESOVER row holds two spacings, an unused field and the
# resistance, so it carries no capacitance. The total is the sum of coupling and fringe, and the
# last row of a table holds it all as fringe.
TABLE = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER)(?: (\d+))?(?: UNDER (\d+))?\s*$")
FAMILY = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\s*$")
DIST = re.compile(r"^DIST count (\d+) width \S+")
WIDTH_TABLE = re.compile(r"^WIDTH Table (\d+) entries:")
PLAIN = re.compile(r"^(Extraction Rules for OpenRCX|DIAGMODEL \w+|LayerCount \d+|DensityRate [\d. ]+|"
                   r"DensityModel \d+|END DensityModel \d+)?\s*$")


def read_routing_layers(platform):
    path = platform / "lef" / "asap7_tech_1x_201209.lef"
    text = read_kit_text(path)
    names = [name for name, kind in re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)", text, re.M) if kind == "ROUTING"]
    if not names:
        raise KitError(f"no routing layers in {path}")
    return names


def parse_rules(text, path, layers):
    lines = text.split("\n")
    tables = []
    count = re.search(r"^LayerCount (\d+)", text, re.M)
    if not count or int(count.group(1)) != len(layers):
        raise KitError(f"{path} does not give LayerCount {len(layers)} for the kit's routing layers {' '.join(layers)}")
    widths = None
    index = 0
    while index < len(lines):
        line = lines[index]
        table = TABLE.match(line)
        width_table = WIDTH_TABLE.match(line)
        if width_table:
            widths = int(width_table.group(1))
            index += 1
        elif table and not FAMILY.match(line):
            metal = int(table.group(1))
            if widths is None:
                raise KitError(f"no WIDTH Table ahead of line {index + 1} of {path}: {line}")
            if not 1 <= metal <= len(layers):
                raise KitError(f"unknown metal {metal} at line {index + 1} of {path}")
            index += 1

            # One DIST block for each width of the family
            for _ in range(widths):
                dist = DIST.match(lines[index]) if index < len(lines) else None
                if not dist:
                    raise KitError(f"no DIST line at line {index + 1} of {path} for: {line}")
                rows = int(dist.group(1))
                first = index + 1
                for number in range(first, first + rows):
                    fields = lines[number].split() if number < len(lines) else []
                    try:
                        if len(fields) != 4:
                            raise ValueError
                        [float(field) for field in fields]
                    except ValueError:
                        raise KitError(f"unparsed row at line {number + 1} of {path}")
                if first + rows >= len(lines) or lines[first + rows].strip() != "END DIST":
                    raise KitError(f"table at line {index + 1} of {path} does not end after {rows} rows")
                tables.append({"layer": layers[metal - 1], "kind": table.group(2), "first": first, "rows": rows})
                index = first + rows + 1
        elif FAMILY.match(line):
            widths = None
            index += 1
        elif PLAIN.match(line):
            index += 1
        else:
            raise KitError(f"unparsed line {index + 1} of {path}: {line}")
    return lines, tables


def capacitance_rows(tables):
    for table in tables:
        if table["kind"] != "RESOVER":
            for number in range(table["first"], table["first"] + table["rows"]):
                yield table["layer"], number


def scale_rules(path, layers):
    lines, tables = parse_rules(read_kit_text(path), path, layers)
    for layer in CAP_SCALE:
        if not any(table["layer"] == layer and table["kind"] != "RESOVER" and table["rows"] for table in tables):
            raise KitError(f"no capacitance table for {layer} in {path}")
    scaled = list(lines)
    for layer, number in capacitance_rows(tables):
        scale = CAP_SCALE.get(layer)
        if scale is None:
            continue
        fields = lines[number].split()
        for column in (1, 2):
            fields[column] = f"{float(fields[column]) * scale:.6g}"
        scaled[number] = " ".join(fields)
    print(f"kit_update: scaled {sum(1 for layer, number in capacitance_rows(tables) if layer in CAP_SCALE)} rows of "
          f"{sum(1 for table in tables if table['kind'] != 'RESOVER')} capacitance tables", flush=True)
    return "\n".join(scaled)


# Compare the derived rules with the kit's, layer by layer
def check_rules(kit_path, derived_path, layers):
    kit_lines, kit_tables = parse_rules(read_kit_text(kit_path), kit_path, layers)
    derived_lines, derived_tables = parse_rules(read_kit_text(derived_path), derived_path, layers)
    if len(kit_lines) != len(derived_lines) or kit_tables != derived_tables:
        raise KitError(f"{derived_path} does not have the tables of {kit_path}")
    rows = set(number for layer, number in capacitance_rows(kit_tables))
    for number, (kit, derived) in enumerate(zip(kit_lines, derived_lines)):
        if number not in rows and kit.split() != derived.split():
            raise KitError(f"line {number + 1} of {derived_path} differs from the kit beyond capacitance: {derived}")

    sums = {layer: [0.0, 0.0, 0] for layer in layers}
    worst = {layer: 0.0 for layer in layers}
    for layer, number in capacitance_rows(kit_tables):
        kit = kit_lines[number].split()
        derived = derived_lines[number].split()
        if kit[0] != derived[0] or kit[3] != derived[3]:
            raise KitError(f"spacing or resistance changed at line {number + 1} of {derived_path}")
        expected = CAP_SCALE.get(layer, 1.0)
        for column in (1, 2):
            before, after = float(kit[column]), float(derived[column])
            sums[layer][0] += before
            sums[layer][1] += after
            sums[layer][2] += 1
            if before:
                worst[layer] = max(worst[layer], abs(after / before / expected - 1))
            elif after:
                worst[layer] = 1.0

    print("kit_update: capacitance of the derived rules against the kit's")
    print(f"  {'layer':<6}{'figures':>8}{'kit sum':>14}{'derived sum':>14}{'ratio':>8}{'expected':>10}{'worst figure':>14}")
    failed = []
    for layer in layers:
        kit_sum, derived_sum, figures = sums[layer]
        expected = CAP_SCALE.get(layer, 1.0)
        if kit_sum:
            ratio = derived_sum / kit_sum
            off = abs(ratio / expected - 1)
            ratio_text = f"{ratio:.4f}"
        else:
            off = 1.0 if derived_sum else 0.0
            ratio_text = "none"
        if off > TOLERANCE or worst[layer] > TOLERANCE:
            failed.append(layer)
        print(f"  {layer:<6}{figures:>8}{kit_sum:>14.6g}{derived_sum:>14.6g}{ratio_text:>8}{expected:>10.2f}"
              f"{100 * worst[layer]:>13.4f}%", flush=True)
    for layer in ("M2", "M4", "M5", "M7"):
        if not sums[layer][0]:
            failed.append(layer)
    if failed:
        raise KitError(f"capacitance ratio of {' '.join(failed)} in {derived_path} is off by more than {100 * TOLERANCE:.1f}%")


def write(path, text):
    partial = path.with_name(path.name + ".partial")
    partial.write_text(text)
    partial.replace(path)
    print(f"kit_update: wrote {path}", flush=True)


def main():
    if len(sys.argv) != 2:
        fail("usage: kit_update.py <output folder>")
    if not os.environ.get("FLOW_HOME"):
        fail("FLOW_HOME is not set")
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    out = Path(sys.argv[1])
    try:
        out.mkdir(parents=True, exist_ok=True)

        # Banned cells
        banned = banned_cells(platform)
        report_banned(banned)
        order = {threshold: index for index, threshold in enumerate(THRESHOLDS.values())}
        names = sorted(banned, key=lambda name: (order[SUFFIX.match(name).group("threshold")], name))

        # Wire capacitance
        layer_rc = scale_set_rc(platform / "setRC.tcl")
        layers = read_routing_layers(platform)
        rules = scale_rules(platform / "rcx_patterns.rules", layers)

        write(out / "dont_use.txt", "\n".join(names) + "\n")
        write(out / "layer_rc.tcl", layer_rc)
        write(out / "rcx_patterns.rules", rules)
        check_rules(platform / "rcx_patterns.rules", out / "rcx_patterns.rules", layers)
    except KitError as error:
        fail(str(error))
    except OSError as error:
        fail(f"cannot write {error.filename}: {error.strerror}")
    print(f"kit_update: PASS, {len(names)} banned cells and the wire capacitance of M1 to M7 derived in {out}", flush=True)


if __name__ == "__main__":
    main()
