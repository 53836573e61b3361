"""Reader of the flat gate-level netlists that the layout stages write."""
import re
from pathlib import Path

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(rf"\.({IDENTIFIER})\s*\(\s*([^()]*?)\s*\)", re.S)
DECLARATION = {"input", "output", "inout", "wire", "assign", "module", "endmodule", "supply0", "supply1"}


class NetlistError(Exception):
    pass


def plain(name):
    """A name as the chain file and the database give it: no escapes, no trailing blank."""
    return name.replace("\\", "").strip()


def output_pins(models_path):
    """Output pins of each cell, read from the cell models."""
    text = Path(models_path).read_text()
    outputs = {}
    for match in re.finditer(r"^\s*module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^\s*endmodule", text, re.S | re.M):
        name, body = match.group(1), match.group(3)
        pins = set()
        for declaration in re.finditer(r"^\s*output\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^]]*\]\s*)?([^;]*);", body, re.M):
            pins.update(pin.strip() for pin in declaration.group(1).split(","))
        outputs[name] = pins
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        self.top = None
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.unread = []

        modules = re.findall(r"^\s*module\b", text, re.M)
        if len(modules) != 1:
            raise NetlistError(f"{path}: expected one flat module, found {len(modules)}")

        for statement in self._statements(text):
            keyword = statement.split(None, 1)[0]
            if keyword == "module":
                self.top = statement.split()[1].split("(")[0]
                continue
            if keyword in ("input", "output", "inout"):
                self._declare(keyword, statement)
                continue
            if keyword == "assign":
                self._assign(statement)
                continue
            if keyword in DECLARATION:
                continue
            match = INSTANCE.match(statement)
            if not match:
                self.unread.append(statement)
                continue
            master, name, body = match.groups()
            name = plain(name)
            pins = {}
            for pin, net in CONNECTION.findall(body):
                pins[pin] = plain(net) if net else None
            self.cells[name] = (master, pins)
            if master not in outputs:
                if not master.startswith("fakeram"):
                    self.unread.append(f"{master} {name}: no model")
                continue
            for pin, net in pins.items():
                if net is None or net.startswith("{") or "'" in net:
                    continue
                if pin in outputs[master]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

        if self.unread:
            raise NetlistError(f"{path}: {len(self.unread)} statements not understood, first: {self.unread[0][:120]}")

    @staticmethod
    def _statements(text):
        # Escaped names may hold ';' in principle, but the layout tools never write one.
        for statement in text.split(";"):
            statement = statement.strip()
            if statement:
                if statement.startswith("endmodule"):
                    statement = statement[len("endmodule"):].strip()
                    if not statement:
                        continue
                yield statement

    def _assign(self, statement):
        """A plain assign joins two nets; it is kept as a buffer named ASSIGN."""
        match = re.fullmatch(rf"assign\s+({IDENTIFIER}(?:\[\d+\])?)\s*=\s*({IDENTIFIER}(?:\[\d+\])?|1'b[01])\s*", statement)
        if not match:
            self.unread.append(statement)
            return
        target, source = plain(match.group(1)), plain(match.group(2))
        name = f"assign {target}"
        self.cells[name] = ("ASSIGN", {"A": source, "Y": target})
        self.driver[target] = (name, "Y")
        if "'" not in source:
            self.loads.setdefault(source, []).append((name, "A"))

    def _declare(self, direction, statement):
        match = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)", statement, re.S)
        if not match:
            self.unread.append(statement)
            return
        _, high, low, names = match.groups()
        for name in names.split(","):
            name = plain(name)
            if high is None:
                self.ports[name] = direction
            else:
                for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports[f"{name}[{index}]"] = direction
