#!/usr/bin/env python3
import os
import re
import sys

NETS_HEADER = re.compile(rb"^NETS (\d+) ;\s*$")
NETS_END = re.compile(rb"^END NETS\s*$")
WIRING_KEYWORDS = {b"ROUTED", b"FIXED", b"COVER", b"NOSHIELD"}
ORIENTS = {b"N", b"S", b"E", b"W", b"FN", b"FS", b"FE", b"FW"}
BARRED_LAYERS = {b"Metal5", b"TopMetal1", b"TopMetal2", b"Via4", b"TopVia1", b"TopVia2"}
# vias of the technology LEF are named after their cut layer
LEF_VIA = re.compile(rb"^(TopVia\d+|Via\d+)")


class SpliceError(Exception):
    pass


class Entry:
    def __init__(self, name, lines):
        self.name = name
        self.lines = lines

    def tokens(self):
        return b"".join(self.lines).split()


class Def:
    def __init__(self, path):
        self.path = path
        try:
            with open(path, "rb") as handle:
                self.lines = handle.read().splitlines(keepends=True)
        except OSError as error:
            raise SpliceError(f"{path}: {error.strerror}") from None
        self.parse_nets()
        self.vias = self.parse_vias()

    def parse_nets(self):
        starts = [index for index, line in enumerate(self.lines) if NETS_HEADER.match(line)]
        ends = [index for index, line in enumerate(self.lines) if NETS_END.match(line)]
        if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
            raise SpliceError(f"{self.path}: expected one NETS section")
        self.start, self.end = starts[0], ends[0]
        self.count = int(NETS_HEADER.match(self.lines[self.start]).group(1))
        self.entries = []
        self.by_name = {}
        index = self.start + 1
        while index < self.end:
            fields = self.lines[index].split()
            if len(fields) < 2 or fields[0] != b"-":
                raise SpliceError(f"{self.path}:{index + 1}: line not understood in NETS")
            first = index
            while self.lines[index].split()[-1:] != [b";"]:
                index += 1
                if index >= self.end:
                    raise SpliceError(f"{self.path}:{first + 1}: net {fields[1].decode()} has no end")
            entry = Entry(fields[1], self.lines[first:index + 1])
            if entry.name in self.by_name:
                raise SpliceError(f"{self.path}: net {entry.name.decode()} is written twice")
            self.entries.append(entry)
            self.by_name[entry.name] = entry
            index += 1
        if len(self.entries) != self.count:
            raise SpliceError(f"{self.path}: NETS says {self.count} nets, {len(self.entries)} are written")

    def parse_vias(self):
        vias = {}
        headers = [index for index, line in enumerate(self.lines) if re.match(rb"^VIAS \d+ ;", line)]
        if not headers:
            return vias
        tokens = []
        for line in self.lines[headers[0] + 1:]:
            if line.startswith(b"END VIAS"):
                break
            tokens += line.split()
        name = None
        for index, token in enumerate(tokens):
            if token == b"-":
                name = tokens[index + 1]
                vias[name] = set()
            elif token == b"LAYERS":
                vias[name].update(tokens[index + 1:index + 4])
            elif token in (b"RECT", b"POLYGON"):
                vias[name].add(tokens[index + 1])
        return vias

    def outside_nets(self):
        return self.lines[:self.start] + self.lines[self.end:]


def wiring_start(tokens):
    for index in range(len(tokens) - 1):
        if tokens[index] == b"+" and tokens[index + 1] in WIRING_KEYWORDS:
            return index
    return len(tokens) - 1


def connections(entry):
    tokens = entry.tokens()
    return tokens[:wiring_start(tokens)]


def via_layers(name, scratch):
    if name in scratch.vias:
        return scratch.vias[name]
    match = LEF_VIA.match(name)
    if match:
        return {match.group(1)}
    raise SpliceError(f"via {name.decode()} is neither in the VIAS of {scratch.path} nor a via of the technology")


# layers and cuts that a net's wiring reaches
def wiring_layers(entry, scratch):
    tokens = entry.tokens()
    index = wiring_start(tokens)
    layers = set()
    try:
        while index < len(tokens):
            token = tokens[index]
            if token == b"+":
                index += 1
            elif token == b"MASK":
                index += 2
            elif token in WIRING_KEYWORDS or token == b"NEW":
                layers.add(tokens[index + 1])
                index += 2
                if tokens[index] == b"TAPER":
                    index += 1
                elif tokens[index] in (b"TAPERRULE", b"STYLE"):
                    index += 2
            elif token in (b"(", b"RECT", b"VIRTUAL"):
                index = tokens.index(b")", index) + 1
            elif token == b";" and index == len(tokens) - 1:
                index += 1
            elif re.match(rb"^[A-Za-z_]", token):
                layers.update(via_layers(token, scratch))
                index += 2 if index + 1 < len(tokens) and tokens[index + 1] in ORIENTS else 1
            else:
                raise SpliceError(f"wiring of {entry.name.decode()} not understood at '{token.decode()}'")
    except (IndexError, ValueError):
        raise SpliceError(f"wiring of {entry.name.decode()} ends early") from None
    return layers


def read_changed(path):
    try:
        with open(path, "rb") as handle:
            names = [line.strip() for line in handle]
    except OSError as error:
        raise SpliceError(f"{path}: {error.strerror}") from None
    names = {name for name in names if name and not name.startswith(b"#")}
    if not names:
        raise SpliceError(f"{path}: no changed nets")
    return names


def splice(connected, scratch, changed):
    if scratch.count != connected.count:
        raise SpliceError(f"{scratch.path} has {scratch.count} nets, {connected.path} {connected.count}")
    for name in sorted(changed):
        for design in (connected, scratch):
            if name not in design.by_name:
                raise SpliceError(f"changed net {name.decode()} is not in the NETS of {design.path}")
    if set(scratch.by_name) != set(connected.by_name):
        missing = sorted(set(connected.by_name) ^ set(scratch.by_name))[:5]
        raise SpliceError(f"the two DEFs name different nets: {b' '.join(missing).decode()}")
    if scratch.outside_nets() != connected.outside_nets():
        pairs = zip(connected.outside_nets(), scratch.outside_nets())
        first = next((ours for ours, theirs in pairs if ours != theirs), b"(end of file)")
        raise SpliceError(f"{scratch.path} differs from {connected.path} outside NETS, first at: "
                          f"{first.decode(errors='replace').strip()[:80]}")
    for entry in connected.entries:
        if connections(scratch.by_name[entry.name]) != connections(entry):
            raise SpliceError(f"connections of net {entry.name.decode()} differ between the two DEFs")

    barred = []
    for name in sorted(changed):
        reached = wiring_layers(scratch.by_name[name], scratch) & BARRED_LAYERS
        if reached:
            barred.append(f"{name.decode()} ({' '.join(sorted(layer.decode() for layer in reached))})")
    if barred:
        raise SpliceError(f"changed nets routed on Metal5 or above: {', '.join(barred)}")

    lines = connected.lines[:connected.start + 1]
    for entry in connected.entries:
        lines += scratch.by_name[entry.name].lines if entry.name in changed else entry.lines
    return lines + connected.lines[connected.end:]


# the written file read back: every line but the changed nets' must be the connected DEF's
def check_output(path, connected, scratch, changed):
    output = Def(path)
    if output.count != connected.count:
        raise SpliceError(f"{path} has {output.count} nets, {connected.path} {connected.count}")
    if output.outside_nets() != connected.outside_nets() or output.lines[output.start] != connected.lines[connected.start]:
        raise SpliceError(f"{path} differs from {connected.path} outside NETS")
    if [entry.name for entry in output.entries] != [entry.name for entry in connected.entries]:
        raise SpliceError(f"{path} has the nets in another order than {connected.path}")
    carried = 0
    for entry in output.entries:
        source = scratch if entry.name in changed else connected
        if entry.lines != source.by_name[entry.name].lines:
            raise SpliceError(f"net {entry.name.decode()} in {path} differs from {source.path}")
        if entry.name not in changed:
            carried += len(entry.lines)
    return carried + len(output.outside_nets()) + 1


def main():
    if len(sys.argv) != 5:
        print("usage: splice_def.py CONNECTED.def SCRATCH.def CHANGED_NETS.txt OUTPUT.def", file=sys.stderr)
        return 2
    connected_path, scratch_path, changed_path, output_path = sys.argv[1:]
    try:
        changed = read_changed(changed_path)
        connected = Def(connected_path)
        scratch = Def(scratch_path)
        lines = splice(connected, scratch, changed)
        partial = output_path + ".partial"
        with open(partial, "wb") as handle:
            handle.writelines(lines)
        carried = check_output(partial, connected, scratch, changed)
        os.replace(partial, output_path)
    except SpliceError as error:
        print(f"FAIL: splice: {error}")
        return 1
    replaced = sum(len(connected.by_name[name].lines) for name in changed)
    spliced = sum(len(scratch.by_name[name].lines) for name in changed)
    print(f"splice: {len(changed)} nets replaced ({replaced} lines out, {spliced} in), "
          f"{carried} of {len(connected.lines)} lines carried over unchanged, {output_path} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
