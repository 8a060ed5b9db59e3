#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# Registers are matched on their RTL name with the trailing bit indices left off, so a pattern names
# the signal with its generate scopes. Every register must match exactly one pattern.
STRUCTURES = [
    ("slice", [
        ("grid cache", r"u_slice\.g_slot\[\d+\]\.g_word\[\d+\]\.entries"),
        ("bin index and selects (stages 10 and 11)",
         r"u_slice\.(luma_high_s10|scaled_low_s10|slot_s10|grid_s11|bin_fraction_s11)"),
        ("intensity interpolation (stages 12 and 13)", r"u_slice\.(low_s12|step_s12|bin_fraction_s12|intensity_s13)"),
        ("y interpolation (stage 14)", r"u_slice\.row_s14"),
        ("x interpolation (stage 15)", r"u_slice\.base_s15"),
        ("position, fraction and log transport",
         r"u_slice\.(log_s\d+|luma_s\d+|row_fraction_s\d+|column_fraction_s\d+|grid_valid_s\d+|valid_s1[0-4]|eol_s10"
         r"|last_line_s10|advance_s10|next_row[01]_s10|refill_(column|slot)_s10)"),
        ("fetch control and grid port",
         r"u_slice\.(grid_pending|frame_over|fetch_\w+|line_(macro|group)[01]|line_half"
         r"|memory_(enable|write|address)|write_data|(request|access|fill)_tag)"),
    ]),
    ("blur", [
        ("cell window", r"u_blur\.(left_cells|middle_cells|current)"),
        ("x blur", r"u_blur\.x_(new|previous|older)"),
        ("divider inputs", r"u_blur\.((quotient|remainder|divisor)\[0\]|held_dividend|held_divisor)"),
        ("divider stages", r"u_blur\.(quotient|remainder|divisor)\[[1-8]\]"),
        ("band products", r"u_blur\.((older|previous|fresh)_product|fresh_mean|fresh_weight)"),
        ("band port and slot word", r"u_blur\.(band_(enable|write|address|write_data)|slot_word)"),
        ("grid words and queue",
         r"u_blur\.(g_fifo\[\d+\]\.stored|fifo_(read|write|used)|middle_lanes|last_lanes|reserved|final_pending"
         r"|grid_done)"),
        ("step sum and count", r"u_blur\.step_(sum|count)"),
        ("step control",
         r"u_blur\.(phase|band|draining|datapath_busy|drain_(bin|tail)|step_(valid|window|read|cell|bin|context)"
         r"|(window|slot|mean|row|queue|grid)_context)"),
    ]),
    ("merge", [
        ("hat weights", r"u_merge\.(weight_s[234]|weight_sum_s3)"),
        ("reciprocal table", r"u_merge\.reciprocal_s[456]"),
        ("weight products and sum", r"u_merge\.(product_s5|sum_s6)"),
        ("reciprocal product", r"u_merge\.(upper|lower)_s7"),
        ("merged sum", r"u_merge\.merged_s8"),
    ]),
    ("splat", [
        ("line buffer port and words",
         r"u_splat\.(linebuf_\w+|prefetch_pending|read_delay[12]|next_word|current_word)"),
        ("window and luminance", r"u_splat\.(previous_pixel|a_this_line|a_above_line|b_total|b_bin)"),
        ("accumulator bins", r"u_splat\.g_bin\[\d+\]\.stored_(sum|count)"),
        ("queue banks", r"u_splat\.g_queue\[\d+\]\.stored_(sum|count|segment)"),
        ("segment and flush control",
         r"u_splat\.([ab]_(valid|sof|start|end|segment)|bank_(full|segment)|queue_(used|head)|flush_bin)"),
    ]),
    ("compress", [
        ("scale, detail and log sum", r"u_compress\.(base_s16|log_s16|scaled_s17|detail_s17|out_log_s18)"),
        ("exp2", r"u_compress\.(mantissa_s19|shift_s19|linear_s20)"),
        ("output curve", r"u_compress\.(fraction_s2[12]|pixel_s23)"),
    ]),
    ("frame timing", [
        ("input register and position", r"u_frame_timing\.(started|next_[xy]|raw_s1|side_s1)"),
        ("settings copies",
         r"u_frame_timing\.(width_s1|height_s1|cells_[xy]_s1|factor_s1|offset_s1|read_half_s1|status_frames"
         r"|cfg_s(8|9|16))"),
        ("stream checks and status",
         r"u_frame_timing\.(geometry_invalid|frame_muted|beyond_width|hblank_broken_line|previous_line_(words|overrun)"
         r"|frame_(active|complete|clean)|last_was_eol|idle_count|grid_valid_s1|status_(in_vblank|errors)"
         r"|clear_toggle_seen)"),
        ("sideband and zero-tag delay lines", r"u_frame_timing\.(side_line|marker_line|zero_line)"),
        ("output register", r"u_frame_timing\.out_(valid|sof|eol|pixel)"),
    ]),
    ("linearizers", [
        ("fraction delay", r"g_linearize\[\d+\]\.u_linearize\.fraction_s[23]"),
        ("table interpolation", r"g_linearize\[\d+\]\.u_linearize\.lin_s4"),
    ]),
    ("register access", [
        ("AXI slave", r"u_axi_slave\.\w+"),
        ("settings and status clear", r"u_regs\.(set_\w+|status_clear\w*)"),
        ("register read and table request", r"u_regs\.(access_\w+|table_request)"),
        ("table port", r"u_table_port\.\w+"),
    ]),
    ("memory wrappers", [
        ("table read registers", r"u_(lin[0-2]|ocurve)\.read_(data|strobe)"),
        ("line, band and grid read registers", r"u_(linebuf|band|grid[0-2])\.read_(data|strobe)"),
    ]),
    ("clocks, resets and ports", [
        ("clock divider", r"u_clock_divider\.enable_q"),
        ("reset synchronizers", r"u_(core|axi)_reset\.stage[12]_n"),
    ]),
]

# macro input pins are endpoints of their own structures, by macro kind; the line, band and grid macros
# are 512x64 in the product and 256x64 in the derivative
MACRO = re.compile(r"^RM_IHPSG13_")
MACRO_INPUTS = [
    ("memory wrappers", "table SRAM inputs", r"RM_IHPSG13_1P_256x32_\w+"),
    ("memory wrappers", "line, band and grid SRAM inputs", r"RM_IHPSG13_1P_(512|256)x64_\w+"),
]

TOP = "clocks, resets and ports"
CLOCK_GATES = "clock gates"
CLOCK_NETWORK = "clock network"
RESET_NETWORK = "reset network"
TIE_CELLS = "tie cells"
PORT_DRIVERS = "output port drivers"
NO_LOAD = "cells without load"
NO_OUTPUT = "cells without output pin"
BETWEEN_UNITS = "shared between units"
SPECIAL_ROWS = [CLOCK_GATES, CLOCK_NETWORK, RESET_NETWORK, TIE_CELLS, PORT_DRIVERS, NO_LOAD, NO_OUTPUT]

KIND_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")


class InputError(Exception):
    pass


def close_to(a, b, terms):
    return abs(a - b) <= 0.0005 * terms + 0.001


# liberty

LIBERTY_TOKEN = re.compile(r'"((?:[^"\\]|\\.)*)"|/\*.*?\*/|\\\r?\n|\s+|([(){}:;,])|([^\s(){}:;,"]+)|(.)', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []


def liberty_tokens(text, path):
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(4) is not None:
            line = text.count("\n", 0, match.start()) + 1
            raise InputError(f"{path}:{line}: character not understood: {match.group(4)!r}")
        if match.group(1) is not None:
            tokens.append(("string", match.group(1), match.start()))
        elif match.group(2) is not None:
            tokens.append((match.group(2), match.group(2), match.start()))
        elif match.group(3) is not None:
            tokens.append(("word", match.group(3), match.start()))
    return tokens


def read_liberty(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    tokens = liberty_tokens(text, path)
    position = 0

    def fail(message):
        offset = tokens[min(position, len(tokens) - 1)][2] if tokens else 0
        raise InputError(f"{path}:{text.count(chr(10), 0, offset) + 1}: {message}")

    def take(kind):
        nonlocal position
        if position >= len(tokens) or tokens[position][0] != kind:
            fail(f"expected {kind!r}")
        position += 1
        return tokens[position - 1][1]

    def statements(group):
        nonlocal position
        while position < len(tokens) and tokens[position][0] != "}":
            if tokens[position][0] == ";":
                position += 1
                continue
            if tokens[position][0] not in ("word", "string"):
                fail(f"statement not understood at {tokens[position][1]!r}")
            name = tokens[position][1]
            position += 1
            if position < len(tokens) and tokens[position][0] == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position][0] not in (";", "}"):
                    value.append(tokens[position][1])
                    position += 1
                group.attributes[name] = " ".join(value)
            elif position < len(tokens) and tokens[position][0] == "(":
                position += 1
                arguments = []
                while position < len(tokens) and tokens[position][0] != ")":
                    if tokens[position][0] != ",":
                        arguments.append(tokens[position][1])
                    position += 1
                take(")")
                if position < len(tokens) and tokens[position][0] == "{":
                    position += 1
                    child = Group(name, arguments)
                    statements(child)
                    take("}")
                    group.groups.append(child)
            else:
                fail(f"statement not understood at {name!r}")

    top = Group("file", [])
    statements(top)
    if position != len(tokens):
        fail("unbalanced '}'")
    libraries = [group for group in top.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise InputError(f"{path}: {len(libraries)} library groups, expected one")
    cells = {}
    for group in libraries[0].groups:
        if group.kind == "cell":
            for name in group.names:
                cells[name] = cell_info(name, group)
    if not cells:
        raise InputError(f"{path}: no cell")
    return cells


def signal_names(expression):
    return set(re.findall(r"[A-Za-z_]\w*", expression))


def cell_info(name, group):
    area = group.attributes.get("area")
    info = {"area": None, "pins": {}, "kind": "combinational", "roles": {}}
    if area is not None:
        try:
            info["area"] = float(area)
        except ValueError:
            raise InputError(f"cell {name}: area not understood: {area}")
    for pin in group.groups:
        if pin.kind != "pin":
            continue
        for pin_name in pin.names:
            info["pins"][pin_name] = pin.attributes.get("direction", "")
            for role in ("clock_gate_enable_pin", "clock_gate_clock_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if pin.attributes.get(role, "").lower() == "true":
                    info["roles"][pin_name] = role
    inputs = [pin for pin, direction in info["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in info["pins"].items() if direction == "output"]

    # the register's own storage group, not the test cell's copy
    storage = [child for child in group.groups if child.kind in ("ff", "latch")]
    if "clock_gating_integrated_cell" in group.attributes:
        info["kind"] = "clock gate"
    elif storage:
        info["kind"] = "register"
        for child in storage:
            for attribute, role in (("next_state", "data"), ("data_in", "data"), ("clocked_on", "clock"),
                                    ("enable", "clock"), ("clear", "reset"), ("preset", "reset")):
                for pin in signal_names(child.attributes.get(attribute, "")):
                    if pin in info["pins"]:
                        info["roles"].setdefault(pin, role)
    elif any(child.kind == "statetable" for child in group.groups):
        info["kind"] = "unknown sequential"
    elif outputs and not inputs:
        info["kind"] = "tie"
    elif not outputs:
        info["kind"] = "no output"
    return info


# netlist

VERILOG_TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\s+|(\\\S+)|([A-Za-z_][\w$]*)"
                           r"|(\d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+)|([()\[\]{}:;,.=#])|(.)", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}


class Netlist:
    def __init__(self):
        self.module = None
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.aliases = []


def verilog_tokens(text, path):
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastindex
        if kind is None:
            continue
        if kind == 5:
            line = text.count("\n", 0, match.start()) + 1
            raise InputError(f"{path}:{line}: character not understood: {match.group(5)!r}")
        tokens.append((("escaped", "name", "number", "punct")[kind - 1], match.group(kind), match.start()))
    return tokens


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    tokens = verilog_tokens(text, path)
    netlist = Netlist()
    position = 0

    def fail(message):
        offset = tokens[min(position, len(tokens) - 1)][2] if tokens else 0
        raise InputError(f"{path}:{text.count(chr(10), 0, offset) + 1}: {message}")

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            fail("unexpected end of file")
        token = tokens[position]
        if expected is not None and token[1] != expected:
            fail(f"expected {expected!r}, found {token[1]!r}")
        position += 1
        return token

    def identifier():
        kind, value, _ = take()
        if kind == "escaped":
            return value
        if kind != "name":
            fail(f"expected a name, found {value!r}")
        return value

    def number():
        kind, value, _ = take()
        if kind != "number" or "'" in value:
            fail(f"expected an index, found {value!r}")
        return int(value)

    def span(first, last):
        step = -1 if first > last else 1
        return list(range(first, last + step, step))

    def expression():
        # bits from the most significant down; None is a constant bit
        if peek() == "{":
            take("{")
            if position + 1 < len(tokens) and tokens[position][0] == "number" and tokens[position + 1][1] == "{":
                times = number()
                take("{")
                inner = expression()
                while peek() == ",":
                    take(",")
                    inner += expression()
                take("}")
                take("}")
                return inner * times
            bits = expression()
            while peek() == ",":
                take(",")
                bits += expression()
            take("}")
            return bits
        kind, value, _ = tokens[position] if position < len(tokens) else (None, None, None)
        if kind == "number":
            take()
            size = re.match(r"^(\d+)'", value)
            if not size:
                fail(f"constant without a width: {value}")
            return [None] * int(size.group(1))
        name = identifier()
        width = netlist.widths.get(name)
        if peek() == "[":
            take("[")
            first = number()
            last = first
            if peek() == ":":
                take(":")
                last = number()
            take("]")
            return [f"{name}[{index}]" for index in span(first, last)]
        if width is None:
            return [name]
        return [f"{name}[{index}]" for index in width]

    def declaration(keyword):
        width = None
        if peek() == "signed":
            take()
        if peek() == "[":
            take("[")
            first = number()
            take(":")
            last = number()
            take("]")
            width = span(first, last)
        while True:
            name = identifier()
            netlist.widths[name] = width
            bits = [name] if width is None else [f"{name}[{index}]" for index in width]
            if keyword == "input":
                netlist.inputs.extend(bits)
            elif keyword == "output":
                netlist.outputs.extend(bits)
            elif keyword == "inout":
                fail(f"inout port {name} not supported")
            if peek() != ",":
                break
            take(",")
        take(";")

    def instance(master):
        nonlocal position
        if peek() == "#":
            take("#")
            take("(")
            depth = 1
            while depth:
                value = take()[1]
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = identifier()
        take("(")
        pins = []
        while peek() != ")":
            if peek() != ".":
                fail(f"instance {name}: only named pin connections are understood")
            take(".")
            pin = identifier()
            take("(")
            bits = [] if peek() == ")" else expression()
            take(")")
            pins.append((pin, bits))
            if peek() == ",":
                take(",")
        take(")")
        take(";")
        netlist.instances.append((master, name, pins))

    while position < len(tokens):
        word = take()[1]
        if word != "module":
            fail(f"statement outside a module: {word}")
        if netlist.module is not None:
            fail("a second module; the breakdown needs a flat netlist")
        netlist.module = identifier()
        if peek() == "(":
            take("(")
            while peek() != ")":
                identifier()
                if peek() == ",":
                    take(",")
            take(")")
        take(";")
        while True:
            kind, word, _ = tokens[position] if position < len(tokens) else (None, None, None)
            if word is None:
                fail("no endmodule")
            if word == "endmodule":
                take()
                break
            if kind == "name" and word in DECLARATIONS:
                take()
                declaration(word)
            elif word == "assign":
                take()
                left = expression()
                take("=")
                right = expression()
                take(";")
                if len(left) != len(right):
                    fail("assign of unequal widths")
                netlist.aliases.extend(zip(left, right))
            elif kind in ("name", "escaped"):
                take()
                instance(word)
            else:
                fail(f"statement not understood at {word!r}")
    if netlist.module is None:
        raise InputError(f"{path}: no module")
    return netlist


# attribution

class Design:
    def __init__(self, netlist, cells):
        self.names = []
        self.masters = []
        self.kinds = []
        self.areas = []
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.driver = {}
        self.connect(netlist, cells)

    def connect(self, netlist, cells):
        # assigns join nets; a net tied to a constant by assign carries no signal
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                bit = parent[bit]
            return bit

        constant = set()
        for left, right in netlist.aliases:
            if right is None:
                constant.add(left)
            elif left is not None:
                parent[find(left)] = find(right)
        constant = {find(bit) for bit in constant}

        def net(bit):
            if bit is None:
                return None
            root = find(bit)
            return None if root in constant else root

        for bit in netlist.inputs:
            self.driver[net(bit)] = ("port", bit)
        self.output_ports = {net(bit) for bit in netlist.outputs} - {None}
        macro_pins = []
        for master, name, pins in netlist.instances:
            index = len(self.names)
            label = name.lstrip("\\")
            self.names.append(label)
            self.masters.append(master)
            cell = cells.get(master)
            if cell is None:
                if not MACRO.match(master):
                    raise InputError(f"instance {label}: cell {master} is not in the Liberty file")
                self.kinds.append("macro")
                self.areas.append(0.0)
                for pin, bits in pins:
                    for place, bit in enumerate(bits):
                        if net(bit) is not None:
                            macro_pins.append((net(bit), index, f"{pin}[{len(bits) - 1 - place}]"))
                continue
            if cell["area"] is None:
                raise InputError(f"cell {master} (instance {label}) has no area in the Liberty file")
            if cell["kind"] == "unknown sequential":
                raise InputError(f"cell {master}: a state table that is no clock gate is not understood")
            self.kinds.append(cell["kind"])
            self.areas.append(cell["area"])
            for pin, bits in pins:
                direction = cell["pins"].get(pin)
                if direction is None:
                    raise InputError(f"instance {label}: cell {master} has no pin {pin}")
                if len(bits) > 1:
                    raise InputError(f"instance {label}: {len(bits)} bits on pin {pin}")
                wire = net(bits[0]) if bits else None
                if wire is None:
                    continue
                if direction == "output":
                    self.drive(wire, index, pin)
                    self.outputs[index].append(wire)
                elif direction == "input":
                    if cell["kind"] in ("register", "clock gate") and pin not in cell["roles"]:
                        raise InputError(f"cell {master}: the role of input pin {pin} is not known")
                    self.loads[wire].append((index, pin))
                else:
                    raise InputError(f"instance {label}: pin {pin} of {master} is {direction or 'without direction'}")

        # A macro pin on a net that nothing else drives is taken as the macro's output, because
        # the SRAM Liberty files are not read.
        undriven = defaultdict(list)
        for wire, index, pin in macro_pins:
            if wire in self.driver:
                self.loads[wire].append((index, pin))
            else:
                undriven[wire].append((index, pin))
        for wire, found in undriven.items():
            if len(found) > 1:
                listed = ", ".join(f"{self.names[index]}/{pin}" for index, pin in found[:4])
                raise InputError(f"net {wire} has no driver and {len(found)} macro pins: {listed}")
            self.drive(wire, *found[0])
            self.outputs[found[0][0]].append(wire)

    def drive(self, wire, index, pin):
        if wire in self.driver:
            raise InputError(f"net {wire} has two drivers: {self.describe(self.driver[wire])} and "
                             f"{self.names[index]}/{pin}")
        self.driver[wire] = (index, pin)

    def describe(self, driver):
        if driver[0] == "port":
            return f"port {driver[1]}"
        return f"{self.names[driver[0]]}/{driver[1]}"


def register_structures(design, table):
    compiled = [(number, re.compile(rf"(?:{pattern})(?:\[\d+\])*")) for number, pattern in table]
    structure_of = {}
    unmatched = []
    doubled = []
    for index, kind in enumerate(design.kinds):
        if kind != "register":
            continue
        signal = KIND_SUFFIX.sub("", design.names[index])
        found = [number for number, pattern in compiled if pattern.fullmatch(signal)]
        if not found:
            unmatched.append(design.names[index])
        elif len(found) > 1:
            doubled.append(design.names[index])
        else:
            structure_of[index] = found[0]
    if unmatched:
        raise InputError(f"registers matched by no structure ({len(unmatched)}): {', '.join(unmatched[:5])}")
    if doubled:
        raise InputError(f"registers matched by two structures ({len(doubled)}): {', '.join(doubled[:5])}")
    return structure_of


def attribute(design, cells, structure_of, macro_structure, special_bits):
    clock_bit, reset_bit, port_bit = special_bits
    comb = [kind == "combinational" for kind in design.kinds]

    def role(index, pin):
        return cells[design.masters[index]]["roles"][pin]

    # structures behind each clock gate
    gated = {}
    for gate, kind in enumerate(design.kinds):
        if kind != "clock gate":
            continue
        mask = 0
        pending = list(design.outputs[gate])
        seen = set(pending)
        while pending:
            for index, pin in design.loads[pending.pop()]:
                kind = design.kinds[index]
                follow = comb[index] or (kind == "clock gate" and role(index, pin) == "clock_gate_clock_pin")
                if kind == "register" and role(index, pin) == "clock":
                    mask |= 1 << structure_of[index]
                elif follow:
                    for wire in design.outputs[index]:
                        if wire not in seen:
                            seen.add(wire)
                            pending.append(wire)
        if not mask:
            raise InputError(f"clock gate {design.names[gate]} clocks no register")
        gated[gate] = mask

    # endpoints seen directly by each combinational cell
    direct = [0] * len(design.kinds)
    successors = [[] for _ in design.kinds]
    for index in range(len(design.kinds)):
        if not comb[index]:
            continue
        for wire in design.outputs[index]:
            if wire in design.output_ports:
                direct[index] |= port_bit
            for load, pin in design.loads[wire]:
                kind = design.kinds[load]
                if comb[load]:
                    successors[index].append(load)
                elif kind == "register":
                    pin_role = role(load, pin)
                    if pin_role == "data":
                        direct[index] |= 1 << structure_of[load]
                    else:
                        direct[index] |= clock_bit if pin_role == "clock" else reset_bit
                elif kind == "clock gate":
                    pin_role = role(load, pin)
                    direct[index] |= gated[load] if pin_role == "clock_gate_enable_pin" else clock_bit
                elif kind == "macro":
                    direct[index] |= clock_bit if pin.split("[")[0].endswith("CLK") else macro_structure[load]

    # forward closure, in post order without recursion
    reach = [None] * len(design.kinds)
    state = [0] * len(design.kinds)
    for start in range(len(design.kinds)):
        if not comb[start] or state[start]:
            continue
        stack = [(start, 0)]
        state[start] = 1
        while stack:
            index, place = stack[-1]
            following = successors[index]
            if place < len(following):
                stack[-1] = (index, place + 1)
                load = following[place]
                if state[load] == 1:
                    raise InputError(f"combinational loop through {design.names[load]}")
                if state[load] == 0:
                    state[load] = 1
                    stack.append((load, 0))
                continue
            mask = direct[index]
            for load in following:
                mask |= reach[load]
            reach[index] = mask
            state[index] = 2
            stack.pop()
    return reach


def build_rows(table_units):
    rows = []
    table = []
    macro_rows = []
    for unit, structures in table_units:
        for name, pattern in structures:
            table.append((len(rows), pattern))
            rows.append((unit, name))
        for macro_unit, name, pattern in MACRO_INPUTS:
            if macro_unit == unit:
                macro_rows.append((len(rows), re.compile(pattern)))
                rows.append((unit, name))
        if unit == TOP:
            rows.extend((unit, name) for name in SPECIAL_ROWS)
        rows.append((unit, f"shared within {unit}"))
    rows.append((BETWEEN_UNITS, BETWEEN_UNITS))
    return rows, table, macro_rows


def main():
    parser = argparse.ArgumentParser(description="Standard cells of a flat netlist by main structure of each unit.")
    parser.add_argument("netlist", help="flat synthesized netlist (Verilog)")
    parser.add_argument("liberty", help="standard-cell Liberty file, for areas and pin directions")
    parser.add_argument("--rst", action="store_true", help="print only the list-table")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        netlist = read_netlist(args.netlist)
        design = Design(netlist, cells)
        rows, table, macro_rows = build_rows(STRUCTURES)
        special_bits = (1 << len(rows), 1 << (len(rows) + 1), 1 << (len(rows) + 2))
        row_number = {row: number for number, row in enumerate(rows)}
        unit_of = [unit for unit, _ in rows]
        structure_of = register_structures(design, table)

        macro_structure = {}
        for index, kind in enumerate(design.kinds):
            if kind == "macro":
                found = [number for number, pattern in macro_rows if pattern.fullmatch(design.masters[index])]
                if len(found) != 1:
                    raise InputError(f"macro {design.names[index]} ({design.masters[index]}) matches "
                                     f"{len(found)} SRAM input structures")
                macro_structure[index] = 1 << found[0]

        reach = attribute(design, cells, structure_of, macro_structure, special_bits)
    except InputError as error:
        sys.exit(f"structure_breakdown: {error}")

    # one row for every standard cell
    structures_mask = special_bits[0] - 1
    macro_numbers = {number for number, _ in macro_rows}
    cell_count = [0] * len(rows)
    register_count = [0] * len(rows)
    area = [0.0] * len(rows)
    for index, kind in enumerate(design.kinds):
        if kind == "macro":
            continue
        if kind == "register":
            row = structure_of[index]
            register_count[row] += 1
        elif kind == "clock gate":
            row = row_number[(TOP, CLOCK_GATES)]
        elif kind == "tie":
            row = row_number[(TOP, TIE_CELLS)]
        elif kind == "no output":
            row = row_number[(TOP, NO_OUTPUT)]
        else:
            mask = reach[index]
            if mask & special_bits[0]:
                row = row_number[(TOP, CLOCK_NETWORK)]
            elif mask & special_bits[1]:
                row = row_number[(TOP, RESET_NETWORK)]
            elif mask & structures_mask:
                # registers decide; macro pins count only for a cell that reaches no register
                reached = [number for number in range(len(rows)) if mask >> number & 1]
                chosen = [number for number in reached if number not in macro_numbers] or reached
                units = {unit_of[number] for number in chosen}
                if len(chosen) == 1:
                    row = chosen[0]
                elif len(units) == 1:
                    unit = units.pop()
                    row = row_number[(unit, f"shared within {unit}")]
                else:
                    row = row_number[(BETWEEN_UNITS, BETWEEN_UNITS)]
            elif mask & special_bits[2]:
                row = row_number[(TOP, PORT_DRIVERS)]
            else:
                row = row_number[(TOP, NO_LOAD)]
        cell_count[row] += 1
        area[row] += design.areas[index]

    standard = [index for index, kind in enumerate(design.kinds) if kind != "macro"]
    netlist_area = sum(design.areas[index] for index in standard)
    netlist_registers = sum(1 for kind in design.kinds if kind == "register")
    total_cells = sum(cell_count)
    total_area = sum(area)
    if total_cells != len(standard) or sum(register_count) != netlist_registers:
        sys.exit(f"structure_breakdown: the rows hold {total_cells} cells and {sum(register_count)} registers, "
                 f"the netlist {len(standard)} and {netlist_registers}")
    if not close_to(total_area, netlist_area, len(standard)):
        sys.exit(f"structure_breakdown: the rows hold {total_area:.3f} um2, the netlist {netlist_area:.3f}")
    if not total_cells:
        sys.exit("structure_breakdown: the netlist holds no standard cell")

    heading = ("Unit", "Structure", "Cells", "Registers", "Area (um2)", "Cells (%)", "Area (%)")
    lines = []
    last_unit = None
    for number, (unit, name) in enumerate(rows):
        if not cell_count[number]:
            continue
        lines.append((unit if unit != last_unit else "", name if name != unit else "", f"{cell_count[number]:,}",
                      f"{register_count[number]:,}", f"{area[number]:,.0f}",
                      f"{100 * cell_count[number] / total_cells:.1f}", f"{100 * area[number] / total_area:.1f}"))
        last_unit = unit
    lines.append(("total", "", f"{total_cells:,}", f"{sum(register_count):,}", f"{total_area:,.0f}", "100.0", "100.0"))

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for line in [heading] + lines:
        print(f"   * - {line[0]}".rstrip())
        for value in line[1:]:
            print(f"     - {value}".rstrip())
    if not args.rst:
        macros = sum(1 for kind in design.kinds if kind == "macro")
        print()
        print(f"structure_breakdown: {total_cells:,} standard cells, {sum(register_count):,} registers and "
              f"{total_area:,.0f} um2 in {sum(1 for count in cell_count if count)} rows; "
              f"{macros} SRAM macros not counted")


if __name__ == "__main__":
    main()
