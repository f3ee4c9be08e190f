# Shared parts of the sign-off scripts

import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# Layout databases and scratch space, moved with OWN_BUILD and OWN_WORK when
# another job is rebuilding build/
BUILD = Path(os.environ.get("OWN_BUILD", "build"))
WORK = Path(os.environ.get("OWN_WORK", "build/work_v"))
LEVELS = ["rtx_slice", "kindia_rtx"]
TOP = "kindia_rtx"
SLICE = "rtx_slice"
FLAVOURS = ["R", "L", "SL"]

# Checkpoints in flow order, for ties between equally new databases
STAGE_ORDER = ["floorplan", "tapcell", "pdn", "gpl", "resize", "place", "scan", "cts",
               "global_route", "route", "eco", "fill", "final"]


class Failure(Exception):
    pass


def run_check(name, body):
    """Run body(); its return value is the PASS note. Anything raised is a FAIL."""
    os.chdir(ROOT)
    try:
        note = body()
    except Failure as error:
        print(f"{name}: FAIL {error}")
        return 1
    except Exception as error:
        print(f"{name}: FAIL {type(error).__name__}: {error}")
        return 1
    print(f"{name}: PASS" + (f" {note}" if note else ""))
    return 0


def need(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"missing input {path}")
    return path


def run(command, log, timeout, env=None):
    """Run a tool with its output in log; a non-zero exit or a time-out fails."""
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        tail = log.read_text(errors="replace").splitlines()[-15:]
        sys.stdout.write("\n".join(tail) + "\n")
        raise Failure(f"{command[0]} exited with {result.returncode} (log {log})")
    return log.read_text(errors="replace")


def layout_db(level):
    """The level's final database, or else its newest checkpoint."""
    build = BUILD / level
    final = build / "final.odb"
    if final.is_file():
        return final
    databases = list(build.glob("*.odb"))
    if not databases:
        raise Failure(f"no layout database in {build}")

    def rank(path):
        stage = path.stem
        order = STAGE_ORDER.index(stage) if stage in STAGE_ORDER else -1
        return (int(path.stat().st_mtime), order)

    return max(databases, key=rank)


def layout_netlist(level, database=None):
    """Verilog of a layout database, written once per database under build/work_v."""
    database = Path(database) if database else layout_db(level)
    need(database)
    netlist = WORK / level / f"{database.stem}.v"
    if netlist.is_file() and netlist.stat().st_mtime >= database.stat().st_mtime:
        return database, netlist
    partial = netlist.with_name(f"{netlist.name}.{os.getpid()}")
    env = dict(os.environ, DB=str(database), NETLIST=str(partial))
    run(["openroad", "-no_init", "-exit", "scripts/signoff_netlist.tcl"],
        WORK / level / f"{database.stem}.netlist.log", 600, env)
    os.replace(need(partial), netlist)
    return database, netlist


def flow_home():
    if not os.environ.get("FLOW_HOME"):
        raise Failure("FLOW_HOME is not set")
    return Path(os.environ["FLOW_HOME"])


def final_layout(level):
    """Netlist and SPEF pattern (%CORNER%) of the level's last signoff run, else of the flow's final stage."""
    signoff = BUILD / "signoff" / level
    if (signoff / "layout/final.v").is_file() and (signoff / "parasitics/SS.spef").is_file():
        return str(signoff / "layout/final.v"), str(signoff / "parasitics/%CORNER%.spef")
    return str(BUILD / level / "final.v"), str(BUILD / level / "final.spef")


def cell_models():
    """ASAP7 cell models for every flavour that the netlists use.

    The kit ships its RVT models only, and the other flavours differ in name
    alone, so we rename copies under build/work_v. Flop outputs get 10 ps:
    with zero-delay cells a flop behind more clock buffers than its neighbour
    would take that neighbour's new value. The timing checks and the gates
    that only feed them go, which halves the events in a shift.
    """
    source = flow_home() / "platforms/asap7/verilog/stdcell"
    files = sorted(source.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(files) < 5:
        raise Failure(f"ASAP7 cell models not found in {source}")
    target = WORK / "cells"
    target.mkdir(parents=True, exist_ok=True)
    models = []
    for flavour in FLAVOURS:
        path = target / f"asap7_{flavour}.v"
        if not path.is_file() or any(path.stat().st_mtime < f.stat().st_mtime for f in files + [Path(__file__)]):
            text = "".join(f.read_text() for f in files)
            text = text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ")
            text = re.sub(r"\t// Timing\n.*?endspecify\n", "", text, flags=re.S)
            text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
            text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", text)
            partial = path.with_name(f"{path.name}.{os.getpid()}")
            partial.write_text(text)
            os.replace(partial, path)
        models.append(path)
    return models


def read_liberty_cells(paths):
    """Pins, output functions, flop and clock-gate groups of every cell in Liberty files."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            stack = []
            cell = pin = None
            for line in handle:
                bare = re.sub(r'"[^"]*"', "", line)
                group = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", line)
                if group:
                    kind, argument = group.group(1), group.group(2).strip()
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(argument, {"pins": {}, "ff": None, "gate": None, "table": ""})
                    elif kind == "pin" and cell is not None and len(stack) == 3:
                        pin = cell["pins"].setdefault(argument, {})
                    elif kind == "ff" and cell is not None:
                        cell["ff"] = {"state": [name.strip() for name in argument.split(",")]}
                    bare = bare[bare.index("{") + 1:]
                elif cell is not None and stack:
                    attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
                    if attribute:
                        name, value = attribute.group(1), attribute.group(2).strip()
                        if stack[-1] == "pin" and len(stack) == 3 and name in ("direction", "function"):
                            pin[name] = value
                        elif stack[-1] == "ff" and name in ("clocked_on", "next_state"):
                            cell["ff"][name] = value
                        elif stack[-1] == "cell" and name == "clock_gating_integrated_cell":
                            cell["gate"] = value
                    if stack[-1] == "statetable":
                        cell["table"] += line
                for _ in range(bare.count("}")):
                    if stack:
                        kind = stack.pop()
                        if kind == "cell":
                            cell = None
                        elif kind == "pin":
                            pin = None
    return cells


def verilog_expression(function, names, cell):
    """A Liberty function as a Verilog expression over the given names."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[~&|^()]|\S", text)
    previous = None
    for token in tokens:
        operand = re.fullmatch(r"[A-Za-z_]\w*|[01]", token) is not None
        if token not in "~&|^()" and not operand or operand and token not in "01" and token not in names:
            raise Failure(f"{cell}: cannot model function '{function}'")
        if (operand or token in "~(") and (previous == ")" or previous is not None and
                                            re.fullmatch(r"\w+", previous)):
            raise Failure(f"{cell}: implied AND in '{function}' is not modelled")
        previous = token
    return " ".join(tokens).replace("~ ", "~").replace("( ", "(").replace(" )", ")")


def liberty_cell_models(netlists, target):
    """Zero-delay models of the cells that the netlists use, written from the TT Liberty functions.

    Verilator builds and runs these many times faster than the kit's Verilog,
    whose primitives and flop delays force event-driven timing. Flops are
    always blocks on their clock, and the clock gate is its latch and AND.
    """
    used = set()
    for netlist in netlists:
        used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", Path(netlist).read_text(), re.M))
    libraries = sorted((flow_home() / "platforms/asap7/lib/NLDM").glob("asap7sc7p5t_*_RVT_TT_nldm_*.lib*"))
    libraries = [path for path in libraries if "SRAM" not in path.name and "FAKE" not in path.name]
    if len(libraries) < 5:
        raise Failure("ASAP7 TT Liberty files not found")
    cells = read_liberty_cells(libraries)
    lines = ["// Zero-delay cell models from the ASAP7 TT Liberty functions, written by scripts/signoff_common.py", ""]
    for master in sorted(used):
        cell = cells.get(re.sub(r"_(L|SL)$", "_R", master))
        if cell is None:
            raise Failure(f"no Liberty cell for {master}")
        inputs = [name for name, pin in cell["pins"].items() if pin.get("direction") == "input"]
        outputs = [name for name, pin in cell["pins"].items() if pin.get("direction") == "output"]
        lines.append(f"module {master} ({', '.join(outputs + inputs)});")
        lines += [f"  input {name};" for name in inputs] + [f"  output {name};" for name in outputs]
        names = set(inputs)
        if cell["ff"]:
            flop = cell["ff"]
            state, inverse = flop["state"]
            clock = flop.get("clocked_on", "")
            edge = {"CLK": "posedge CLK", "!CLK": "negedge CLK"}.get(clock.replace(" ", ""))
            if edge is None or "next_state" not in flop:
                raise Failure(f"{master}: unmodelled flop clocked on '{clock}'")
            lines += [f"  reg {state};",
                      f"  always @({edge}) {state} <= {verilog_expression(flop['next_state'], names, master)};",
                      f"  wire {inverse} = ~{state};"]
            names |= {state, inverse}
        elif cell["gate"]:
            table = re.sub(r"[\s\\]+", " ", cell["table"])
            if cell["gate"] != "latch_posedge_precontrol" or \
                    "L L L : - : L , L L H : - : H , L H L : - : H , L H H : - : H , H - - : - : N" not in table:
                raise Failure(f"{master}: unmodelled clock gate {cell['gate']}")
            lines += ["  reg IQ;", "  always @(CLK or ENA or SE) if (!CLK) IQ = ENA | SE;", "  assign GCLK = CLK & IQ;"]
            outputs = [name for name in outputs if name != "GCLK"]
        for name in outputs:
            function = cell["pins"][name].get("function")
            if function is None:
                raise Failure(f"{master}: output {name} has no function")
            lines.append(f"  assign {name} = {verilog_expression(function, names, master)};")
        lines += ["endmodule", ""]
    target = Path(target)
    target.parent.mkdir(parents=True, exist_ok=True)
    partial = target.with_name(f"{target.name}.{os.getpid()}")
    partial.write_text("\n".join(lines))
    os.replace(partial, target)
    return target


def macro_models():
    models = sorted(Path("tb/models").glob("*.v"))
    if not models:
        raise Failure("no SRAM models in tb/models")
    return models


# Structural netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def plain(name):
    """An identifier without Verilog's escape, so that \\a.b[3] and a.b[3] compare equal."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def bus_bits(value):
    """The bits of a concatenation or a part-select, MSB first, or None for a plain net."""
    if value.startswith("{") and value.endswith("}"):
        parts = [part.strip() for part in value[1:-1].split(",")]
    elif re.fullmatch(r"[^\[\]]+\[\d+:\d+\]", value):
        parts = [value]
    else:
        return None
    bits = []
    for part in parts:
        match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", part)
        if match:
            name, msb, lsb = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if msb >= lsb else 1
            bits += [f"{plain(name)}[{bit}]" for bit in range(msb, lsb + step, step)]
        else:
            bits.append(plain(part))
    return bits


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # port name -> (direction, width)
        self.instances = {}      # instance -> (master, {pin: net})
        self.assigns = []        # (left, right)


def read_netlist(path):
    """Modules of a flat gate-level netlist: ports, instances with named pins, assigns."""
    text = strip_comments(Path(path).read_text())
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            context = " ".join(tokens[max(0, position - 5):position + 5])
            raise Failure(f"{path}: expected '{value}' near: {context}")
        position += 1

    def expression(stops=",;"):
        nonlocal position
        start = position
        depth = 0
        while True:
            token = tokens[position]
            if token in "({[":
                depth += 1
            elif token in ")}]":
                if depth == 0:
                    break
                depth -= 1
            elif token in stops and depth == 0:
                break
            position += 1
        return "".join(token + " " if token.startswith("\\") else token
                       for token in tokens[start:position]).strip()

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        position += 1
        module = Module(plain(tokens[position]))
        modules[module.name] = module
        position += 1
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            word = tokens[position]
            if word in ("input", "output", "inout", "wire", "reg", "tri"):
                position += 1
                width = 1
                if tokens[position] == "[":
                    msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                    width = abs(msb - lsb) + 1
                    position += 5
                names = []
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        names.append(plain(tokens[position]))
                    position += 1
                position += 1
                if word in ("input", "output", "inout"):
                    for name in names:
                        module.ports[name] = (word, width)
            elif word == "assign":
                position += 1
                left = expression(",;=")
                expect("=")
                right = expression()
                expect(";")
                module.assigns.append((plain(left), plain(right)))
            else:
                master = plain(word)
                position += 1
                if tokens[position] == "#":
                    raise Failure(f"{path}: parameterised instance of {master}")
                instance = plain(tokens[position])
                position += 1
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = plain(tokens[position])
                    position += 1
                    expect("(")
                    value = expression()
                    expect(")")
                    bits = bus_bits(value)
                    if bits is None:
                        pins[pin] = plain(value)
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = bit
                position += 1
                expect(";")
                module.instances[instance] = (master, pins)
        position += 1
    if not modules:
        raise Failure(f"{path}: no module found")
    return modules
