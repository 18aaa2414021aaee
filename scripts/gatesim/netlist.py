import re
import subprocess
import sys
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
STATEMENT_HEAD = re.compile(rf"^\s*({NAME})\s+({NAME})\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(" + NAME + r")\s*$", re.S)


def fail(tool, message):
    print(f"{tool}: {message}", file=sys.stderr)
    sys.exit(2)


def run_logged(command, log, timeout, fail_with):
    with log.open("w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail_with(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        fail_with(f"{command[0]} exited with {result.returncode}, see {log}")


class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


class Netlist:
    def __init__(self, path, tool="netlist"):
        self.path = Path(path)
        if not self.path.is_file():
            fail(tool, f"no netlist {self.path}")
        self.text = self.path.read_text()
        modules = re.findall(rf"^\s*module\s+({NAME})", self.text, re.M)
        if len(modules) != 1:
            fail(tool, f"{self.path} holds {len(modules)} modules, expected one flat module")
        self.top = modules[0]
        self.ports = {}
        self.instances = {}
        self._parse(tool)

    def _parse(self, tool):
        body_start = self.text.index(";", self.text.index("module")) + 1
        position = body_start
        for match in re.finditer(r";", self.text[body_start:]):
            end = body_start + match.end()
            statement = self.text[position:end - 1]
            start = position
            position = end
            words = statement.split()
            if not words or words[0] in KEYWORDS:
                declaration = DECLARATION.match(statement)
                if declaration:
                    direction, msb, lsb, name = declaration.groups()
                    width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                    self.ports[name] = (direction, width)
                continue
            head = STATEMENT_HEAD.match(statement)
            if not head:
                fail(tool, f"unparsed statement in {self.path}: {statement.strip()[:120]}")
            cell, name, connections = head.groups()
            pins = {pin: net.strip() for pin, net in PIN.findall(connections)}
            self.instances[name.strip()] = Instance(cell, name.strip(), pins, start, end)
        if "endmodule" not in self.text[position:]:
            fail(tool, f"{self.path} has no endmodule")

    def cells(self):
        return {instance.cell for instance in self.instances.values()}

    def with_pin(self, instance_name, pin, net):
        """Netlist text with one pin of one instance reconnected (an empty net leaves it open)."""
        instance = self.instances[instance_name]
        statement = self.text[instance.start:instance.end]
        pattern = re.compile(r"(\." + re.escape(pin) + r"\s*\()\s*" + re.escape(instance.pins[pin]) + r"\s*\)")
        if net.startswith("\\"):
            net += " "
        edited, count = pattern.subn(lambda match: match.group(1) + net + ")", statement)
        if count != 1:
            raise ValueError(f"pin {pin} of {instance_name} not found once")
        return self.text[:instance.start] + edited + self.text[instance.end:]
