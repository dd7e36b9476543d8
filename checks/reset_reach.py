import argparse
import os
import re
import sys
from collections import Counter, deque

from netlist import read_cells

RESETS = ("rst_n", "s_axil_aresetn")
FIRST_STAGE = re.compile(r"^u_reset_\w*\.stage1")
CELL_PREFIXES = ("sg13g2_", "RM_IHPSG13_")
ROOTS_SHOWN = 20


class Unreadable(Exception):
    pass


# liberty groups

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no Liberty file {path}")
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    stack = [Group("file", [])]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise Unreadable(f"{path}: unbalanced braces")
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            stack[-1].attributes[token] = tokens[position + 2].strip('"')
            position += 3
            # the macros' files leave out some semicolons
            after = tokens[position:position + 2]
            if after and after[0] != ";" and after[0] != "}" and after[1:] not in ([":"], ["("]):
                raise Unreadable(f"{path}: cannot read the value of {token}")
        elif following == "(":
            close = tokens.index(")", position + 2)
            arguments = [value.strip('"') for value in tokens[position + 2:close] if value != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes.setdefault(token, arguments)
                position = close + 1
        else:
            raise Unreadable(f"{path}: cannot read the Liberty text at '{token} {following}'")
    if len(stack) != 1:
        raise Unreadable(f"{path}: unbalanced braces")
    return stack[0]


# boolean functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    """A Liberty function as (Python expression over v[name], names used)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"cannot read the function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    names = set()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def starts_operand(token):
        return token is not None and (token in ("!", "(", "0", "1") or token[0].isalpha() or token[0] == "_")

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            return f"(1 - {primary()})"
        if token == "(":
            inner = either()
            if take() != ")":
                raise Unreadable(f"unbalanced parentheses in '{text}'")
            result = f"({inner})"
        elif token in ("0", "1"):
            result = token
        elif token is not None and (token[0].isalpha() or token[0] == "_"):
            names.add(token)
            result = f"v[{token!r}]"
        else:
            raise Unreadable(f"cannot read the function '{text}'")
        while peek() == "'":
            take()
            result = f"(1 - {result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def both():
        result = exclusive()
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def either():
        result = both()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {both()})"
        return result

    expression = either()
    if index != len(tokens):
        raise Unreadable(f"cannot read the function '{text}'")
    return expression, names


class Function:
    def __init__(self, text, three_state=None):
        expression, self.names = parse_function(text)
        if three_state:
            enable, enable_names = parse_function(three_state)
            self.names |= enable_names
            expression = f"(2 if {enable} else {expression})"
        self.evaluate = eval(f"lambda v: {expression}")
        self.names = sorted(self.names)
        self.cache = {}

    def under(self, constants):
        """With some names held at constants, the constant value (or None) and the names that still matter."""
        key = tuple(constants.get(name) for name in self.names)
        if key in self.cache:
            return self.cache[key]
        free = [name for name in self.names if name not in constants]
        values = {}
        for bits in range(1 << len(free)):
            assignment = dict(constants)
            for place, name in enumerate(free):
                assignment[name] = (bits >> place) & 1
            values[bits] = self.evaluate(assignment)
        distinct = set(values.values())
        constant = distinct.pop() if len(distinct) == 1 else None
        sensitive = {name for place, name in enumerate(free)
                     if any(values[bits] != values[bits ^ (1 << place)] for bits in values)}
        self.cache[key] = (constant, sensitive)
        return self.cache[key]


# cells of the kit

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "combinational"
        self.inputs = set()
        self.outputs = set()
        self.functions = {}
        self.state_outputs = {}
        self.clocks = set()
        self.asynchronous = set()
        self.next_state = None
        self.gate_inputs = set()


def pin_names(group):
    return [name for argument in group.arguments for name in argument.split()]


def read_cell(group):
    cell = Cell(group.arguments[0])
    internal = set()
    for pin in group.find("pin") + group.find("bus"):
        direction = pin.attributes.get("direction", "")
        for name in pin_names(pin):
            if direction == "input":
                cell.inputs.add(name)
            elif direction == "output":
                cell.outputs.add(name)
            elif direction == "internal":
                internal.add(name)
            else:
                raise Unreadable(f"{cell.name}: pin {name} is {direction or 'of no direction'}")
            if pin.attributes.get("clock") == "true" or pin.attributes.get("clock_gate_clock_pin") == "true":
                cell.clocks.add(name)

    if cell.name.startswith("RM_IHPSG13_"):
        cell.kind = "macro"
        cell.state_outputs = {name: set() for name in cell.outputs}
        return cell

    storage = group.find("ff") + group.find("latch")
    tables = group.find("statetable")
    if len(storage) + len(tables) > 1:
        raise Unreadable(f"{cell.name}: more than one storage group")
    state = set()
    if storage:
        element = storage[0]
        cell.kind = "flop" if element.kind == "ff" else "latch"
        state = set(element.arguments)
        clock = element.attributes.get("clocked_on" if element.kind == "ff" else "enable")
        data = element.attributes.get("next_state" if element.kind == "ff" else "data_in")
        if clock is None or data is None:
            raise Unreadable(f"{cell.name}: {element.kind} group without a clock or a data function")
        cell.clocks |= set(Function(clock).names)
        cell.next_state = Function(data)
        for attribute in ("clear", "preset"):
            if attribute in element.attributes:
                cell.asynchronous |= set(Function(element.attributes[attribute]).names)
    elif tables:
        table = tables[0]
        cell.kind = "clock gate"
        state = set(" ".join(table.arguments[1:]).split()) | internal
        cell.gate_inputs = set(table.arguments[0].split()) - cell.clocks
        if not cell.clocks or not cell.gate_inputs:
            raise Unreadable(f"{cell.name}: statetable without a clock pin or an enable")

    for pin in group.find("pin"):
        for name in pin_names(pin):
            if name not in cell.outputs:
                continue
            text = pin.attributes.get("function", pin.attributes.get("state_function"))
            if text is None:
                raise Unreadable(f"{cell.name}: output {name} has no function")
            function = Function(text, pin.attributes.get("three_state"))
            unknown = set(function.names) - cell.inputs - state
            if unknown:
                raise Unreadable(f"{cell.name}: output {name} reads {' '.join(sorted(unknown))}")
            if state & set(function.names):
                cell.state_outputs[name] = set(function.names) & cell.inputs
            elif cell.kind != "combinational":
                raise Unreadable(f"{cell.name}: output {name} of a {cell.kind} does not read its state")
            else:
                cell.functions[name] = function

    sequential_pins = cell.clocks | cell.asynchronous | cell.gate_inputs
    if cell.next_state:
        sequential_pins |= set(cell.next_state.names)
    if not sequential_pins <= cell.inputs:
        raise Unreadable(f"{cell.name}: storage group names pins that are not inputs")
    return cell


def read_cells_of(paths, masters):
    groups = {}
    for path in paths:
        library = read_liberty(path)
        for cell_group in (group for top in library.find("library") for group in top.find("cell")):
            groups[cell_group.arguments[0]] = cell_group
    missing = sorted(masters - set(groups))
    if missing:
        raise Unreadable(f"cells not in the Liberty files read: {' '.join(missing)}")
    return {master: read_cell(groups[master]) for master in masters}


# flat netlist

NET_TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bB][01_]+|[{},])")


def net_name(text):
    return text.replace("\\", "").strip()


def split_nets(text, vectors, path):
    """The nets of one connection, a name, a bit, a constant or a concatenation of these."""
    if not text:
        return []
    tokens = []
    position = 0
    while position < len(text):
        match = NET_TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"{path}: cannot read the connection '{text[:80]}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    if tokens[0] == "{":
        if tokens[-1] != "}":
            raise Unreadable(f"{path}: cannot read the connection '{text[:80]}'")
        tokens = tokens[1:-1]
    nets = []
    for token in tokens:
        if token == ",":
            continue
        if token in "{}":
            raise Unreadable(f"{path}: nested concatenation '{text[:80]}'")
        literal = re.match(r"(\d+)'[bB]([01_]+)$", token)
        if literal:
            bits = literal.group(2).replace("_", "").rjust(int(literal.group(1)), "0")
            nets.extend(f"1'b{bit}" for bit in bits)
        elif token in vectors:
            high, low = vectors[token]
            step = -1 if high >= low else 1
            nets.extend(f"{token}[{bit}]" for bit in range(high, low + step, step))
        else:
            nets.append(net_name(token))
    return nets


def read_netlist(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no netlist {path}")
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if len(modules) != 1:
        raise Unreadable(f"{path}: {len(modules)} modules, a flat netlist has one")
    body = re.split(r"\bendmodule\b", text)
    if len(body) != 2 or body[1].strip():
        raise Unreadable(f"{path}: text after endmodule or no endmodule")

    # declarations and statements
    directions = {}
    vectors = {}
    aliases = []
    instances = {}
    statements = body[0].split(";")
    if not re.match(r"\s*module\s", statements[0]):
        raise Unreadable(f"{path}: text before the module header")
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
        assignment = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement, re.S)
        instance = re.match(r"(\S+)\s+(\\\S+|[\w$]+)\s*\(", statement)
        if declaration:
            kind, high, low, names = declaration.groups()
            for name in names.split(","):
                name = net_name(name)
                if not name:
                    raise Unreadable(f"{path}: cannot read the declaration '{statement[:80]}'")
                if high is not None:
                    vectors[name] = (int(high), int(low))
                if kind == "inout":
                    raise Unreadable(f"{path}: inout port {name}")
                if kind != "wire":
                    directions[name] = kind
        elif assignment:
            aliases.append((net_name(assignment.group(1)), net_name(assignment.group(2))))
        elif instance:
            master, name = instance.groups()
            name = name.lstrip("\\")
            if not master.startswith(CELL_PREFIXES):
                raise Unreadable(f"{path}: {name} is a {master}, not a cell of the kit")
            instances[name] = master
        else:
            raise Unreadable(f"{path}: cannot read the statement '{statement[:80]}'")

    cells = read_cells(path)
    if {name: master for master, name, pins in cells} != instances or len(cells) != len(instances):
        raise Unreadable(f"{path}: {len(instances)} instance statements but {len(cells)} cells read")
    connected = []
    for master, name, pins in cells:
        connected.append((master, name, {pin: split_nets(net, vectors, path) for pin, net in pins.items()}))

    ports = {}
    for name, direction in directions.items():
        bits = [name] if name not in vectors else split_nets(name, vectors, path)
        for bit in bits:
            ports[bit] = direction
    return connected, ports, aliases


# the check

def check(netlist_path, liberty_paths, sram_directory, reset):
    # the other reset held released, in the functional mode
    held = {"test_mode": 0, "scan_en": 0}
    held.update({other: 1 for other in RESETS if other != reset})
    connected, ports, aliases = read_netlist(netlist_path)
    macro_paths = sorted({os.path.join(sram_directory, f"{master}_typ_1p20V_25C.lib")
                          for master, name, pins in connected if master.startswith("RM_IHPSG13_")})
    library = read_cells_of(list(liberty_paths) + macro_paths, {master for master, name, pins in connected})
    for port in [reset] + list(held):
        if ports.get(port) != "input":
            raise Unreadable(f"{netlist_path}: no input port {port}")

    # drivers and loads of every net
    drivers = {}
    loads = {}
    problems = []

    def drive(net, driver):
        if net in drivers:
            problems.append(f"net {net} has two drivers, {drivers[net][0]} and {driver[0]}")
        drivers[net] = driver

    for port, direction in ports.items():
        if direction == "input":
            drive(port, ("port " + port, None))
    for bit in ("0", "1"):
        drivers[f"1'b{bit}"] = ("constant", None)

    instances = []
    for master, name, pins in connected:
        cell = library[master]
        for pin, nets in pins.items():
            if pin not in cell.inputs and pin not in cell.outputs:
                raise Unreadable(f"{name}: {master} has no pin {pin}")
            for net in nets:
                if pin in cell.outputs:
                    drive(net, (name, pin))
                else:
                    loads.setdefault(net, []).append((name, pin))
        missing = sorted(pin for pin in cell.inputs if not pins.get(pin))
        if missing:
            problems.append(f"{name}: input {' '.join(missing)} not connected")
        instances.append((name, cell, pins))
    for target, source in aliases:
        drive(target, ("assign " + target, None))
        loads.setdefault(source, []).append(("assign " + target, source))
    for net in loads:
        if net not in drivers:
            problems.append(f"net {net} is read but not driven")
    if problems:
        raise Unreadable("; ".join(problems[:5]) + (f"; {len(problems) - 5} more" if len(problems) > 5 else ""))
    by_name = {name: (cell, pins) for name, cell, pins in instances}
    alias_of = {"assign " + target: (target, source) for target, source in aliases}

    # functional mode constants
    constant = {"1'b0": 0, "1'b1": 1}
    constant.update(held)

    def inputs_of(cell, pins, names):
        return {name: constant[pins[name][0]] for name in names if pins.get(name) and pins[name][0] in constant}

    queue = deque(name for name, cell, pins in instances if cell.kind == "combinational")
    queue.extend(alias_of)
    while queue:
        name = queue.popleft()
        if name in alias_of:
            target, source = alias_of[name]
            settled = {target: constant[source]} if source in constant and target not in constant else {}
        else:
            cell, pins = by_name[name]
            settled = {}
            for output, function in cell.functions.items():
                value, sensitive = function.under(inputs_of(cell, pins, function.names))
                for net in pins.get(output, []):
                    if value in (0, 1) and net not in constant:
                        settled[net] = value
        for net, value in settled.items():
            constant[net] = value
            for load, pin in loads.get(net, []):
                if load in alias_of or by_name[load][0].kind == "combinational":
                    queue.append(load)

    # registers that the reset alone clears or sets at no clock edge
    origin = {reset: reset}
    cleared = {}
    queue = deque([reset])

    def taint(net, source):
        if net not in origin and net not in constant:
            origin[net] = source
            queue.append(net)

    while queue:
        net = queue.popleft()
        for load, pin in loads.get(net, []):
            if load in alias_of:
                taint(alias_of[load][0], origin[net])
                continue
            cell, pins = by_name[load]
            for output, function in cell.functions.items():
                if pin in function.under(inputs_of(cell, pins, function.names))[1]:
                    for output_net in pins.get(output, []):
                        taint(output_net, origin[net])
            for output, clocks in cell.state_outputs.items():
                if pin in clocks:
                    for output_net in pins.get(output, []):
                        taint(output_net, origin[net])
            if pin in cell.asynchronous and load not in cleared:
                cleared[load] = (pin, origin[net])
                for output in cell.state_outputs:
                    for output_net in pins.get(output, []):
                        taint(output_net, load)

    # the others, which must not read the reset or those registers
    def through_buffers(net):
        while net in drivers and drivers[net][0] in by_name:
            cell, pins = by_name[drivers[net][0]]
            function = cell.functions.get(drivers[net][1])
            if cell.kind != "combinational" or function is None or len(function.names) != 1:
                break
            if [function.evaluate({function.names[0]: bit}) for bit in (0, 1)] != [0, 1]:
                break
            net = pins[function.names[0]][0]
        return net

    registers = [(name, cell, pins) for name, cell, pins in instances if cell.kind != "combinational"]
    exempt = []
    failures = []
    for name, cell, pins in registers:
        if name in cleared:
            continue
        if cell.kind in ("flop", "latch"):
            data = cell.next_state.under(inputs_of(cell, pins, cell.next_state.names))[1]
        elif cell.kind == "clock gate":
            data = cell.gate_inputs
        else:
            data = cell.inputs
        reached = {pin: origin[net] for pin in sorted(data) for net in pins[pin] if net in origin}
        if not reached:
            continue
        if FIRST_STAGE.match(name) and set(reached) == {"D"} and through_buffers(pins["D"][0]) == reset:
            exempt.append(name)
            continue
        failures.append((name, cell, reached))

    # report
    def by_block(names):
        blocks = Counter(name.split(".")[0] if "." in name else "(top)" for name in names)
        return ", ".join(f"{block} {count}" for block, count in blocks.most_common())

    kinds = Counter(cell.kind for name, cell, pins in registers)
    plural = {"flop": "flops", "latch": "latches", "clock gate": "clock gates", "macro": "SRAM macros"}
    shares = ", ".join(f"{count} {plural[kind]}" for kind, count in sorted(kinds.items()))
    print(f"{netlist_path}: {len(registers)} registers ({shares})")
    held_text = " ".join(f"{port}={value}" for port, value in held.items())
    print(f"{reset} alone with {held_text}: registers that it clears or sets at no clock edge, and others that read them")
    roots = sorted(name for name, (pin, source) in cleared.items() if source == reset)
    for name in roots[:ROOTS_SHOWN]:
        print(f"cleared from {reset} itself at {cleared[name][0]}: {name}")
    if len(roots) > ROOTS_SHOWN:
        print(f"cleared from {reset} itself: {len(roots) - ROOTS_SHOWN} more")
    if cleared:
        print(f"cleared at no clock edge by {reset} alone: {by_block(cleared)}")
    for name in sorted(exempt):
        print(f"exempt first stage of a reset synchronizer, D from {reset}: {name}")
    for name, cell, reached in sorted(failures, key=lambda failure: failure[0]):
        readers = {}
        for pin, source in reached.items():
            readers.setdefault(source, []).append(pin)
        sources = ", ".join(f"{' '.join(pins)} {'reads' if len(pins) == 1 else 'read'} {source}"
                            for source, pins in readers.items())
        print(f"FAIL {name} ({cell.kind}): {sources}")
    if failures:
        print(f"failures by block: {by_block(name for name, cell, reached in failures)}")
    print(f"reset reach: {len(registers)} registers, {len(cleared)} cleared by {reset} alone, "
          f"{len(exempt)} exempt first stages, {len(failures)} failures")
    return not failures


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--liberty", nargs="+", required=True, help="standard cell Liberty files")
parser.add_argument("--sram-lib", required=True, help="folder of the SRAM macros' Liberty files")
parser.add_argument("--reset", choices=RESETS, default="rst_n", help="the reset asserted alone")
args = parser.parse_args()

try:
    passed = check(args.netlist, args.liberty, args.sram_lib, args.reset)
except Unreadable as error:
    print(f"FAIL cannot read: {error}")
    sys.exit(1)
print("PASS" if passed else "FAIL")
sys.exit(0 if passed else 1)
