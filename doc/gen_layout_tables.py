#!/usr/bin/env python3
"""Write the bit-layout tables of doc/interface.rst from rtl/amc_pkg.sv."""

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "amc_pkg.sv"
DOCUMENT = ROOT / "doc" / "interface.rst"
BEGIN = ".. begin generated layouts"
END = ".. end generated layouts"
BEAT_BITS = 256

# port-visible types, in document order, with their headings
ENUMS = [
    ("opcode_e", "Command opcodes"),
    ("nb_state_e", "Neighbour states"),
    ("ih_kind_e", "Inherited source kinds"),
    ("scale_mode_e", "Scale modes"),
]

STRUCTS = [
    ("cmd_ctu_t", "CTU start command"),
    ("cmd_merge_t", "Merge CU command"),
    ("slice_t", "Slice fields"),
    ("nb_field_t", "Neighbour field"),
    ("motion_t", "Motion of both lists"),
    ("list_motion_t", "Motion of one list"),
    ("mv_t", "Motion vector"),
    ("ih_field_t", "Inherited source field"),
    ("above_model_t", "Above-row model"),
    ("above_list_t", "Above-row model, one list"),
    ("cmd_record_t", "Affine record command"),
    ("rec_list_t", "Affine record command, one list"),
    ("record_t", "CPMV memory word"),
    ("colreq_t", "Collocated request"),
    ("col_word_t", "Collocated word"),
    ("scale_entry_t", "Scale-table entry"),
    ("mv_beat_t", "MV output beat"),
    ("mv_slot_t", "MV output slot"),
    ("wb_beat_t", "Writeback beat"),
]

# commands spread over beats of the command port
MULTI_BEAT = {"cmd_ctu_t", "cmd_merge_t", "cmd_record_t"}

# fields declared as plain vectors that hold a packed type
TYPE_NOTES = {
    ("cmd_record_t", "l0"): "rec_list_t",
    ("cmd_record_t", "l1"): "rec_list_t",
}

# names given to the elements of packed arrays
ELEMENT_NAMES = {
    "nb": ["A0", "A1", "A2", "B0", "B1", "B2", "B3"],
    "ih": ["A0", "A1", "B0", "B1", "B2"],
}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def evaluate(expression, parameters):
    expression = expression.strip()

    def substitute(match):
        name = match.group(0)
        if name not in parameters:
            raise ValueError(f"unknown name {name} in '{expression}'")
        return str(parameters[name])

    python = re.sub(r"[A-Za-z_]\w*", substitute, expression)
    if not re.fullmatch(r"[0-9+\-*/()<> ]+", python):
        raise ValueError(f"cannot evaluate '{expression}'")
    return int(eval(python))


def parse_range(text, parameters):
    high, low = text.split(":")
    return evaluate(high, parameters), evaluate(low, parameters)


def parse_package(text):
    text = strip_comments(text)
    parameters = {}
    enums = {}
    structs = {}

    for match in re.finditer(r"parameter\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;]+);", text):
        value = match.group(2).strip()
        sized = re.fullmatch(r"\d+'h([0-9a-fA-F]+)", value)
        parameters[match.group(1)] = int(sized.group(1), 16) if sized else evaluate(value, parameters)

    for match in re.finditer(r"typedef\s+enum\s+logic\s*\[([^\]]+)\]\s*\{([^}]*)\}\s*(\w+)\s*;", text):
        high, low = parse_range(match.group(1), parameters)
        members = []
        for item in match.group(2).split(","):
            name, value = [part.strip() for part in item.split("=")]
            members.append((name, int(value.split("'d")[1])))
        enums[match.group(3)] = (high - low + 1, members)

    for match in re.finditer(r"typedef\s+struct\s+packed\s*\{(.*?)\}\s*(\w+)\s*;", text, flags=re.S):
        fields = []
        for line in match.group(1).split(";"):
            line = line.strip()
            if not line:
                continue
            field = re.fullmatch(r"(\w+)(\s+signed)?\s*((?:\[[^\]]+\]\s*)*)(\w+)", line)
            if not field:
                raise ValueError(f"cannot read field '{line}' of {match.group(2)}")
            dims = [parse_range(d, parameters) for d in re.findall(r"\[([^\]]+)\]", field.group(3))]
            type_name = "signed" if field.group(2) else field.group(1)
            fields.append((field.group(4), type_name, dims))
        structs[match.group(2)] = fields

    return parameters, enums, structs


class Layout:
    def __init__(self, enums, structs):
        self.enums = enums
        self.structs = structs

    def width(self, type_name):
        if type_name in ("logic", "signed"):
            return 1
        if type_name in self.enums:
            return self.enums[type_name][0]
        if type_name in self.structs:
            return sum(self.field_width(f) for f in self.structs[type_name])
        raise ValueError(f"unknown type {type_name}")

    def field_width(self, field):
        _, type_name, dims = field
        width = self.width(type_name)
        for high, low in dims:
            width *= high - low + 1
        return width

    def rows(self, struct_name):
        """(low bit, width, field, type) per field, least significant first."""
        rows = []
        offset = 0
        for field in reversed(self.structs[struct_name]):
            name, type_name, dims = field
            element_type = type_name if type_name not in ("logic", "signed") else None
            if element_type and dims:
                high, low = dims[0]
                element_width = self.width(type_name)
                names = ELEMENT_NAMES.get(name)
                for index in range(low, high + 1):
                    label = f"{name}[{index}]"
                    if names:
                        label += f" ({names[index]})"
                    rows.append((offset, element_width, label, type_name))
                    offset += element_width
                continue
            width = self.field_width(field)
            rows.append((offset, width, name, "" if type_name == "logic" else type_name))
            offset += width
        return rows


def bits(low, width):
    high = low + width - 1
    return f"{high}" if high == low else f"{high}:{low}"


def table(header, body):
    columns = list(zip(header, *body))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * w for w in widths)

    def line(cells):
        return "  ".join(cell.ljust(w) for cell, w in zip(cells, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in body] + [rule]


def beat_bits(low, width):
    """the field's bits as beat[bits], one part per beat, highest first"""
    parts = []
    high = low + width - 1
    for beat in range(high // BEAT_BITS, low // BEAT_BITS - 1, -1):
        top = min(high, beat * BEAT_BITS + BEAT_BITS - 1) - beat * BEAT_BITS
        bottom = max(low, beat * BEAT_BITS) - beat * BEAT_BITS
        parts.append(f"{beat}[{bits(bottom, top - bottom + 1)}]")
    return ", ".join(parts)


def heading(text, underline="-"):
    return [text, underline * len(text), ""]


def render(enums, structs):
    layout = Layout(enums, structs)
    out = [
        "The tables of this section are generated from the package amc_pkg by",
        "doc/gen_layout_tables.py. Change the package and run the script again",
        "rather than editing them. Bit 0 is the least significant bit of the",
        "first beat. A type names another table of this section, and signed",
        "marks a two's-complement field.",
        "",
    ]

    for name, title in ENUMS:
        width, members = enums[name]
        out += heading(f"{title} ({name})")
        body = [(member, str(value)) for member, value in members]
        out += table(("Name", "Value"), body) + [""]

    for name, title in STRUCTS:
        total = layout.width(name)
        out += heading(f"{title} ({name}), {total} bits")
        rows = layout.rows(name)
        if name in MULTI_BEAT:
            body = []
            for low, width, field, type_name in reversed(rows):
                type_name = TYPE_NOTES.get((name, field), type_name)
                body.append((bits(low, width), beat_bits(low, width), field, type_name))
            out += table(("Bits", "Beat[bits]", "Field", "Type"), body) + [""]
        else:
            body = [(bits(low, width), field, type_name) for low, width, field, type_name in reversed(rows)]
            if any(row[2] for row in body):
                out += table(("Bits", "Field", "Type"), body) + [""]
            else:
                out += table(("Bits", "Field"), [row[:2] for row in body]) + [""]

    return "\n".join(out).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="exit with 1 when the document is out of date, write nothing")
    parser.add_argument("--package", type=pathlib.Path, default=PACKAGE)
    parser.add_argument("--document", type=pathlib.Path, default=DOCUMENT)
    arguments = parser.parse_args()

    try:
        _, enums, structs = parse_package(arguments.package.read_text())
        generated = render(enums, structs)
    except (ValueError, KeyError) as error:
        sys.exit(f"{arguments.package}: {error}")

    document = arguments.document.read_text()
    pattern = re.compile(re.escape(BEGIN) + r"\n.*?" + re.escape(END), flags=re.S)
    if len(pattern.findall(document)) != 1:
        sys.exit(f"{arguments.document}: expected one pair of layout markers")
    updated = pattern.sub(lambda _: f"{BEGIN}\n\n{generated}\n{END}", document)

    if arguments.check:
        if updated != document:
            print(f"{arguments.document}: layout tables differ from {arguments.package}")
            return 1
        print(f"{arguments.document}: layout tables match {arguments.package}")
        return 0

    arguments.document.write_text(updated)
    return 0


if __name__ == "__main__":
    sys.exit(main())
