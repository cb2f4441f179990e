#!/usr/bin/env python3
# BSDL generator

import argparse
import re
import sys
from pathlib import Path

ENTITY = "armyworm"
TAP_PORTS = ("tck", "tms", "tdi", "tdo", "trst_n")
TCK_MAX_HZ = "10.0e6"
SUPPLY_CELLS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}

# A fire pad that comes up high would start a transmit pulse, so its safe value is 0
SAFE_ZERO_PORTS = ("fire",)

PORT_LINE = re.compile(r"^\s*(input|output)\s+wire\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$")
PAD_LINE = re.compile(r"^\s*(?:\(\*\s*keep\s*\*\)\s*)?(sg13g2_IOPad\w+)\s+(u_pad_\w+)\s*\((.*)\);\s*$")
PIN_CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
NET = r"(\w+(?:\[\d+\])?)"
INPUT_CELL_LINE = re.compile(
    r"^\s*bsr_cell\s+u_bsr_(\d+)\s*\(\s*tck_p2c\s*,\s*bsr_ctrl\[1:0\]\s*,"
    r"\s*bsr_chain\[(\d+)\]\s*,\s*bsr_chain\[(\d+)\]\s*,\s*" + NET + r"\s*\);\s*$")
OUTPUT_CELL_LINE = re.compile(
    r"^\s*bsr_out_cell\s+u_bsr_(\d+)\s*\(\s*tck_p2c\s*,\s*trst_n_p2c\s*,\s*bsr_ctrl\s*,"
    r"\s*bsr_chain\[(\d+)\]\s*,\s*bsr_chain\[(\d+)\]\s*,\s*" + NET + r"\s*,\s*" + NET + r"\s*\);\s*$")
CHAIN_HEAD = re.compile(r"^\s*assign\s+bsr_chain\[(\d+)\]\s*=\s*tdi_p2c\s*;\s*$")
CHAIN_TAIL = re.compile(r"\.bsr_tdo\s*\(\s*bsr_chain\[0\]\s*\)")
INSTRUCTION = re.compile(r"^\s*localparam\s*\[3:0\]\s*(INSTR_\w+|IR_CAPTURE)\s*=\s*4'b([01]{4})\s*;")
IDCODE = re.compile(r"^\s*localparam\s*\[31:0\]\s*IDCODE\s*=\s*32'h([0-9A-Fa-f_]{8,9})\s*;")


class TableError(Exception):
    pass


def fail_at(path, number, line, why):
    raise TableError(f"{path}:{number}: {why}\n    {line.strip()}")


def strip_comment(line):
    return line.split("//", 1)[0]


def read_ports(path, lines):
    ports = {}
    inside = False
    for number, line in enumerate(lines, 1):
        code = strip_comment(line)
        if re.match(rf"^\s*module\s+{ENTITY}\b", code):
            inside = True
            continue
        if not inside:
            continue
        if re.match(r"^\s*\);", code):
            break
        if re.match(r"^\s*(input|output|inout)\b", code):
            match = PORT_LINE.match(code)
            if not match:
                fail_at(path, number, line, "port declaration not understood")
            direction, high, low, name = match.groups()
            if high is not None and int(low) != 0:
                fail_at(path, number, line, "port range must end at 0")
            ports[name] = (direction, None if high is None else int(high) + 1)
    if not ports:
        raise TableError(f"{path}: no port list of module {ENTITY}")
    return ports


def read_pads(path, lines):
    pads = []
    for number, line in enumerate(lines, 1):
        code = strip_comment(line)
        if "sg13g2_IOPad" not in code:
            continue
        match = PAD_LINE.match(code)
        if not match:
            fail_at(path, number, line, "pad line not understood")
        cell, instance, body = match.groups()
        pins = dict(PIN_CONNECTION.findall(body))
        leftover = PIN_CONNECTION.sub("", body).replace(",", "").strip()
        if leftover:
            fail_at(path, number, line, f"pad connections not understood ({leftover})")
        pads.append((number, line, cell, instance, pins))
    return pads


def read_cells(path, lines):
    cells = []
    for number, line in enumerate(lines, 1):
        code = strip_comment(line)
        if not re.search(r"\bbsr_(out_)?cell\b|\bu_bsr_", code):
            continue
        match = INPUT_CELL_LINE.match(code)
        if match:
            bit, scan_in, scan_out, pin = match.groups()
            cells.append((number, line, int(bit), int(scan_in), int(scan_out), "input", None, pin))
            continue
        match = OUTPUT_CELL_LINE.match(code)
        if match:
            bit, scan_in, scan_out, core, pin = match.groups()
            cells.append((number, line, int(bit), int(scan_in), int(scan_out), "output", core, pin))
            continue
        fail_at(path, number, line, "boundary-scan cell line not understood")
    if not cells:
        raise TableError(f"{path}: no boundary-scan cell lines")
    return cells


def bsdl_port(port_bit):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port_bit)
    return f"{match[1]}({match[2]})" if match else port_bit


def build_table(path, lines):
    ports = read_ports(path, lines)
    pads = read_pads(path, lines)
    cells = read_cells(path, lines)
    print(f"gen_bsdl: {len(ports)} ports, {len(pads)} pads, {len(cells)} boundary-scan cells in {path}")

    # Map each pad to its port bit and core-side net
    pad_of_port = {}
    net_to_port = {}
    supplies = {name: [] for name in SUPPLY_CELLS.values()}
    for number, line, cell, instance, pins in pads:
        if cell in SUPPLY_CELLS:
            if pins:
                fail_at(path, number, line, "supply pad with connections")
            supplies[SUPPLY_CELLS[cell]].append(instance.upper())
            continue
        if "pad" not in pins:
            fail_at(path, number, line, "signal pad without a pad connection")
        port_bit = pins["pad"].strip()
        name = re.sub(r"\[\d+\]$", "", port_bit)
        if name not in ports:
            fail_at(path, number, line, f"pad on {port_bit}, which is not a port")
        direction = ports[name][0]
        expected = {"input": ("sg13g2_IOPadIn", "p2c"), "output": ("sg13g2_IOPadOut16mA", "c2p")}[direction]
        if name == "tdo":
            expected = ("sg13g2_IOPadTriOut16mA", "c2p")
        if cell != expected[0] or expected[1] not in pins:
            fail_at(path, number, line, f"{direction} {port_bit} needs {expected[0]} with {expected[1]}")
        if port_bit in pad_of_port:
            fail_at(path, number, line, f"second pad on {port_bit}")
        pad_of_port[port_bit] = instance.upper()
        net_to_port[(direction, pins[expected[1]].strip())] = port_bit

    # Every port bit has exactly one pad
    for name, (direction, width) in ports.items():
        for port_bit in ([name] if width is None else [f"{name}[{index}]" for index in range(width)]):
            if port_bit not in pad_of_port:
                raise TableError(f"{path}: port bit {port_bit} has no pad")
    for kind, instances in supplies.items():
        if len(instances) != 4:
            raise TableError(f"{path}: {len(instances)} {kind} pads, expected one per side")

    # Walk the cells and check the chain from TDI to TDO
    register = {}
    for number, line, bit, scan_in, scan_out, kind, core, pin in cells:
        if bit in register:
            fail_at(path, number, line, f"bit {bit} appears twice")
        if scan_out != bit or scan_in != bit + 1:
            fail_at(path, number, line, f"bit {bit} must shift from bsr_chain[{bit + 1}] to bsr_chain[{bit}]")
        direction = "input" if kind == "input" else "output"
        port_bit = net_to_port.get((direction, pin))
        if port_bit is None:
            fail_at(path, number, line, f"{pin} is not the core side of an {direction} pad")
        register[bit] = (kind, port_bit, number, line)
    length = len(register)
    if sorted(register) != list(range(length)):
        missing = sorted(set(range(max(register) + 1)) - set(register))
        raise TableError(f"{path}: boundary-scan bits missing: {missing}")
    seen = {}
    for bit, (kind, port_bit, number, line) in register.items():
        if port_bit in seen:
            fail_at(path, number, line, f"{port_bit} already has bit {seen[port_bit]}")
        seen[port_bit] = bit
    for port_bit in pad_of_port:
        name = re.sub(r"\[\d+\]$", "", port_bit)
        if name in TAP_PORTS and port_bit in seen:
            raise TableError(f"{path}: TAP pin {port_bit} must have no boundary-scan cell")
        if name not in TAP_PORTS and port_bit not in seen:
            raise TableError(f"{path}: signal pad {port_bit} has no boundary-scan cell")
    head = [number for number, line in enumerate(lines, 1) if CHAIN_HEAD.match(strip_comment(line))]
    if len(head) != 1 or int(CHAIN_HEAD.match(strip_comment(lines[head[0] - 1]))[1]) != length:
        raise TableError(f"{path}: expected one line 'assign bsr_chain[{length}] = tdi_p2c;'")
    if not any(CHAIN_TAIL.search(strip_comment(line)) for line in lines):
        raise TableError(f"{path}: bsr_chain[0] does not reach the TAP's bsr_tdo")
    print(f"gen_bsdl: chain of {length} cells from tdi to tdo is complete")
    return ports, pad_of_port, supplies, register


def read_instructions(path, lines):
    codes = {}
    idcode = None
    for number, line in enumerate(lines, 1):
        code = strip_comment(line)
        if re.match(r"^\s*localparam\b.*\b(INSTR_\w+|IR_CAPTURE)\b", code):
            match = INSTRUCTION.match(code)
            if not match:
                fail_at(path, number, line, "instruction code not understood")
            codes[match[1]] = match[2]
        elif re.match(r"^\s*localparam\b.*\bIDCODE\b", code):
            match = IDCODE.match(code)
            if not match:
                fail_at(path, number, line, "IDCODE not understood")
            idcode = int(match[1].replace("_", ""), 16)
    for name in ("IR_CAPTURE", "INSTR_EXTEST", "INSTR_IDCODE", "INSTR_SAMPLE", "INSTR_BYPASS"):
        if name not in codes:
            raise TableError(f"{path}: {name} not found")
    if idcode is None:
        raise TableError(f"{path}: IDCODE not found")
    if codes["INSTR_EXTEST"] != "0000" or codes["INSTR_BYPASS"] != "1111":
        raise TableError(f"{path}: EXTEST must be all zeros and BYPASS all ones")
    instructions = {name[len("INSTR_"):]: value for name, value in codes.items() if name.startswith("INSTR_")}
    if len(set(instructions.values())) != len(instructions):
        raise TableError(f"{path}: two instructions share a code")
    print(f"gen_bsdl: {len(instructions)} instructions and IDCODE {idcode:08X} in {path}")
    return instructions, codes["IR_CAPTURE"], idcode


def quoted_list(entries, indent, width=80):
    pieces = []
    for index, entry in enumerate(entries):
        if index < len(entries) - 1:
            entry += ", "
        while len(entry) > width:
            cut = entry.rindex(",", 0, width) + 1
            pieces.append(entry[:cut])
            entry = entry[cut:]
        pieces.append(entry)
    return (" &\n" + indent).join(f'"{piece}"' for piece in pieces)


def write_bsdl(ports, pad_of_port, supplies, register, instructions, capture, idcode, sources):
    pad = "        "
    lines = [
        "-- Armyworm-BF boundary-scan description",
        f"-- Generated by scripts/gen_bsdl.py from {' and '.join(sources)}. Do not edit.",
        "--",
        f"-- Revision {idcode >> 28} of the part: the IDCODE version field is {idcode >> 28}.",
        "--",
        "-- Deviation from IEEE 1149.1: the pads of the kit have no pull resistors.",
        "-- The board must pull tms and tdi up and trst_n down, so that the TAP stays",
        "-- in Test-Logic-Reset whenever no tester drives it.",
        "--",
        "-- The package is not defined yet, so the pin map names the pad instances",
        "-- of the die.",
        "",
        f"entity {ENTITY} is",
        "",
        '    generic (PHYSICAL_PIN_MAP : string := "DIE");',
        "",
        "    port (",
    ]
    declarations = []
    for name, (direction, width) in ports.items():
        kind = "in " if direction == "input" else "out"
        declarations.append(f"{name:<11}: {kind}     " + ("bit" if width is None else f"bit_vector (0 to {width - 1})"))
    for kind in supplies:
        declarations.append(f"{kind:<11}: linkage bit_vector (1 to {len(supplies[kind])})")
    lines += [pad + text + (";" if index < len(declarations) - 1 else "") for index, text in enumerate(declarations)]
    lines += [
        "    );",
        "",
        "    use STD_1149_1_2001.all;",
        "",
        f'    attribute COMPONENT_CONFORMANCE of {ENTITY} : entity is "STD_1149_1_2001";',
        f"    attribute PIN_MAP of {ENTITY} : entity is PHYSICAL_PIN_MAP;",
        "",
        "    constant DIE : PIN_MAP_STRING :=",
    ]
    pins = []
    for name, (direction, width) in ports.items():
        if width is None:
            pins.append(f"{name}:{pad_of_port[name]}")
        else:
            pins.append(f"{name}:(" + ",".join(pad_of_port[f"{name}[{index}]"] for index in range(width)) + ")")
    for kind, instances in supplies.items():
        pins.append(f"{kind}:(" + ",".join(instances) + ")")
    lines.append(pad + quoted_list(pins, pad) + ";")

    opcodes = [f"{name} ({code})" for name, code in instructions.items() if name != "BYPASS"]
    opcodes.insert(opcodes.index(f"SAMPLE ({instructions['SAMPLE']})") + 1, f"PRELOAD ({instructions['SAMPLE']})")
    unused = [format(value, "04b") for value in range(16)
              if format(value, "04b") not in instructions.values()]
    opcodes.append("BYPASS (" + ", ".join([instructions["BYPASS"]] + unused) + ")")
    user = [name for name in instructions if name not in ("EXTEST", "IDCODE", "SAMPLE", "BYPASS")]
    bypass_user = [name for name in user if name != "MBIST_STATUS"]
    bits = format(idcode, "032b")
    lines += [
        "",
        "    attribute TAP_SCAN_IN    of tdi    : signal is true;",
        "    attribute TAP_SCAN_MODE  of tms    : signal is true;",
        "    attribute TAP_SCAN_OUT   of tdo    : signal is true;",
        "    attribute TAP_SCAN_RESET of trst_n : signal is true;",
        f"    attribute TAP_SCAN_CLOCK of tck    : signal is ({TCK_MAX_HZ}, BOTH);",
        "",
        f"    attribute INSTRUCTION_LENGTH of {ENTITY} : entity is {len(capture)};",
        f"    attribute INSTRUCTION_OPCODE of {ENTITY} : entity is",
        pad + quoted_list(opcodes, pad) + ";",
        f'    attribute INSTRUCTION_CAPTURE of {ENTITY} : entity is "{capture}";',
        f'    attribute INSTRUCTION_PRIVATE of {ENTITY} : entity is "SCAN";',
        "",
        f"    attribute IDCODE_REGISTER of {ENTITY} : entity is",
        f'{pad}"{bits[0:4]}" &              -- version',
        f'{pad}"{bits[4:20]}" &  -- part number',
        f'{pad}"{bits[20:31]}" &       -- manufacturer',
        f'{pad}"{bits[31]}";',
        "",
        f"    attribute REGISTER_ACCESS of {ENTITY} : entity is",
        f'{pad}"BYPASS ({", ".join(bypass_user)}), " &',
        f'{pad}"BIST_STATUS[32] (MBIST_STATUS)";',
        "",
        f"    attribute BOUNDARY_LENGTH of {ENTITY} : entity is {len(register)};",
        f"    attribute BOUNDARY_REGISTER of {ENTITY} : entity is",
        f"{pad}--  num  cell  port           function      safe",
    ]
    entries = []
    for bit in sorted(register):
        kind, port_bit = register[bit][:2]
        port = bsdl_port(port_bit)
        if kind == "input":
            entries.append(f"{bit:<4} (BC_4, {port + ',':<14} observe_only, X)")
        else:
            safe = "0" if re.sub(r"\[\d+\]$", "", port_bit) in SAFE_ZERO_PORTS else "X"
            entries.append(f"{bit:<4} (BC_1, {port + ',':<14} output2,      {safe})")
    lines.append(pad + quoted_list(entries, pad) + ";")
    lines += [
        "",
        f"    attribute DESIGN_WARNING of {ENTITY} : entity is",
        f'{pad}"The pads have no pull resistors. The board must pull tms and tdi " &',
        f'{pad}"up and trst_n down. MBIST overwrites every memory of the chip.";',
        "",
        f"end {ENTITY};",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the BSDL file from the chip top and the TAP controller.")
    parser.add_argument("--rtl", default="rtl/armyworm.v", help="chip top with the pad and cell tables")
    parser.add_argument("--tap", default="rtl/tap_ctrl.v", help="TAP controller with the instruction codes")
    parser.add_argument("--out", default="views/armyworm.bsd", help="BSDL file to write")
    args = parser.parse_args()

    try:
        top_lines = Path(args.rtl).read_text().splitlines()
        tap_lines = Path(args.tap).read_text().splitlines()
        ports, pad_of_port, supplies, register = build_table(args.rtl, top_lines)
        instructions, capture, idcode = read_instructions(args.tap, tap_lines)
    except (OSError, TableError) as error:
        print(f"gen_bsdl: ERROR: {error}", file=sys.stderr)
        return 1

    text = write_bsdl(ports, pad_of_port, supplies, register, instructions, capture, idcode, [args.rtl, args.tap])
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"gen_bsdl: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
