#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


class DescriptionError(Exception):
    pass


def section(text, title):
    match = re.search(rf"^{re.escape(title)}\n-+\n(.*?)(?=^\S[^\n]*\n-+\n|\Z)", text, re.M | re.S)
    if not match:
        raise DescriptionError(f"no section '{title}' in the interface document")
    return match.group(1)


def list_tables(text):
    # rows of every list-table, keyed by the table's title (empty when untitled)
    tables = []
    lines = text.splitlines()
    i = 0
    while i < len(lines):
        match = re.match(r"\.\. list-table::\s*(.*)$", lines[i])
        if not match:
            i += 1
            continue
        title = match.group(1).strip()
        rows = []
        i += 1
        while i < len(lines) and (not lines[i].strip() or lines[i].startswith(" ")):
            line = lines[i]
            row = re.match(r"\s+\* - (.*)$", line)
            cell = re.match(r"\s+- (.*)$", line)
            if row:
                rows.append([row.group(1).strip()])
            elif cell and rows:
                rows[-1].append(cell.group(1).strip())
            elif line.strip() and not line.strip().startswith(":") and rows:
                rows[-1][-1] += " " + line.strip()
            i += 1
        tables.append((title, rows))
    return tables


def literal(cell):
    return cell.replace("``", "").strip()


def package_constants(text):
    constants = {}
    for match in re.finditer(r"localparam\s+logic\s*\[(\d+):0\]\s+(\w+)\s*=\s*(\d+)'([bhd])([0-9A-Fa-f_]+)\s*;", text):
        high, name, width, base, digits = match.groups()
        value = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10}[base])
        constants[name] = (value, int(width))
    return constants


def build(interface, package, tap):
    text = section(interface, "TAP")
    constants = package_constants(package)

    length = re.search(r"(\d+)-bit instruction register", text)
    capture = re.search(r"instruction register captures ``([01]+)``", text)
    idcode = re.search(r"IDCODE is ``0x([0-9A-Fa-f]+)``", text)
    if not (length and capture and idcode):
        raise DescriptionError("instruction register length, capture value or IDCODE not found in the TAP section")
    ir_length = int(length.group(1))
    rtl_capture = re.search(r"IR_CAPTURE\s*=\s*4'b([01]+)", tap)
    if not rtl_capture or rtl_capture.group(1) != capture.group(1):
        raise DescriptionError(f"the TAP RTL captures {rtl_capture and rtl_capture.group(1)}, "
                               f"the interface document {capture.group(1)}")
    if "least significant bit first" not in " ".join(text.split()):
        raise DescriptionError("shift order not stated in the TAP section")

    tables = list_tables(text)
    instructions_table = next((rows for title, rows in tables if rows and rows[0][0] == "opcode"), None)
    status_table = next((rows for title, rows in tables if title == "Status register"), None)
    if not instructions_table or not status_table:
        raise DescriptionError("instruction or status table missing from the TAP section")

    instructions = []
    registers = {}
    for row in instructions_table[1:]:
        opcode, instruction, register, mode = row[:4]
        opcode = literal(opcode)
        name = instruction.split()[0]
        if len(opcode) != ir_length:
            raise DescriptionError(f"opcode {opcode} of {name} is not {ir_length} bits")
        package_name = f"IR_{name}"
        if package_name not in constants:
            raise DescriptionError(f"{package_name} is not in the package")
        if constants[package_name][0] != int(opcode, 2):
            raise DescriptionError(f"{name}: opcode {opcode} in the interface document, "
                                   f"{constants[package_name][0]:0{ir_length}b} in the package")
        register_name = register.split(",")[0].split(";")[0].strip().upper()
        bits = re.search(r"(\d+) bits?", register)
        if bits:
            registers[register_name] = int(bits.group(1))
        entry = dict(name=name, opcode=opcode, data_register=register_name, mode=mode)
        if "Update-DR" in register:
            entry["update_dr"] = register.split(";", 1)[1].strip()
        instructions.append(entry)
    for name, (value, width) in constants.items():
        if name.startswith("IR_") and not any(i["name"] == name[3:] for i in instructions):
            raise DescriptionError(f"{name} is in the package but not in the interface document")

    code, code_width = constants["IDCODE"]
    if int(idcode.group(1), 16) != code or code_width != 32 or code & 1 != 1:
        raise DescriptionError(f"IDCODE {idcode.group(1)} in the interface document, {code:08X} in the package")
    if registers.get("IDCODE") != 32:
        raise DescriptionError("IDCODE register length is not 32 in the instruction table")

    status_fields = []
    for bits, field in status_table[1:]:
        high, _, low = bits.partition(":")
        status_fields.append(dict(bits=bits, msb=int(high), lsb=int(low or high), meaning=field))
    for field in status_fields:
        coefficient = re.search(r"lane (\d) coefficient macros (\d) to (\d)", field["meaning"])
        power = re.search(r"lane (\d) power macro", field["meaning"])
        if coefficient:
            lane, first, last = map(int, coefficient.groups())
            if last - first != field["msb"] - field["lsb"]:
                raise DescriptionError(f"status bits {field['bits']} do not match macros {first} to {last}")
            field["macros"] = {str(field["lsb"] + m - first): f"u_lane{lane}.u_coef{m}.u_macro"
                               for m in range(first, last + 1)}
        elif power:
            field["macros"] = {str(field["lsb"]): f"u_power{power.group(1)}.u_ram.u_macro"}
    covered = sorted(b for f in status_fields for b in range(f["lsb"], f["msb"] + 1))
    status_length = registers.get("STATUS")
    if covered != list(range(status_length or 0)):
        raise DescriptionError(f"status fields cover bits {covered}, the register has {status_length}")

    data_registers = [
        dict(name="IDCODE", length=32, capture=f"0x{code:08X}", fields=[
            dict(bits="31:28", name="version", value=code >> 28),
            dict(bits="27:12", name="part number", value=f"0x{(code >> 12) & 0xFFFF:04X}"),
            dict(bits="11:1", name="manufacturer", value=(code >> 1) & 0x7FF),
            dict(bits="0", name="fixed", value=1)]),
        dict(name="BYPASS", length=registers.get("BYPASS", 1), capture="0"),
        dict(name="STATUS", length=status_length, fields=status_fields),
    ]
    return dict(
        design="keitele_tlc",
        standard="IEEE 1149.1",
        ports=dict(tck="tck", tms="tms", tdi="tdi", tdo="tdo", trst="trst_n"),
        tdo_changes_on="falling edge of tck",
        shift_order="least significant bit first",
        boundary_scan_register=None,
        instruction_register=dict(length=ir_length, capture=capture.group(1), after_reset="IDCODE",
                                  unlisted_opcodes="BYPASS"),
        instructions=instructions,
        data_registers=data_registers,
    )


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--interface", default=str(ROOT / "doc" / "interface.rst"))
    parser.add_argument("--package", default=str(ROOT / "rtl" / "tlc_pkg.sv"))
    parser.add_argument("--tap", default=str(ROOT / "rtl" / "tlc_tap.sv"))
    args = parser.parse_args()
    try:
        description = build(Path(args.interface).read_text(), Path(args.package).read_text(), Path(args.tap).read_text())
    except (OSError, DescriptionError, ValueError, KeyError) as error:
        print(f"write_tap_description: FAIL: {error}")
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(description, handle, indent=1)
        handle.write("\n")
    names = ", ".join(f"{i['name']} {i['opcode']}" for i in description["instructions"])
    print(f"write_tap_description: wrote {args.out}: {description['instruction_register']['length']}-bit "
          f"instruction register, {names}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
