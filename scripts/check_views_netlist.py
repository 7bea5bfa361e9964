#!/usr/bin/env python3

import fnmatch
import re
import sys

faults = []


def fail(text):
    faults.append(text)
    print("FAIL", text)


def read_netlist(path, top):
    text = open(path).read()
    module = re.search(rf"^module {re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        sys.exit(f"FAIL {path}: no module {top}")
    if len(re.findall(r"^module ", text, re.M)) != 1:
        fail(f"{path}: more than one module")
    declarations = re.findall(r"^\s*(?:input|output|inout)\b[^;]*;", module[2], re.M)
    instances = {}
    for statement in re.split(r";\s*\n", module[2]):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match and match[1] not in ("input", "output", "inout", "wire", "assign"):
            instances[match[2]] = (match[1], re.sub(r"\s+", " ", statement.strip()))
    return declarations, instances


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: check_views_netlist.py TOP PHYSICAL LOGIC PHYSICAL_ONLY_CELL...")
    top, physical_path, logic_path = sys.argv[1:4]
    physical_only = sys.argv[4:]
    physical_ports, physical = read_netlist(physical_path, top)
    logic_ports, logic = read_netlist(logic_path, top)

    def is_physical(cell):
        return any(fnmatch.fnmatch(cell, pattern) for pattern in physical_only)

    # PORTS
    if physical_ports != logic_ports:
        fail("the two netlists declare different ports")
    ports = " ".join(physical_ports)
    for name in ("scan_in", "scan_out", "scan_en", "scan_mode"):
        if not re.search(rf"\b{name}\b", ports):
            fail(f"no port {name}")

    # CELLS
    removed = {name: cell for name, (cell, _) in physical.items() if name not in logic}
    added = sorted(name for name in logic if name not in physical)
    if added:
        fail(f"{len(added)} instances of the logic netlist are not in the other, such as {added[0]}")
    kept = [name for name, cell in removed.items() if not is_physical(cell)]
    if kept:
        fail(f"{len(kept)} logic instances are missing from the logic netlist, such as {kept[0]} ({removed[kept[0]]})")
    left = sorted(name for name, (cell, _) in logic.items() if is_physical(cell))
    if left:
        fail(f"{len(left)} physical-only instances stay in the logic netlist, such as {left[0]}")
    if not removed:
        fail("the physical netlist holds no physical-only cell")
    changed = sorted(name for name in logic if name in physical and logic[name] != physical[name])
    if changed:
        fail(f"{len(changed)} instances differ between the netlists, such as {changed[0]}")

    # SCAN
    # Every register is a scan flip-flop, and no latch stands among them.
    cells = [cell for cell, _ in logic.values()]
    scan = sum(1 for cell in cells if cell.startswith("sg13g2_sdf"))
    plain = sorted({cell for cell in cells if re.match(r"sg13g2_(df|dl[hl])", cell)})
    if plain:
        fail(f"plain registers or latches in the netlist: {', '.join(plain)}")
    if scan == 0:
        fail("no scan flip-flop in the netlist")

    print(f"check_views_netlist: {len(physical)} instances, {len(logic)} without the {len(removed)} physical-only ones, {scan} scan flip-flops")
    if faults:
        sys.exit(f"check_views_netlist: {len(faults)} faults")
    print("check_views_netlist: passed")


if __name__ == "__main__":
    main()
