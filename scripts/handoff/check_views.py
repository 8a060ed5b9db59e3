#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import os
import re
import shlex
import subprocess
import sys
import tomllib

from grade_clocks import grade_clocks

# The constraints hold each spare clock gate's enable at 1, against its tie-low, so that the spare flops
# are timed as a metal-only change leaves them; the timer warns once a gate, as expected.
SPARE_GATE_HELD = re.compile(r"^Warning 1521: propagated logic value 0 differs from constraint value of 1 on pin "
                             r"spare_\w+_slgcp_1_\d+/GATE\.$")


def problems_of(text):
    """error and warning lines of a tool run, less the spare gates' expected warnings"""
    return [line for line in text.splitlines()
            if re.match(r"^(Error|Warning)", line) and not SPARE_GATE_HELD.match(line)]


# each port belongs to one group; the clocks have no arc of their own to compare
PORT_GROUPS = [
    ("input stream (in_*)", "input", r"in_.*"),
    ("resets (rst_n, rst_axi_n)", "input", r"rst_n|rst_axi_n"),
    ("AXI clock enable (clk_axi_en)", "input", r"clk_axi_en"),
    ("AXI inputs (axi_*)", "input", r"axi_.*"),
    ("scan inputs (scan_in)", "input", r"scan_in\[\d+\]"),
    ("test controls (scan_en, test_mode)", "input", r"scan_en|test_mode"),
    ("output stream (out_*)", "output", r"out_.*"),
    ("AXI outputs (axi_*)", "output", r"axi_.*"),
    ("scan outputs (scan_out)", "output", r"scan_out\[\d+\]"),
]
CLOCK_PORTS = {"clk", "scan_clk"}
# a model's arc must lie within this share of the path that it stands for
TOLERANCE = 0.05
MODES = ["func", "scan_shift"]


class Checks:
    def __init__(self):
        self.results = []

    def record(self, name, passed, detail):
        self.results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def last_line(text):
    lines = text.strip().splitlines()
    return lines[-1] if lines else "no output"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_text(path):
    with open(path, errors="replace") as handle:
        return handle.read()


def bits(name, span):
    if span is None:
        return [name]
    high, low = span
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def netlist_ports(path, design):
    text = read_text(path)
    found = re.search(r"\bmodule\s+" + re.escape(design) + r"\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not found:
        raise ValueError(f"no module {design} in {path}")
    order = [name.strip() for name in found.group(1).split(",") if name.strip()]
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", found.group(2), re.M):
        for name in names.split(","):
            span = (int(high), int(low)) if high else None
            ports[name.strip()] = (direction, span)
    missing = [name for name in order if name not in ports]
    if missing:
        raise ValueError(f"{path}: ports without a declaration: {', '.join(missing)}")
    return order, ports


def lef_macro(path, design):
    text = read_text(path)
    found = re.search(r"^MACRO\s+" + re.escape(design) + r"\s*$(.*?)^END\s+" + re.escape(design) + r"\s*$",
                      text, re.S | re.M)
    if not found:
        raise ValueError(f"no MACRO {design} in {path}")
    body = found.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"{path}: MACRO {design} has no SIZE")
    pins = {}
    supplies = []
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.append(name)
            continue
        rects = [tuple(round(float(value), 3) for value in rect)
                 for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin)]
        pins[name] = ((direction.group(1).lower() if direction else None), rects)
    return (float(size.group(1)), float(size.group(2))), pins, supplies


def liberty_cell(path, design):
    text = read_text(path)
    library = re.search(r"^\s*library\s*\(\s*\"?([^\")\s]+)", text, re.M)
    types = {}
    for name, body in re.findall(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
        start = re.search(r"bit_from\s*:\s*(\d+)", body)
        end = re.search(r"bit_to\s*:\s*(\d+)", body)
        if start and end:
            types[name] = (int(start.group(1)), int(end.group(1)))
    cell = re.search(r"\bcell\s*\(\s*\"?" + re.escape(design) + r"\"?\s*\)", text)
    if not library or not cell:
        raise ValueError(f"{path}: no library or no cell {design}")
    body = text[cell.end():]
    pins = {}
    for found in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", body):
        head = body[found.end():found.end() + 400]
        direction = re.search(r"direction\s*:\s*(\w+)", head)
        bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", head)
        pins[(found.group(1), found.group(2))] = (direction.group(1) if direction else None,
                                                  types.get(bus_type.group(1)) if bus_type else None)
    return library.group(1), pins


def def_die_and_pins(path):
    die = None
    units = None
    pins = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA") and units:
                values = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in values]
            elif line.startswith("PINS"):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                start = re.match(r"\s*-\s+(\S+)\s", line)
                if start:
                    name = start.group(1).replace("\\", "")
                    pins[name] = {"rects": [], "place": None}
                shape = re.search(r"LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if shape:
                    pins[name]["rects"].append([int(value) for value in shape.groups()])
                place = re.search(r"(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
                if place:
                    pins[name]["place"] = (int(place.group(1)), int(place.group(2)), place.group(3))
    if die is None:
        raise ValueError(f"{path}: no DIEAREA")
    shapes = {}
    for name, pin in pins.items():
        if pin["place"] is None or pin["place"][2] != "N":
            shapes[name] = None
            continue
        x, y, _ = pin["place"]
        shapes[name] = sorted(tuple(round(value / units, 3) for value in (x + x0, y + y0, x + x1, y + y1))
                              for x0, y0, x1, y1 in pin["rects"])
    return die, shapes


def run(command, log, environment):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    return result.returncode, read_text(log)


def timing_lines(text):
    found = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) >= 3 and fields[0] in ("input", "output"):
            found[(fields[0], fields[1])] = None if fields[2] == "none" else fields[2:]
    return found


def group_of(name, direction):
    for label, group_direction, pattern in PORT_GROUPS:
        if group_direction == direction and re.fullmatch(pattern, name):
            return label
    return None


def check_ports(checks, views, design, order, ports, corners, def_path):
    netlist_bits = {}
    for name in order:
        direction, span = ports[name]
        for bit in bits(name, span):
            netlist_bits[bit] = direction
    buses = {name: span for name, (direction, span) in ports.items() if span}

    # abstract
    try:
        size, lef_pins, supplies = lef_macro(os.path.join(views, f"{design}.lef"), design)
    except (OSError, ValueError) as error:
        checks.record("lef ports", False, str(error))
        lef_pins = None
    if lef_pins is not None:
        faults = []
        for bit, direction in netlist_bits.items():
            if bit not in lef_pins:
                faults.append(f"{bit} missing")
            elif lef_pins[bit][0] != direction:
                faults.append(f"{bit} is {lef_pins[bit][0]}, not {direction}")
        faults += [f"{name} is not a netlist port" for name in lef_pins if name not in netlist_bits]
        for name, (high, low) in buses.items():
            indices = sorted(int(pin[len(name) + 1:-1]) for pin in lef_pins if re.fullmatch(
                re.escape(name) + r"\[\d+\]", pin))
            if indices != list(range(min(high, low), max(high, low) + 1)):
                faults.append(f"bus {name} has {len(indices)} bits in the LEF, not [{high}:{low}]")
        checks.record("lef ports", not faults,
                      f"{len(netlist_bits)} netlist pins in {len(order)} ports against {len(lef_pins)} LEF signal "
                      f"pins (supplies {', '.join(supplies) or 'none'})"
                      + (f"; {plural(len(faults), 'fault')}: {'; '.join(faults[:5])}" if faults else
                         ", same names, directions and bus ranges"))

        # the abstract's pins must lie where the layout has them, or the chip's wires miss the GDS
        try:
            die, def_pins = def_die_and_pins(def_path)
            faults = [name for name, (direction, rects) in lef_pins.items()
                      if def_pins.get(name) is None or sorted(rects) != def_pins[name]]
            outline = (f"LEF outline {size[0]:.2f} x {size[1]:.2f} um from (0, 0), die {die[2] - die[0]:.2f} x "
                       f"{die[3] - die[1]:.2f} um from ({die[0]:.2f}, {die[1]:.2f}) in the layout")
            checks.record("lef pin shapes", not faults,
                          f"{len(lef_pins) - len(faults)} of {len(lef_pins)} LEF signal pins match {def_path}; {outline}"
                          + (f"; differ: {', '.join(faults[:5])}" if faults else ""))
        except (OSError, ValueError) as error:
            checks.record("lef pin shapes", False, f"{def_path}: {error}")

    # each timing model
    for corner in corners:
        path = os.path.join(views, f"{design}_{corner}.lib")
        try:
            library, lib_pins = liberty_cell(path, design)
        except (OSError, ValueError) as error:
            checks.record(f"{corner} liberty ports", False, str(error))
            continue
        faults = []
        if library != f"{design}_{corner}":
            faults.append(f"library is named {library}")
        lib_bits = {}
        for (kind, name), (direction, span) in lib_pins.items():
            if kind == "pin":
                lib_bits[name] = direction
            elif name not in buses:
                faults.append(f"bus {name} is no netlist bus")
            elif span != buses[name]:
                faults.append(f"bus {name} is {span}, the netlist has {buses[name]}")
        for bit, direction in netlist_bits.items():
            if bit not in lib_bits:
                faults.append(f"{bit} missing")
            elif lib_bits[bit] != direction:
                faults.append(f"{bit} is {lib_bits[bit]}, not {direction}")
        faults += [f"{name} is not a netlist port" for name in lib_bits if name not in netlist_bits]
        faults += [f"bus {name} missing" for name in buses if ("bus", name) not in lib_pins]
        checks.record(f"{corner} liberty ports", not faults,
                      f"{len(lib_bits)} pins in {path}" + (f"; {plural(len(faults), 'fault')}: {'; '.join(faults[:5])}"
                                                          if faults else ", same names, directions and bus ranges"))


def compare_timing(checks, corner, order, ports, block, model):
    for label, direction, pattern in PORT_GROUPS:
        names = [bit for name in order if ports[name][0] == direction
                 for bit in bits(name, ports[name][1]) if group_of(bit, direction) == label]
        if not names:
            checks.record(f"{corner} {direction}s, {label}", False, "no netlist port in the group")
            continue
        faults = []
        compared = 0
        worst = None
        for name in names:
            key = (direction, name)
            if key not in block or key not in model:
                faults.append(f"{name} not reported by the {'block' if key not in block else 'model'} run")
                continue
            own, arc = block[key], model[key]
            if own is None and arc is None:
                continue
            if own is None or arc is None:
                faults.append(f"{name} has an arc only in the {'model' if own is None else 'block'}")
                continue
            try:
                own_value, arc_value = float(own[0]), float(arc[0])
                # an input's arc stands for data delay, setup and clock latency; an output's for its delay
                span = sum(abs(float(value)) for value in own[2:5]) if direction == "input" else abs(own_value)
            except (ValueError, IndexError):
                faults.append(f"{name}: line not understood ({own} / {arc})")
                continue
            compared += 1
            gap = abs(arc_value - own_value)
            allowed = TOLERANCE * span
            share = gap / allowed if allowed > 0 else float("inf")
            if worst is None or share > worst[0]:
                worst = (share, name, arc_value, own_value, gap, allowed)
            if gap > allowed:
                faults.append(f"{name} model {arc_value:.4f} block {own_value:.4f} ns, off by {gap:.4f} "
                              f"over {allowed:.4f}")
        arc_kind = "setup" if direction == "input" else "clock to output"
        if worst:
            detail = (f"{compared} of {len(names)} ports with {arc_kind} arcs, largest gap {worst[4]:.4f} ns at "
                      f"{worst[1]} (model {worst[2]:.4f}, block {worst[3]:.4f}, allowed {worst[5]:.4f})")
        else:
            detail = f"no {arc_kind} arc on any of {len(names)} ports, in the model or in the block"
        checks.record(f"{corner} {direction}s, {label}", not faults,
                      detail + (f"; {plural(len(faults), 'fault')}: {'; '.join(faults[:4])}" if faults else ""))
    strays = [name for name in order if name not in CLOCK_PORTS
              for bit in bits(name, ports[name][1]) if group_of(bit, ports[name][0]) is None]
    if strays:
        checks.record(f"{corner} port groups", False, f"ports in no group: {', '.join(strays)}")


def main():
    parser = argparse.ArgumentParser(description="read the hand-off views back as the chip team would")
    parser.add_argument("views", help="hand-off folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--grades", nargs="+", required=True,
                        help="speed grades as NAME:LIMITS, the grade's limits file with its clocks; the models "
                             "are written at the first")
    parser.add_argument("--def", dest="def_path", required=True, help="the run's final DEF")
    parser.add_argument("--router", required=True, help="router command that runs a Tcl script and exits")
    parser.add_argument("--sta", required=True, help="static timing command that runs a Tcl script and exits")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cell-models", nargs="+", required=True, help="Verilog models of the kit's cells and SRAMs")
    parser.add_argument("--chain-report", required=True, help="log with the flow's 'scan chain N:' lines")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    checks = Checks()
    views, design = options.views, options.design
    # each grade's clocks of each mode, with their periods, from its limits
    grades = []
    for text in options.grades:
        name, _, limits = text.partition(":")
        try:
            grades.append((name, {mode: grade_clocks(limits, mode) for mode in MODES}))
        except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
            print(f"handoff-check: FAIL, grade {text}: {error}")
            return 1
    os.makedirs(options.work, exist_ok=True)

    # files and manifest
    expected = [f"{design}.lef", f"{design}.v", f"{design}.gds", f"{design}_scan_chains.txt",
                f"{design}_manifest.sha256"]
    expected += [f"{design}_{corner}.{kind}" for corner in options.corners for kind in ("lib", "spef")]
    expected += [f"{design}_{grade}_{mode}.sdc" for grade, _ in grades for mode in MODES]
    missing = [name for name in expected if not os.path.isfile(os.path.join(views, name))]
    checks.record("files", not missing, f"{len(expected) - len(missing)} of {len(expected)} views present in {views}"
                  + (f"; missing: {', '.join(missing)}" if missing else ""))
    manifest = os.path.join(views, f"{design}_manifest.sha256")
    if os.path.isfile(manifest):
        listed = {}
        for line in read_text(manifest).splitlines():
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            listed[fields[-1]] = fields[0]
        present = [name for name in os.listdir(views) if name != os.path.basename(manifest)]
        faults = [f"{name} unlisted" for name in present if name not in listed]
        faults += [f"{name} missing" for name in listed if not os.path.isfile(os.path.join(views, name))]
        faults += [f"{name} differs" for name, digest in listed.items()
                   if os.path.isfile(os.path.join(views, name)) and sha256(os.path.join(views, name)) != digest]
        checks.record("manifest", not faults and listed,
                      f"{len(listed)} files listed" + (f"; {'; '.join(faults[:5])}" if faults else
                                                      ", every SHA-256 matches"))
    else:
        checks.record("manifest", False, f"{manifest} is missing")

    # ports of the netlist against the abstract and each model
    try:
        order, ports = netlist_ports(os.path.join(views, f"{design}.v"), design)
    except (OSError, ValueError) as error:
        checks.record("netlist ports", False, str(error))
        print("handoff-check: FAIL, the netlist's ports could not be read")
        return 1
    check_ports(checks, views, design, order, ports, options.corners, options.def_path)

    # a wrapper with the block's ports, for the sessions that hold the model as one cell
    wrapper = [f"module {design}_wrapper ({', '.join(order)});"]
    for name in order:
        direction, span = ports[name]
        wrapper.append(f"  {direction} {f'[{span[0]}:{span[1]}] ' if span else ''}{name};")
    wrapper.append(f"  {design} u_block ({', '.join(f'.{name}({name})' for name in order)});")
    wrapper.append("endmodule")
    with open(os.path.join(options.work, "wrapper.v"), "w") as handle:
        handle.write("\n".join(wrapper) + "\n")

    environment = dict(os.environ, CHECK_VIEWS=views, CHECK_WORK=options.work, CHECK_CLOCK=options.clock,
                       CHECK_CORNERS=" ".join(options.corners), CHECK_MODEL_SDC=f"{design}_{grades[0][0]}_func.sdc")
    router = shlex.split(options.router)
    sta = shlex.split(options.sta)
    jobs = {"load": (router + ["scripts/handoff/load_views.tcl"], {})}
    for corner in options.corners:
        jobs[f"block {corner}"] = (sta + ["scripts/handoff/block_timing.tcl"], {"CHECK_CORNER": corner})
        jobs[f"model {corner}"] = (sta + ["scripts/handoff/model_timing.tcl"], {"CHECK_CORNER": corner})
        for grade, _ in grades:
            for mode in MODES:
                jobs[f"sdc {grade} {mode} {corner}"] = (sta + ["scripts/handoff/read_sdc.tcl"],
                                                        {"CHECK_CORNER": corner,
                                                         "CHECK_SDC": f"{design}_{grade}_{mode}.sdc"})
    # the chains once more, traced back from each scan output through the hand-off netlist
    traced = os.path.join(options.work, "chains_traced.txt")
    jobs["chains"] = ([sys.executable, "scripts/scan_sim/scan_chains.py", "--chain-report", options.chain_report,
                       "--plusargs", os.path.join(options.work, "chains.f"), "--order", traced,
                       os.path.join(views, f"{design}.v")]
                      + [argument for model in options.cell_models for argument in ("--models", model)], {})
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = {name: pool.submit(run, command, os.path.join(options.work, name.replace(" ", "_") + ".log"),
                                     dict(environment, **extra))
                   for name, (command, extra) in jobs.items()}
        results = {name: future.result() for name, future in futures.items()}

    # loading
    status, text = results["load"]
    lines = [line[len("router: "):] for line in text.splitlines() if line.startswith("router: ")]
    errors = [line for line in text.splitlines() if re.match(r"^(\[ERROR|Error)", line)]
    checks.record("router load", status == 0 and len(lines) == len(options.corners) + 1 and not errors,
                  "; ".join(lines) if status == 0 and not errors else
                  f"exit {status}: {'; '.join(errors[:3]) or last_line(text)}")
    for corner in options.corners:
        for grade, wanted in grades:
            for mode in MODES:
                status, text = results[f"sdc {grade} {mode} {corner}"]
                summary = [line for line in text.splitlines() if line.startswith("sdc: ")]
                problems = problems_of(text)
                if status != 0 or not summary or problems:
                    checks.record(f"{corner} sdc {grade} {mode}", False,
                                  f"exit {status}: {'; '.join(problems[:3]) or last_line(text)}")
                    continue
                # the clocks and periods of the grade's limits in this mode, and no other clock
                clocks = dict(re.findall(r"(\S+) ([0-9.]+) ns", summary[0]))
                faults = [f"{clock} period {clocks.get(clock, 'missing')} ns, grade {grade} wants {want:.4f} ns"
                          for clock, want in wanted[mode].items()
                          if clock not in clocks or abs(float(clocks[clock]) - want) > 0.0005]
                faults += [f"clock {clock} is not in the grade's limits" for clock in clocks
                           if clock not in wanted[mode]]
                checks.record(f"{corner} sdc {grade} {mode}", not faults,
                              f"read on the hand-off netlist with the kit's {corner} Liberty, {summary[0][5:]}"
                              + (f"; {'; '.join(faults)}" if faults else ""))

    # scan chain order
    status, text = results["chains"]
    chain_file = os.path.join(views, f"{design}_scan_chains.txt")
    try:
        rows = [line.split("\t") for line in read_text(chain_file).splitlines()]
        with open(traced) as handle:
            expected_rows = [line.split("\t") for line in handle.read().splitlines()]
    except OSError as error:
        rows, expected_rows = None, None
        checks.record("scan chain file", False, str(error))
    if rows is not None:
        faults = []
        if status != 0:
            faults.append(f"the netlist trace failed: {last_line(text)}")
        if rows[:1] != [["chain", "position", "instance", "scan_in", "scan_out", "inverted"]]:
            faults.append("the column line is not chain, position, instance, scan_in, scan_out, inverted")
        body = rows[1:]
        bad = [row for row in body if len(row) != 6 or row[3] != f"scan_in[{row[0]}]"
               or row[4] != f"scan_out[{row[0]}]" or row[5] not in ("0", "1")]
        faults += [f"line not understood: {chr(9).join(row)}" for row in bad[:3]]
        if [row[:3] for row in body] != expected_rows:
            differ = next((index for index, (row, other) in enumerate(zip(body, expected_rows)) if row[:3] != other),
                          min(len(body), len(expected_rows)))
            faults.append(f"{len(body)} lines against {len(expected_rows)} traced, first difference at line "
                          f"{differ + 2}")
        chains = sorted({row[0] for row in body})
        checks.record("scan chain file", not faults,
                      f"{len(body)} registers on {len(chains)} chains, in the order of a trace back from each scan "
                      f"output through the hand-off netlist" if not faults else "; ".join(faults))

    # timing
    print("timing: block = hand-off netlist, the corner's SPEF and the functional constraints without port delays, "
          "driving cells and uncertainty; an input is late data delay from the port + setup - early capture clock "
          "latency from clk, with the 5% derates, an output is launch clock latency from clk + clock to output + "
          "path to the port, without derates; worst over the registers, ideal edges at the ports, the constraints' "
          "output loads")
    print("timing: model = the corner's Liberty as one cell in a wrapper, clk propagated so that its clock tree arcs "
          "count, ideal edges at the ports (zero slew on every setup and clock tree table), the same output loads")
    print(f"timing: a port passes where |model - block| <= {TOLERANCE:.0%} of the path that the arc stands for: data "
          "delay + setup + clock latency for an input, the delay itself for an output")
    for corner in options.corners:
        block_status, block_text = results[f"block {corner}"]
        model_status, model_text = results[f"model {corner}"]
        problems = problems_of(block_text + model_text)
        if block_status != 0 or model_status != 0 or problems:
            checks.record(f"{corner} timing", False,
                          f"block run exit {block_status}, model run exit {model_status}: {'; '.join(problems[:3])}")
            continue
        compare_timing(checks, corner, order, ports, timing_lines(block_text), timing_lines(model_text))

    failed = checks.results.count(False)
    if failed:
        print(f"handoff-check: FAIL, {failed} of {len(checks.results)} checks failed")
        return 1
    print(f"handoff-check: PASS, {len(checks.results)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
