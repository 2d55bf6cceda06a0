"""Corner model files in which the SRAM netlists' devices use top-level model cards."""

import os
import re

DEVICES = (
    "sky130_fd_pr__nfet_01v8",
    "sky130_fd_pr__pfet_01v8",
    "sky130_fd_pr__special_nfet_01v8",
    "sky130_fd_pr__special_nfet_latch",
    "sky130_fd_pr__special_pfet_latch",
)
MODEL_PREFIX = "sramtb_"
PARAMETER = re.compile(r"([A-Za-z_]\w*)\s*=\s*(\{[^{}]*\}|[^\s=]+)")
INLINE_COMMENT = re.compile(r"(;|\s\$).*")


def logical_lines(path):
    with open(path, errors="replace") as handle:
        raw = handle.read().splitlines()
    lines = []
    for line in raw:
        stripped = INLINE_COMMENT.sub("", line).strip()
        if not stripped or stripped.startswith("*"):
            continue
        if stripped.startswith("+"):
            if not lines:
                raise ValueError(f"{path}: continuation before any line")
            lines[-1] += " " + stripped[1:].strip()
        else:
            lines.append(stripped)
    return lines


def unquote(text):
    return text.strip().strip("\"'")


def expand(path, section=None):
    """Lines of a file with its includes and library sections read in place."""
    lines = logical_lines(path)
    folder = os.path.dirname(path)
    if section is not None:
        inside = False
        chosen = []
        found = False
        for line in lines:
            words = line.split()
            keyword = words[0].lower()
            if keyword == ".lib" and len(words) == 2 and words[1].lower() == section.lower():
                inside = found = True
                continue
            if keyword == ".endl" and inside:
                inside = False
                continue
            if inside:
                chosen.append(line)
        if not found:
            raise ValueError(f"{path}: no section {section}")
        lines = chosen
    result = []
    for line in lines:
        words = line.split()
        keyword = words[0].lower()
        if keyword == ".include" or keyword == ".inc":
            result += expand(os.path.join(folder, unquote(line.split(None, 1)[1])))
        elif keyword == ".lib" and len(words) == 3:
            result += expand(os.path.join(folder, unquote(words[1])), words[2])
        else:
            result.append(line)
    return result


def subcircuits(lines, names):
    """Split out the definitions of the named subcircuits, each exactly once."""
    wanted = {name.lower() for name in names}
    blocks = {}
    rest = []
    current = None
    for line in lines:
        words = line.split()
        keyword = words[0].lower()
        if keyword == ".subckt" and words[1].lower() in wanted:
            if words[1].lower() in blocks:
                raise ValueError(f"{words[1]} is defined twice in the corner's library")
            current = words[1].lower()
            blocks[current] = [line]
            continue
        if current is not None:
            blocks[current].append(line)
            if keyword == ".ends":
                current = None
            continue
        rest.append(line)
    missing = wanted - set(blocks)
    if missing:
        raise ValueError(f"not in the corner's library: {', '.join(sorted(missing))}")
    return blocks, rest


def parameters(text):
    return [(name.lower(), value) for name, value in PARAMETER.findall(text)]


class Device:
    def __init__(self, block):
        self.header = block[0]
        self.locals = {}
        self.lines = []
        self.cards = []
        for name, value in parameters(" ".join(block[0].split()[6:])):
            self.locals[name] = value
        for line in block[1:-1]:
            keyword = line.split()[0].lower()
            if keyword == ".param":
                self.locals.update(parameters(line[len(".param"):]))
                self.lines.append(line)
            elif keyword == ".model":
                self.cards.append(line)
            elif keyword[0] == "m":
                self.lines.append(line)
            else:
                raise ValueError(f"unexpected line in {self.header.split()[1]}: {line[:60]}")
        instances = [line for line in self.lines if line[0].lower() == "m"]
        if len(instances) != 1:
            raise ValueError(f"{self.header.split()[1]} holds {len(instances)} transistors")
        self.model = instances[0].split()[5]
        if not self.cards:
            raise ValueError(f"{self.header.split()[1]} holds no model cards")

    def substitute(self, expression, values, depth=0):
        if depth > 20:
            raise ValueError(f"parameters refer to each other in a loop: {expression}")

        def local(match):
            name = match.group(0).lower()
            if name in values:
                return repr(values[name])
            if name in self.locals:
                value = self.locals[name]
                inner = value[1:-1] if value.startswith("{") else value
                return "(" + self.substitute(inner, values, depth + 1) + ")"
            return match.group(0)

        return re.sub(r"(?<![\w.])[A-Za-z_]\w*(?!\w)(?!\s*\()", local, expression)

    def card_for(self, width, length, name):
        """The kit's card for one width and length, binned to those alone."""
        values = {"w": width, "l": length}
        matches = []
        for card in self.cards:
            limits = {key: float(value) for key, value in parameters(card)
                      if key in ("lmin", "lmax", "wmin", "wmax")}
            if len(limits) != 4:
                raise ValueError(f"card without bin limits: {card[:60]}")
            if in_bin(length * 1e-6, limits["lmin"], limits["lmax"]) and \
               in_bin(width * 1e-6, limits["wmin"], limits["wmax"]):
                matches.append(card)
        if len(matches) != 1:
            raise ValueError(f"{len(matches)} bins of {self.model} hold W={width} L={length}")
        card = matches[0]
        words = card.split(None, 3)
        if words[1].split(".")[0].lower() != self.model.lower():
            raise ValueError(f"card {words[1]} does not belong to {self.model}")
        body = re.sub(r"\{([^{}]*)\}", lambda match: "{" + self.substitute(match.group(1), values) + "}",
                      words[3])
        narrow = {"lmin": length * (1 - 1e-6), "lmax": length * (1 + 1e-6),
                  "wmin": width * (1 - 1e-6), "wmax": width * (1 + 1e-6)}
        for key, value in narrow.items():
            body, count = re.subn(rf"(?<![\w.]){key}\s*=\s*[^\s]+", f"{key} = {value * 1e-6:.9e}", body,
                                  flags=re.IGNORECASE)
            if count != 1:
                raise ValueError(f"{key} appears {count} times in {words[1]}")
        return f".model {name} {words[2]} {body}"

    def wrapper(self, model):
        lines = [self.header]
        for line in self.lines:
            if line[0].lower() == "m":
                words = line.split()
                words[5] = model
                line = " ".join(words)
            lines.append(line)
        lines.append(".ends")
        return lines


def in_bin(value, low, high):
    return abs(value - low) < 1e-15 or low < value < high


def geometries(netlist):
    """Widths and lengths of every kit device that a netlist instantiates."""
    found = {}
    names = {name.lower() for name in DEVICES}
    for line in logical_lines(netlist):
        words = line.split()
        if words[0][0] not in "xX":
            continue
        positional = [word for word in words[1:] if "=" not in word]
        device = positional[-1].lower()
        if device not in names and device.startswith("sky130_fd_pr__"):
            raise ValueError(f"{netlist}: {device} is not handled")
        if device not in names:
            continue
        given = {key.lower(): value for key, value in (word.split("=", 1) for word in words if "=" in word)}
        unknown = set(given) - {"w", "l", "m", "ad", "as", "pd", "ps"}
        if unknown:
            raise ValueError(f"{netlist}: {device} with {', '.join(sorted(unknown))}")
        found.setdefault(device, set()).add((float(given["w"]), float(given["l"])))
    return found


def write_corner(library, corner, netlists, path):
    lines = expand(library, corner)
    blocks, rest = subcircuits(lines, DEVICES)
    wanted = {}
    for netlist in netlists:
        for device, sizes in geometries(netlist).items():
            wanted.setdefault(device, set()).update(sizes)
    output = [f"* {corner} corner of {library}, with the SRAM devices' model cards at top level"]
    output += rest
    for device in DEVICES:
        block = Device(blocks[device])
        base = MODEL_PREFIX + device.replace("sky130_fd_pr__", "")
        output += block.wrapper(base)
        for index, (width, length) in enumerate(sorted(wanted.get(device, ()))):
            output.append(block.card_for(width, length, f"{base}.{index}"))
    # other runs may be reading the file, so it is replaced in one step
    with open(path + ".new", "w") as handle:
        handle.write("\n".join(output) + "\n")
    os.replace(path + ".new", path)
    return {device: sorted(sizes) for device, sizes in wanted.items()}


def check_deck(models, sizes, vdd, temperature, data):
    """A testbench that drives every device size through a gate and drain swing."""
    lines = [f"* device check against {models[0]}", models[1], f".temp {temperature}",
             ".options klu", f"Vsupply supply 0 {vdd}"]
    period = 4e-9
    ramp = f"PWL(0 0 0.5n 0 1.5n {vdd} 2.5n {vdd} 3.5n 0 {period} 0)"
    nodes = []
    for device, widths in sorted(sizes.items()):
        for index, (width, length) in enumerate(widths):
            name = f"{device.replace('sky130_fd_pr__', '')}_{index}"
            gate, drain = f"g_{name}", f"d_{name}"
            nodes += [gate, drain]
            lines.append(f"Vdrive_{name} in_{name} 0 {ramp}")
            lines.append(f"Rgate_{name} in_{name} {gate} 20k")
            if "pfet" in device:
                lines.append(f"Rload_{name} {drain} 0 20k")
                lines.append(f"X{name} {drain} {gate} supply supply {device} W={width} L={length} m=1")
            else:
                lines.append(f"Rload_{name} supply {drain} 20k")
                lines.append(f"X{name} {drain} {gate} 0 0 {device} W={width} L={length} m=1")
    lines += [".control", "tran 10p 4n", "linearize", "set wr_singlescale", "set wr_vecnames",
              "wrdata " + data + " " + " ".join(f"v({node})" for node in nodes), "quit", ".endc", ".end"]
    return "\n".join(lines) + "\n", nodes
