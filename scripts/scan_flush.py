#!/usr/bin/env python3
# ============================================================================
# scan_flush.py    Scan chain trace and flush simulation
# ============================================================================

import argparse
import gzip
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 16
RING_CHAIN = 15
CLOCK_TO_OUTPUT = 0.1
SUFFIXES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


class CheckError(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================

class Expression:
    """Boolean function of a Liberty pin or ff group."""

    TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")

    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                raise CheckError(f"unreadable Liberty function '{text}'")
            self.tokens.append(match.group(1))
            position = match.end()
            while position < len(text) and text[position].isspace():
                position += 1
        self.text = text

    def names(self):
        return {token for token in self.tokens if re.match(r"[A-Za-z_]", token)}

    def evaluate(self, values):
        self.position = 0
        self.values = values
        result = self._or()
        if self.position != len(self.tokens):
            raise CheckError(f"unreadable Liberty function '{self.text}'")
        return result

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def _or(self):
        value = self._xor()
        while self._peek() in ("+", "|"):
            self.position += 1
            value = self._xor() or value
        return value

    def _xor(self):
        value = self._and()
        while self._peek() == "^":
            self.position += 1
            value = value != self._and()
        return value

    def _and(self):
        value = self._unary()
        while self._peek() is not None and self._peek() not in ("+", "|", "^", ")"):
            if self._peek() in ("*", "&"):
                self.position += 1
            value = self._unary() and value
        return value

    def _unary(self):
        token = self._peek()
        if token == "!":
            self.position += 1
            value = not self._unary()
        elif token == "(":
            self.position += 1
            value = self._or()
            if self._peek() != ")":
                raise CheckError(f"unreadable Liberty function '{self.text}'")
            self.position += 1
        elif token in ("0", "1"):
            self.position += 1
            value = token == "1"
        elif token is None:
            raise CheckError(f"unreadable Liberty function '{self.text}'")
        else:
            self.position += 1
            value = bool(self.values[token])
        while self._peek() == "'":
            self.position += 1
            value = not value
        return value


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.gate_clock = None
        self.gate_output = None
        self.gate_test = None
        self.ff_state = None
        self.next_state = None
        self.sequential = False
        self.role = "logic"
        self.inverting = False

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def classify(self):
        inputs = self.inputs()
        outputs = self.outputs()
        if self.gate_output:
            self.role = "clock_gate"
        elif self.ff_state is not None and {"SI", "SE"} <= set(inputs) and len(outputs) == 1:
            self.role = "scan_flop"
            self.inverting = self._scan_inversion(outputs[0])
        elif self.ff_state is not None:
            self.role = "flop"
        elif self.sequential:
            self.role = "latch"
        elif len(inputs) == 1 and len(outputs) == 1 and outputs[0] in self.functions:
            function = Expression(self.functions[outputs[0]])
            if function.names() == {inputs[0]}:
                low = function.evaluate({inputs[0]: False})
                high = function.evaluate({inputs[0]: True})
                if (low, high) == (False, True):
                    self.role = "buffer"
                elif (low, high) == (True, False):
                    self.role = "buffer"
                    self.inverting = True
        elif not inputs and len(outputs) == 1 and self.functions.get(outputs[0], "").strip() in ("0", "1"):
            self.role = "tie"

    # Output for each SI value with SE high, and for both D values, from the ff group
    def _scan_inversion(self, output):
        state, inverse = self.ff_state
        function = Expression(self.functions.get(output, state))
        next_state = Expression(self.next_state)
        results = set()
        for scan_in in (False, True):
            for data in (False, True):
                values = {pin: False for pin in self.inputs()}
                values.update({"SE": True, "SI": scan_in, "D": data})
                stored = next_state.evaluate(values)
                values.update({state: stored, inverse: not stored})
                results.add((scan_in, function.evaluate(values)))
        if results == {(False, False), (True, True)}:
            return False
        if results == {(False, True), (True, False)}:
            return True
        raise CheckError(f"{self.name}: scan path SI to {output} is not a plain shift")


LIBERTY_TOKEN = re.compile(
    r"""\b(cell|pin|bus|ff|latch|statetable)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{"""
    r"""|\b(direction|function|next_state|clock|clock_gate_clock_pin|clock_gate_out_pin|clock_gate_test_pin)"""
    r"""\s*:\s*("[^"]*"|[A-Za-z0-9_]+)""")


def read_liberty(path, wanted, cells):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    cell = None
    pin = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, name, attribute, value = match.groups()
        if group == "cell":
            cell = None
            pin = None
            if name in wanted:
                cell = cells.setdefault(name, Cell(name))
        elif cell is None:
            continue
        elif group in ("pin", "bus"):
            # Bit pins inside a bus group carry no attributes of their own here
            pin = None if "[" in name else name
        elif group == "ff":
            names = [part.strip() for part in name.split(",")]
            cell.ff_state = (names[0], names[1] if len(names) > 1 else names[0] + "_inverse")
            cell.sequential = True
            pin = None
        elif group in ("latch", "statetable"):
            cell.sequential = True
            pin = None
        elif attribute == "next_state" and cell.ff_state is not None and cell.next_state is None:
            cell.next_state = value.strip('"')
        elif pin is None:
            continue
        elif attribute == "direction":
            cell.directions[pin] = value
        elif attribute == "function":
            cell.functions[pin] = value.strip('"')
        elif attribute == "clock" and value == "true":
            cell.clock_pins.add(pin)
        elif attribute == "clock_gate_clock_pin" and value == "true":
            cell.gate_clock = pin
        elif attribute == "clock_gate_out_pin" and value == "true":
            cell.gate_output = pin
        elif attribute == "clock_gate_test_pin" and value == "true":
            cell.gate_test = pin


def platform_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    path = Path(flow_home) / "platforms" / "asap7"
    if not path.is_dir():
        raise CheckError(f"no ASAP7 platform at {path}")
    return path


def cell_suffix(name):
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", name)
    return match.group(1) if match else None


def load_cells(types):
    """Roles and pins of every cell type of the netlist, from the kit's Liberty."""
    library = platform_dir() / "lib" / "NLDM"
    cells = {}
    suffixes = {cell_suffix(name) for name in types} - {None}
    for suffix in sorted(suffixes):
        if suffix not in SUFFIXES:
            raise CheckError(f"unknown ASAP7 threshold suffix _{suffix}")
        files = sorted(library.glob(f"asap7sc7p5t_*_{SUFFIXES[suffix]}_TT_nldm_*.lib*"))
        files = [path for path in files if "FAKE" not in path.name]
        if not files:
            raise CheckError(f"no {SUFFIXES[suffix]} Liberty in {library}")
        for path in files:
            read_liberty(path, types, cells)
    for name in sorted(types):
        if cell_suffix(name) is None:
            path = library / f"{name}.lib"
            if path.exists():
                read_liberty(path, types, cells)
    physical = {"TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"}
    for name in types:
        if name not in cells:
            base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", name)
            if base in physical:
                cells[name] = Cell(name)
                cells[name].role = "physical"
                continue
            raise CheckError(f"cell {name} is in no Liberty of the kit")
        cells[name].classify()
    return cells


# ============================================================================
# Netlist
# ============================================================================

NETLIST_TOKEN = re.compile(
    r"""(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"""
    r"""|(?P<escaped>\\\S+)|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"""
    r"""|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)|(?P<symbol>[()\[\]{},;.:=#])|(?P<other>.)""", re.S)


class Netlist:
    """Flat gate-level netlist with each net bit as one name."""

    def __init__(self, path):
        self.path = Path(path)
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.types = set()
        self.alias = {}
        self.assigns = []
        self._parse()

    def _tokens(self, text):
        tokens = []
        for match in NETLIST_TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            value = match.group()
            if kind == "other":
                line = text.count("\n", 0, match.start()) + 1
                raise CheckError(f"{self.path}:{line}: unexpected character '{value}'")
            if kind == "escaped":
                tokens.append(("name", value))
            else:
                tokens.append((kind, value))
        return tokens

    def _parse(self):
        if not self.path.exists():
            raise CheckError(f"netlist {self.path} does not exist")
        text = self.path.read_text()
        tokens = self._tokens(text)
        modules = [index for index, token in enumerate(tokens) if token == ("name", "module")]
        if len(modules) != 1:
            raise CheckError(f"{self.path}: {len(modules)} modules, a flat netlist has one")
        self.tokens = tokens
        self.index = modules[0] + 1
        self.module = self._next()[1]
        while self._next()[1] != ";":
            pass
        while True:
            kind, value = self._next()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self._declaration(value)
            elif value == "assign":
                self._assign()
            elif kind == "name":
                self._instance(value)
            else:
                raise CheckError(f"{self.path}: unexpected '{value}' in module {self.module}")
        del self.tokens

    def _next(self):
        if self.index >= len(self.tokens):
            raise CheckError(f"{self.path}: ends inside module")
        token = self.tokens[self.index]
        self.index += 1
        return token

    def _peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def _expect(self, value):
        token = self._next()
        if token[1] != value:
            raise CheckError(f"{self.path}: expected '{value}', found '{token[1]}'")

    def _range(self):
        self._expect("[")
        high = int(self._next()[1])
        self._expect(":")
        low = int(self._next()[1])
        self._expect("]")
        return high, low

    def _declaration(self, kind):
        bits = None
        if self._peek() == "[":
            bits = self._range()
        while True:
            name = self._next()[1]
            if bits:
                self.ranges[name] = bits
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            elif kind in ("supply0", "supply1"):
                for bit in self._bits_of(name):
                    self.assigns.append((bit, "1'b0" if kind == "supply0" else "1'b1"))
            separator = self._next()[1]
            if separator == ";":
                break

    def _bits_of(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def _constant(self, text):
        width, _, rest = text.partition("'")
        if not rest:
            return [("1'b1" if bit == "1" else "1'b0") for bit in format(int(text), "032b")]
        base = rest.lstrip("sS")[0].lower()
        digits = rest.lstrip("sS")[1:].replace("_", "").lower()
        radix_bits = {"b": 1, "o": 3, "h": 4}.get(base)
        if radix_bits is None:
            value = format(int(digits), "b")
        else:
            value = ""
            for digit in digits:
                if digit in "xz?":
                    value += ("x" if digit == "x" else "z") * radix_bits
                else:
                    value += format(int(digit, 16), f"0{radix_bits}b")
        count = int(width) if width else 32
        value = value[-count:].rjust(count, "0")
        return [f"1'b{bit}" for bit in value]

    def _expression(self):
        """Bits of one connection, most significant first."""
        kind, value = self._next()
        if value == "{":
            bits = []
            while True:
                if self._peek() == "}":
                    self._next()
                    break
                bits.extend(self._expression())
                if self._peek() == ",":
                    self._next()
            return bits
        if kind == "number":
            return self._constant(value)
        if kind != "name":
            raise CheckError(f"{self.path}: unexpected '{value}' in a connection")
        if self._peek() == "[":
            self._next()
            high = int(self._next()[1])
            if self._peek() == ":":
                self._next()
                low = int(self._next()[1])
                self._expect("]")
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            self._expect("]")
            return [f"{value}[{high}]"]
        return self._bits_of(value)

    def _assign(self):
        left = self._expression()
        self._expect("=")
        right = self._expression()
        self._expect(";")
        if len(left) != len(right):
            raise CheckError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
        self.assigns.extend(zip(left, right))

    def _instance(self, cell):
        if self._peek() == "#":
            raise CheckError(f"{self.path}: parameterised instance of {cell}")
        name = self._next()[1]
        self._expect("(")
        pins = {}
        while self._peek() != ")":
            self._expect(".")
            pin = self._next()[1]
            self._expect("(")
            pins[pin] = [] if self._peek() == ")" else self._expression()
            self._expect(")")
            if self._peek() == ",":
                self._next()
        self._expect(")")
        self._expect(";")
        self.instances[name] = (cell, pins)
        self.types.add(cell)

    # Connectivity ----------------------------------------------------------

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def connect(self, cells):
        """Drivers and loads of every net; assigns become aliases."""
        for left, right in self.assigns:
            left, right = self.resolve(left), self.resolve(right)
            if left != right:
                self.alias[left] = right
        self.driver = {}
        self.loads = {}
        for port, direction in self.ports.items():
            for bit in self._bits_of(port):
                net = self.resolve(bit)
                if direction == "input":
                    self._drive(net, ("port", bit, None))
                else:
                    self.loads.setdefault(net, []).append(("port", bit, None))
        for name, (cell_type, pins) in self.instances.items():
            cell = cells[cell_type]
            for pin, bits in pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise CheckError(f"{name}: {cell_type} has no pin {pin}")
                for bit in bits:
                    net = self.resolve(bit)
                    if direction == "output":
                        self._drive(net, ("cell", name, pin))
                    else:
                        self.loads.setdefault(net, []).append(("cell", name, pin))

    def _drive(self, net, driver):
        if net.startswith("1'b"):
            raise CheckError(f"{driver[1]} drives the constant {net}")
        if net in self.driver:
            raise CheckError(f"net {net} has two drivers, {self.driver[net][1]} and {driver[1]}")
        self.driver[net] = driver

    def pin_net(self, instance, pin):
        bits = self.instances[instance][1].get(pin)
        if not bits:
            return None
        return self.resolve(bits[0])


def display(name):
    return name[1:] if name.startswith("\\") else name


# ============================================================================
# Cell models
# ============================================================================

def build_models(types, cells, directory, output_delay=None):
    """Kit Verilog renamed to the thresholds of the netlist, and the project's macro models."""
    kit = platform_dir() / "verilog" / "stdcell"
    directory.mkdir(parents=True, exist_ok=True)
    files = []
    suffixes = {cell_suffix(name) for name in types} - {None}
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [kit / "empty.v"]
    defined = set()
    delayed = set()
    for suffix in sorted(suffixes):
        for source in sources:
            if not source.exists():
                raise CheckError(f"kit model {source} is missing")
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", source.read_text())
            modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)

            # Timing sections go, and the delayed copies of the pins that their checks drive become the
            # pins themselves. Icarus then runs the flush about 1.6 times faster with the same function.
            text = re.sub(r"\n\s*// Timing\n.*?endspecify\n", "\n", text, flags=re.S)
            text = text.replace("delayed_", "")
            if "specify" in text or re.findall(r"^\s*module\s+(\w+)", text, re.M) != modules:
                raise CheckError(f"{source.name}: timing sections not stripped cleanly")
            if output_delay is not None:
                text, names = delay_flop_outputs(text, types, cells, output_delay)
                delayed.update(names)
            defined.update(modules)
            target = directory / source.name.replace("_RVT_", f"_{SUFFIXES[suffix]}_").replace(
                "empty.v", f"empty_{suffix}.v")
            target.write_text(text)
            files.append(target)
    for name in sorted(types):
        if cell_suffix(name) is None:
            model = ROOT / "macros" / f"{name}.sv"
            if not model.exists():
                raise CheckError(f"macro {name} has no model in macros/")
            files.append(model)
            defined.add(name)
    missing = sorted(name for name in types if name not in defined)
    if missing:
        raise CheckError(f"no simulation model for {', '.join(missing)}")
    undelayed = sorted(name for name in types if cells[name].role in ("scan_flop", "flop") and name not in delayed)
    if output_delay is not None and undelayed:
        raise CheckError(f"no output delay in the model of {', '.join(undelayed)}")
    return files


def delay_flop_outputs(text, types, cells, delay):
    """Flop outputs of the netlist's cell types switch a fixed time after the clock edge."""
    delayed = set()
    for name in sorted(types):
        if name not in cells or cells[name].role not in ("scan_flop", "flop"):
            continue
        module = re.search(r"^\s*module\s+" + re.escape(name) + r"\b.*?^\s*endmodule\b", text, re.M | re.S)
        if not module:
            continue
        delayed.add(name)
        body = module.group()
        for pin in cells[name].outputs():
            driver = re.compile(r"^(\s*(?:buf|not))(\s*\(\s*" + re.escape(pin) + r"\s*,)", re.M)
            if len(driver.findall(body)) != 1:
                raise CheckError(f"{name}: output {pin} is not driven by exactly one buf or not")
            body = driver.sub(lambda match: f"{match.group(1)} #({delay}){match.group(2)}", body)
        text = text[:module.start()] + body + text[module.end():]
    return text, delayed


def netlist_file(path, work, timeout):
    """A Verilog netlist as given, or one written from a database by OpenROAD."""
    path = Path(path)
    if path.suffix != ".odb":
        return path
    if not path.exists():
        raise CheckError(f"database {path} does not exist")
    work.mkdir(parents=True, exist_ok=True)
    target = work / (path.stem + ".v")
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {path.resolve()}\nwrite_verilog {target.resolve()}\n")
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("openroad is not on PATH")
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad timed out after {timeout} s")
    (work / "write_netlist.log").write_text(result.stdout)
    if result.returncode != 0 or not target.exists():
        raise CheckError(f"openroad could not write a netlist from {path}")
    return target


def simulate(sources, top, includes, work, log_name, timeout):
    """Compile with Icarus and run; the log of both goes to work."""
    work = work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    binary = work / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", top]
    command += [f"-I{path}" for path in includes]
    command += [str(Path(path).resolve()) for path in sources]
    log = work / log_name
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise CheckError("iverilog is not on PATH")
        except subprocess.TimeoutExpired:
            raise CheckError(f"iverilog timed out after {timeout} s")
        if result.returncode != 0:
            raise CheckError(f"iverilog failed, see {log}")
        run = ["vvp", "-n", str(binary)]
        handle.write(" ".join(run) + "\n")
        handle.flush()
        try:
            result = subprocess.run(run, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=timeout, cwd=work)
        except FileNotFoundError:
            raise CheckError("vvp is not on PATH")
        except subprocess.TimeoutExpired:
            raise CheckError(f"vvp timed out after {timeout} s")
        handle.write(result.stdout)
    if result.returncode != 0:
        raise CheckError(f"vvp exited with {result.returncode}, see {log}")
    return result.stdout.splitlines()


# ============================================================================
# Chain trace
# ============================================================================

SYNC_FIRST_STAGE = re.compile(r"\.stage1(?![A-Za-z0-9_])")


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.buffers = 0
        self.inverters = 0
        self.inverting = False
        self.complete = False
        self.domains = set()
        self.problems = []


def trace_chains(netlist, cells):
    chains = []
    owner = {}
    for index in range(CHAINS):
        chain = Chain(index)
        chains.append(chain)
        scan_out = f"scan_out[{index}]"
        scan_in = f"scan_in[{index}]"
        if netlist.ranges.get("scan_out") != (CHAINS - 1, 0) or netlist.ranges.get("scan_in") != (CHAINS - 1, 0):
            chain.problems.append(f"scan_in and scan_out are not {CHAINS}-bit ports")
            continue
        net = netlist.resolve(scan_out)
        visited = set()
        flops = []
        while True:
            if net.startswith("1'b"):
                chain.problems.append(f"tied to {net}")
                break
            driver = netlist.driver.get(net)
            if driver is None:
                chain.problems.append(f"net {display(net)} is undriven")
                break
            kind, name, pin = driver
            if kind == "port":
                if name == scan_in:
                    chain.complete = True
                else:
                    chain.problems.append(f"reaches port {name}, not {scan_in}")
                break
            if name in visited:
                chain.problems.append(f"loops at {display(name)}")
                break
            visited.add(name)
            cell = cells[netlist.instances[name][0]]
            if cell.role == "buffer":
                if cell.inverting:
                    chain.inverters += 1
                else:
                    chain.buffers += 1
                chain.inverting ^= cell.inverting
                net = netlist.pin_net(name, cell.inputs()[0])
            elif cell.role == "scan_flop":
                if name in owner:
                    chain.problems.append(f"{display(name)} is also on chain {owner[name]}")
                    break
                owner[name] = index
                flops.append(name)
                chain.inverting ^= cell.inverting
                net = netlist.pin_net(name, "SI")
            elif cell.role == "tie":
                chain.problems.append(f"tied by {cell.name} {display(name)}")
                break
            else:
                chain.problems.append(f"driven by {cell.name} {display(name)}.{pin}")
                break
            if net is None:
                chain.problems.append(f"{display(name)} has an open input")
                break
        chain.flops = list(reversed(flops))
        if not chain.flops and not chain.problems:
            chain.problems.append("holds no flop")
        if chain.flops and SYNC_FIRST_STAGE.search(chain.flops[-1]):
            chain.problems.append(f"ends on synchronizer stage {display(chain.flops[-1])}")

    domain_of = {}
    for chain in chains:
        for flop in chain.flops:
            chain.domains.add(clock_root(netlist, cells, netlist.pin_net(flop, "CLK"), domain_of))
        expected = "clk_ring" if chain.index == RING_CHAIN else "clk_core"
        if len(chain.domains) > 1:
            chain.problems.append("mixes " + ", ".join(sorted(chain.domains)))
        elif chain.domains and chain.domains != {expected}:
            chain.problems.append(f"clocked by {next(iter(chain.domains))}, not {expected}")

    loose = sorted(name for name, (cell_type, _) in netlist.instances.items()
                   if cells[cell_type].role in ("scan_flop", "flop") and name not in owner)
    return chains, loose


def clock_root(netlist, cells, net, memo):
    """Port that clocks a pin, through buffers, inverters and clock gates."""
    path = []
    root = None
    for _ in range(1000):
        if net is None:
            root = "open"
            break
        if net in memo:
            root = memo[net]
            break
        path.append(net)
        driver = netlist.driver.get(net)
        if driver is None:
            root = "undriven"
            break
        kind, name, pin = driver
        if kind == "port":
            root = name
            break
        cell = cells[netlist.instances[name][0]]
        if cell.role == "buffer":
            net = netlist.pin_net(name, cell.inputs()[0])
        elif cell.role == "clock_gate" and pin == cell.gate_output:
            net = netlist.pin_net(name, cell.gate_clock)
        else:
            root = f"{cell.name} {display(name)}"
            break
    else:
        root = "loop"
    for step in path:
        memo[step] = root
    return root


# ============================================================================
# Flush simulation
# ============================================================================

def write_chain_header(chains, path):
    """Chains that reach their scan input are simulated, each on the clock that the trace found."""
    lengths = ", ".join(f"32'd{len(chain.flops)}" for chain in reversed(chains))
    invert = sum(1 << chain.index for chain in chains if chain.inverting)
    ring = sum(1 << chain.index for chain in chains if chain.domains == {"clk_ring"})
    active = sum(1 << chain.index for chain in chains if chain.complete and chain.flops)
    longest = max((len(chain.flops) for chain in chains), default=0)
    path.write_text(
        f"localparam [{CHAINS}*32-1:0] LENGTH  = {{{lengths}}};\n"
        f"localparam [{CHAINS}-1:0]    INVERT  = {CHAINS}'h{invert:04x};\n"
        f"localparam [{CHAINS}-1:0]    RING    = {CHAINS}'h{ring:04x};\n"
        f"localparam [{CHAINS}-1:0]    ACTIVE  = {CHAINS}'h{active:04x};\n"
        f"localparam int               LONGEST = {longest};\n")
    return active


def read_flush(lines):
    results = {}
    finished = False
    for line in lines:
        fields = line.split()
        if not fields or fields[0] != "FLUSH":
            continue
        if fields[1] == "done":
            finished = True
            continue
        if fields[1] == "timeout":
            raise CheckError("flush simulation timed out inside the bench")
        values = dict(zip(fields[1::2], fields[2::2]))
        try:
            results[int(values["chain"])] = {key: int(value) for key, value in values.items()}
        except (KeyError, ValueError):
            raise CheckError(f"unparsed bench line '{line}'")
    if not finished:
        raise CheckError("flush simulation ended without its closing line")
    return results


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Trace and flush the scan chains of a gate-level rsm netlist")
    parser.add_argument("netlist", nargs="?", default="build/flow/results/asap7/rsm/base/6_final.v",
                        help="Verilog netlist, or an OpenROAD database to write one from")
    parser.add_argument("--work", default="build/gatesim/scan_flush")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains and simulate nothing")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    work = Path(arguments.work)
    verdict = "SCAN TRACE" if arguments.trace_only else "SCAN FLUSH"
    started = time.time()

    try:
        path = netlist_file(arguments.netlist, work, arguments.timeout)
        netlist = Netlist(path)
        cells = load_cells(netlist.types)
        netlist.connect(cells)
        chains, loose = trace_chains(netlist, cells)
        print(f"netlist {arguments.netlist}: {len(netlist.instances)} instances, "
              f"read in {time.time() - started:.0f} s")

        header = work / "chains.svh"
        work.mkdir(parents=True, exist_ok=True)
        active = write_chain_header(chains, header)
        results = {}
        if active and not arguments.trace_only:
            # Without their timing sections the kit models have no delay, and a flop behind a deeper clock
            # buffer would sample a delta cycle after its neighbour has shifted. Every flop output switches
            # CLOCK_TO_OUTPUT ns after its edge instead, with the clock tree left at zero delay. Shift hold
            # across the skew of the tree is left to STA in the shift mode.
            sources = build_models(netlist.types, cells, work / "cells", output_delay=CLOCK_TO_OUTPUT)
            sources += [path, ROOT / "tb" / "scan" / "scan_flush_tb.sv"]
            lines = simulate(sources, "scan_flush_tb", [work.resolve()], work, "flush.log", arguments.timeout)
            results = read_flush(lines)
    except CheckError as error:
        print(f"FAIL: {error}")
        print(f"{verdict} FAIL")
        return 1

    # Report
    failed = False
    print(f"{'chain':>5}  {'clock':<9} {'flops':>5} {'bufs':>4} {'invs':>4} {'out':>4}  "
          f"{'first':>5} {'checked':>7} {'errors':>6}  result")
    for chain in chains:
        result = results.get(chain.index)
        problems = list(chain.problems)
        if result is None:
            if not arguments.trace_only:
                problems.append("not simulated")
            first = checked = errors = "-"
        else:
            first, checked, errors = result["first"], result["checked"], result["errors"]
            if first < 0:
                problems.append("scan_out never known")
            elif first != len(chain.flops):
                problems.append(f"first known bit after {first} shifts, traced {len(chain.flops)}")
            if errors:
                problems.append(f"{errors} wrong bits, first at shift {result['first_error']}")
            if checked == 0:
                problems.append("no bit checked")
        domain = "mixed" if len(chain.domains) > 1 else next(iter(chain.domains), "-")
        polarity = "inv" if chain.inverting else "same"
        outcome = "PASS" if not problems else "FAIL: " + "; ".join(problems)
        failed |= bool(problems)
        print(f"{chain.index:>5}  {domain:<9} {len(chain.flops):>5} {chain.buffers:>4} {chain.inverters:>4} "
              f"{polarity:>4}  {first:>5} {checked:>7} {errors:>6}  {outcome}")

    if loose:
        failed = True
        shown = ", ".join(display(name) for name in loose[:5])
        print(f"FAIL: {len(loose)} flops on no chain ({shown}{', ...' if len(loose) > 5 else ''})")
    total = sum(len(chain.flops) for chain in chains)
    print(f"{total} flops on {CHAINS} chains, {time.time() - started:.0f} s")
    print(f"{verdict} FAIL" if failed else f"{verdict} PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
