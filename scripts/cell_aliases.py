#!/usr/bin/env python3
# ==============================================================================
# cell_aliases.py  LVT and SLVT cell models from their RVT twins
# ==============================================================================

import argparse
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

# ------------------------------------------------------------------------------
# Verilog reading
# ------------------------------------------------------------------------------


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_models(paths):
    """Port lists of every module and primitive defined in the model files."""
    models = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\b(module|primitive)\s+([\w$]+)\s*(?:#\s*\(.*?\)\s*)?(?:\((.*?)\))?\s*;(.*?)\bend(?:module|primitive)\b",
                                 text, flags=re.S):
            name, ports, body = match.group(2), match.group(3) or "", match.group(4)
            directions = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
                for port in re.findall(r"[\w$]+", re.sub(r"\[[^\]]*\]", " ", declaration.group(2))):
                    if port not in ("reg", "wire", "logic"):
                        directions[port] = declaration.group(1)
            port_names = [port.strip() for port in ports.split(",") if port.strip()]
            port_names = [re.findall(r"[\w$]+", port)[-1] for port in port_names]
            models[name] = [(port, directions.get(port, "input")) for port in port_names]
    return models


def read_cells(paths):
    """Names of the modules that the netlists instantiate."""
    cells = set()
    defined = set()
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        defined.update(re.findall(r"\bmodule\s+([\w$]+)", text))
        for match in instance.finditer(text):
            if match.group(1) not in KEYWORDS:
                cells.add(match.group(1))
    return cells - defined


# ------------------------------------------------------------------------------
# Aliases
# ------------------------------------------------------------------------------


def alias(name, twin, ports):
    lines = [f"module {name} ({', '.join(port for port, _ in ports)});"]
    for direction in ("output", "inout", "input"):
        names = [port for port, kind in ports if kind == direction]
        if names:
            lines.append(f"  {direction} {', '.join(names)};")
    connections = ", ".join(f".{port}({port})" for port, _ in ports)
    lines.append(f"  {twin} twin ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        models = read_models(arguments.models)
        cells = read_cells(arguments.netlist)
    except OSError as error:
        print(f"FAIL  cell models: {error}")
        return 1
    if not cells:
        print(f"FAIL  cell models: no cell instances in {' '.join(arguments.netlist)}")
        return 1

    aliases = []
    missing = []
    for cell in sorted(cells):
        if cell in models:
            continue
        match = re.fullmatch(r"(.*_ASAP7_75t_)(L|SL)", cell)
        twin = match and match.group(1) + "R"
        if twin in models:
            aliases.append(alias(cell, twin, models[twin]))
        else:
            missing.append(cell)

    if missing:
        print(f"FAIL  cell models: no model for {len(missing)} cells: {', '.join(missing[:10])}")
        return 1

    with open(arguments.output, "w") as handle:
        handle.write("// LVT and SLVT cells behave as their RVT twins.\n\n")
        handle.write("\n\n".join(aliases) + "\n")
    print(f"PASS  cell models: {len(cells)} cells used, {len(aliases)} of them LVT or SLVT aliases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
