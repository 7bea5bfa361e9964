#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
CHAIN_HEADER = re.compile(r"^chain (\d+): (\S+) to (\S+), (\S+), (\d+) registers(, scan_out inverted)?$")
POSITION = re.compile(r"^\s*(\d+)  (\S+?)( \(inverted\))?$")
LOCKUP = re.compile(r"^\s+\S+ \(lockup latch\)")
MACRO_WIDTH = re.compile(r"^RM_IHPSG13_1P_\d+x(\d+)_")

# Cells of the synthesized netlist whose kit models hold their state in
# ihp_dff_r behind the wires delayed_D and delayed_CLK.
REFERENCE_REGISTERS = {"sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2", "sg13g2_dfrbp_1", "sg13g2_dfrbp_2"}


def fail(text):
    sys.exit(f"scan_reference: {text}")


def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        header = CHAIN_HEADER.match(line)
        if header:
            chain, _, _, _, length, out_inverted = header.groups()
            if int(chain) != len(chains):
                fail(f"{path}:{number}: chain {chain} out of order")
            chains.append({"length": int(length), "out_inverted": bool(out_inverted), "registers": []})
            continue
        if not chains or not line.strip() or LOCKUP.match(line):
            continue
        position = POSITION.match(line)
        if not position:
            fail(f"{path}:{number}: unread line '{line}'")
        index, name, inverted = position.groups()
        registers = chains[-1]["registers"]
        if int(index) != len(registers) + 1:
            fail(f"{path}:{number}: position {index} follows {len(registers)}")
        registers.append((name, bool(inverted)))
    if not chains:
        fail(f"{path} lists no chains")
    for chain, entry in enumerate(chains):
        if len(entry["registers"]) != entry["length"]:
            fail(f"chain {chain} lists {len(entry['registers'])} registers, its header {entry['length']}")
    return chains


def read_instances(path):
    instances = {}
    for cell, name in INSTANCE.findall(Path(path).read_text()):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        instances[name[1:] if name.startswith("\\") else name] = cell
    return instances


def escaped(name):
    return f"\\{name} " if not re.fullmatch(r"[A-Za-z_]\w*", name) else name


def write_reference(source, target, top):
    text = Path(source).read_text()
    header = re.compile(r"^module\s+" + re.escape(top) + r"\s*\(", re.M)
    if len(header.findall(text)) != 1 or len(re.findall(r"^module\b", text, re.M)) != 1:
        fail(f"{source} must hold exactly one module, {top}")
    Path(target).write_text(header.sub(f"module {top}_reference(", text))


def main():
    parser = argparse.ArgumentParser(
        description="Write the reference netlist and the register accessors of the scan capture testbench.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="scan chain table")
    parser.add_argument("--reference", required=True, help="synthesized netlist")
    parser.add_argument("--device", required=True, help="final netlist")
    parser.add_argument("--out", required=True, help="folder for the generated files")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    reference = read_instances(args.reference)
    device = read_instances(args.device)

    # NAME CHECK
    problems = []
    registers = [(chain, position, name, inverted)
                 for chain, entry in enumerate(chains)
                 for position, (name, inverted) in enumerate(entry["registers"])]
    for chain, position, name, _ in registers:
        if name not in device:
            problems.append(f"chain {chain} position {position + 1}: {name} is not in {args.device}")
        elif reference.get(name) not in REFERENCE_REGISTERS:
            problems.append(f"chain {chain} position {position + 1}: {name} is "
                            f"{reference.get(name, 'missing')} in {args.reference}")
    if problems:
        fail("\n".join(problems[:20] + [f"{len(problems)} registers unmatched"]))
    macros = sorted((name, int(MACRO_WIDTH.match(cell).group(1)))
                    for name, cell in reference.items() if MACRO_WIDTH.match(cell))
    device_macros = sorted(name for name, cell in device.items() if MACRO_WIDTH.match(cell))
    if [name for name, _ in macros] != device_macros:
        fail("the two netlists hold different SRAM instances")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_reference(args.reference, out / f"{args.top}_reference.v", args.top)

    # SIZES
    lengths = [entry["length"] for entry in chains]
    sizes = [
        f"// Written by tests/scan_reference.py from {args.chains}.",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LONGEST = {max(lengths)};",
        f"localparam int REGISTERS = {len(registers)};",
        f"localparam int MACROS = {len(macros)};",
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};",
        f"localparam bit OUT_INVERTED [CHAINS] = '{{{', '.join(str(int(entry['out_inverted'])) for entry in chains)}}};",
        f"localparam int MACRO_WIDTH [MACROS] = '{{{', '.join(str(width) for _, width in macros)}}};",
    ]
    (out / "scan_sizes.svh").write_text("\n".join(sizes) + "\n")

    # ACCESS
    # The reference registers take their state through the model's own
    # data and clock wires, forced for one edge and released.
    lines = [f"// Written by tests/scan_reference.py from {args.chains}.", ""]
    lines.append("function automatic void mark_inverted();")
    lines += [f"  inverted[{chain}][{position}] = 1;" for chain, position, _, inverted in registers if inverted]
    lines += ["endfunction", ""]

    lines.append("task automatic load_reference();")
    lines += [f"  force reference.{escaped(name)}.delayed_D = state[{chain}][{position}];"
              for chain, position, name, _ in registers]
    lines += [f"  force reference.{escaped(name)}.delayed_CLK = 1'b0;" for _, _, name, _ in registers]
    lines.append("  #1;")
    lines += [f"  force reference.{escaped(name)}.delayed_CLK = 1'b1;" for _, _, name, _ in registers]
    lines.append("  #1;")
    lines += [f"  release reference.{escaped(name)}.delayed_D;" for _, _, name, _ in registers]
    lines += [f"  release reference.{escaped(name)}.delayed_CLK;" for _, _, name, _ in registers]
    lines += ["endtask", ""]

    for function, scope, array in (("read_reference", "reference", "expected"), ("read_device", "dut", "held")):
        lines.append(f"function automatic void {function}();")
        lines += [f"  {array}[{chain}][{position}] = {scope}.{escaped(name)}.Q;"
                  for chain, position, name, _ in registers]
        lines += ["endfunction", ""]

    lines.append("task automatic force_macros();")
    for index, (name, width) in enumerate(macros):
        for scope in ("dut", "reference"):
            lines.append(f"  force {scope}.{escaped(name)}.A_DOUT = macro_word[{index}][{width - 1}:0];")
    lines += ["endtask", ""]
    (out / "scan_access.svh").write_text("\n".join(lines))

    print(f"scan_reference: {len(registers)} registers on {len(chains)} chains, {len(macros)} SRAMs")


if __name__ == "__main__":
    main()
