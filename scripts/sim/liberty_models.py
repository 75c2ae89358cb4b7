#!/usr/bin/env python3
import argparse
import gzip
import re
import sys


def open_liberty(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# LIBERTY READER

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_cells(path, cells):
    """Collects pins, functions and state groups of every cell in one Liberty file."""
    stack = []
    cell = None
    with open_liberty(path) as handle:
        for line in handle:
            match = GROUP.match(line)
            if match:
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell":
                    cell = {"name": name, "pins": {}, "state": None}
                elif cell is not None and kind == "pin" and len(stack) == 3:
                    cell["pins"][name] = {"direction": None, "function": None}
                    cell["current_pin"] = name
                elif cell is not None and kind in ("ff", "latch", "statetable") and len(stack) == 3:
                    names = [part.strip().strip('"') for part in name.split(",")]
                    cell["state"] = {"kind": kind, "names": names}
                if line.rstrip().endswith("}"):
                    stack.pop()
                continue

            if cell is not None:
                attribute = ATTRIBUTE.match(line)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if len(stack) == 3 and stack[-1] == "pin" and key in ("direction", "function"):
                        cell["pins"][cell["current_pin"]][key] = value
                    elif len(stack) == 3 and stack[-1] in ("ff", "latch") and cell["state"]:
                        cell["state"][key] = value

            closes = line.count("}") - line.count("{")
            for _ in range(max(closes, 0)):
                if not stack:
                    break
                kind = stack.pop()
                if kind == "cell" and cell is not None:
                    cell.pop("current_pin", None)
                    cells.setdefault(cell["name"], cell)
                    cell = None


def physical_cells(path):
    """LEF macros whose every pin is a supply, such as taps, fillers and decaps."""
    cells = {}
    macro = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = True
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "USE" and pin and words[1].rstrip(";") not in ("POWER", "GROUND"):
                cells[macro] = False
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return [name for name, physical in cells.items() if physical]


# BOOLEAN FUNCTIONS

TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[()!'*&+|^])")


def tokenize(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    return tokens


def to_verilog(text):
    tokens = tokenize(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = or_expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            result = f"({inner})"
        elif token == "!":
            result = f"~{primary()}"
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token):
            result = token
        else:
            raise ValueError(f"unexpected {token!r} in {text!r}")
        while peek() == "'":
            take()
            result = f"~{result}"
        return result

    def xor_expression():
        terms = [primary()]
        while peek() == "^":
            take()
            terms.append(primary())
        return " ^ ".join(terms) if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def and_expression():
        terms = [xor_expression()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(xor_expression())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def or_expression():
        terms = [and_expression()]
        while peek() in ("+", "|"):
            take()
            terms.append(and_expression())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    result = or_expression()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in {text!r}")
    return result


def edge_of(text):
    """Edge and signal of a clock, clear or preset that is a plain or inverted pin."""
    text = text.strip().replace(" ", "")
    match = re.fullmatch(r"!?\(?([A-Za-z_]\w*)\)?('?)", text)
    if not match:
        raise ValueError(f"not a single pin: {text!r}")
    inverted = text.startswith("!") != (match.group(2) == "'")
    return ("negedge" if inverted else "posedge"), match.group(1)


# VERILOG MODELS

def model(cell):
    pins = cell["pins"]
    inputs = sorted(name for name, pin in pins.items() if pin["direction"] == "input")
    outputs = sorted(name for name, pin in pins.items() if pin["direction"] == "output")
    ports = inputs + outputs
    lines = [f"module {cell['name']} ({', '.join(ports)});"]
    lines += [f"  input {name};" for name in inputs]
    lines += [f"  output {name};" for name in outputs]
    state = cell["state"]

    if state and state["kind"] == "statetable":
        # Clock gate: the enable latch is open while the clock is low
        if set(inputs) != {"CLK", "ENA", "SE"} or outputs != ["GCLK"]:
            raise ValueError("unknown state table")
        lines += ["  reg enable_latch;",
                  "  always @(*)",
                  "    if (!CLK)",
                  "      enable_latch = ENA | SE;",
                  "  assign GCLK = CLK & enable_latch;"]
    elif state:
        stored, inverse = state["names"][0], state["names"][1]
        lines.append(f"  reg {stored};")
        functions = " ".join(pin["function"] or "" for pin in pins.values())
        if re.search(rf"\b{inverse}\b", functions):
            lines.append(f"  wire {inverse} = ~{stored};")
        if state["kind"] == "ff":
            edge, clock = edge_of(state["clocked_on"])
            sensitivity = [f"{edge} {clock}"]
            branches = []
            for key, value in (("clear", "1'b0"), ("preset", "1'b1")):
                if key in state:
                    async_edge, signal = edge_of(state[key])
                    sensitivity.append(f"{async_edge} {signal}")
                    branches.append((to_verilog(state[key]), value))
            if state.get("clear_preset_var1") == "H":
                branches.reverse()
            lines.append(f"  always @({' or '.join(sensitivity)})")
            keyword = "if"
            for condition, value in branches:
                lines.append(f"    {keyword} ({condition}) {stored} <= {value};")
                keyword = "else if"
            prefix = "    else " if branches else "    "
            lines.append(f"{prefix}{stored} <= {to_verilog(state['next_state'])};")
        else:
            lines += ["  always @(*)",
                      f"    if ({to_verilog(state['enable'])})",
                      f"      {stored} = {to_verilog(state['data_in'])};"]

    for name in outputs:
        function = pins[name]["function"]
        if function is None:
            if not (state and state["kind"] == "statetable"):
                raise ValueError(f"output {name} has no function")
            continue
        lines.append(f"  assign {name} = {to_verilog(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Verilog models of Liberty cells")
    parser.add_argument("--skip", action="append", default=[], help="cell modelled elsewhere")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF for taps and fillers")
    parser.add_argument("--output", required=True)
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        read_cells(path, cells)

    written = 0
    failed = []
    with open(arguments.output, "w") as handle:
        for name in sorted(cells):
            if name in arguments.skip:
                continue
            try:
                text = model(cells[name])
            except (KeyError, ValueError) as error:
                failed.append(f"{name}: {error}")
                continue
            handle.write(text)
            written += 1
        for path in arguments.lef:
            for name in physical_cells(path):
                if name not in cells:
                    handle.write(f"module {name} ();\nendmodule\n")
                    written += 1

    # A cell without a model fails the build of any netlist that uses it
    for line in failed:
        print(f"no model for {line}", file=sys.stderr)
    print(f"{written} cell models in {arguments.output}")


if __name__ == "__main__":
    main()
