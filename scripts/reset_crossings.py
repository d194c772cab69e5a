#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
import traceback
from collections import defaultdict, deque

RULE = """\
A reset that asserts asynchronously clears its registers at any point of a
clock cycle. Where such a register's output reaches, through combinational
logic, the data, enable or synchronous reset input of a register that this
reset does not clear, that register can capture a mix of old and new values.

Roots are the reset ports of the domain table. The held ports keep their
functional value, and the constants are propagated. A net is async(P) when
root P reaches it without a clock edge: P itself, logic through which P's
assertion can pass, and the output of every register whose asynchronous
reset or set input is async(P). A net is edge(P) when it is the output of a
register without an asynchronous reset whose data, enable or synchronous
reset input is async(P), or logic of such outputs. A register's reset kind
for P is async(P) when its asynchronous reset or set input is async(P), and
edge(P) when that input or its synchronous reset is edge(P). An SRAM macro
and a clock gate count as registers without a reset, clocked by their clock
pins, and every other input pin is a data input.

The sources of P are the registers of reset kind async(P), except the reset
synchronizer stages (whose data input is a constant or another stage). A
destination is a register whose data, enable or synchronous reset input lies
in the combinational fan-out of a source. Asynchronous reset and set inputs
are the reset tree and are not followed. A destination is accepted when its
reset kind for P is async(P) or edge(P), when it has no reset and its clock
belongs to P in the domain table, or when it is the first stage of a
two-flop synchronizer (a register of module sync2, or one whose output feeds
exactly one register of the same clock with no logic between). Every other
destination is a crossing. A cell type that is not known, a latch, a
register whose clock is not a clock port of the table, a combinational loop
or a reset from no root stops the check."""

DOMAINS = {"clk": "rst_n", "axi_aclk": "axi_aresetn", "tck": "trst_n"}
HELD = {"test_mode": 0, "scan_en": 0}
SYNCHRONIZER_MODULE = "sync2"
YOSYS_SECONDS = 900


GATES = {
    "$_BUF_": (("A",), lambda a: a),
    "$_NOT_": (("A",), lambda a: 1 - a),
    "$_AND_": (("A", "B"), lambda a, b: a & b),
    "$_NAND_": (("A", "B"), lambda a, b: 1 - (a & b)),
    "$_OR_": (("A", "B"), lambda a, b: a | b),
    "$_NOR_": (("A", "B"), lambda a, b: 1 - (a | b)),
    "$_XOR_": (("A", "B"), lambda a, b: a ^ b),
    "$_XNOR_": (("A", "B"), lambda a, b: 1 - (a ^ b)),
    "$_ANDNOT_": (("A", "B"), lambda a, b: a & (1 - b)),
    "$_ORNOT_": (("A", "B"), lambda a, b: a | (1 - b)),
    "$_MUX_": (("A", "B", "S"), lambda a, b, s: b if s else a),
    "$_NMUX_": (("A", "B", "S"), lambda a, b, s: 1 - (b if s else a)),
    "$_AOI3_": (("A", "B", "C"), lambda a, b, c: 1 - ((a & b) | c)),
    "$_OAI3_": (("A", "B", "C"), lambda a, b, c: 1 - ((a | b) & c)),
    "$_AOI4_": (("A", "B", "C", "D"), lambda a, b, c, d: 1 - ((a & b) | (c & d))),
    "$_OAI4_": (("A", "B", "C", "D"), lambda a, b, c, d: 1 - ((a | b) & (c | d))),
}

# flip-flop types and the roles of their pins
FLOP_TYPES = [
    (re.compile(r"^\$_DFF_([NP])_$"), ("C",)),
    (re.compile(r"^\$_DFF_([NP])([NP])([01])_$"), ("C", "R")),
    (re.compile(r"^\$_DFFE_([NP])([NP])_$"), ("C", "E")),
    (re.compile(r"^\$_DFFE_([NP])([NP])([01])([NP])_$"), ("C", "R", "V", "E")),
    (re.compile(r"^\$_DFFSR_([NP])([NP])([NP])_$"), ("C", "S", "R")),
    (re.compile(r"^\$_DFFSRE_([NP])([NP])([NP])([NP])_$"), ("C", "S", "R", "E")),
    (re.compile(r"^\$_SDFF_([NP])([NP])([01])_$"), ("C", "SR", "V")),
    (re.compile(r"^\$_SDFFE_([NP])([NP])([01])([NP])_$"), ("C", "SR", "V", "E")),
    (re.compile(r"^\$_SDFFCE_([NP])([NP])([01])([NP])_$"), ("C", "SR", "V", "E")),
    (re.compile(r"^\$_ALDFF_([NP])([NP])_$"), ("C", "L")),
    (re.compile(r"^\$_ALDFFE_([NP])([NP])([NP])_$"), ("C", "L", "E")),
]
LATCH_TYPES = re.compile(r"^\$_(DLATCH|DLATCHSR|SR|FF)_")

# kit cells with their clock pins, and the clock output of a gate
KIT_CELLS = [
    (re.compile(r"^RM_IHPSG13_[12]P_"), ("A_CLK", "A_BIST_CLK"), None),
    (re.compile(r"^sg13g2_slgcp_\d+$"), ("CLK",), "GCLK"),
]

PIN_LABELS = {"D": "data", "E": "enable", "SR": "sync reset"}


class CannotRun(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Reset-domain crossing check on the RTL of a design file.\n\n" + RULE,
        formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", default="design.json",
                        help="design file (top, files, inc, defines, macros); its files are read relative to its folder")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="macro for the RTL, after those of the design file (BRX_LANES=3)")
    parser.add_argument("--domain", action="append", default=[], metavar="CLOCK=RESET",
                        help="domain table entry; the default is clk=rst_n, axi_aclk=axi_aresetn, tck=trst_n")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input held at a constant; the default is test_mode=0, scan_en=0")
    parser.add_argument("--out", required=True, help="folder for the netlist, the report and the crossing table")
    parser.add_argument("--netlist", help="analyse this netlist of an earlier run instead of reading the RTL again")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--selftest", metavar="FOLDER",
                        help="run the cases of FOLDER/cases.tsv and hold each result to the table")
    return parser.parse_args()


def pairs(items, default, convert=str):
    if not items:
        return dict(default)
    table = {}
    for item in items:
        if "=" not in item:
            raise CannotRun(f"expected NAME=VALUE, got {item}")
        name, value = item.split("=", 1)
        table[name] = convert(value)
    return table


# netlist
def run_yosys(arguments, design_path, out):
    try:
        with open(design_path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise CannotRun(f"cannot read design file {design_path}: {error}")
    base = os.path.dirname(os.path.abspath(design_path))
    files = [os.path.join(base, path) for path in design.get("files", [])]
    if not files:
        raise CannotRun(f"{design_path} lists no files")
    for path in files:
        if not os.path.isfile(path):
            raise CannotRun(f"missing RTL file {path}")
    top = design.get("top")
    if not top:
        raise CannotRun(f"{design_path} names no top")
    table = {name: str(value) for name, value in design.get("defines", {}).items()}
    table.update(pairs(arguments.define, {}))
    defines = [f"{name}={value}" for name, value in table.items()]
    includes = [os.path.join(base, path) for path in design.get("inc", [])]
    if "PDK_ROOT" not in os.environ:
        raise CannotRun("PDK_ROOT is not set, so the SRAM and cell models cannot be read")
    macros = design.get("macros", [])
    for macro in macros:
        model = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/verilog", macro + ".v")
        if not os.path.isfile(model):
            raise CannotRun(f"missing SRAM model {model}")

    netlist = os.path.join(out, "netlist.json")
    log = os.path.join(out, "yosys.log")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_crossings.tcl")
    environment = dict(os.environ)
    environment.update({
        "RDC_TOP": top,
        "RDC_FILES": " ".join(files),
        "RDC_DEFINES": " ".join(defines),
        "RDC_INCLUDES": " ".join(includes),
        "RDC_MACROS": " ".join(macros),
        "RDC_NETLIST": netlist,
        "RDC_THREADS": str(max(1, min(arguments.threads, 4))),
        "TMPDIR": "/tmp",
    })
    if os.path.exists(netlist):
        os.remove(netlist)
    try:
        with open(log, "w") as handle:
            result = subprocess.run([arguments.yosys, "-q", "-l", log, "-c", script], env=environment,
                                    stdout=subprocess.DEVNULL, stderr=handle, timeout=YOSYS_SECONDS)
    except FileNotFoundError:
        raise CannotRun(f"no {arguments.yosys} on the path")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the netlist took more than {YOSYS_SECONDS} s, see {log}")
    if result.returncode != 0 or not os.path.isfile(netlist):
        lines = [line.strip() for line in open(log, errors="replace") if "rror" in line]
        raise CannotRun(f"reading the RTL failed (exit {result.returncode}): " + (lines[-1] if lines else f"see {log}"))
    return design, top, defines, netlist


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            data = json.load(handle)
        module = data["modules"].get(top)
        if module is None:
            raise CannotRun(f"the netlist holds no module {top}")
        self.errors = []
        self.notes = []
        self.ports = {}
        self.output_bits = set()
        self.size = 2
        for name, port in module["ports"].items():
            self.ports[name] = port
            if port["direction"] != "input":
                self.output_bits.update(bit for bit in port["bits"] if isinstance(bit, int))
            for bit in port["bits"]:
                if isinstance(bit, int):
                    self.size = max(self.size, bit + 1)
        for net in module["netnames"].values():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.size = max(self.size, bit + 1)

        self.cells = []
        self.scopes = {}
        for name, cell in module["cells"].items():
            if cell["type"] == "$scopeinfo":
                attributes = cell.get("attributes", {})
                kind = attributes.get("module", "")
                source = attributes.get("module_src", "")
                self.scopes[name] = (kind.split("$")[0], source.split(":")[0])
                continue
            for bits in cell["connections"].values():
                for bit in bits:
                    if isinstance(bit, int):
                        self.size = max(self.size, bit + 1)
            self.cells.append((name, cell))
        self.names = [None] * self.size
        self.hidden = [None] * self.size
        for name, net in module["netnames"].items():
            offset = net.get("offset", 0)
            bits = net["bits"]
            upto = net.get("upto", 0)
            for position, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                index = offset + (len(bits) - 1 - position if upto else position)
                label = (name, index if len(bits) > 1 or offset else None)
                table = self.hidden if net.get("hide_name") else self.names
                if table[bit] is None:
                    table[bit] = []
                table[bit].append(label)
        self.build()

    def build(self):
        size = self.size
        self.driver = [None] * size
        self.loads = [[] for _ in range(size)]
        self.constant = [None] * size
        self.gates = []
        self.sinks = []

        for name, port in self.ports.items():
            if port["direction"] == "input":
                for position, bit in enumerate(port["bits"]):
                    if isinstance(bit, int):
                        self.drive(bit, ("port", name, position))

        for name, cell in self.cells:
            kind = cell["type"]
            connections = cell["connections"]
            directions = cell.get("port_directions", {})
            if kind in GATES:
                pins, function = GATES[kind]
                inputs = [self.single(connections, pin, name) for pin in pins]
                output = self.single(connections, "Y", name)
                index = len(self.gates)
                self.gates.append({"name": name, "type": kind, "inputs": inputs, "output": output,
                                   "function": function, "live": list(range(len(inputs)))})
                for position, bit in enumerate(inputs):
                    if isinstance(bit, int):
                        self.loads[bit].append(("gate", index, position))
                if isinstance(output, int):
                    self.drive(output, ("gate", index))
                continue
            if LATCH_TYPES.match(kind):
                output = cell["connections"].get("Q", ["x"])[0]
                self.errors.append(f"latch or unclocked storage {self.label(output)} ({kind})")
                continue
            flop = self.flop(name, cell)
            if flop is not None:
                continue
            kit = self.kit(kind)
            if kit is None:
                self.errors.append(f"unknown cell type {kind} ({name})")
                continue
            clocks, gated = kit
            sink = {"name": name, "type": kind, "kind": "clock gate" if gated else "macro",
                    "clocks": [], "data": [], "outputs": [], "async": [], "sync": None,
                    "src": cell.get("attributes", {}).get("src", "")}
            for pin, bits in connections.items():
                direction = directions.get(pin)
                if direction is None:
                    self.errors.append(f"pin {pin} of {name} ({kind}) has no direction")
                    continue
                for position, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}[{position}]"
                    if direction == "output":
                        sink["outputs"].append(bit)
                        if isinstance(bit, int):
                            self.drive(bit, ("sink", len(self.sinks), pin))
                    elif pin in clocks:
                        sink["clocks"].append(bit)
                    else:
                        sink["data"].append((pin, label, bit))
            for pin in clocks:
                if pin not in connections:
                    self.errors.append(f"clock pin {pin} of {name} is not connected")
            sink["gated"] = gated
            self.attach(sink)

    def kit(self, kind):
        for pattern, clocks, gated in KIT_CELLS:
            if pattern.match(kind):
                return clocks, gated
        return None

    def flop(self, name, cell):
        kind = cell["type"]
        for pattern, roles in FLOP_TYPES:
            match = pattern.match(kind)
            if not match:
                continue
            letters = match.groups()
            connections = cell["connections"]
            sink = {"name": name, "type": kind, "kind": "flop", "clocks": [], "data": [], "outputs": [],
                    "async": [], "sync": None, "gated": None,
                    "src": cell.get("attributes", {}).get("src", "")}
            sink["outputs"].append(self.single(connections, "Q", name))
            for role, letter in zip(roles, letters):
                if role == "C":
                    sink["clocks"].append(self.single(connections, "C", name))
                    sink["edge"] = letter
                elif role in ("R", "S"):
                    sink["async"].append((role, self.single(connections, role, name), 1 if letter == "P" else 0))
                elif role == "L":
                    load = self.single(connections, "AD", name)
                    if load not in ("0", "1"):
                        self.errors.append(f"{name} ({kind}) loads a data value asynchronously")
                    sink["async"].append(("L", self.single(connections, "L", name), 1 if letter == "P" else 0))
                elif role == "SR":
                    sink["sync"] = (self.single(connections, "R", name), 1 if letter == "P" else 0)
                elif role == "E":
                    sink["data"].append(("E", "E", self.single(connections, "E", name)))
            sink["data"].insert(0, ("D", "D", self.single(connections, "D", name)))
            if sink["sync"] is not None:
                sink["data"].append(("SR", "SR", sink["sync"][0]))
            self.attach(sink)
            return sink
        return None

    def attach(self, sink):
        index = len(self.sinks)
        self.sinks.append(sink)
        for position, (pin, label, bit) in enumerate(sink["data"]):
            if isinstance(bit, int):
                self.loads[bit].append(("data", index, position))
        for position, (role, bit, level) in enumerate(sink["async"]):
            if isinstance(bit, int):
                self.loads[bit].append(("async", index, position))
        for bit in sink["clocks"]:
            if isinstance(bit, int):
                self.loads[bit].append(("clock", index, 0))
        if sink["kind"] == "flop" and isinstance(sink["outputs"][0], int):
            self.drive(sink["outputs"][0], ("sink", index, "Q"))

    def single(self, connections, pin, name):
        bits = connections.get(pin)
        if not bits or len(bits) != 1:
            self.errors.append(f"pin {pin} of {name} is not a single bit")
            return "x"
        return bits[0]

    def drive(self, bit, driver):
        if self.driver[bit] is not None:
            self.errors.append(f"net {self.label(bit)} has more than one driver")
        self.driver[bit] = driver

    def label(self, bit):
        if not isinstance(bit, int):
            return f"constant {bit}"
        for table in (self.names, self.hidden):
            if table[bit]:
                name, index = min(table[bit], key=lambda item: (len(item[0]), item[0]))
                return name if index is None else f"{name}[{index}]"
        return f"net {bit}"

    def scope_of(self, name):
        position = len(name)
        while True:
            position = name.rfind(".", 0, position)
            if position < 0:
                return ""
            if name[:position] in self.scopes:
                return name[:position]


# constants and combinational order
def value_of(netlist, bit):
    if isinstance(bit, int):
        return netlist.constant[bit]
    if bit in ("0", "1"):
        return int(bit)
    return "x"


def settle(netlist, held):
    for name, value in held.items():
        port = netlist.ports.get(name)
        if port is None or port["direction"] != "input":
            raise CannotRun(f"held port {name} is not an input of the top")
        for bit in port["bits"]:
            netlist.constant[bit] = value

    pending = [0] * len(netlist.gates)
    ready = deque()
    for index, gate in enumerate(netlist.gates):
        count = 0
        for bit in gate["inputs"]:
            if isinstance(bit, int) and netlist.driver[bit] is not None and netlist.driver[bit][0] == "gate":
                count += 1
        pending[index] = count
        if count == 0:
            ready.append(index)
    order = []
    while ready:
        index = ready.popleft()
        order.append(index)
        gate = netlist.gates[index]
        evaluate(netlist, gate)
        output = gate["output"]
        if isinstance(output, int):
            for kind, load, _ in netlist.loads[output]:
                if kind == "gate":
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
    if len(order) != len(netlist.gates):
        stuck = [gate for index, gate in enumerate(netlist.gates) if pending[index] > 0]
        names = sorted({netlist.label(gate["output"]) for gate in stuck}, key=lambda name: (name.startswith("$"), name))[:8]
        netlist.errors.append(f"combinational loop through {len(stuck)} cells, among them " + ", ".join(names))
    netlist.order = order

    undriven = sum(1 for bit in range(netlist.size) if netlist.loads[bit] and netlist.driver[bit] is None
                   and netlist.constant[bit] is None)
    if undriven:
        netlist.notes.append(f"{undriven} nets with loads have no driver and were taken as free inputs")


def evaluate(netlist, gate):
    values = [value_of(netlist, bit) for bit in gate["inputs"]]
    function = gate["function"]
    if all(value is None for value in values):
        gate["live"] = list(range(len(values)))
        return
    free = [position for position, value in enumerate(values) if value is None or value == "x"]
    results = {}
    live = set()
    for pattern in range(1 << len(free)):
        trial = list(values)
        for slot, position in enumerate(free):
            trial[position] = (pattern >> slot) & 1
        result = function(*trial)
        results[pattern] = result
    for slot, position in enumerate(free):
        if values[position] is not None:
            continue
        for pattern, result in results.items():
            if results[pattern ^ (1 << slot)] != result:
                live.add(position)
                break
    gate["live"] = sorted(live)
    outputs = set(results.values())
    if not isinstance(gate["output"], int):
        return
    if len(outputs) == 1:
        netlist.constant[gate["output"]] = outputs.pop()
    elif not live:
        netlist.constant[gate["output"]] = "x"


# clocks
def trace_clocks(netlist, domains):
    memo = {}

    def trace(start):
        path = []
        inverted = False
        bit = start
        while True:
            if bit in memo:
                found = memo[bit]
                result = found if found[0] == "error" else (found[0], found[1] ^ inverted)
                break
            if not isinstance(bit, int) or netlist.constant[bit] is not None:
                result = ("error", "a constant")
                break
            path.append((bit, inverted))
            driver = netlist.driver[bit]
            if driver is None:
                result = ("error", f"undriven net {netlist.label(bit)}")
                break
            if driver[0] == "port":
                if driver[1] in domains:
                    result = (driver[1], inverted)
                else:
                    result = ("error", f"input {driver[1]}, which is no clock of the domain table")
                break
            if driver[0] == "sink":
                sink = netlist.sinks[driver[1]]
                if sink["gated"] and driver[2] == sink["gated"] and sink["clocks"]:
                    bit = sink["clocks"][0]
                    continue
                result = ("error", f"the output of register {sink_title(netlist, sink)}")
                break
            gate = netlist.gates[driver[1]]
            if len(gate["live"]) != 1:
                result = ("error", f"logic at {netlist.label(bit)}")
                break
            position = gate["live"][0]
            trial = [value_of(netlist, item) for item in gate["inputs"]]
            trial = [0 if value is None or value == "x" else value for value in trial]
            trial[position] = 0
            inverted ^= bool(gate["function"](*trial))
            bit = gate["inputs"][position]
        for item, flipped in path:
            memo[item] = result if result[0] == "error" else (result[0], result[1] ^ flipped)
        return result

    for sink in netlist.sinks:
        sink["domain"] = None
        found = set()
        for bit in sink["clocks"]:
            result = trace(bit)
            if result[0] == "error":
                netlist.errors.append(f"unknown clock of {sink_title(netlist, sink)}: its clock comes from {result[1]}")
            else:
                found.add(result[0])
                if sink["kind"] == "flop":
                    rising = (sink["edge"] == "P") != result[1]
                    sink["clock"] = result[0] if rising else result[0] + " falling"
                else:
                    sink["clock"] = result[0]
        if len(found) > 1:
            netlist.errors.append(f"{sink_title(netlist, sink)} has clocks of several domains: {', '.join(sorted(found))}")
        elif found:
            sink["domain"] = found.pop()


# names of registers and their modules
def name_sinks(netlist):
    for sink in netlist.sinks:
        if sink["kind"] != "flop":
            sink["word"] = sink["name"]
            sink["bit"] = sink["name"]
            sink["scope"] = netlist.scope_of(sink["name"] + ".")
            continue
        bit = sink["outputs"][0]
        source_file = sink["src"].split("|")[0].split(":")[0]
        candidates = netlist.names[bit] if isinstance(bit, int) and netlist.names[bit] else []
        best = None
        for name, index in candidates:
            scope = netlist.scope_of(name)
            kind, module_file = netlist.scopes.get(scope, ("", ""))
            rank = (0 if module_file and module_file == source_file else 1, name.count("."), len(name), name)
            if best is None or rank < best[0]:
                best = (rank, name, index, scope)
        if best is None:
            sink["word"] = sink["name"]
            sink["bit"] = sink["name"]
            sink["scope"] = netlist.scope_of(sink["name"])
        else:
            _, name, index, scope = best
            sink["word"] = name
            sink["bit"] = name if index is None else f"{name}[{index}]"
            sink["scope"] = scope


def module_title(netlist, scope):
    if not scope:
        return "top"
    kind = netlist.scopes.get(scope, ("", ""))[0]
    return f"{scope} ({kind})" if kind else scope


def sink_title(netlist, sink):
    return sink.get("bit") or sink["name"]


# reset analysis
def forward(netlist, starts, through_async, stage_only=None):
    reached = bytearray(netlist.size)
    work = deque()
    for bit in starts:
        if isinstance(bit, int) and not reached[bit]:
            reached[bit] = 1
            work.append(bit)
    while work:
        bit = work.popleft()
        for kind, index, position in netlist.loads[bit]:
            if kind == "gate":
                gate = netlist.gates[index]
                output = gate["output"]
                if position in gate["live"] and isinstance(output, int) and not reached[output] \
                        and netlist.constant[output] is None:
                    reached[output] = 1
                    work.append(output)
            elif kind == "async" and through_async:
                sink = netlist.sinks[index]
                if stage_only is not None and not stage_only[index]:
                    continue
                output = sink["outputs"][0]
                if isinstance(output, int) and not reached[output]:
                    reached[output] = 1
                    work.append(output)
    return reached


def live_async(netlist, sink):
    pins = []
    for role, bit, level in sink["async"]:
        value = value_of(netlist, bit)
        if value is None:
            pins.append(bit)
        elif value == level:
            netlist.notes.append(f"{sink_title(netlist, sink)} is held in reset by a constant")
    return pins


def find_stages(netlist):
    stage = [False] * len(netlist.sinks)
    changed = True
    while changed:
        changed = False
        for index, sink in enumerate(netlist.sinks):
            if stage[index] or sink["kind"] != "flop" or not sink["live_async"] or sink["sync"] is not None:
                continue
            if len(sink["data"]) > 1:
                continue
            data = sink["data"][0][2]
            if value_of(netlist, data) in (0, 1):
                stage[index] = True
            else:
                driver = netlist.driver[data] if isinstance(data, int) else None
                while driver is not None and driver[0] == "gate" and netlist.gates[driver[1]]["type"] == "$_BUF_":
                    data = netlist.gates[driver[1]]["inputs"][0]
                    driver = netlist.driver[data] if isinstance(data, int) else None
                if driver is not None and driver[0] == "sink" and stage[driver[1]] \
                        and netlist.sinks[driver[1]]["live_async"] == sink["live_async"]:
                    stage[index] = True
            changed |= stage[index]
    return stage


def classify(netlist, roots):
    for sink in netlist.sinks:
        sink["live_async"] = live_async(netlist, sink)
    stage = find_stages(netlist)

    results = {}
    for root in roots:
        port = netlist.ports.get(root)
        if port is None or port["direction"] != "input":
            raise CannotRun(f"reset {root} is not an input of the top")
        asynchronous = forward(netlist, port["bits"], True)
        tree = forward(netlist, port["bits"], True, stage)
        starts = []
        for sink in netlist.sinks:
            if sink["kind"] != "flop" or sink["live_async"]:
                continue
            if any(isinstance(bit, int) and asynchronous[bit] for _, _, bit in sink["data"]):
                starts.append(sink["outputs"][0])
        edge = forward(netlist, starts, False)
        results[root] = {"async": asynchronous, "edge": edge, "tree": tree}

    for index, sink in enumerate(netlist.sinks):
        sink["stage"] = stage[index]
        sink["kinds"] = {}
        for root in roots:
            sets = results[root]
            kind = None
            if any(sets["async"][bit] for bit in sink["live_async"]):
                kind = "async"
            elif any(sets["edge"][bit] for bit in sink["live_async"]):
                kind = "edge"
            elif sink["sync"] is not None and isinstance(sink["sync"][0], int):
                bit = sink["sync"][0]
                if sets["edge"][bit] and not sets["async"][bit]:
                    kind = "edge"
            if kind:
                sink["kinds"][root] = kind
        sink["has_reset"] = bool(sink["live_async"]) or bool(sink["kinds"])
        from_root = any(results[root]["async"][bit] or results[root]["edge"][bit]
                        for root in roots for bit in sink["live_async"])
        if sink["live_async"] and not from_root:
            netlist.errors.append(f"the asynchronous reset of {sink_title(netlist, sink)} comes from no root "
                                  f"({netlist.label(sink['live_async'][0])})")
    return results


def kind_text(sink, roots):
    kinds = [f"{sink['kinds'][root]}({root})" for root in roots if root in sink["kinds"]]
    if kinds:
        return ", ".join(kinds)
    return "none"


def through_buffers(netlist, bit):
    seen = []
    work = [bit]
    while work:
        item = work.pop()
        for kind, index, position in netlist.loads[item]:
            if kind == "gate" and netlist.gates[index]["type"] == "$_BUF_":
                output = netlist.gates[index]["output"]
                if isinstance(output, int):
                    work.append(output)
                continue
            seen.append((kind, index, position))
    return seen


def synchronizer(netlist, index):
    sink = netlist.sinks[index]
    if sink["kind"] != "flop":
        return None
    output = sink["outputs"][0]
    if not isinstance(output, int):
        return None
    loads = through_buffers(netlist, output)
    outputs = output in netlist.output_bits
    kind = netlist.scopes.get(sink["scope"], ("", ""))[0]
    if kind == SYNCHRONIZER_MODULE:
        targets = [netlist.sinks[load] for what, load, _ in loads if what == "data"]
        if targets and all(target["scope"] == sink["scope"] for target in targets) \
                and len(targets) == len(loads):
            return targets[0]
        return None
    if outputs or len(loads) != 1:
        return None
    what, load, position = loads[0]
    if what != "data" or position != 0:
        return None
    target = netlist.sinks[load]
    if target["kind"] != "flop":
        return None
    if target.get("clock") != sink.get("clock") or target["sync"] is not None:
        return None
    if any(pin == "E" and value_of(netlist, bit) != 1 for pin, _, bit in target["data"]):
        return None
    return target


def acceptance(netlist, index, root, domains):
    sink = netlist.sinks[index]
    if sink["kinds"].get(root) in ("async", "edge"):
        return "reset " + sink["kinds"][root], None
    if not sink["has_reset"] and domains.get(sink["domain"]) == root:
        return "own domain", None
    target = synchronizer(netlist, index)
    if target is not None:
        return "synchronizer", target
    return None, None


def find_crossings(netlist, roots, domains, results):
    crossings = {}
    synchronizers = {}
    accepted = {root: defaultdict(int) for root in roots}
    sources = {}
    tree_data = {}
    netlist.masks = {}

    for root in roots:
        words = {}
        masks = {}
        root_sources = []
        for index, sink in enumerate(netlist.sinks):
            if sink["kind"] != "flop" or sink["kinds"].get(root) != "async" or sink["stage"]:
                continue
            bit = sink["outputs"][0]
            if not isinstance(bit, int):
                continue
            slot = words.setdefault(sink["word"], len(words))
            masks[bit] = masks.get(bit, 0) | (1 << slot)
            root_sources.append(index)
        sources[root] = (words, root_sources)
        for position in netlist.order:
            gate = netlist.gates[position]
            mask = 0
            for slot in gate["live"]:
                bit = gate["inputs"][slot]
                if isinstance(bit, int):
                    mask |= masks.get(bit, 0)
            if mask and isinstance(gate["output"], int) and netlist.constant[gate["output"]] is None:
                masks[gate["output"]] = masks.get(gate["output"], 0) | mask
        netlist.masks[root] = masks
        names = sorted(words, key=words.get)

        for index, sink in enumerate(netlist.sinks):
            reached = 0
            pins = defaultdict(int)
            first = {}
            for pin, label, bit in sink["data"]:
                if isinstance(bit, int) and bit in masks:
                    reached |= masks[bit]
                    pins[pin] |= masks[bit]
                    for slot in range(masks[bit].bit_length()):
                        if masks[bit] >> slot & 1:
                            first.setdefault(slot, bit)
            if not reached:
                continue
            rule, target = acceptance(netlist, index, root, domains)
            if target is not None:
                entry = synchronizers.setdefault((root, sink["bit"]), {"sink": sink, "second": target,
                                                                      "sources": set()})
                entry["sources"].update(names[slot] for slot in range(len(names)) if reached >> slot & 1)
            if rule:
                accepted[root][rule] += 1
                continue
            for slot in range(len(names)):
                if not reached >> slot & 1:
                    continue
                key = (root, names[slot], sink["word"])
                entry = crossings.setdefault(key, {"sink": sink, "bits": set(), "pins": set(), "sample": None})
                entry["bits"].add(sink["bit"])
                for pin, mask in pins.items():
                    if mask >> slot & 1:
                        entry["pins"].add(pin)
                if entry["sample"] is None:
                    entry["sample"] = (first[slot], slot)

        tree = results[root]["tree"]
        for index, sink in enumerate(netlist.sinks):
            if sink["stage"]:
                continue
            for pin, label, bit in sink["data"]:
                if isinstance(bit, int) and tree[bit]:
                    rule, _ = acceptance(netlist, index, root, domains)
                    tree_data[(root, sink["word"])] = (sink, rule or "not accepted")
                    break
    return crossings, synchronizers, accepted, sources, tree_data


def sample_path(netlist, root, entry, words):
    start, slot = entry["sample"]
    masks = netlist.masks[root]
    parent = {start: None}
    work = deque([start])
    found = None
    while work:
        bit = work.popleft()
        driver = netlist.driver[bit]
        if driver is not None and driver[0] == "sink":
            source = netlist.sinks[driver[1]]
            if source["word"] == words and source["kinds"].get(root) == "async":
                found = bit
                break
            continue
        if driver is None or driver[0] != "gate":
            continue
        gate = netlist.gates[driver[1]]
        for position in gate["live"]:
            item = gate["inputs"][position]
            if isinstance(item, int) and item not in parent and masks.get(item, 0) >> slot & 1:
                parent[item] = bit
                work.append(item)
    if found is None:
        return []
    chain = []
    bit = parent[found]
    while bit is not None and bit != start:
        if netlist.names[bit]:
            chain.append(netlist.label(bit))
        bit = parent[bit]
    unique = []
    for label in chain:
        if label not in unique:
            unique.append(label)
    return unique


# report
def write_report(out, context, netlist, roots, domains, crossings, synchronizers, accepted, sources, tree_data):
    lines = []
    lines.append(f"Reset-domain crossings of {context['top']}")
    lines.append("")
    lines.append(f"design file {context['design']}, defines {', '.join(context['defines']) or 'none'}")
    lines.append(f"domain table {', '.join(f'{clock} -> {reset}' for clock, reset in domains.items())}")
    lines.append(f"held {', '.join(f'{port}={value}' for port, value in context['held'].items())}")
    if context["absent"]:
        lines.append(f"not inputs of the top, so left out of the table: {', '.join(context['absent'])}")
    lines.append("")
    lines.append("Rule")
    lines.append("")
    lines.extend(RULE.splitlines())
    lines.append("")

    lines.append("Netlist")
    lines.append("")
    counts = defaultdict(int)
    for sink in netlist.sinks:
        counts[sink["kind"]] += 1
    lines.append(f"{len(netlist.gates)} logic cells, {counts['flop']} register bits, {counts['macro']} macros, "
                 f"{counts['clock gate']} clock gates")
    instances = defaultdict(int)
    for scope, (kind, _) in netlist.scopes.items():
        instances[kind] += 1
    lines.append("instances by module: " + ", ".join(f"{kind} {count}" for kind, count in sorted(instances.items())))
    by_clock = defaultdict(int)
    for sink in netlist.sinks:
        by_clock[sink.get("clock", "unknown")] += 1
    lines.append("registers and macros by clock: " + ", ".join(f"{clock} {count}" for clock, count in sorted(by_clock.items())))
    lines.append("")

    lines.append("Reset kinds and sources")
    lines.append("")
    header = f"{'root':<13} {'async':>7} {'edge':>7} {'stages':>7} {'sources':>8} {'source registers':>17}"
    lines.append(header)
    for root in roots:
        kinds = defaultdict(int)
        stages = 0
        for sink in netlist.sinks:
            kind = sink["kinds"].get(root)
            if kind:
                kinds[kind] += 1
            if kind == "async" and sink["stage"]:
                stages += 1
        words, root_sources = sources[root]
        lines.append(f"{root:<13} {kinds['async']:>7} {kinds['edge']:>7} {stages:>7} {len(root_sources):>8} {len(words):>17}")
    lines.append("")
    lines.append("Counts are register bits, except the last column, which counts named registers.")
    lines.append("")

    lines.append("Accepted destinations")
    lines.append("")
    lines.append(f"{'root':<13} {'reset async':>12} {'reset edge':>11} {'own domain':>11} {'synchronizer':>13}")
    for root in roots:
        table = accepted[root]
        lines.append(f"{root:<13} {table['reset async']:>12} {table['reset edge']:>11} {table['own domain']:>11} "
                     f"{table['synchronizer']:>13}")
    lines.append("")
    lines.append("Counts are destination register bits and macros, by the first rule that accepts them.")
    lines.append("")

    lines.append("Crossings")
    lines.append("")
    rows = []
    if not crossings:
        lines.append("none")
    for root in roots:
        keys = sorted(key for key in crossings if key[0] == root)
        if not keys:
            continue
        modules = defaultdict(list)
        for key in keys:
            modules[module_title(netlist, crossings[key]["sink"]["scope"])].append(key)
        lines.append(f"root {root}: {len(keys)} listed, in {len(modules)} module{'s' if len(modules) != 1 else ''}")
        for module in sorted(modules):
            lines.append(f"  {module}: {len(modules[module])}")
            for key in modules[module]:
                entry = crossings[key]
                sink = entry["sink"]
                via = sample_path(netlist, root, entry, key[1])
                pins = ", ".join(sorted(PIN_LABELS.get(pin, pin) for pin in entry["pins"]))
                bits = len(entry["bits"])
                lines.append(f"    {key[1]} -> {key[2]}")
                lines.append(f"        clock {sink.get('clock', 'unknown')}, reset {kind_text(sink, roots)}, "
                             f"{bits} bit{'s' if bits != 1 else ''}, {pins}"
                             + (f", via {' '.join(via[:4])}" if via else ""))
                rows.append((root, key[1], key[2], module, sink.get("clock", "unknown"), kind_text(sink, roots),
                             pins, str(bits), " ".join(via[:4])))
        lines.append("")
    lines.append("")

    lines.append("Accepted synchronizers")
    lines.append("")
    if not synchronizers:
        lines.append("none")
    for (root, bit), entry in sorted(synchronizers.items()):
        sink = entry["sink"]
        lines.append(f"{root}: {bit} -> {entry['second']['bit']}, clock {sink.get('clock')}, "
                     f"reset {kind_text(sink, roots)}, from {', '.join(sorted(entry['sources']))}")
    lines.append("")

    lines.append("Reset synchronizer stages")
    lines.append("")
    stages = [sink for sink in netlist.sinks if sink["stage"]]
    for sink in stages:
        lines.append(f"{sink['bit']}, clock {sink.get('clock')}, reset {kind_text(sink, roots)}")
    if not stages:
        lines.append("none")
    lines.append("")

    lines.append("Reset nets sampled as data")
    lines.append("")
    lines.append("Registers whose data, enable or synchronous reset input is reached by a root or a reset")
    lines.append("synchronizer stage without a source between, with the rule that would accept them.")
    lines.append("")
    for (root, word), (sink, rule) in sorted(tree_data.items()):
        lines.append(f"{root}: {word}, clock {sink.get('clock')}, reset {kind_text(sink, roots)}, {rule}")
    if not tree_data:
        lines.append("none")
    lines.append("")

    if netlist.notes:
        lines.append("Notes")
        lines.append("")
        lines.extend(sorted(set(netlist.notes)))
        lines.append("")

    with open(os.path.join(out, "crossings.tsv"), "w") as handle:
        handle.write("root\tsource\tdestination\tmodule\tclock\treset\tpins\tbits\tvia\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    return lines, rows


def verdict_line(listed):
    return f"reset crossings: {'PASS' if listed == 0 else 'FAIL'}, {listed} listed"


def analyse(arguments):
    started = time.time()
    out = arguments.out
    os.makedirs(out, exist_ok=True)
    report = os.path.join(out, "reset_crossings.txt")
    domains = pairs(arguments.domain, DOMAINS)
    held = pairs(arguments.hold, HELD, int)
    roots = list(dict.fromkeys(domains.values()))
    try:
        if arguments.netlist:
            with open(arguments.design) as handle:
                design = json.load(handle)
            top, defines, path = design["top"], ["from " + arguments.netlist], arguments.netlist
        else:
            design, top, defines, path = run_yosys(arguments, arguments.design, out)
        netlisted = time.time()
        netlist = Netlist(path, top)
        absent = [port for port in list(domains) + roots
                  if port not in netlist.ports or netlist.ports[port]["direction"] != "input"]
        domains = {clock: reset for clock, reset in domains.items() if clock not in absent and reset not in absent}
        roots = [root for root in roots if root not in absent]
        if not domains:
            raise CannotRun(f"no clock and reset pair of the domain table is an input of {top}")
        settle(netlist, held)
        name_sinks(netlist)
        trace_clocks(netlist, domains)
        results = classify(netlist, roots)
        crossings, synchronizers, accepted, sources, tree_data = find_crossings(netlist, roots, domains, results)
        context = {"top": top, "design": arguments.design, "defines": defines, "held": held, "absent": absent}
        lines, rows = write_report(out, context, netlist, roots, domains, crossings, synchronizers, accepted,
                                   sources, tree_data)
    except CannotRun as error:
        text = f"reset crossings: FAIL, not analysed: {error}"
        with open(report, "w") as handle:
            handle.write(text + "\n")
        print(text)
        return 2

    finished = time.time()
    lines.append(f"netlist {netlisted - started:.1f} s, analysis {finished - netlisted:.1f} s")
    if netlist.errors:
        lines.append("")
        lines.append("Not analysed")
        lines.append("")
        lines.extend(sorted(set(netlist.errors)))
        problems = len(set(netlist.errors))
        verdict = f"reset crossings: FAIL, not analysed ({problems} problem{'s' if problems != 1 else ''}), {len(rows)} listed"
        status = 2
    else:
        verdict = verdict_line(len(rows))
        status = 1 if rows else 0
    lines.append("")
    lines.append(verdict)
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if absent:
        print(f"reset crossings: not inputs of {top}, so left out of the domain table: {', '.join(absent)}")
    for root in roots:
        count = sum(1 for row in rows if row[0] == root)
        if count:
            print(f"reset crossings: {root}: {count} listed")
    for error in sorted(set(netlist.errors))[:10]:
        print(f"reset crossings: {error}")
    print(f"reset crossings: report {report}, {finished - started:.0f} s")
    print(verdict)
    return status


# self-test cases
def selftest(arguments):
    folder = arguments.selftest
    table = os.path.join(folder, "cases.tsv")
    if not os.path.isfile(table):
        print(f"reset crossings self-test: FAIL, no {table}")
        return 2
    cases = []
    with open(table) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1 or not line.strip():
                continue
            if len(fields) != 3 or fields[1] not in ("0", "1", "2"):
                print(f"reset crossings self-test: FAIL, {table} line {number} not parsed")
                return 2
            cases.append(fields)
    failed = 0
    for name, code, expected in cases:
        out = os.path.join(arguments.out, name)
        command = [sys.executable, os.path.abspath(__file__), "--design", os.path.join(folder, name + ".json"),
                   "--out", out, "--yosys", arguments.yosys]
        result = subprocess.run(command, capture_output=True, text=True)
        verdict = [line for line in result.stdout.splitlines() if line.startswith("reset crossings: ")]
        problems = []
        if result.returncode != int(code):
            problems.append(f"exit {result.returncode}, expected {code}")
        if code == "1":
            found = set()
            tsv = os.path.join(out, "crossings.tsv")
            if os.path.isfile(tsv):
                for row in open(tsv).read().splitlines()[1:]:
                    fields = row.split("\t")
                    found.add(f"{fields[0]}:{fields[1]}>{fields[2]}")
            wanted = set(expected.split())
            if found != wanted:
                problems.append("listed " + (" ".join(sorted(found)) or "nothing") + ", expected " + " ".join(sorted(wanted)))
        elif code == "2":
            if not any(expected in line for line in result.stdout.splitlines()):
                problems.append(f"no message with '{expected}'")
        status = "PASS" if not problems else "FAIL"
        failed += bool(problems)
        print(f"{name}: {status}, {verdict[-1] if verdict else 'no verdict'}" + (f" ({'; '.join(problems)})" if problems else ""))
    print(f"reset crossings self-test: {'PASS' if not failed else 'FAIL'}, {len(cases) - failed} of {len(cases)} cases as expected")
    return 1 if failed else 0


def main():
    arguments = parse_arguments()
    try:
        if arguments.selftest:
            return selftest(arguments)
        return analyse(arguments)
    except CannotRun as error:
        print(f"reset crossings: FAIL, not analysed: {error}")
        return 2
    except Exception as error:
        traceback.print_exc()
        print(f"reset crossings: FAIL, not analysed: {type(error).__name__}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
