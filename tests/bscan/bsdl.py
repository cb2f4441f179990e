# BSDL reader for the netlist benches

import re

INPUT_FUNCTIONS = ("input", "observe_only", "clock")
OUTPUT_FUNCTIONS = ("output2", "output3")

ATTRIBUTE = re.compile(r"attribute\s+(\w+)\s+of\s+(\w+)\s*:\s*(\w+)\s+is\s+(.*?);", re.S)
PORT = re.compile(r"^(\w+)\s*:\s*(in|out|inout|buffer|linkage)\s+(bit|bit_vector\s*\(\s*(\d+)\s+to\s+(\d+)\s*\))$")
CELL = re.compile(r"\s*(\d+)\s*\(\s*(BC_\d+)\s*,\s*(\*|\w+(?:\(\d+\))?)\s*,\s*(\w+)\s*,\s*([01XxZz])\s*"
                  r"(?:,\s*(\d+)\s*,\s*([01])\s*,\s*(\w+)\s*)?\)\s*(,|$)")


class BsdlError(Exception):
    pass


def strip_comments(text):
    return "\n".join(line.split("--", 1)[0] for line in text.splitlines())


def joined_string(value, name):
    # Join the quoted pieces of a concatenation and refuse anything else
    pieces = re.findall(r'"([^"]*)"', value)
    leftover = re.sub(r'"[^"]*"', "", value).replace("&", "").strip()
    if not pieces or leftover:
        raise BsdlError("attribute %s is not a string concatenation: %s" % (name, value.strip()[:60]))
    return "".join(pieces)


def read_ports(code):
    match = re.search(r"\bport\s*\((.*?)\)\s*;\s*\n\s*use\b", code, re.S)
    if not match:
        raise BsdlError("no port list")
    ports = {}
    for entry in match.group(1).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        port = PORT.match(entry)
        if not port:
            raise BsdlError("port entry not understood: %s" % entry)
        name, direction, _, low, high = port.groups()
        width = None if low is None else int(high) - int(low) + 1
        if low is not None and int(low) != 0 and direction != "linkage":
            raise BsdlError("port %s does not start at 0" % name)
        ports[name] = (direction, width)
    return ports


def read_cells(text):
    cells = []
    position = 0
    while position < len(text):
        match = CELL.match(text, position)
        if not match:
            raise BsdlError("boundary cell not understood: %s" % text[position:position + 60].strip())
        number, kind, port, function, safe, control, disable, result, _ = match.groups()
        cells.append({"number": int(number), "cell": kind, "port": port, "function": function.lower(),
                      "safe": safe, "control": control})
        position = match.end()
    return cells


def port_bits(ports):
    bits = {}
    for name, (direction, width) in ports.items():
        if direction == "linkage":
            continue
        for index in ([None] if width is None else range(width)):
            bits[name if index is None else "%s(%d)" % (name, index)] = direction
    return bits


def read(path):
    text = open(path).read()
    code = strip_comments(text)
    entity = re.search(r"\bentity\s+(\w+)\s+is\b", code)
    if not entity:
        raise BsdlError("no entity")
    ports = read_ports(code)
    attributes = {}
    signals = {}
    for name, target, kind, value in ATTRIBUTE.findall(code):
        if kind == "entity":
            attributes[name] = value
        elif kind == "signal":
            signals.setdefault(name, target)
    for name in ("INSTRUCTION_LENGTH", "INSTRUCTION_OPCODE", "INSTRUCTION_CAPTURE", "IDCODE_REGISTER",
                 "BOUNDARY_LENGTH", "BOUNDARY_REGISTER", "REGISTER_ACCESS"):
        if name not in attributes:
            raise BsdlError("attribute %s is missing" % name)

    # Instructions
    length = int(attributes["INSTRUCTION_LENGTH"])
    opcodes = {}
    for name, codes in re.findall(r"(\w+)\s*\(([01,\s]+)\)", joined_string(attributes["INSTRUCTION_OPCODE"],
                                                                           "INSTRUCTION_OPCODE")):
        opcodes[name] = [code.strip() for code in codes.split(",")]
    for name, codes in opcodes.items():
        if any(len(code) != length for code in codes):
            raise BsdlError("opcode of %s is not %d bits long" % (name, length))
    capture = joined_string(attributes["INSTRUCTION_CAPTURE"], "INSTRUCTION_CAPTURE")
    idcode = joined_string(attributes["IDCODE_REGISTER"], "IDCODE_REGISTER")
    if len(capture) != length or not re.fullmatch(r"[01]+", capture):
        raise BsdlError("INSTRUCTION_CAPTURE %s does not fit %d bits" % (capture, length))
    if not re.fullmatch(r"[01]{32}", idcode):
        raise BsdlError("IDCODE_REGISTER is not 32 bits: %s" % idcode)
    registers = {}
    for register, size, names in re.findall(r"(\w+)\s*(?:\[(\d+)\])?\s*\(([\w,\s]+)\)",
                                            joined_string(attributes["REGISTER_ACCESS"], "REGISTER_ACCESS")):
        for name in names.split(","):
            registers[name.strip()] = (register, int(size) if size else None)

    # Boundary register
    cells = read_cells(joined_string(attributes["BOUNDARY_REGISTER"], "BOUNDARY_REGISTER"))
    boundary_length = int(attributes["BOUNDARY_LENGTH"])
    if sorted(cell["number"] for cell in cells) != list(range(boundary_length)):
        raise BsdlError("BOUNDARY_REGISTER does not number its cells 0 to %d once each" % (boundary_length - 1))
    cells.sort(key=lambda cell: cell["number"])

    # Every signal pin but the TAP's has one cell of its own direction
    tap = set(signals.values())
    bits = port_bits(ports)
    seen = {}
    for cell in cells:
        if cell["function"] == "control" or cell["control"] is not None:
            raise BsdlError("cell %d is or has a control cell, which the bench does not drive" % cell["number"])
        port = cell["port"]
        if port not in bits:
            raise BsdlError("cell %d names %s, which is not a signal port" % (cell["number"], port))
        if port in seen:
            raise BsdlError("cells %d and %d both name %s" % (seen[port], cell["number"], port))
        seen[port] = cell["number"]
        wanted = INPUT_FUNCTIONS if bits[port] == "in" else OUTPUT_FUNCTIONS
        if cell["function"] not in wanted:
            raise BsdlError("cell %d on %s port %s has function %s" % (cell["number"], bits[port], port,
                                                                       cell["function"]))
        cell["output"] = bits[port] == "out"
    for port in bits:
        name = port.split("(")[0]
        if name in tap and port in seen:
            raise BsdlError("TAP pin %s has a boundary cell" % port)
        if name not in tap and port not in seen:
            raise BsdlError("signal pin %s has no boundary cell" % port)
    return {"entity": entity.group(1), "ports": ports, "tap": tap, "ir_length": length, "opcodes": opcodes,
            "capture": capture, "idcode": idcode, "registers": registers, "cells": cells}


def swapped_copy(source, target, first, second):
    # Swap what two cells describe and keep their numbers
    text = open(source).read()
    entries = {}
    for match in re.finditer(r'"(\d+)(\s+)\((BC_\d+\s*,\s*[\w()*]+\s*,\s*\w+\s*,\s*\w)\)', text):
        entries[int(match.group(1))] = match
    for number in (first, second):
        if number not in entries:
            raise BsdlError("%s has no cell %d" % (source, number))
    a, b = entries[first], entries[second]
    if a.start() > b.start():
        a, b = b, a
    text = (text[:a.start(3)] + b.group(3) + text[a.end(3):b.start(3)] + a.group(3) + text[b.end(3):])
    with open(target, "w") as stream:
        stream.write(text)


def verilog_port(port):
    match = re.fullmatch(r"(\w+)\((\d+)\)", port)
    return "%s[%s]" % match.groups() if match else port


def opcode(bsdl, name):
    if name not in bsdl["opcodes"]:
        raise BsdlError("no opcode for %s" % name)
    return bsdl["opcodes"][name][0]


def tap_header(bsdl, generator, source):
    # Instruction register and IDCODE for the benches
    length = bsdl["ir_length"]
    lines = [
        "// Generated by %s from %s. Run-time file, never committed." % (generator, source),
        "localparam integer IR_LENGTH = %d;" % length,
        "localparam [IR_LENGTH-1:0] IR_CAPTURE = %d'b%s;" % (length, bsdl["capture"]),
        "localparam [31:0] IDCODE = 32'b%s;" % bsdl["idcode"],
    ]
    for name in sorted(bsdl["opcodes"]):
        lines.append("localparam [IR_LENGTH-1:0] OP_%s = %d'b%s;" % (name, length, bsdl["opcodes"][name][0]))
    bypass = bsdl["opcodes"].get("BYPASS", [])
    lines.append("localparam integer BYPASS_CODES = %d;" % len(bypass))
    if bypass:
        lines.append("localparam [BYPASS_CODES*IR_LENGTH-1:0] OP_BYPASS_ALL = {%s};"
                     % ", ".join("%d'b%s" % (length, code) for code in reversed(bypass)))
    return lines
