#!/usr/bin/env python3
# tools/equiv_prepare.py reference|netlist INPUT LADDER OUTPUT
#
# eqcheck pairs registers by exact name only, while gatesyn ref writes each
# register as one word cell under a made-up name and the ASAP7 flip-flops
# store the complement of their data pin. So the reference is written again
# with one cell per bit under the name of its flip-flop in the register record
# (ladder.txt of the stages), storing what that flip-flop stores.

import re
import sys

side, input_file, ladder_file, output_file = sys.argv[1:]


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

flops = {instance for instance, _ in kept.values()}

text = open(input_file).read()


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
    counts = {"kept": 0, "removed": 0}
    written = []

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

            # the cell stores what the flip-flop stores, and loads what its data pin sees
            stored = f"\\{name}.q "
            common.append(f"  wire {stored};")
            if inverted:
                common.append(f"  \\$_NOT_  \\{name}.read  (.A({stored}), .Y({output}));")
            else:
                common.append(f"  assign {output} = {stored};")
            loaded = f"\\{name}.d "
            paired.append(f"  wire {loaded};")
            if inverted:
                paired.append(f"  \\$_NOT_  \\{name}.load  (.A({data_bit}), .Y({loaded}));")
            else:
                paired.append(f"  assign {loaded} = {data_bit};")
            if kind == "dff":
                paired.append(f"  \\$_DFF_{edge}_  \\{name}  (.C({pins['CLK']}), .D({loaded}), .Q({stored}));")
            else:
                value = ((reset_value >> bit) & 1) ^ inverted
                paired.append(f"  \\$_DFF_{edge}{level}{value}_  \\{name}  (.C({pins['CLK']}), .R({pins['ARST']}), "
                              f".D({loaded}), .Q({stored}));")
        written.append("\n".join(common + paired) + "\n")
        return f"@@register {len(written) - 1}@@\n"

    pattern = re.compile(r"^  \\\$(dff|adff)  #\((.*?)\) (\S+) \((.*?)\n  \);\n", re.S | re.M)
    text, cells = pattern.subn(split, text)
    if re.search(r"^  \\\$\w*(dff|latch)\w* ", text, re.M):
        fail("a register cell of the reference is of a kind that is not handled")
    missing = flops - used
    if missing:
        fail(f"{len(missing)} flip-flops of the netlist have no register in the reference, such as {min(missing)}")

    marker = re.compile(r"^@@register (\d+)@@\n", re.M)
    text = marker.sub(lambda m: written[int(m.group(1))], text)
    print(f"reference: {cells} register cells, {counts['kept']} bits under the names of their flip-flops, "
          f"{counts['removed']} removed by synthesis and written as x")
    return text


def netlist(text):
    # scan_out is taken off the netlist as it is off the reference
    text, count = re.subn(r"^(module \S+ \(.*?)\n    scan_out,(.*?\);)$", r"\1\2", text, count=1, flags=re.M | re.S)
    text, declared = re.subn(r"^ output \[7:0\] scan_out;$", " wire [7:0] scan_out;", text, flags=re.M)
    if count != 1 or declared != 1:
        fail("scan_out not found in the port list of the netlist")

    found = set()

    def flop(match):
        block, name = match.group(0), match.group(1)[1:]
        if name not in flops:
            return block
        found.add(name)
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", block))
        if "QN" not in pins or "D" not in pins:
            fail(f"flip-flop {name} has no QN or D pin")
        return block

    pattern = re.compile(r"^ \w+ (\\\S+)  \([^;]*?\);", re.M | re.S)
    text = pattern.sub(flop, text)
    missing = flops - found
    if missing:
        fail(f"{len(missing)} flip-flops of the register record are not in the netlist, such as {min(missing)}")

    print(f"netlist: {len(found)} flip-flops found by name")
    return text


open(output_file, "w").write(reference(text) if side == "reference" else netlist(text))
