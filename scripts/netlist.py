"""Flat gate-level netlist as written by OpenROAD's write_verilog."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{};,.:=]|\S")


class NetlistError(Exception):
    pass


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", handle.read(), flags=re.S)
        tokens = TOKEN.findall(text)
        self._parse(tokens)

    def _parse(self, tokens):
        position = 0
        modules = 0
        while position < len(tokens):
            token = tokens[position]
            end = position
            while end < len(tokens) and tokens[end] != ";" and tokens[end] != "endmodule":
                end += 1
            statement = tokens[position:end]
            position = end + 1
            if token == "endmodule":
                continue
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                modules += 1
                if modules > 1:
                    raise NetlistError(f"{self.path}: more than one module, not a flat netlist")
            elif head in ("input", "output", "inout"):
                width = None
                rest = statement[1:]
                if rest and rest[0] == "[":
                    high, low = int(rest[1]), int(rest[3])
                    width = (high, low)
                    rest = rest[5:]
                for name in rest:
                    if name == ",":
                        continue
                    name = net_name(name)
                    if width:
                        step = -1 if width[0] >= width[1] else 1
                        for bit in range(width[0], width[1] + step, step):
                            self.ports[f"{name}[{bit}]"] = head
                    else:
                        self.ports[name] = head
            elif head in ("wire", "supply0", "supply1"):
                continue
            elif head == "assign":
                if len(statement) != 4 or statement[2] != "=":
                    raise NetlistError(f"{self.path}: cannot read '{' '.join(statement)}'")
                self.aliases[self._net(statement[1:2])] = self._net(statement[3:4])
            else:
                self._instance(statement)
        if modules != 1:
            raise NetlistError(f"{self.path}: no module found")

    def _net(self, tokens):
        if not tokens:
            return None
        if len(tokens) == 1:
            token = tokens[0]
            if re.fullmatch(r"1'[bB][01]", token):
                return "1'b" + token[-1]
            return net_name(token)
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return f"{net_name(tokens[0])}[{tokens[2]}]"
        if tokens[0] == "{" and tokens[-1] == "}":
            bits = []
            part = []
            for token in tokens[1:-1] + [","]:
                if token == ",":
                    bits.append(self._net(part))
                    part = []
                else:
                    part.append(token)
            return bits
        raise NetlistError(f"{self.path}: cannot read connection '{' '.join(tokens)}'")

    def _instance(self, statement):
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            raise NetlistError(f"{self.path}: cannot read '{' '.join(statement[:12])}'")
        master = statement[0]
        name = net_name(statement[1])
        pins = {}
        body = statement[3:-1]
        position = 0
        while position < len(body):
            if body[position] == ",":
                position += 1
                continue
            if body[position] != "." or body[position + 2] != "(":
                raise NetlistError(f"{self.path}: cannot read pins of {name}")
            pin = body[position + 1]
            depth = 1
            end = position + 3
            while depth:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                end += 1
            pins[pin] = self._net(body[position + 3:end - 1])
            position = end
        self.instances[name] = (master, pins)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net
