import re

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK", "Z", "A_DOUT", "B_DOUT"}
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)")
NAME = r"(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
ASSIGN = re.compile(rf"\s*assign\s+{NAME}\s*=\s*{NAME}\s*;\s*$", re.S)
DECLARATION = re.compile(r"\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?(.*);\s*$", re.S)
SKIPPED = re.compile(r"\s*(wire|module|endmodule|`)")


class Netlist:
    """Cells, pins and assignments of one flat gate-level module."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        if text.count("endmodule") != 1:
            raise ValueError(f"{path}: expected one flat module, found {text.count('endmodule')}")
        header_end = text.index(";") + 1
        self.top = re.match(r"\s*module\s+(\w+)", text).group(1)
        self.cells = {}                      # instance -> master
        self.pins = {}                       # instance -> {pin: net}
        self.ports = {}                      # bit name -> direction
        self.assigns = []                    # (left, right)
        for statement in text[header_end:].split(";")[:-1]:
            statement += ";"
            if SKIPPED.match(statement):
                continue
            declared = DECLARATION.match(statement)
            if declared:
                direction, _, high, low, names = declared.groups()
                for name in names.split(","):
                    name = name.strip()
                    if high is None:
                        self.ports[name] = direction
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            self.ports[f"{name}[{bit}]"] = direction
                continue
            assigned = ASSIGN.match(statement)
            if assigned:
                self.assigns.append((assigned.group(1).strip(), assigned.group(2).strip()))
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                if statement.strip() in (";", ""):
                    continue
                raise ValueError(f"{path}: unparsed statement: {statement.strip()[:200]}")
            master, name, body = instance.groups()
            name = name.strip()
            found = PIN.findall(body)
            if len(re.findall(r"(?:^|,)\s*\.\w", body)) != len(found):
                raise ValueError(f"{path}: unparsed pins in {name}: {body.strip()[:200]}")
            connections = {}
            for pin, net in found:
                if net.startswith("{"):
                    members = [member.strip() for member in net[1:-1].split(",")]
                    for index, member in enumerate(members):
                        connections[f"{pin}[{len(members) - 1 - index}]"] = member
                else:
                    connections[pin] = net.strip()
            self.cells[name] = master
            self.pins[name] = connections
        if not self.cells:
            raise ValueError(f"{path}: no cells")

        self.loads = {}                      # net -> [(instance, pin)]
        self.drivers = {}                    # net -> [description]
        for name, connections in self.pins.items():
            for pin, net in connections.items():
                if not net or "'" in net:
                    continue
                if pin.split("[")[0] in OUTPUT_PINS:
                    self.drivers.setdefault(net, []).append(f"{name}/{pin}")
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.aliases = {}                    # right -> [left]
        for left, right in self.assigns:
            self.aliases.setdefault(right, []).append(left)
            self.drivers.setdefault(left, []).append(f"assign from {right}")
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers.setdefault(port, []).append("input port")

    def is_buffer(self, instance):
        master = self.cells[instance]
        return bool(re.match(r"sg13g2_(buf|inv|dlygate)", master))

    def is_inverter(self, instance):
        return self.cells[instance].startswith("sg13g2_inv")
