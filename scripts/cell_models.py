"""Simulation models of the kit's cells, written from their Liberty functions.

Flip-flops update through non-blocking assignments, so a register behind a
clock buffer samples its data before any register of the same edge has
changed, which the kit's own primitive-based models do not guarantee in a
zero-delay simulation. An unknown clear, clock or latch enable gives an
unknown state unless the state would not change.
"""

import os
import re
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT = os.path.join(PDK_ROOT, "ihp-sg13g2", "libs.ref")
LIBERTY = [
    os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"),
    os.path.join(KIT, "sg13g2_io", "lib", "sg13g2_io_slow_1p08V_3p0V_125C.lib"),
]
SRAM_DIR = os.path.join(KIT, "sg13g2_sram", "verilog")
SRAM_CORE = os.path.join(SRAM_DIR, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")

# cells with a layout and no logic: bond pads, I/O fillers and corners
PHYSICAL = re.compile(r"^(bondpad_\w+|sg13g2_Filler\d+|sg13g2_Corner)$")


class ModelError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [g for g in self.groups if g.kind == kind]

    def attr(self, name, default=None):
        value = self.attrs.get(name, default)
        if isinstance(value, str):
            value = value.strip().strip('"').strip()
        return value


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = position + 2
            value = []
            while tokens[end] != ";" and tokens[end] != "}" and not (
                    end + 1 < len(tokens) and tokens[end + 1] == ":" and value):
                value.append(tokens[end])
                end += 1
            stack[-1].attrs[name] = " ".join(value)
            position = end + 1 if tokens[end] == ";" else end
        elif following == "(":
            end = position + 2
            args = []
            while tokens[end] != ")":
                if tokens[end] != ",":
                    args.append(tokens[end].strip('"'))
                end += 1
            end += 1
            if end < len(tokens) and tokens[end] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 1
            else:
                stack[-1].attrs.setdefault(name, args)
                position = end + 1 if end < len(tokens) and tokens[end] == ";" else end
        else:
            raise ModelError(f"{path}: cannot read Liberty near '{' '.join(tokens[position:position + 6])}'")
    return root


def boolean(expression, python=False):
    """Liberty boolean expression to Verilog, or to Python on 0 and 1."""
    text = expression.strip().strip('"')
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&|+^ ]", text)
    if "".join(tokens).replace(" ", "") != text.replace(" ", ""):
        raise ModelError(f"cannot read boolean '{expression}'")
    position = [0]

    def peek():
        while position[0] < len(tokens) and tokens[position[0]] == " ":
            position[0] += 1
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = peek()
        position[0] += 1
        return token

    def negate(value):
        return f"(1 ^ {value})" if python else f"~{value}"

    def primary():
        token = take()
        if token == "!":
            return negate(primary())
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ModelError(f"unbalanced '{expression}'")
            value = f"({inner})"
        elif token in ("0", "1"):
            value = token if python else f"1'b{token}"
        elif token and re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise ModelError(f"cannot read boolean '{expression}'")
        # a postfix quote inverts; it must bind before an adjacent operand
        while position[0] < len(tokens) and tokens[position[0]] == "'":
            position[0] += 1
            value = negate(value)
        return value

    def conjunction():
        terms = [primary()]
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                terms.append(primary())
            elif token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token)):
                terms.append(primary())
            else:
                break
        return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return " ^ ".join(f"({t})" for t in terms) if len(terms) > 1 else terms[0]

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(f"({t})" for t in terms) if len(terms) > 1 else terms[0]

    result = disjunction()
    if peek() is not None:
        raise ModelError(f"cannot read boolean '{expression}'")
    return result


def mux_form(expression):
    """A multiplexer as a conditional, which keeps a known output under an unknown select."""
    text = re.sub(r"(\w+)'", r"!\1", expression.strip().strip('"').replace(" ", ""))
    match = re.fullmatch(r"\(!(\w+)\*(\w+)\)\+\(\1\*(\w+)\)", text)
    if match:
        select, low, high = match.groups()
        return f"{select} ? {high} : {low}"
    match = re.fullmatch(r"\((\w+)\*\(!(\w+)\*!(\w+)\)\)\+\((\w+)\*\(\2\*!\3\)\)\+"
                         r"\((\w+)\*\(!\2\*\3\)\)\+\((\w+)\*\(\2\*\3\)\)", text)
    if match:
        a0, s0, s1, a1, a2, a3 = match.groups()
        return f"{s1} ? ({s0} ? {a3} : {a2}) : ({s0} ? {a1} : {a0})"
    match = re.fullmatch(r"\((\w+)\*(\w+)\)\+\(!(\w+)\*(\w+)\)", text)
    if match and match.group(1) == match.group(3):
        return f"{match.group(1)} ? {match.group(2)} : {match.group(4)}"
    return None


def pin_list(cell):
    pins = []
    for pin in cell.find("pin"):
        for name in pin.args:
            pins.append((name, pin))
    return pins


def cell_model(cell):
    name = cell.args[0]
    pins = [(n, p) for n, p in pin_list(cell) if p.attr("direction") in ("input", "output", "inout")]
    ports = ", ".join(n for n, _ in pins)
    lines = [f"module {name} ({ports});"]
    for pin_name, pin in pins:
        lines.append(f"    {pin.attr('direction')} {pin_name};")

    states = cell.find("ff") + cell.find("latch")
    gating = cell.attr("clock_gating_integrated_cell")

    if gating:
        clock = [n for n, p in pins if p.attr("clock_gate_clock_pin") in ("true", True)]
        enables = [n for n, p in pins if p.attr("clock_gate_enable_pin") in ("true", True)
                   or p.attr("clock_gate_test_pin") in ("true", True)]
        if len(clock) != 1 or not enables or not gating.startswith("latch_posedge"):
            raise ModelError(f"{name}: clock gate of a kind this writer does not know ({gating})")
        internal = [p.args[0] for p in cell.find("pin") if p.attr("direction") == "internal"]
        state = internal[0] if internal else "int_GATE"
        enable = " | ".join(enables)
        lines += [
            f"    reg {state};",
            "    always @* begin",
            f"        if ({clock[0]} === 1'b0) {state} = {enable};",
            f"        else if ({clock[0]} !== 1'b1 && {state} !== ({enable})) {state} = 1'bx;",
            "    end",
        ]
    for state in states:
        q = state.args[0]
        lines.append(f"    reg {q};")
        if len(state.args) > 1 and any(state.args[1] in (p.attr("function") or "") for _, p in pins):
            lines.append(f"    wire {state.args[1]} = ~{q};")
        both = {"L": "1'b0", "H": "1'b1"}.get(state.attr("clear_preset_var1", "L"), "1'bx")
        events = []
        active = []
        unknown = []
        for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
            expression = state.attr(kind)
            if not expression:
                continue
            pin = re.fullmatch(r"~(\w+)", boolean(expression))
            if pin:
                events.append(f"negedge {pin.group(1)}")
                active.append((f"{pin.group(1)} === 1'b0", value))
                unknown.append(f"{pin.group(1)} !== 1'b1")
            else:
                lines.append(f"    wire {q}_{kind} = {boolean(expression)};")
                events.append(f"posedge {q}_{kind}")
                active.append((f"{q}_{kind} === 1'b1", value))
                unknown.append(f"{q}_{kind} !== 1'b0")
        arrow = "<=" if state.kind == "ff" else "="
        body = []
        if len(active) == 2:
            body.append(f"if ({active[0][0]} && {active[1][0]}) {q} {arrow} {both};")
        for condition, value in active:
            body.append(f"if ({condition}) {q} {arrow} {value};")
        if unknown:
            body.append(f"if ({' || '.join(unknown)}) {q} {arrow} 1'bx;")
        if state.kind == "ff":
            clock = boolean(state.attr("clocked_on"))
            if not re.fullmatch(r"\w+", clock):
                lines.append(f"    wire {q}_clock = {clock};")
                clock = f"{q}_clock"
            data = boolean(state.attr("next_state"))
            data = mux_form(state.attr("next_state")) or data
            body.append(f"if ({clock} === 1'b1) {q} <= {data};")
            body.append(f"if ({q} !== ({data})) {q} <= 1'bx;")
            lines.append(f"    always @(posedge {clock}{''.join(' or ' + e for e in events)}) begin")
        else:
            enable = boolean(state.attr("enable"))
            data = boolean(state.attr("data_in"))
            body.append(f"if (({enable}) === 1'b1) {q} = {data};")
            body.append(f"if (({enable}) !== 1'b0 && {q} !== ({data})) {q} = 1'bx;")
            lines.append("    always @* begin")
        for index, statement in enumerate(body):
            lines.append("        " + ("" if index == 0 else "else ") + statement)
        lines.append("    end")

    for pin_name, pin in pins:
        if pin.attr("direction") not in ("output", "inout"):
            continue
        function = pin.attr("function") or pin.attr("state_function")
        if not function:
            if pin.attr("direction") == "inout":
                continue
            raise ModelError(f"{name}: output {pin_name} has no function")
        value = mux_form(function) or boolean(function)
        disable = pin.attr("three_state")
        if disable:
            lines.append(f"    assign {pin_name} = ({boolean(disable)}) === 1'b0 ? {value} : "
                         f"({boolean(disable)}) === 1'b1 ? 1'bz : 1'bx;")
        else:
            lines.append(f"    assign {pin_name} = {value};")
    lines.append("endmodule")
    return "\n".join(lines)


def netlist_masters(paths):
    """Module names instantiated but not defined in the netlists."""
    defined = set()
    used = set()
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*|\\\S+)\s+([A-Za-z_][A-Za-z0-9_$\[\].]*|\\\S+)\s*\(")
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)", line)
                if match:
                    defined.add(match.group(1))
                    continue
                match = instance.match(line)
                if match and match.group(1) not in ("module", "input", "output", "inout", "wire",
                                                    "assign", "reg", "always", "if", "else"):
                    used.add(match.group(1))
    return used - defined


def write_models(out_path, masters, liberty=LIBERTY):
    """Writes models for every Liberty cell and stubs for the physical cells among masters.

    Returns the list of extra files (kit SRAM models) to compile alongside."""
    cells = {}
    for path in liberty:
        for library in parse_liberty(path).groups:
            for cell in library.find("cell"):
                cells[cell.args[0]] = cell
    texts = ["// generated by scripts/cell_models.py from " + ", ".join(os.path.basename(p) for p in liberty),
             "`timescale 1ns/1ps"]
    extra = []
    missing = []
    for name in sorted(cells):
        texts.append(cell_model(cells[name]))
    for master in sorted(masters):
        if master in cells:
            continue
        if PHYSICAL.match(master):
            port = "pad" if master.startswith("bondpad") else ""
            if port:
                texts.append(f"module {master} ({port});\n    inout {port};\nendmodule")
            else:
                texts.append(f"module {master} ();\nendmodule")
            continue
        sram = os.path.join(SRAM_DIR, master + ".v")
        if os.path.exists(sram):
            extra.append(sram)
            continue
        missing.append(master)
    if missing:
        raise ModelError("no model for " + ", ".join(missing))
    if extra:
        extra.insert(0, SRAM_CORE)
    with open(out_path, "w") as handle:
        handle.write("\n\n".join(texts) + "\n")
    return extra


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: cell_models.py OUT.v NETLIST.v...")
    found = netlist_masters(sys.argv[2:])
    print(" ".join(write_models(sys.argv[1], found)))
