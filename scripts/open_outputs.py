#!/usr/bin/env python3
"""Lists the standard cells of a netlist that drive nothing from any output."""

import argparse
import re
import sys
from collections import Counter

PREFIX = "sky130_fd_sc_hd__"
EXEMPT = re.compile(r"__(conb|diode|fill|tapvpwrvgnd|decap|lpflow_decapkapwr)_\d+$")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}

LIBERTY_TOKEN = re.compile(
    r"(\w+)\s*\(([^)]*)\)\s*\{"
    r"|(\})"
    r'|(\w+)\s*:\s*"?([^";]*?)"?\s*;')
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Unreadable(Exception):
    pass


def read(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def liberty_outputs(path):
    """Output pins of every cell, by the directions that the Liberty states."""
    text = re.sub(r"/\*.*?\*/", " ", read(path), flags=re.S)
    outputs, stack, cell, pin = {}, [], None, None
    for found in LIBERTY_TOKEN.finditer(text):
        group, name, close, attribute, value = found.groups()
        if group:
            name = name.strip().strip('"')
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = name
                outputs[cell] = set()
            elif group == "pin" and cell:
                pin = name
        elif close:
            if not stack:
                raise Unreadable(f"{path} closes a group it never opened")
            ended = stack.pop()
            if ended == "pin":
                pin = None
            elif ended == "cell" and len(stack) == 1:
                cell = None
        elif attribute == "direction" and cell and pin and stack[-1] == "pin":
            if value.strip() == "output":
                outputs[cell].add(pin)
    if stack:
        raise Unreadable(f"{path} ends inside a {stack[-1]} group")
    if not any(outputs.values()):
        raise Unreadable(f"{path} has no cell with an output pin")
    return outputs


def net_names(tokens):
    """Nets named by a connection: identifiers with their bit selects, constants left out."""
    names, index = [], 0
    while index < len(tokens):
        token = tokens[index]
        if token[0] == "\\" or re.match(r"[A-Za-z_]", token):
            name = token.lstrip("\\")
            if index + 2 < len(tokens) and tokens[index + 1] == "[":
                close = tokens.index("]", index)
                name += "[" + "".join(tokens[index + 2:close]) + "]"
                index = close
            names.append(name)
        elif not re.fullmatch(r"[{},]|\d+|\d+'\S+", token):
            raise Unreadable(f"cannot read the connection {' '.join(tokens)}")
        index += 1
    return names


def read_netlist(path):
    """Ports, instances with their pin connections, and how many pins each net reaches."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read(path), flags=re.S)
    tokens = VERILOG_TOKEN.findall(text)
    statements, current = [], []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        elif token == "endmodule" and not current:
            statements.append([token])
        else:
            current.append(token)
    if current:
        raise Unreadable(f"{path} ends inside a statement")

    ports, instances, reached, modules = set(), [], Counter(), 0
    for statement in statements:
        head = statement[0] if statement else ""
        if head == "module":
            modules += 1
        elif head == "endmodule":
            continue
        elif head in DECLARATIONS:
            names = [token.lstrip("\\") for token in statement[1:]
                     if token[0] == "\\" or re.match(r"[A-Za-z_]", token)]
            if head in ("input", "output", "inout"):
                ports.update(names)
        elif head == "assign":
            for name in net_names([token for token in statement[1:] if token != "="]):
                reached[name] += 1
        elif len(statement) >= 4 and statement[2] == "(" and statement[-1] == ")":
            master, name = statement[0], statement[1].lstrip("\\")
            body, pins, position = statement[3:-1], {}, 0
            while position < len(body):
                if body[position] == ",":
                    position += 1
                    continue
                if body[position] != "." or body[position + 2] != "(":
                    raise Unreadable(f"{name}: connections by position or of an unknown form")
                depth, end = 0, position + 2
                while True:
                    depth += {"(": 1, ")": -1}.get(body[end], 0)
                    if depth == 0:
                        break
                    end += 1
                pin = body[position + 1]
                pins[pin] = net_names(body[position + 3:end])
                for net in pins[pin]:
                    reached[net] += 1
                position = end + 1
            instances.append((name, master, pins))
        else:
            raise Unreadable(f"cannot read the statement {' '.join(statement[:8])}")
    if modules != 1:
        raise Unreadable(f"{path} holds {modules} modules, not one flat module")
    if not instances:
        raise Unreadable(f"{path} has no cell instance")
    return ports, instances, reached


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="a flat Verilog netlist")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty, for the pin directions")
    args = parser.parse_args()

    try:
        outputs = liberty_outputs(args.liberty)
        ports, instances, reached = read_netlist(args.netlist)
    except (Unreadable, IndexError, ValueError) as error:
        print(f"FAIL  cannot read: {error}")
        return 2

    def used(nets):
        return any(net.split("[")[0] in ports or reached[net] > 1 for net in nets)

    open_cells, judged, exempt, other = [], 0, 0, 0
    for name, master, pins in instances:
        if not master.startswith(PREFIX):
            other += 1
            continue
        if EXEMPT.search(master):
            exempt += 1
            continue
        if master not in outputs:
            print(f"FAIL  cannot read: {master} of {name} is not in {args.liberty}")
            return 2
        driven = outputs[master]
        if not driven:
            continue
        judged += 1
        if not any(used(pins.get(pin, [])) for pin in driven):
            open_cells.append((name, master, sorted(driven)))

    for name, master, pins in open_cells:
        print(f"open  {name} {master} ({', '.join(pins)} unconnected)")
    print(f"{len(open_cells)} cells with no output connected, of {judged} standard cells with outputs "
          f"({exempt} tie, diode, fill, tap and decap cells and {other} other instances not judged)")
    if open_cells:
        print(f"FAIL  {len(open_cells)} cells drive nothing: {', '.join(name for name, _, _ in open_cells)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
