#!/usr/bin/env python3
import argparse
import re
import sys

CHAIN_COUNT = 8
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1"}
SYNCHRONIZER_FIRST_STAGES = [re.compile(r"^u_core_reset\.stage1_n\b"), re.compile(r"^u_axi_reset\.stage1_n\b")]
# lines that flow/scan.tcl prints once a chain is stitched
REPORT_LINE = re.compile(r"^scan chain (\d+): (\d+) flops, ends on (\S+)\s*$")


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


def strip_comments(text):
    # one pass, so that a line comment of asterisks opens no block comment
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def read_models(paths):
    # per cell: output pins, input pins, and the primitive of a one-input cell (buf or not)
    models = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = strip_comments(handle.read())
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}")
        for found in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, body = found.group(1), found.group(2)
            body = re.sub(r"\bspecify\b.*?\bendspecify\b", " ", body, flags=re.S)
            pins = {}
            for direction, names in re.findall(r"\b(input|output|inout)\b(?:\s*\[[^\]]*\])?\s*([^;]*);", body):
                for pin in names.split(","):
                    pin = pin.strip()
                    if re.fullmatch(r"\w+", pin):
                        pins[pin] = direction
            primitives = re.findall(r"^\s*(\w+)\s*\(([^;]*)\)\s*;", body, re.M)
            kind = None
            inputs = [pin for pin, direction in pins.items() if direction == "input"]
            outputs = [pin for pin, direction in pins.items() if direction == "output"]
            if len(inputs) == 1 and len(outputs) == 1 and len(primitives) == 1:
                gate, terminals = primitives[0]
                if gate in ("buf", "not") and [t.strip() for t in terminals.split(",")] == outputs + inputs:
                    kind = gate
            if {"SCD", "SCE", "CLK"} <= set(inputs) and outputs == ["Q"]:
                kind = "scan_flop"
            models[name] = {"outputs": set(outputs), "inputs": inputs, "kind": kind}
    if not any(model["kind"] == "scan_flop" for model in models.values()):
        raise InputError("no scan flop among the cell models")
    return models


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return [part.strip() for part in expression[1:-1].split(",")]
    return [expression]


def read_netlist(path, models):
    try:
        with open(path) as handle:
            text = strip_comments(handle.read())
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    modules = re.findall(r"\bmodule\s+(" + IDENTIFIER + r")", text)
    if len(modules) != 1:
        raise InputError(f"{path}: expected one flat module, found {len(modules)}")
    body = text.split("endmodule")[0]
    statements = body.split(";")[1:]

    instances = {}
    drivers = {}
    for statement in statements:
        statement = " ".join(statement.split())
        if not statement:
            continue
        word = re.match(r"^\w+", statement)
        if word and word.group(0) in DECLARATIONS:
            continue
        if word and word.group(0) == "assign":
            raise InputError(f"{path}: assign statements are not traced: {statement[:80]}")
        found = INSTANCE.match(statement)
        if not found:
            raise InputError(f"{path}: statement not understood: {statement[:80]}")
        master, name, connections = found.group(1), plain(found.group(2)), found.group(3)
        if master not in models:
            raise InputError(f"{path}: no model for {master} ({name})")
        pins = {}
        for pin, expression in CONNECTION.findall(connections):
            bits = [plain(bit) for bit in split_bits(expression) if bit]
            pins[pin] = bits
            if pin in models[master]["outputs"]:
                for bit in bits:
                    if bit in drivers:
                        raise InputError(f"{path}: net {bit} has two drivers, {drivers[bit][0]} and {name}")
                    drivers[bit] = (name, pin)
        instances[name] = (master, pins)
    if not instances:
        raise InputError(f"{path}: no cell instance")
    return instances, drivers


def read_chain_report(path):
    chains = {}
    try:
        with open(path) as handle:
            for line in handle:
                found = REPORT_LINE.match(line)
                if found:
                    chains[int(found.group(1))] = (int(found.group(2)), plain(found.group(3)))
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if not chains:
        raise InputError(f"{path}: no chain lines")
    return chains


def single(pins, pin):
    bits = pins.get(pin, [])
    return bits[0] if len(bits) == 1 else None


def walk_back(net, instances, drivers, models):
    # through buffers and inverters to the driving flop or port
    inverted = False
    while net is not None:
        if net not in drivers:
            return None, net, inverted
        name, pin = drivers[net]
        master, pins = instances[name]
        kind = models[master]["kind"]
        if kind == "scan_flop":
            return name, net, inverted
        if kind not in ("buf", "not"):
            return None, f"{net} (driven by {master} {name}.{pin})", inverted
        if kind == "not":
            inverted = not inverted
        net = single(pins, models[master]["inputs"][0])
    return None, "an unconnected input", inverted


def trace(instances, drivers, models, report):
    faults = []
    flops = {name for name, (master, _) in instances.items() if models[master]["kind"] == "scan_flop"}
    chains = []
    seen = {}
    for chain in range(CHAIN_COUNT):
        scan_in = f"scan_in[{chain}]"
        order = []
        inverted = False
        net = f"scan_out[{chain}]"
        status = "traced"
        while True:
            flop, reached, flipped = walk_back(net, instances, drivers, models)
            inverted ^= flipped
            if flop is None:
                if reached != scan_in:
                    status = f"broken, reaches {reached}"
                break
            if flop in seen:
                status = f"broken, {flop} is already on chain {seen[flop]}"
                break
            seen[flop] = chain
            order.append(flop)
            net = single(instances[flop][1], "SCD")
        order.reverse()
        chains.append({"order": order, "inverted": inverted, "status": status})

        if status != "traced":
            faults.append(f"chain {chain}: {status}")
        elif not order:
            faults.append(f"chain {chain}: no flop between {scan_in} and scan_out[{chain}]")
        else:
            last = order[-1]
            if any(pattern.match(last) for pattern in SYNCHRONIZER_FIRST_STAGES):
                faults.append(f"chain {chain}: ends on a reset synchronizer's first stage, {last}")
        if chain not in report:
            faults.append(f"chain {chain}: not in the chain report")
        elif status == "traced":
            length, end = report[chain]
            if length != len(order):
                faults.append(f"chain {chain}: {len(order)} flops traced, {length} in the chain report")
            if order and end != order[-1]:
                faults.append(f"chain {chain}: ends on {order[-1]}, the chain report says {end}")

    orphans = sorted(flops - set(seen))
    for flop in orphans[:20]:
        faults.append(f"scan flop {flop} is on no chain")
    if len(orphans) > 20:
        faults.append(f"{len(orphans) - 20} more scan flops are on no chain")

    # every scan enable must come from the scan_en port, or a flop off it captures in shift
    stray = []
    for flop in sorted(flops):
        _, reached, inverted = walk_back(single(instances[flop][1], "SCE"), instances, drivers, models)
        if reached != "scan_en" or inverted:
            stray.append((flop, reached, inverted))
    for flop, reached, inverted in stray[:20]:
        faults.append(f"scan flop {flop}: scan enable from {reached}{' inverted' if inverted else ''}")
    if len(stray) > 20:
        faults.append(f"{len(stray) - 20} more scan flops have a scan enable not from scan_en")
    return chains, flops, faults


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a flat gate netlist")
    parser.add_argument("netlist")
    parser.add_argument("--models", action="append", required=True, help="Verilog cell models")
    parser.add_argument("--chain-report", required=True, help="log with the flow's 'scan chain N:' lines")
    parser.add_argument("--plusargs", required=True, help="chain lengths and polarities for the testbench")
    parser.add_argument("--order", required=True, help="flops of each chain from scan_in to scan_out")
    options = parser.parse_args()

    try:
        models = read_models(options.models)
        report = read_chain_report(options.chain_report)
        instances, drivers = read_netlist(options.netlist, models)
    except InputError as error:
        print(f"scan_chains: error: {error}", file=sys.stderr)
        with open(options.plusargs, "w") as handle:
            handle.write("")
        return 2

    chains, flops, faults = trace(instances, drivers, models, report)

    # the testbench shifts by the reported length, so a chain that the netlist shortens shows as a mismatch
    with open(options.plusargs, "w") as handle:
        for chain, found in enumerate(chains):
            if chain in report:
                handle.write(f"+scan_length_{chain}={report[chain][0]}\n")
            handle.write(f"+scan_inverted_{chain}={int(found['inverted'])}\n")
    with open(options.order, "w") as handle:
        for chain, found in enumerate(chains):
            for position, flop in enumerate(found["order"]):
                handle.write(f"{chain}\t{position}\t{flop}\n")

    for chain, found in enumerate(chains):
        order = found["order"]
        reported = report[chain][0] if chain in report else "no"
        ends = f", ends on {order[-1]}" if order else ""
        print(f"scan_chains: chain {chain}: {len(order)} flops traced, {reported} reported, "
              f"{'inverted' if found['inverted'] else 'not inverted'}, {found['status']}{ends}")
    on_chains = sum(len(found["order"]) for found in chains)
    print(f"scan_chains: {on_chains} of {len(flops)} scan flops on the {CHAIN_COUNT} chains")
    for fault in faults:
        print(f"scan_chains: FAIL {fault}")
    if faults:
        print(f"scan_chains: FAIL, {len(faults)} faults")
        return 1
    print("scan_chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
