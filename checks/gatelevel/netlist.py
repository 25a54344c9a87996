"""Reader and small editor for the flat Verilog netlists that OpenROAD writes.

Names are kept as written, an escaped name with its backslash and without
the space that ends it, so that they can be written back unchanged.
"""
import re

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rdata_out", "rd_out"}

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
ELEMENT = re.compile(r"\\\S+|[^,{}\s]+")


def written(name):
    """A name as it must appear in the source."""
    return name + " " if name.startswith("\\") else name


def plain(name):
    return name[1:] if name.startswith("\\") else name


def elements(connection):
    """The bit nets of a connection, most significant first."""
    return ELEMENT.findall(connection)


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        body = self.text.split(";", 1)[1]
        self.cells = {}
        self.drivers = {}
        self.assigns = {}
        for statement in body.split(";"):
            if re.match(r"^\s*(input|output|wire|inout|endmodule|module)\b", statement):
                continue
            match = ASSIGN.match(statement)
            if match:
                self.assigns[match.group(1).strip()] = match.group(2).strip()
                continue
            match = STATEMENT.match(statement)
            if not match:
                continue
            kind = match.group(1)
            name = match.group(2).strip()
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
            self.cells[name] = (kind, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net:
                    self.drivers[net] = (name, pin)

    def driver(self, net):
        if net in self.assigns:
            return ("assign", self.assigns[net])
        return self.drivers.get(net)

    def reconnect(self, instance, pin, connection):
        """Replaces what one pin of an instance connects to."""
        header = re.compile(r"^\s*\S+\s+" + re.escape(written(instance)) + r"\s*\(", re.M)
        match = header.search(self.text)
        if not match:
            raise KeyError(f"instance {instance} not in the netlist")
        end = self.text.index(";", match.end())
        statement = self.text[match.start():end]
        pattern = re.compile(r"\.%s\s*\((\\\S+\s|[^()]*?)\s*\)" % re.escape(pin))
        changed, count = pattern.subn(lambda _: f".{pin}({connection})", statement, count=1)
        if count != 1:
            raise KeyError(f"pin {pin} of {instance} not connected")
        self.text = self.text[:match.start()] + changed + self.text[end:]

    def add(self, wires, cells):
        """Declares new wires and appends new cell statements."""
        first_wire = self.text.index("\n wire ")
        declarations = "".join(f"\n wire {written(wire)};" for wire in wires)
        self.text = self.text[:first_wire] + declarations + self.text[first_wire:]
        last = self.text.rindex("endmodule")
        self.text = self.text[:last] + "".join(cells) + self.text[last:]

    def write(self, path):
        with open(path, "w") as handle:
            handle.write(self.text)
