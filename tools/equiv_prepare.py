#!/usr/bin/env python3
# tools/equiv_prepare.py reference|netlist INPUT LADDER OPEN_LIST PAIRED_OUTPUT OPEN_OUTPUT
#
# eqcheck pairs registers by exact name only, while gatesyn ref writes each
# register as one word cell under a made-up name and the ASAP7 flip-flops
# store the complement of their data pin. So the reference is written again
# with one cell per bit under the name of its flip-flop in the register record
# (ladder.txt of the stages), storing what that flip-flop stores.
#
# The paired copies keep every register, but the registers of OPEN_LIST load
# a new input (hold_N) in both designs. The open copies cut every register and
# clock gate into inputs (state_N, gate_N) and bring out the data of the
# registers marked open (data_N).
#
# A bound of OPEN_LIST (REGISTER low_while BIT..) keeps the open copies out of
# states that reset never leads to: there the register reads low while all the
# named bits are high. The reference copy also brings out bound_check_N, high
# when the next state keeps to the bound, and the netlist copy ties it high, so
# the open job proves that the bound holds from one cycle to the next.

import re
import sys

side, input_file, ladder_file, list_file, paired_file, open_file = sys.argv[1:]


def fail(message):
    sys.exit(f"equivalence: {message}")


# register record
kept = {}
removed = set()
for line in open(ladder_file):
    fields = line.rstrip("\n").split("\t")
    if line.startswith("#") or len(fields) < 5 or fields[0] in ("stage", "array"):
        continue
    source, fate, instance, pin, polarity = fields[:5]
    if fate == "kept" and polarity in ("plain", "inverted"):
        kept[source] = (instance, polarity == "inverted")
    elif fate == "removed":
        removed.add(source)
    else:
        fail(f"{source} is {fate} ({polarity}) in {ladder_file}, which is not handled")

index = {instance: number for number, instance in enumerate(sorted(i for i, _ in kept.values()))}
inverted_by_name = dict(kept.values())

# registers held in the paired job, and those of them that the open job proves
held = set()
opened = set()
bounds = {}
for line in open(list_file):
    words = line.split("#")[0].split()
    if not words:
        continue
    if len(words) > 2 and words[1] == "low_while":
        names = [kept[bit][0] for bit in words if bit in kept]
        if len(names) != len(words) - 1:
            fail(f"line '{line.strip()}' of {list_file} names a bit that synthesis did not keep")
        bounds[names[0]] = names[1:]
        continue
    if len(words) != 2 or words[1] not in ("open", "unproved"):
        fail(f"line '{line.strip()}' of {list_file} is not a register and open or unproved, or a bound")
    prefix, kind = words
    matches = {i for s, (i, _) in kept.items() if s == prefix or s.startswith(prefix + "[") or s.startswith(prefix + ".")}
    if not matches:
        fail(f"{prefix} of {list_file} names no register that synthesis kept")
    held |= matches
    if kind == "open":
        opened |= matches

text = open(input_file).read()


class Gates:
    def __init__(self, style):
        self.style = style
        self.lines = []
        self.count = 0

    def cell(self, kind, inputs):
        self.count += 1
        output = f"bound_net_{self.count}"
        self.lines.append(f"  wire {output};")
        pins = ", ".join(f".{pin}({net})" for pin, net in zip("AB", inputs))
        cell = {"reference": {"not": "\\$_NOT_ ", "and": "\\$_AND_ "},
                "netlist": {"not": "INVx1_ASAP7_75t_L", "and": "AND2x2_ASAP7_75t_L"}}[self.style][kind]
        self.lines.append(f"  {cell} bound_cell_{self.count} ({pins}, .Y({output}));")
        return output

    def all_high(self, nets):
        result = nets[0]
        for net in nets[1:]:
            result = self.cell("and", [result, net])
        return result

    def logical(self, name):
        state = f"state_{index[name]}"
        return self.cell("not", [state]) if inverted_by_name[name] else state

    def bounds(self):
        # the bounded register as it is read: low while all its bits are high
        for name, bits in sorted(bounds.items()):
            number = index[name]
            tripped = self.all_high([self.logical(bit) for bit in bits])
            value = self.cell("and", [self.logical(name), self.cell("not", [tripped])])
            stored = self.cell("not", [value]) if inverted_by_name[name] else value
            self.lines.append(f"  wire bound_{number};")
            self.lines.append(f"  assign bound_{number} = {stored};")


def add_logic(text, logic):
    # wires go first, because the logic reads nets that the design declares further down
    end = list(re.finditer(r"^endmodule", text, re.M))
    header = re.search(r"^module \w+ ?\(.*?\);\n", text, re.M | re.S)
    if len(end) != 1 or not header:
        fail("the design is not one flat module")
    wires = "".join(line + "\n" for line in logic if line.startswith("  wire "))
    cells = "".join(line + "\n" for line in logic if not line.startswith("  wire "))
    return text[:header.end()] + wires + text[header.end():end[0].start()] + cells + text[end[0].start():]

# clock gates are library cells under the same names in both designs
gate_names = sorted(set(re.findall(r"^ {1,2}ICG\w+ \\(\S+)  \(", text, re.M)))
gates = {name: number for number, name in enumerate(gate_names)}


def add_ports(text, ports):
    header = re.search(r"^module \w+ ?\((.*?)\);\n", text, re.M | re.S)
    names = ", ".join(name for _, name in ports)
    declarations = "".join(f"  {direction} {name};\n" for direction, name in ports)
    end = header.end(1)
    return text[:end] + ", " + names + text[end:header.end()] + declarations + text[header.end():]


def reference(text):
    ranges = {}
    for match in re.finditer(r"^  wire (?:\[(\d+):(\d+)\] )?(\\\S+ |[A-Za-z_]\w*);$", text, re.M):
        msb, lsb, name = match.groups()
        ranges[name] = (int(msb), int(lsb)) if msb is not None else None

    # bits of a register output, lowest first
    def bits(expression):
        expression = expression.strip()
        if expression.startswith("{"):
            return [bit for part in reversed(expression[1:-1].split(",")) for bit in bits(part)]
        match = re.fullmatch(r"(\\\S+|[A-Za-z_]\w*)(?:\s*\[(\d+)(?::(\d+))?\])?", expression)
        name, high, low = match.groups() if match else (None, None, None)
        if name and name.startswith("\\"):
            name += " "
        if name not in ranges:
            fail(f"register output {expression} not understood")
        if high is None:
            if ranges[name] is None:
                return [(name, None)]
            high, low = ranges[name]
        elif low is None:
            low = high
        if int(high) < int(low):
            fail(f"register output {expression} has a rising range")
        return [(name, bit) for bit in range(int(low), int(high) + 1)]

    used = set()
    data_bits = {}
    counts = {"kept": 0, "removed": 0}
    written = {"paired": [], "open": []}

    def split(match):
        kind, parameter_text, cell, pin_text = match.groups()
        parameters = dict(re.findall(r"\.(\w+)\(([^)]*)\)", parameter_text))
        pins = dict(re.findall(r"^    \.(\w+)\((.*)\),?$", pin_text, re.M))
        width = int(parameters["WIDTH"].split("'d")[1])
        outputs = bits(pins["Q"])
        if len(outputs) != width:
            fail(f"{cell} has {width} bits and drives {len(outputs)}")
        edge = "P" if parameters["CLK_POLARITY"].endswith("1") else "N"
        if kind == "adff":
            level = "P" if parameters["ARST_POLARITY"].endswith("1") else "N"
            base, digits = re.fullmatch(r"\d+'([bhd])(\w+)", parameters["ARST_VALUE"]).groups()
            reset_value = int(digits, {"b": 2, "h": 16, "d": 10}[base])

        data = f"\\{cell.lstrip(chr(92)).rstrip()}.d "
        common = [f"  wire [{width - 1}:0] {data};", f"  assign {data} = {pins['D']};"]
        paired = []
        cut = []
        for bit, (wire, position) in enumerate(outputs):
            source = wire.lstrip("\\").rstrip() + ("" if position is None else f"[{position}]")
            output = wire if position is None else f"{wire}[{position}]"
            data_bit = f"{data}[{bit}]"

            # bits that synthesis removed are x, so the netlist has to agree whatever they hold
            if source in removed:
                counts["removed"] += 1
                common.append(f"  assign {output} = 1'bx;")
                continue
            if source not in kept:
                fail(f"register {source} is missing from {ladder_file}")
            name, inverted = kept[source]
            if name in used:
                fail(f"{name} stands for two registers")
            used.add(name)
            counts["kept"] += 1
            number = index[name]

            # the cell stores what the flip-flop stores, and loads what its data pin sees
            stored = f"\\{name}.q "
            common.append(f"  wire {stored};")
            if inverted:
                common.append(f"  \\$_NOT_  \\{name}.read  (.A({stored}), .Y({output}));")
            else:
                common.append(f"  assign {output} = {stored};")
            load = f"hold_{number}" if name in held else data_bit
            loaded = f"\\{name}.d "
            paired.append(f"  wire {loaded};")
            if inverted:
                paired.append(f"  \\$_NOT_  \\{name}.load  (.A({load}), .Y({loaded}));")
            else:
                paired.append(f"  assign {loaded} = {load};")
            if kind == "dff":
                paired.append(f"  \\$_DFF_{edge}_  \\{name}  (.C({pins['CLK']}), .D({loaded}), .Q({stored}));")
            else:
                value = ((reset_value >> bit) & 1) ^ inverted
                paired.append(f"  \\$_DFF_{edge}{level}{value}_  \\{name}  (.C({pins['CLK']}), .R({pins['ARST']}), "
                              f".D({loaded}), .Q({stored}));")
            data_bits[name] = data_bit
            cut.append(f"  assign {stored} = {'bound' if name in bounds else 'state'}_{number};")
            if name in opened:
                cut.append(f"  assign data_{number} = {data_bit};")
        written["paired"].append("\n".join(common + paired) + "\n")
        written["open"].append("\n".join(common + cut) + "\n")
        return f"@@register {len(written['paired']) - 1}@@\n"

    pattern = re.compile(r"^  \\\$(dff|adff)  #\((.*?)\) (\S+) \((.*?)\n  \);\n", re.S | re.M)
    text, cells = pattern.subn(split, text)
    if re.search(r"^  \\\$\w*(dff|latch)\w* ", text, re.M):
        fail("a register cell of the reference is of a kind that is not handled")
    missing = set(index) - used
    if missing:
        fail(f"{len(missing)} flip-flops of the netlist have no register in the reference, such as {min(missing)}")

    marker = re.compile(r"^@@register (\d+)@@\n", re.M)
    paired_text = marker.sub(lambda m: written["paired"][int(m.group(1))], text)
    open_text = marker.sub(lambda m: written["open"][int(m.group(1))], text)

    def gate(match):
        return f"  assign {match.group(2)} = gate_{gates[match.group(1)]};\n"

    gate_pattern = re.compile(r"^  ICG\w+ \\(\S+)  \(\n    \.GCLK\((.*?)\),\n.*?\n  \);\n", re.M | re.S)
    open_text, count = gate_pattern.subn(gate, open_text)
    if count != len(gates) or re.search(r"^  ICG", open_text, re.M):
        fail("a clock gate of the reference is not understood")

    # next state against the bounds
    logic = Gates("reference")
    logic.bounds()
    for name, bits in sorted(bounds.items()):
        tripped = logic.all_high([data_bits[name]] + [data_bits[bit] for bit in bits])
        logic.lines.append(f"  assign bound_check_{index[name]} = {logic.cell('not', [tripped])};")
    open_text = add_logic(open_text, logic.lines)
    print(f"reference: {cells} register cells, {counts['kept']} bits under the names of their flip-flops, "
          f"{counts['removed']} removed by synthesis and written as x")
    return paired_text, open_text


def netlist(text):
    # scan_out is taken off the netlist as it is off the reference
    text, count = re.subn(r"^(module \S+ \(.*?)\n    scan_out,(.*?\);)$", r"\1\2", text, count=1, flags=re.M | re.S)
    text, declared = re.subn(r"^ output \[7:0\] scan_out;$", " wire [7:0] scan_out;", text, flags=re.M)
    if count != 1 or declared != 1:
        fail("scan_out not found in the port list of the netlist")

    found = set()
    cells = {"paired": [], "open": []}

    def flop(match):
        block, name = match.group(0), match.group(1)[1:]
        if name not in index:
            return block
        found.add(name)
        number = index[name]
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", block))
        if "QN" not in pins or "D" not in pins:
            fail(f"flip-flop {name} has no QN or D pin")
        paired = block
        if name in held:
            paired = re.sub(r"\.D\([^()]*\)", f".D(hold_{number})", block)
        state = f"bound_{number}" if name in bounds else f"state_{number}"
        cut = [f" BUFx2_ASAP7_75t_L state_{number}_buffer (.A({state}), .Y({pins['QN']}));"]
        if name in opened:
            cut.append(f" BUFx2_ASAP7_75t_L data_{number}_buffer (.A({pins['D']}), .Y(data_{number}));")
        cells["paired"].append(paired)
        cells["open"].append("\n".join(cut))
        return f"@@register {len(cells['paired']) - 1}@@"

    pattern = re.compile(r"^ \w+ (\\\S+)  \([^;]*?\);", re.M | re.S)
    text = pattern.sub(flop, text)
    missing = set(index) - found
    if missing:
        fail(f"{len(missing)} flip-flops of the register record are not in the netlist, such as {min(missing)}")

    marker = re.compile(r"@@register (\d+)@@")
    paired_text = marker.sub(lambda m: cells["paired"][int(m.group(1))], text)
    open_text = marker.sub(lambda m: cells["open"][int(m.group(1))], text)

    def gate(match):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(0)))
        return f" BUFx2_ASAP7_75t_L gate_{gates[match.group(1)]}_buffer (.A(gate_{gates[match.group(1)]}), .Y({pins['GCLK']}));"

    open_text, count = re.subn(r"^ ICG\w+ \\(\S+)  \([^;]*?\);", gate, open_text, flags=re.M | re.S)
    if count != len(gates):
        fail("a clock gate of the netlist is not understood")

    # the bounds, and their checks tied high
    logic = Gates("netlist")
    logic.bounds()
    for name in sorted(bounds):
        logic.lines.append(f"  TIEHIx1_ASAP7_75t_L bound_check_cell_{index[name]} (.H(bound_check_{index[name]}));")
    open_text = add_logic(open_text, logic.lines)
    print(f"netlist: {len(found)} flip-flops found by name")
    return paired_text, open_text


paired_text, open_text = reference(text) if side == "reference" else netlist(text)
paired_ports = [("input", f"hold_{number}") for number in sorted(index[name] for name in held)]
open_ports = [("input", f"state_{number}") for number in range(len(index))]
open_ports += [("input", f"gate_{number}") for number in range(len(gates))]
open_ports += [("output", f"data_{number}") for number in sorted(index[name] for name in opened)]
open_ports += [("output", f"bound_check_{number}") for number in sorted(index[name] for name in bounds)]
open(paired_file, "w").write(add_ports(paired_text, paired_ports) if paired_ports else paired_text)
open(open_file, "w").write(add_ports(open_text, open_ports))
print(f"{side}: {len(held)} register bits held in the paired job, {len(opened)} of them compared in the open job, "
      f"{len(held) - len(opened)} unproved, {len(bounds)} bounded")
