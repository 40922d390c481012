#!/usr/bin/env python3
# Cell models from Liberty functions
import argparse
import gzip
import re
import sys


def fail(message):
    print(f"liberty_models: {message}")
    print("LIBERTY MODELS FAIL")
    sys.exit(1)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# Return the text of the group that opens at the brace at start
def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    fail("unbalanced braces")


# List the subgroups of a group as (kind, arguments, body)
def subgroups(body):
    found = []
    position = 0
    pattern = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    while True:
        match = pattern.search(body, position)
        if not match:
            return found
        inner = group_body(body, match.end() - 1)
        found.append((match.group(1), match.group(2).strip().strip('"'), inner))
        position = match.end() + len(inner) + 1


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*(\"[^\"]*\"|[^;]*);", body)
    if not match:
        return None
    return match.group(1).strip().strip('"')


# Turn a Liberty expression into a Verilog one
def expression(function, names):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    # Liberty allows a space between two operands for AND
    text = re.sub(r"(\w|\))\s+(?=[\w(~])", r"\1 & ", text)
    for word in re.findall(r"[A-Za-z_]\w*", text):
        if word not in names:
            fail(f"unknown name {word} in '{function}'")
    if text == "0" or text == "1":
        return "1'b" + text
    return text


def cell_model(name, body):
    pins = {}
    for kind, argument, inner in subgroups(body):
        if kind == "pin":
            pins[argument] = inner
    inputs = sorted(p for p, b in pins.items() if attribute(b, "direction") == "input")
    outputs = sorted(p for p, b in pins.items() if attribute(b, "direction") == "output")
    groups = {kind: (argument, inner) for kind, argument, inner in subgroups(body)}
    ports = [f"input {p}" for p in inputs] + [f"output {p}" for p in outputs]
    lines = [f"module {name} ({', '.join(ports)});"]
    names = set(inputs)

    # Clock gate: a latch open while CLK is low, ANDed with CLK
    gating = attribute(body, "clock_gating_integrated_cell")
    if gating is not None:
        if gating != "latch_posedge_precontrol" or set(inputs) != {"CLK", "ENA", "SE"} or outputs != ["GCLK"]:
            fail(f"{name}: unsupported clock gate {gating}")
        lines += ["  reg IQ;",
                  "  always_latch if (!CLK) IQ = ENA | SE;",
                  "  assign GCLK = CLK & IQ;"]
    elif "ff" in groups:
        argument, inner = groups["ff"]
        state, state_n = [v.strip() for v in argument.split(",")]
        clock = attribute(inner, "clocked_on")
        next_state = attribute(inner, "next_state")
        if attribute(inner, "clear") or attribute(inner, "preset") or not clock or not next_state:
            fail(f"{name}: only flops without set or reset are modelled")
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines += [f"  reg {state};",
                  f"  wire {state_n} = ~{state};",
                  f"  always @({edge} {clock.lstrip('!')}) {state} <= {expression(next_state, names)};"]
        names |= {state, state_n}
    elif "latch" in groups:
        argument, inner = groups["latch"]
        state, state_n = [v.strip() for v in argument.split(",")]
        enable = attribute(inner, "enable")
        data = attribute(inner, "data_in")
        if attribute(inner, "clear") or attribute(inner, "preset") or not enable or not data:
            fail(f"{name}: only latches without set or reset are modelled")
        lines += [f"  reg {state};",
                  f"  wire {state_n} = ~{state};",
                  f"  always_latch if ({expression(enable, names)}) {state} = {expression(data, names)};"]
        names |= {state, state_n}
    elif "statetable" in groups:
        fail(f"{name}: state table without a known cell kind")

    for output in outputs:
        if gating is not None:
            continue
        function = attribute(pins[output], "function")
        if function is None:
            fail(f"{name}/{output} has no function")
        lines.append(f"  assign {output} = {expression(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--skip", action="append", default=[], help="a cell with a model of its own")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    # Collect the cell types of the netlist
    netlist = read_text(arguments.netlist)
    used = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", netlist, re.M))
    used -= {"module", "input", "output", "inout", "wire", "assign", "reg"}
    used -= set(arguments.skip)
    if not used:
        fail(f"no cells found in {arguments.netlist}")
    print(f"liberty_models: {len(used)} cell types in {arguments.netlist}")

    # Find each one in the Liberty files
    models = {}
    for path in arguments.liberty:
        text = read_text(path)
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            if name in used and name not in models:
                models[name] = cell_model(name, group_body(text, match.end() - 1))

    # Give physical cells without pins (taps, fill) an empty module
    connected = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(\s*\.", netlist, re.M))
    for name in sorted(used - set(models) - connected):
        models[name] = f"module {name} ();\nendmodule"
    missing = sorted(used - set(models))
    if missing:
        fail(f"no Liberty cell for {', '.join(missing[:10])}")

    with open(arguments.output, "w") as handle:
        handle.write("// Cell models written from Liberty functions\n")
        for name in sorted(models):
            handle.write(models[name] + "\n\n")
    print(f"liberty_models: wrote {len(models)} models to {arguments.output}")
    print("LIBERTY MODELS PASS")


if __name__ == "__main__":
    main()
