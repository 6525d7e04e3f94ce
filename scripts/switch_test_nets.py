#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_CELL = "u_clock_mux.u_test_mux.u_output_nand"
PORTS = 4

INSTANCE_START = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
OUTPUT_PIN = re.compile(r"\.Y\s*\(\s*(\\\S+\s|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?)\s*\)")


def fail(text):
    print(f"SWITCH TEST FAIL: {text}")
    sys.exit(1)


def read_modules(path):
    """Returns the text of each module of a netlist, by module name."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    modules = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\(.*?^endmodule", text, re.M | re.S):
        modules[match.group(1)] = match.group(0)
    return modules


def instances(module_text):
    """Yields cell type, instance name and connection text of every instance."""
    lines = module_text.splitlines()
    index = 0
    while index < len(lines):
        match = INSTANCE_START.match(lines[index])
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            body = [lines[index]]
            while not body[-1].rstrip().endswith(");") and index + 1 < len(lines):
                index += 1
                body.append(lines[index])
            yield match.group(1), match.group(2).strip(), "\n".join(body)
        index += 1


def mux_output(modules, module, prefix, path):
    if module not in modules:
        fail(f"{path} has no module {module}")
    wanted = prefix + OUTPUT_CELL
    found = []
    for cell, name, body in instances(modules[module]):
        if name.lstrip("\\") == wanted:
            pin = OUTPUT_PIN.search(body)
            if not pin:
                fail(f"{module}: {cell} {name} has no Y connection")
            found.append((cell, pin.group(1).strip()))
    if len(found) != 1:
        fail(f"{module} in {path}: {len(found)} instances named {wanted}")
    return found[0]


def reference(net):
    """Writes a net name as a Verilog identifier, escaped where needed."""
    if re.fullmatch(r"[A-Za-z_][\w$]*(\s*\[\s*\d+\s*\])?", net):
        return net
    return "\\" + net.lstrip("\\") + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", action="store_true")
    parser.add_argument("--top-netlist")
    parser.add_argument("--port-netlist")
    parser.add_argument("--bind", required=True)
    arguments = parser.parse_args()

    labels = ["top"] + [f"port{p}" for p in range(PORTS)]
    if arguments.rtl:
        nets = ["u_clocks.u_clock_mux.clk_out"] + [f"u_port{p}.u_clock_mux.clk_out" for p in range(PORTS)]
        names = nets
    else:
        top = read_modules(arguments.top_netlist)
        port = read_modules(arguments.port_netlist)
        ports = [name for cell, name, body in instances(top.get("trc_top", "")) if cell == "trc_port"]
        if sorted(ports) != [f"u_port{p}" for p in range(PORTS)]:
            fail(f"trc_top in {arguments.top_netlist} holds trc_port instances {ports}")
        top_cell, top_net = mux_output(top, "trc_top", "u_clocks.", arguments.top_netlist)
        port_cell, port_net = mux_output(port, "trc_port", "", arguments.port_netlist)
        print(f"top mux output: {top_net} (Y of {top_cell} u_clocks.{OUTPUT_CELL})")
        print(f"port mux output: {port_net} (Y of {port_cell} {OUTPUT_CELL})")
        nets = [reference(top_net)] + [f"u_port{p}.{reference(port_net)}" for p in range(PORTS)]
        top_name = top_net.lstrip("\\").strip()
        port_name = port_net.lstrip("\\").strip()
        names = [f"trc_top/{top_name}"] + [f"u_port{p}/{port_name}" for p in range(PORTS)]

    for label, name in zip(labels, names):
        print(f"watched {label}: {name}")

    connections = ",\n    ".join(reversed(nets))
    parameters = ",\n    ".join(f'.NAME{index} ("{label} {name}")'
                                for index, (label, name) in enumerate(zip(labels, names)))
    with open(arguments.bind, "w") as bind:
        bind.write(f"bind trc_top switch_test_monitor #(\n    {parameters}\n) u_switch_test_monitor (\n"
                   f"  .clk_dbg (clk_dbg),\n  .clk_aon (clk_aon),\n"
                   f"  .mux_clk ({{\n    {connections}\n  }})\n);\n")


if __name__ == "__main__":
    main()
