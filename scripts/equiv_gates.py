import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--test-enable", required=True)
parser.add_argument("--macro", required=True)
parser.add_argument("--masked", action="append", default=[], help="REGISTER:VALID")
parser.add_argument("--registers", required=True)
args = parser.parse_args()

design = json.load(open(args.netlist))
module = design["modules"][args.top]
cells = module["cells"]
netnames = module["netnames"]
next_bit = 1 + max(bit for net in netnames.values() for bit in net["bits"] if isinstance(bit, int))


def new_bits(width):
    global next_bit
    bits = list(range(next_bit, next_bit + width))
    next_bit += width
    return bits


def add_mux(name, low, high, select):
    output = new_bits(len(low))
    cells[name] = {
        "hide_name": 1,
        "type": "$mux",
        "parameters": {"WIDTH": format(len(low), "032b")},
        "attributes": {},
        "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
        "connections": {"A": low, "B": high, "S": [select], "Y": output},
    }
    return output


def is_clock_cell(cell):
    kind = cell["type"]
    return kind == "dcr_clock_gate" or "_ASAP7_" in kind


# FUNCTIONAL GATES
# A gate whose test enable is scan_en (the configuration gate of release 1.0)
# or tied low (a load gate, whose test enable the scan stage connects) is a
# functional gate. Its flops move to the ungated clock and hold through a mux
# on the gate's enable.
test_enable = module["ports"][args.test_enable]["bits"][0]
gates = {}
for name, cell in cells.items():
    pins = cell["connections"]
    if cell["type"] == "dcr_clock_gate" and pins["test_enable"] in ([test_enable], ["0"]):
        gates[pins["gated_clk"][0]] = (name, pins["clk"][0], pins["enable"][0])

gate_cells = {gate for gate, clock, enable in gates.values()}
converted = 0
for name, cell in list(cells.items()):
    if name in gate_cells:
        continue
    pins = cell["connections"]
    for pin, bits in pins.items():
        if not any(bit in gates for bit in bits):
            continue
        if cell["type"] != "$dff" or pin != "CLK":
            raise SystemExit(f"gated clock reaches {name} ({cell['type']}) at {pin}")
        gate, clock, enable = gates[bits[0]]
        pins["CLK"] = [clock]
        pins["D"] = add_mux(f"$equiv$hold${name}", pins["Q"], pins["D"], enable)
        converted += 1

for gate in gate_cells:
    del cells[gate]

# CLOCK TREE CELLS
# Controllers and clock muxes drive clock pins only, which the proof does
# not model, so they are removed. Anything else that reads them fails.
clock_cells = {name for name, cell in cells.items() if is_clock_cell(cell)}
clock_bits = set()
for name in clock_cells:
    cell = cells[name]
    for pin, bits in cell["connections"].items():
        if cell["port_directions"][pin] == "output":
            clock_bits.update(bits)

macro_ports = design["modules"][args.macro]["ports"]
for name, cell in cells.items():
    if name in clock_cells:
        continue
    for pin, bits in cell["connections"].items():
        direction = macro_ports[pin]["direction"] if cell["type"] == args.macro else cell["port_directions"][pin]
        if pin not in ("CLK", "ARST") and clock_bits.intersection(bits) and direction == "input":
            if cell["type"] != args.macro or not pin.endswith("clk"):
                raise SystemExit(f"clock cell output reaches {name} ({cell['type']}) at {pin}")

for name in clock_cells:
    del cells[name]

# RAM MACROS
# Each macro is cut out. Its read data becomes an input that both sides
# share, and its other pins become outputs that are compared.
macros = [name for name, cell in cells.items() if cell["type"] == args.macro]
for name in macros:
    for pin, bits in cells.pop(name)["connections"].items():
        if pin.endswith("clk"):
            continue
        if macro_ports[pin]["direction"] == "output":
            module["ports"][f"{name}.{pin}"] = {"direction": "input", "bits": bits}
            continue
        output = new_bits(len(bits))
        cells[f"$equiv$pin${name}.{pin}"] = {
            "hide_name": 1,
            "type": "$pos",
            "parameters": {"A_SIGNED": format(0, "032b"), "A_WIDTH": format(len(bits), "032b"), "Y_WIDTH": format(len(bits), "032b")},
            "attributes": {},
            "port_directions": {"A": "input", "Y": "output"},
            "connections": {"A": bits, "Y": output},
        }
        module["ports"][f"{name}.{pin}"] = {"direction": "output", "bits": output}

# SHIFT OFF
# In shift every flop takes its chain through the scan flop, so only the
# functional and capture cycles, with scan_en low, are compared.
for cell in cells.values():
    for pin, bits in cell["connections"].items():
        cell["connections"][pin] = ["0" if bit == test_enable else bit for bit in bits]

# REGISTER LIST
# Every named register with its width, for the match by name between the
# two sides.
flop_bits = set()
for cell in cells.values():
    if cell["type"] in ("$dff", "$adff", "$aldff"):
        flop_bits.update(cell["connections"]["Q"])

named_bits = set()
with open(args.registers, "w") as handle:
    for name in sorted(netnames):
        bits = netnames[name]["bits"]
        if name.startswith("$"):
            continue
        named_bits.update(bits)
        if all(bit in flop_bits for bit in bits):
            handle.write(f"{name} {len(bits)}\n")

# A flop without a name would be compared only through its fan-out.
if flop_bits - named_bits:
    raise SystemExit(f"{len(flop_bits - named_bits)} flop bits have no name")

# MASKED REGISTERS
# Such a register is compared only in the entries that its valid bits mark.
for pair in args.masked:
    register, valid = pair.split(":")
    valid_bits = netnames[valid]["bits"]
    register_bits = netnames.pop(register)["bits"]
    entries = len(valid_bits)
    width = len(register_bits) // entries
    masked = []
    # Element 0 sits at the most significant end, in an unpacked array as in
    # a packed one declared [0:N-1].
    for slot in range(entries):
        k = entries - 1 - slot
        driver = cells.get(f"$driver${register}[{k}]")
        part = register_bits[slot * width:(slot + 1) * width]
        if driver is None or driver["connections"]["Q"] != part:
            raise SystemExit(f"{register}[{k}] is not bits {slot * width} to {(slot + 1) * width - 1}")
        masked += add_mux(f"$equiv$mask${register}[{k}]", ["0"] * width, part, valid_bits[k])
    netnames[f"$equiv$unmasked${register}"] = {"hide_name": 1, "bits": register_bits, "attributes": {}}
    netnames[f"{register}.where_valid"] = {"hide_name": 0, "bits": masked, "attributes": {}}

# Only the top is written, because no cell of another module is left.
for name, cell in cells.items():
    if not cell["type"].startswith("$"):
        raise SystemExit(f"{name} ({cell['type']}) is left in the design")
json.dump({"creator": design["creator"], "modules": {args.top: module}}, open(args.output, "w"))
print(f"{len(gates)} functional gates, {converted} flops moved to enables, {len(clock_cells)} clock cells removed, "
      f"{len(macros)} macros cut out, {len(flop_bits)} flop bits, all named")
