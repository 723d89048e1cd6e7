# Netlist reading and Verilator runs for the netlist simulations

import hashlib
import os
import re
import shutil
import signal
import subprocess
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell"
KIT_COMBINATIONAL = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                     "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
SEQUENTIAL_MODELS = ROOT / "tb" / "netlist" / "asap7_sequential.v"
MACRO_MODELS = sorted((ROOT / "tb" / "models").glob("*.v"))
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)\b")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=#]|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}


class CheckError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        # List a declared signal's bit keys, MSB first
        if name not in self.ranges or self.ranges[name] is None:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name, connections):
        self.cell = cell
        self.name = name
        self.connections = connections


def cell_base(cell):
    return CELL_SUFFIX.sub("_ASAP7_75t_R", cell)


def clean_name(name):
    # Compare instance names as the database spells them, without Verilog or Tcl escapes
    return name.lstrip("\\").replace("\\", "")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"`\w+[^\n]*", " ", text)
    return TOKEN.findall(text)


def split_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def parse_expression(module, tokens, position):
    # Read one connection expression into a list of bit keys, MSB first
    token = tokens[position]
    if token == "{":
        keys = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(module, tokens, position)
            keys.extend(part)
            if tokens[position] == ",":
                position += 1
        return keys, position + 1
    if re.match(r"\d+'", token):
        base = token.split("'")[1][0].lower()
        width = int(token.split("'")[0])
        digits = token.split("'")[1][1:].replace("_", "")
        if re.search(r"[xXzZ]", digits):
            return ["1'bx"] * width, position + 1
        value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
        return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)], position + 1
    # An escaped name keeps its backslash, so that it stays apart from a bus bit of the same spelling
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        msb = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            lsb = int(tokens[position + 3])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)], position + 5
        return [f"{name}[{msb}]"], position + 3
    return module.bits(name), position


def parse_modules(path):
    return parse_modules_text(Path(path).read_text(errors="replace"))


def parse_modules_text(text):
    # Read the modules of a structural Verilog text: ports, ranges, instances and assigns
    modules = {}
    tokens = tokens_of(text)
    position = 0
    while position < len(tokens):
        if tokens[position] != "module" and tokens[position] != "primitive":
            position += 1
            continue
        keyword = tokens[position]
        end_word = "endmodule" if keyword == "module" else "endprimitive"
        try:
            end = tokens.index(end_word, position)
        except ValueError:
            raise CheckError(f"{keyword} {tokens[position + 1]} has no {end_word}")
        name = tokens[position + 1].lstrip("\\")
        body = tokens[position + 2:end]
        position = end + 1
        if keyword == "primitive":
            continue
        modules[name] = parse_module(name, body)
    return modules


def parse_module(name, body):
    module = Module(name)
    statements = list(split_statements(body))
    for statement in statements[1:]:
        if not statement:
            continue
        word = statement[0]
        if word in DECLARATIONS:
            declare(module, statement)
        elif word == "assign":
            equals = statement.index("=")
            left, _ = parse_expression(module, statement[1:equals], 0)
            right, _ = parse_expression(module, statement[equals + 1:], 0)
            if len(left) != len(right):
                raise CheckError(f"{name}: assign of {len(right)} bits to {len(left)}")
            module.assigns.extend(zip(left, right))
        elif word in ("specify", "endspecify", "initial", "always", "table", "endtable", "parameter",
                      "not", "buf", "and", "or", "nand", "nor", "xor", "xnor"):
            continue
        elif len(statement) > 2 and statement[2] == "(" and statement[3] == ".":
            module.instances.append(parse_instance(module, statement))
        elif len(statement) > 2 and statement[2] == "(" and statement[3] == ")":
            module.instances.append(Instance(statement[0].lstrip("\\"), statement[1], {}))
    return module


def declare(module, statement):
    direction = statement[0]
    position = 1
    while position < len(statement) and statement[position] in ("wire", "reg", "signed"):
        position += 1
    span = None
    if position < len(statement) and statement[position] == "[":
        span = (int(statement[position + 1]), int(statement[position + 3]))
        position += 5
    for token in statement[position:]:
        if token == "[":
            break
        if token == ",":
            continue
        name = token
        if name not in module.ranges or span is not None:
            module.ranges[name] = span
        if direction in ("input", "output", "inout"):
            module.ports[name] = direction


def parse_instance(module, statement):
    cell = statement[0].lstrip("\\")
    name = statement[1]
    connections = {}
    position = 3
    while position < len(statement) and statement[position] == ".":
        pin = statement[position + 1]
        position += 3
        if statement[position] == ")":
            connections[pin] = []
            position += 1
        else:
            keys, position = parse_expression(module, statement, position)
            connections[pin] = keys
            position += 1
        if position < len(statement) and statement[position] == ",":
            position += 1
    return Instance(cell, name, connections)


class Library:
    # Pin directions of every cell, macro and level that a netlist may instantiate
    def __init__(self, level_modules=()):
        self.modules = {}
        self.buffers = set()
        self.inverters = set()
        self.scan_flops = set()
        self.latches = set()
        for path in [KIT_MODELS / name for name in KIT_COMBINATIONAL] + [SEQUENTIAL_MODELS] + MACRO_MODELS:
            if not path.exists():
                raise CheckError(f"cell or macro model {path} is missing")
            self.read_models(path)
        for module in level_modules:
            self.modules[module.name] = module

    def read_models(self, path):
        text = Path(path).read_text(errors="replace")
        if path == SEQUENTIAL_MODELS:
            text = expand_cell_macros(text)
        for name, module in parse_modules_text(text).items():
            self.modules[name] = module
        for match in re.finditer(r"module\s+(\w+)\s*\(Y,\s*A\);(.*?)endmodule", text, flags=re.S):
            gates = re.findall(r"^\s*(buf|not|and|or)\s*\(", match.group(2), flags=re.M)
            if gates == ["buf"]:
                self.buffers.add(match.group(1))
            elif gates == ["not"]:
                self.inverters.add(match.group(1))
        for name in self.modules:
            if re.match(r"SDF[HL]x\d_ASAP7", name):
                self.scan_flops.add(name)
            elif re.match(r"D[HL]Lx\d_ASAP7", name):
                self.latches.add(name)

    def direction(self, cell, pin):
        module = self.modules.get(cell_base(cell))
        if module is None:
            raise CheckError(f"no model of cell {cell}")
        base_pin = pin.split("[")[0]
        if base_pin not in module.ports:
            raise CheckError(f"cell {cell} has no pin {base_pin}")
        return module.ports[base_pin]

    def pin_bits(self, cell, pin):
        module = self.modules[cell_base(cell)]
        return module.bits(pin)


def expand_cell_macros(text):
    # Expand the one-line macro calls of the sequential models into modules
    definitions = {}
    for match in re.finditer(r"`define\s+(\w+)\(([^)]*)\)\s*\\\n(.*?)endmodule", text, flags=re.S):
        definitions[match.group(1)] = ([word.strip() for word in match.group(2).split(",")],
                                       match.group(3).replace("\\\n", "\n") + "endmodule")
    expanded = []
    for match in re.finditer(r"^`(\w+)\(([^)]*)\)\s*$", text, flags=re.M):
        if match.group(1) not in definitions:
            continue
        parameters, body = definitions[match.group(1)]
        values = [word.strip() for word in match.group(2).split(",")]
        for parameter, value in zip(parameters, values):
            body = re.sub(rf"\b{parameter}\b", value, body)
        expanded.append(body)
    return "\n".join(expanded)


class Connectivity:
    # Drivers and loads of every net bit of one module
    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.drivers = {}
        self.loads = {}
        self.pins = {}
        for name, direction in module.ports.items():
            for key in module.bits(name):
                if direction == "input":
                    self.drivers.setdefault(key, []).append(("port", key))
                else:
                    self.loads.setdefault(key, []).append(("port", key))
        for instance in module.instances:
            pins = {}
            for pin, keys in instance.connections.items():
                direction = library.direction(instance.cell, pin)
                pin_bits = library.pin_bits(instance.cell, pin)
                if keys and len(keys) != len(pin_bits):
                    raise CheckError(f"{instance.name}: pin {pin} of {instance.cell} has {len(pin_bits)} bits, "
                                     f"connected to {len(keys)}")
                for pin_bit, key in zip(pin_bits, keys):
                    pins[pin_bit] = key
                    if key.startswith("1'b"):
                        continue
                    if direction == "output":
                        self.drivers.setdefault(key, []).append(("pin", instance, pin_bit))
                    else:
                        self.loads.setdefault(key, []).append(("pin", instance, pin_bit))
            self.pins[instance.name] = pins
        for left, right in module.assigns:
            self.drivers.setdefault(left, []).append(("assign", right))
            if not right.startswith("1'b"):
                self.loads.setdefault(right, []).append(("assign", left))

    def multiple_drivers(self):
        return {key: drivers for key, drivers in self.drivers.items() if len(drivers) > 1}


def describe_driver(driver):
    if driver[0] == "port":
        return f"input port {driver[1]}"
    if driver[0] == "assign":
        return f"assign from {driver[1]}"
    return f"{driver[2]} of {clean_name(driver[1].name)} ({driver[1].cell})"


def driver_conflicts(connectivity):
    # List the net bits with two drivers, which have no defined value in a two-state simulation
    return [f"{connectivity.module.name}: net {key} has {len(drivers)} drivers: "
            + ", ".join(describe_driver(driver) for driver in drivers)
            for key, drivers in sorted(connectivity.multiple_drivers().items())]


def prepare_netlist(source, destination):
    # Rename every cell to its RVT twin, whose model the kit provides
    text = Path(source).read_text(errors="replace")
    Path(destination).write_text(CELL_SUFFIX.sub("_ASAP7_75t_R", text))


def require_tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckError(f"{name} is not on PATH")
    return path


def require_file(path, what):
    if not Path(path).is_file():
        raise CheckError(f"{what} {path} is missing")


def model_sources():
    sources = [KIT_MODELS / name for name in KIT_COMBINATIONAL] + [SEQUENTIAL_MODELS] + MACRO_MODELS
    for path in sources:
        require_file(path, "model")
    return [str(path) for path in sources]


def stop_group(process):
    # Stop the tool and the compilers that it started, which share its process group
    try:
        os.killpg(process.pid, signal.SIGKILL)
    except ProcessLookupError:
        pass


def run_logged(command, log_path, timeout, what, log, echo=None):
    # Run a tool with its output in a log, echoing the lines that start with echo, and fail on a
    # time-out or a bad status
    log(f"{what}, log in {log_path}")
    start = time.monotonic()
    with open(log_path, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace", env=dict(os.environ, TMPDIR="/tmp"), start_new_session=True)
        timer = threading.Timer(timeout, stop_group, [process])
        timer.start()
        try:
            for line in process.stdout:
                handle.write(line)
                if echo and line.startswith(echo):
                    print(f"  {line.rstrip()}", flush=True)
            process.wait()
        finally:
            expired = not timer.is_alive()
            timer.cancel()
            if process.poll() is None:
                stop_group(process)
                process.wait()
    seconds = time.monotonic() - start
    if expired:
        raise CheckError(f"{what} timed out after {timeout} s")
    if process.returncode != 0:
        lines = Path(log_path).read_text(errors="replace").splitlines()
        errors = [line for line in lines if "%Error" in line or "error" in line.lower()][:10]
        for line in errors or lines[-10:]:
            log(f"  {line}")
        raise CheckError(f"{what} ended with status {process.returncode}")
    return seconds


def verilator_build(top, sources, build_dir, threads, timeout, log, defines=(), blocks=()):
    # Build a bench, verilating each level in blocks once for all its instances. The C++ is built
    # without optimization, because the runs are short and the build dominates.
    verilator = require_tool(os.environ.get("VERILATOR", "verilator"))
    build_dir = Path(build_dir)
    command = [verilator, "--binary", "--timing", "-j", str(threads), "--top-module", top,
               "-Mdir", str(build_dir), "-o", "simulation", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN", "--x-initial", "unique", "--x-assign", "unique",
               "-CFLAGS", "-O0"]
    command += [f"+define+{define}" for define in defines]
    hierarchy = build_dir / "hierarchy.vlt"
    if blocks:
        # Build the C++ one job at a time: with two jobs, the top's link twice ran beside the lane library's build
        # and failed on undefined Vrohcd_lane and rohcd_lane_protectlib references, and once passed
        command += ["--hierarchical", str(hierarchy), "--build-jobs", "1"]
    command += [str(source) for source in sources]

    # Reuse the last build when the command and every source are the same
    digest = hashlib.sha256(" ".join(command + list(blocks)).encode())
    for source in sources:
        digest.update(Path(source).read_bytes())
    stamp = build_dir / "inputs.sha256"
    binary = build_dir / "simulation"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        log(f"reusing the build in {build_dir}, whose inputs are unchanged")
        return binary
    if build_dir.exists():
        shutil.rmtree(build_dir)
    build_dir.mkdir(parents=True)
    if blocks:
        hierarchy.write_text("`verilator_config\n" + "".join(f'hier_block -module "{block}"\n' for block in blocks))
    seconds = run_logged(command, build_dir / "build.log", timeout, f"building {top} with Verilator", log)
    if not binary.exists():
        raise CheckError(f"Verilator wrote no {binary}")
    stamp.write_text(digest.hexdigest())
    log(f"built in {seconds:.0f} s")
    return binary


def simulate(binary, arguments, log_path, timeout, log, what="simulating", echo=None):
    seconds = run_logged([str(binary)] + list(arguments), log_path, timeout, what, log, echo)
    log(f"simulated in {seconds:.0f} s")
    return Path(log_path).read_text(errors="replace").splitlines()
