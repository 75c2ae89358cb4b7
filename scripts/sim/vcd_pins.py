#!/usr/bin/env python3
import argparse
import re
import sys

# NETLIST READER

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]")


def net_reference(tokens, position, vectors):
    """Reads one net reference: name, name[bit], an escaped name or a constant."""
    token = tokens[position]
    if "'" in token:
        return None, position + 1
    if token.startswith("\\"):
        return token[1:], position + 1
    if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
        return (token, int(tokens[position + 2])), position + 4
    if token in vectors:
        msb, lsb = vectors[token]
        step = -1 if msb >= lsb else 1
        return [(token, bit) for bit in range(msb, lsb + step, step)], position + 1
    return token, position + 1


def read_netlist(path, modules):
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())

    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        name = tokens[position + 1]
        module = {"ports": [], "vectors": {}, "instances": []}
        modules[name] = module
        while tokens[position] != ";":
            position += 1
        position += 1

        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        net = tokens[position].lstrip("\\")
                        if width:
                            module["vectors"][net] = width
                        if keyword != "wire":
                            module["ports"].append(net)
                    position += 1
                position += 1
            elif keyword == "assign":
                while tokens[position] != ";":
                    position += 1
                position += 1
            else:
                cell = keyword
                instance = tokens[position + 1].lstrip("\\")
                position += 3
                pins = []
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == "{":
                        position += 1
                        parts = []
                        while tokens[position] != "}":
                            if tokens[position] == ",":
                                position += 1
                                continue
                            reference, position = net_reference(tokens, position, module["vectors"])
                            parts.append(reference)
                        position += 1
                        pins.append((pin, parts))
                    elif tokens[position] == ")":
                        pins.append((pin, None))
                    else:
                        reference, position = net_reference(tokens, position, module["vectors"])
                        pins.append((pin, reference))
                    position += 1
                position += 2
                module["instances"].append((cell, instance, pins))
        position += 1


def pin_bits(pin, connection):
    """Pairs of pin name and net for one connection, a bus bit by bit."""
    if connection is None:
        return []
    if isinstance(connection, list):
        width = len(connection)
        return [(f"{pin}[{width - 1 - index}]", net) for index, net in enumerate(connection)]
    return [(pin, connection)]


# VCD HEADER

def sta_name(name):
    return re.sub(r"([\[\]/\\])", r"\\\1", name)


def vcd_code(number):
    code = ""
    while True:
        code += chr(33 + number % 94)
        number //= 94
        if number == 0:
            return code


def read_header(handle):
    """Variables of every scope as net key to (code, bit, width), every code, and the timescale."""
    scopes = {}
    codes = set()
    path = []
    timescale = []
    in_timescale = False
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale" or in_timescale:
            timescale += [word for word in words if word not in ("$timescale", "$end")]
            in_timescale = "$end" not in words
        elif words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            nets = scopes.setdefault("/".join(path), {})
            codes.add(code)
            if len(words) > 6 and words[5].startswith("["):
                msb, lsb = (int(bit) for bit in words[5][1:-1].split(":"))
                step = -1 if msb >= lsb else 1
                for index, bit in enumerate(range(msb, lsb + step, step)):
                    nets[(name, bit)] = (code, width - 1 - index, width)
            elif width == 1:
                nets[name] = (code, None, 1)
        elif words[0] == "$enddefinitions":
            return scopes, codes, " ".join(timescale)
    raise ValueError("no end of definitions in the VCD")


# REWRITE

# Verilator traces the nets of a netlist, while OpenSTA reads activity by pin,
# so each cell pin is declared as an alias of its net, named as OpenSTA spells
# instances. Vector bits get codes of their own.
class Rewriter:
    def __init__(self, modules, scopes, codes):
        self.modules = modules
        self.scopes = scopes
        self.scalars = set()     # codes of 1-bit nets, kept as they are
        self.vector_bits = {}    # code of a vector: [(bit from the left, new code, width)]
        self.new_codes = {}
        self.taken = codes
        self.next_code = 0
        self.pins = 0
        self.annotated = 0
        self.lines = []

    def unused_code(self):
        while True:
            code = vcd_code(self.next_code)
            self.next_code += 1
            if code not in self.taken:
                return code

    def code_for(self, nets, net):
        if net is None or net not in nets:
            return None
        code, bit, width = nets[net]
        if bit is None:
            self.scalars.add(code)
            return code
        key = (code, bit)
        if key not in self.new_codes:
            self.new_codes[key] = self.unused_code()
            self.vector_bits.setdefault(code, []).append((bit, self.new_codes[key], width))
        return self.new_codes[key]

    def scope(self, module_name, vcd_path, depth):
        module = self.modules[module_name]
        nets = self.scopes.get(vcd_path, {})
        indent = " " * depth
        for port in module["ports"]:
            for pin, net in pin_bits(port, self.whole(module, port)):
                code = self.code_for(nets, net)
                if code:
                    self.lines.append(f"{indent}$var wire 1 {code} {pin} $end")
        for cell, instance, pins in module["instances"]:
            self.lines.append(f"{indent}$scope module {sta_name(instance)} $end")
            if cell in self.modules:
                self.scope(cell, f"{vcd_path}/{instance}", depth + 1)
            else:
                for pin, connection in pins:
                    for pin_bit, net in pin_bits(pin, connection):
                        self.pins += 1
                        code = self.code_for(nets, net)
                        if code:
                            self.annotated += 1
                            self.lines.append(f"{indent} $var wire 1 {code} {pin_bit} $end")
            self.lines.append(f"{indent}$upscope $end")

    @staticmethod
    def whole(module, port):
        if port in module["vectors"]:
            msb, lsb = module["vectors"][port]
            step = -1 if msb >= lsb else 1
            return [(port, bit) for bit in range(msb, lsb + step, step)]
        return port


def rewrite_body(source, target, rewriter):
    last = {}
    for line in source:
        if not line:
            continue
        first = line[0]
        if first == "#" or line.startswith("$"):
            target.write(line)
        elif first in "01xzXZ":
            code = line[1:].rstrip("\n")
            if code in rewriter.scalars:
                target.write(line)
        elif first in "bB":
            value, code = line[1:].split()
            bits = rewriter.vector_bits.get(code)
            if not bits:
                continue
            width = bits[0][2]
            if len(value) < width:
                fill = value[0] if value[0] in "xzXZ" else "0"
                value = fill * (width - len(value)) + value
            for bit, new_code, _ in bits:
                state = value[bit]
                if last.get(new_code) != state:
                    last[new_code] = state
                    target.write(f"{state}{new_code}\n")


def main():
    parser = argparse.ArgumentParser(description="VCD of nets to VCD of cell pins")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True, help="module of the traced design")
    parser.add_argument("--scope", required=True, help="VCD scope of the design, divided by /")
    parser.add_argument("--output", required=True)
    parser.add_argument("--minimum", type=float, default=95.0, help="share of pins to trace, percent")
    parser.add_argument("vcd")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlist:
        read_netlist(path, modules)

    with open(arguments.vcd) as handle:
        scopes, codes, timescale = read_header(handle)
    rewriter = Rewriter(modules, scopes, codes)
    scope_names = arguments.scope.split("/")
    rewriter.scope(arguments.top, arguments.scope, len(scope_names))

    with open(arguments.vcd) as source, open(arguments.output, "w") as target:
        for line in source:
            if line.startswith("$enddefinitions"):
                break
        target.write(f"$timescale {timescale} $end\n")
        for depth, name in enumerate(scope_names):
            target.write(f"{' ' * depth}$scope module {name} $end\n")
        target.write("\n".join(rewriter.lines) + "\n")
        for depth in reversed(range(len(scope_names))):
            target.write(f"{' ' * depth}$upscope $end\n")
        target.write("$enddefinitions $end\n")
        rewrite_body(source, target, rewriter)

    share = 100.0 * rewriter.annotated / max(rewriter.pins, 1)
    print(f"PINS {rewriter.annotated} of {rewriter.pins} cell pins traced ({share:.1f}%)")
    if share < arguments.minimum:
        print(f"POWER FAIL fewer than {arguments.minimum}% of the cell pins traced")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
