"""Flat gate-level Verilog and Liberty readers for the DFT and archive checks."""
import glob
import os
import re
from collections import defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
DEFAULT_LIBERTY = [os.path.join(KIT, "sky130_fd_sc_hd", "lib", "sky130_fd_sc_hd__tt_025C_1v80.lib")] \
    + sorted(glob.glob(os.path.join(KIT, "sky130_sram_macros", "lib", "sky130_sram_*_TT_1p8V_25C.lib")))
SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB", "vccd1", "vssd1"}


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.next_state = None
        self.clock_gate = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def buffer_kind(self):
        """'buffer' or 'inverter' for a one-input cell that passes its input, else None."""
        inputs = self.inputs()
        outputs = self.outputs()
        if self.next_state or self.clock_gate or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = re.sub(r"[\s()]", "", self.functions.get(outputs[0], ""))
        if function == inputs[0]:
            return "buffer"
        if function == "!" + inputs[0]:
            return "inverter"
        return None


def read_liberty(paths):
    """Cells with their pin directions, output functions and flop next state."""
    cells = {}
    for path in paths:
        if not os.path.exists(path):
            raise FileNotFoundError(f"no Liberty file {path}")
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
                if match and cell is None:
                    cell = Cell(match.group(1))
                    cells[cell.name] = cell
                    cell_depth = depth
                elif cell is not None and depth == cell_depth + 1:
                    match = re.match(r'(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', text)
                    if match:
                        pin = match.group(2)
                        pin_depth = depth
                        cell.pins.setdefault(pin, None)
                    elif text.startswith("clock_gating_integrated_cell"):
                        cell.clock_gate = True
                    elif re.match(r"(ff|latch)\s*\(", text):
                        cell.next_state = ""
                elif cell is not None and pin is not None and depth == pin_depth + 1:
                    match = re.match(r'(direction|function)\s*:\s*"?([^";]*)"?\s*;', text)
                    if match and match.group(1) == "direction":
                        cell.pins[pin] = match.group(2).strip()
                    elif match:
                        cell.functions[pin] = match.group(2).strip()
                elif cell is not None and cell.next_state == "" and depth == cell_depth + 2:
                    match = re.match(r'(next_state|data_in)\s*:\s*"([^"]*)"', text)
                    if match:
                        cell.next_state = match.group(2)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            yield ("id", escaped, match.start())
        elif word is not None:
            yield ("id", word, match.start())
        elif number is not None:
            yield ("number", number, match.start())
        else:
            yield ("mark", mark, match.start())


class Netlist:
    """One flat module: ports, instances and the nets between them."""

    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.spans = {}
        self.alias = {}
        with open(path) as handle:
            self.text = handle.read()
        self._parse()
        self.loads = defaultdict(list)
        self.driver = {}
        for name, (cell_name, pins) in self.instances.items():
            cell = cells.get(cell_name)
            if cell is None and not any(net for pin, net in pins.items() if pin not in SUPPLY_PINS):
                continue
            if cell is None:
                raise KeyError(f"{name}: cell {cell_name} is in no Liberty file read")
            for pin, net in pins.items():
                if net is None or pin in SUPPLY_PINS:
                    continue
                base = pin.split("[")[0]
                direction = cell.pins.get(pin) or cell.pins.get(base)
                if direction is None:
                    raise KeyError(f"{name}: {cell_name} has no pin {pin}")
                if direction == "output":
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers: {self.driver[net]} and {(name, pin)}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            net = self.net(port)
            if direction == "input":
                self.driver[net] = ("PORT", port)
            else:
                self.loads[net].append(("PORT", port))

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def _parse(self):
        body = re.sub(r"//[^\n]*|/\*.*?\*/", lambda m: " " * len(m.group(0)), self.text, flags=re.S)
        stream = list(tokens(body))
        position = 0

        def statement():
            nonlocal position
            start = position
            while position < len(stream) and stream[position][1] != ";":
                position += 1
            position += 1
            return stream[start:position - 1]

        def expression(items):
            """Bit names of a net expression, MSB first."""
            names = []
            i = 0
            while i < len(items):
                kind, value, _ = items[i]
                if kind == "id":
                    if i + 1 < len(items) and items[i + 1][1] == "[":
                        close = next(j for j in range(i + 1, len(items)) if items[j][1] == "]")
                        inner = [item[1] for item in items[i + 2:close]]
                        if ":" in inner:
                            high, low = int(inner[0]), int(inner[2])
                            step = -1 if high >= low else 1
                            names += [f"{value}[{bit}]" for bit in range(high, low + step, step)]
                        else:
                            names.append(f"{value}[{inner[0]}]")
                        i = close + 1
                        continue
                    if value in self.widths and self.widths[value]:
                        high, low = self.widths[value]
                        step = -1 if high >= low else 1
                        names += [f"{value}[{bit}]" for bit in range(high, low + step, step)]
                    else:
                        names.append(value)
                elif kind == "number":
                    names.append(None)
                i += 1
            return names

        while position < len(stream):
            kind, value, offset = stream[position]
            if value == "module":
                statement()
                continue
            if value == "endmodule":
                position += 1
                continue
            items = statement()
            if not items:
                continue
            head = items[0][1]
            if head in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                rest = items[1:]
                width = None
                if rest and rest[0][1] == "[":
                    width = (int(rest[1][1]), int(rest[3][1]))
                    rest = rest[5:]
                for item in rest:
                    if item[0] == "id":
                        self.widths[item[1]] = width
                        if head in ("input", "output", "inout"):
                            if width:
                                high, low = width
                                step = -1 if high >= low else 1
                                for bit in range(high, low + step, step):
                                    self.ports[f"{item[1]}[{bit}]"] = head
                            else:
                                self.ports[item[1]] = head
                continue
            if head == "assign":
                equal = next(i for i, item in enumerate(items) if item[1] == "=")
                left = expression(items[1:equal])
                right = expression(items[equal + 1:])
                for target, source in zip(left, right):
                    if target is not None and source is not None:
                        self.alias[target] = source
                continue
            if len(items) < 3 or items[0][0] != "id" or items[1][0] != "id" or items[2][1] != "(":
                raise ValueError(f"{self.path}: unparsed statement near offset {offset}")
            cell_name, instance = items[0][1], items[1][1]
            pins = {}
            i = 3
            while i < len(items):
                if items[i][1] == ".":
                    pin = items[i + 1][1]
                    depth = 0
                    j = i + 2
                    start = j + 1
                    while True:
                        if items[j][1] == "(":
                            depth += 1
                        elif items[j][1] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        j += 1
                    names = expression(items[start:j])
                    if len(names) == 1:
                        pins[pin] = names[0]
                    elif names:
                        for bit, name in zip(range(len(names) - 1, -1, -1), names):
                            pins[f"{pin}[{bit}]"] = name
                    else:
                        pins[pin] = None
                    i = j + 1
                else:
                    i += 1
            self.instances[instance] = (cell_name, pins)
            self.spans[instance] = (items[0][2], items[-1][2] + 1)
        for name in list(self.instances):
            cell_name, pins = self.instances[name]
            self.instances[name] = (cell_name, {pin: None if net is None else self.net(net) for pin, net in pins.items()})

    def cell(self, instance):
        return self.cells[self.instances[instance][0]]

    def pin_net(self, instance, pin):
        return self.instances[instance][1].get(pin)

    def buffer_kind(self, instance):
        if instance == "PORT":
            return None
        return self.cell(instance).buffer_kind()

    def buffer_output(self, instance):
        return self.pin_net(instance, self.cell(instance).outputs()[0])

    def buffer_input(self, instance):
        return self.pin_net(instance, self.cell(instance).inputs()[0])
