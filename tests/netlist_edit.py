#!/usr/bin/env python3
"""Copy a flat gate-level netlist with a few connections changed.

An edit file holds one edit a line; '#' starts a comment. Names are
instance names as the design database gives them, without Verilog's escape:

  swap INSTANCE PIN PIN                 the two pins trade their nets
  connect INSTANCE PIN OTHER OTHER_PIN  PIN takes the net on OTHER's OTHER_PIN

Every named instance and pin must exist and be connected, and every edit must
change the netlist, or the copy is not written.
"""
import argparse
import re
import sys

INSTANCE = re.compile(r"^ *([A-Za-z_]\w*) +(\\\S+ |[A-Za-z_][\w$]*) *\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    sys.exit(f"netlist_edit: {message}")


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def read_edits(path):
    edits = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "swap" and len(words) == 4:
                edits.append(("swap", words[1], words[2], words[3]))
            elif words[0] == "connect" and len(words) == 5:
                edits.append(("connect", words[1], words[2], words[3], words[4]))
            else:
                fail(f"{path}:{number}: not an edit: {line.strip()}")
    if not edits:
        fail(f"{path} holds no edit")
    return edits


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("edits")
    parser.add_argument("copy")
    args = parser.parse_args()

    edits = read_edits(args.edits)
    with open(args.netlist) as handle:
        text = handle.read()

    # Only the instances that the edits name are parsed.
    wanted = set()
    for edit in edits:
        wanted.add(verilog_name(edit[1]))
        if edit[0] == "connect":
            wanted.add(verilog_name(edit[3]))
    found = {}
    for match in INSTANCE.finditer(text):
        if match.group(2) in wanted:
            if match.group(2) in found:
                fail(f"instance {match.group(2).strip()} appears twice")
            found[match.group(2)] = match
    missing = sorted(name.strip() for name in wanted if name not in found)
    if missing:
        fail(f"no instance {', '.join(missing)} in {args.netlist}")
    pins = {name: dict(PIN.findall(match.group(3))) for name, match in found.items()}

    def net_of(instance, pin):
        net = pins[verilog_name(instance)].get(pin)
        if net is None or not net.strip():
            fail(f"{instance} has no connected pin {pin}")
        return net

    for edit in edits:
        name = verilog_name(edit[1])
        if edit[0] == "swap":
            first, second = net_of(edit[1], edit[2]), net_of(edit[1], edit[3])
            if first.strip() == second.strip():
                fail(f"{edit[1]} pins {edit[2]} and {edit[3]} share a net, so the swap changes nothing")
            pins[name][edit[2]], pins[name][edit[3]] = second, first
        else:
            old, new = net_of(edit[1], edit[2]), net_of(edit[3], edit[4])
            if old.strip() == new.strip():
                fail(f"{edit[1]} pin {edit[2]} is already on {new.strip()}")
            pins[name][edit[2]] = new
        print(f"netlist_edit: {' '.join(edit)}")

    # The instances are written back in the netlist's order.
    pieces = []
    last = 0
    for match in sorted(found.values(), key=lambda match: match.start()):
        body = ",\n    ".join(f".{pin}({net})" for pin, net in pins[match.group(2)].items())
        pieces.append(text[last:match.start(3)])
        pieces.append(body)
        last = match.end(3)
    pieces.append(text[last:])
    with open(args.copy, "w") as handle:
        handle.write("".join(pieces))
    print(f"netlist_edit: {len(edits)} edits written to {args.copy}")


if __name__ == "__main__":
    main()
