# Structural Verilog reader for the project's checks

import re

TOKEN = re.compile(
    r"\\(\S+)"                                 # escaped identifier
    r"|([A-Za-z_][\w$]*)"                      # identifier
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"  # number
    r"|(\(\*.*?\*\))"                          # attribute
    r"|([()\[\]{}.,;:=#])"                     # punctuation
    r"|(\S)"
)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared net or port, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, master, name, connections):
        self.master = master
        self.name = name
        self.connections = connections


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokens(text):
    for match in TOKEN.finditer(strip_comments(text)):
        if match.group(4):
            continue
        if match.group(1) is not None:
            yield ("id", match.group(1))
        elif match.group(2) is not None:
            yield ("id", match.group(2))
        elif match.group(3) is not None:
            yield ("num", match.group(3))
        elif match.group(5) is not None:
            yield ("punct", match.group(5))
        else:
            yield ("other", match.group(6))


def statements(text):
    """Split a file into statements of tokens, each ending at a semicolon or at endmodule."""
    current = []
    for token in tokens(text):
        if token == ("id", "endmodule"):
            if current:
                yield current
            yield [token]
            current = []
        elif token == ("punct", ";"):
            yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


def split_top(items, separator):
    """Split tokens at a separator that is not nested in brackets."""
    parts, current, depth = [], [], 0
    for token in items:
        if token[0] == "punct" and token[1] in "([{":
            depth += 1
        elif token[0] == "punct" and token[1] in ")]}":
            depth -= 1
        if depth == 0 and token == ("punct", separator):
            parts.append(current)
            current = []
        else:
            current.append(token)
    parts.append(current)
    return parts


def parse_range(items):
    """Read [msb:lsb] at the start of a token list; return the range and the rest."""
    if items and items[0] == ("punct", "["):
        close = items.index(("punct", "]"))
        inner = items[1:close]
        if len(inner) == 3 and inner[1] == ("punct", ":"):
            return (int(inner[0][1]), int(inner[2][1])), items[close + 1:]
        raise NetlistError("unparsed range " + " ".join(value for _, value in inner))
    return None, items


def expression_bits(module, items):
    """Bit names of a connection, most significant first; constants come back as 0, 1 or x."""
    if not items:
        return []
    if items[0] == ("punct", "{"):
        bits = []
        for part in split_top(items[1:-1], ","):
            bits.extend(expression_bits(module, part))
        return bits
    if items[0][0] == "num":
        value = items[0][1]
        match = re.match(r"(\d*)'[sS]?([bBhHdDoO])(.*)", value)
        if not match:
            return [str(int(value) & 1)]
        width = int(match.group(1) or 32)
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()]
        digits = match.group(3).replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            return ["x"] * width
        number = int(digits, base)
        return [str((number >> index) & 1) for index in range(width - 1, -1, -1)]
    if items[0][0] != "id":
        raise NetlistError("unparsed connection " + " ".join(value for _, value in items))
    name = items[0][1]
    rest = items[1:]
    if not rest:
        return module.bits(name)
    if rest[0] == ("punct", "[") and rest[-1] == ("punct", "]"):
        inner = rest[1:-1]
        if len(inner) == 1:
            return [f"{name}[{inner[0][1]}]"]
        if len(inner) == 3 and inner[1] == ("punct", ":"):
            msb, lsb = int(inner[0][1]), int(inner[2][1])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    raise NetlistError("unparsed connection " + " ".join(value for _, value in items))


def read_netlists(paths):
    """Modules of structural Verilog files, by name."""
    modules = {}
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
        module = None
        pending = []
        for statement in statements(text):
            if not statement:
                continue
            head = statement[0]
            if head == ("id", "module"):
                module = Module(statement[1][1])
                if module.name in modules:
                    raise NetlistError(f"{path}: module {module.name} is defined twice")
                modules[module.name] = module
                header = statement[2:]
                if header and header[0] == ("punct", "("):
                    for part in split_top(header[1:-1], ","):
                        names = [value for kind, value in part if kind == "id"]
                        if not names:
                            continue
                        module.ports.append(names[-1])
                        if names[0] in ("input", "output", "inout"):
                            module.directions[names[-1]] = names[0]
                            if ("punct", "[") in part:
                                declared_range, _ = parse_range(part[part.index(("punct", "[")):])
                                module.ranges[names[-1]] = declared_range
                continue
            if module is None:
                continue
            if head == ("id", "endmodule"):
                module = None
                continue
            keyword = head[1] if head[0] == "id" else ""
            if keyword in ("input", "output", "inout", "wire", "reg", "logic", "supply0", "supply1", "tri"):
                rest = [token for token in statement[1:] if token not in (("id", "wire"), ("id", "logic"), ("id", "reg"))]
                declared_range, rest = parse_range(rest)
                for part in split_top(rest, ","):
                    if not part or part[0][0] != "id":
                        continue
                    name = part[0][1]
                    if declared_range:
                        module.ranges[name] = declared_range
                    if keyword in ("input", "output", "inout"):
                        module.directions[name] = keyword
                continue
            if keyword == "assign":
                for part in split_top(statement[1:], ","):
                    sides = split_top(part, "=")
                    if len(sides) != 2:
                        raise NetlistError(f"{path}: unparsed assign in {module.name}")
                    pending.append((module, sides[0], sides[1]))
                continue
            if keyword in ("timescale", "default_nettype"):
                continue
            if head[0] == "id" and len(statement) > 2:
                rest = statement[1:]
                if rest[0] == ("punct", "#"):
                    close = 1
                    depth = 0
                    for close, token in enumerate(rest[1:], start=1):
                        if token == ("punct", "("):
                            depth += 1
                        elif token == ("punct", ")"):
                            depth -= 1
                            if depth == 0:
                                break
                    rest = rest[close + 1:]
                if rest[0][0] != "id" or rest[1] != ("punct", "("):
                    raise NetlistError(f"{path}: unparsed statement in {module.name}: " + " ".join(v for _, v in statement[:6]))
                name = rest[0][1]
                connections = {}
                for part in split_top(rest[2:-1], ","):
                    if not part:
                        continue
                    if part[0] != ("punct", ".") or part[1][0] != "id":
                        raise NetlistError(f"{path}: {name} connects by order, which this reader does not follow")
                    connections[part[1][1]] = part[3:-1]
                module.instances.append(Instance(head[1], name, connections))
                continue
            raise NetlistError(f"{path}: unparsed statement in {module.name}: " + " ".join(v for _, v in statement[:6]))

        # Expand assigns once every declaration of the file is known
        for owner, left, right in pending:
            left_bits = expression_bits(owner, left)
            right_bits = expression_bits(owner, right)
            if len(left_bits) != len(right_bits):
                right_bits = right_bits[-len(left_bits):] if len(right_bits) > len(left_bits) else ["0"] * (len(left_bits) - len(right_bits)) + right_bits
            owner.assigns.extend(zip(left_bits, right_bits))
        pending = []
    return modules


def cell_outputs(paths):
    """Output pins of the cell and macro models, by module name."""
    outputs = {}
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            names = set()
            for declaration in re.finditer(r"\boutput\b\s*(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)\s*[;)]", match.group(2)):
                for name in declaration.group(1).split(","):
                    name = name.strip()
                    if name and not name.startswith(("input", "output", "inout")):
                        names.add(name.split()[-1])
            for declaration in re.finditer(r"\boutput\b\s*(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", match.group(2)):
                names.add(declaration.group(1))
            outputs[match.group(1)] = names
    return outputs


def ports_of(path, top):
    """Ports of a module in a source or netlist, as (name, direction, width)."""
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = strip_comments(handle.read())
    match = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        return None
    body = match.group(1)
    ports = []
    for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:logic|wire|reg)?\s*(?:signed\s*)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([\w\s,]+?)\s*(?=[;)]|,\s*(?:input|output|inout)\b)", body):
        width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1 if declaration.group(2) else 1
        for name in declaration.group(5).split(","):
            name = name.strip()
            if name:
                ports.append((name, declaration.group(1), width))
    return ports
