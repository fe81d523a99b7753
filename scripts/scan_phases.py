import re
import sys

netlist, out_netlist, *corners = sys.argv[1:]
if not corners:
    sys.exit("SCAN PHASES FAIL: no phase file")

pins = None
tables = []
for pair in corners:
    phase_file, table_file = pair.split(":")
    delays = {}
    with open(phase_file) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] not in ("clock", "input"):
                sys.exit(f"SCAN PHASES FAIL: {phase_file}:{number} does not parse")
            kind, instance, pin, delay = fields
            delays[(instance, pin)] = (kind, float(delay))
    if not delays:
        sys.exit(f"SCAN PHASES FAIL: {phase_file} holds no pin")
    if pins is None:
        pins = set(delays)
    elif set(delays) != pins:
        sys.exit(f"SCAN PHASES FAIL: {phase_file} names other pins than {corners[0].split(':')[0]}")
    tables.append((table_file, delays))

# Inputs that no corner delays by a picosecond or more keep their net, which spares the simulator a process each.
kept = sorted(key for key in pins
              if tables[0][1][key][0] == "clock" or max(delays[key][1] for _, delays in tables) >= 0.001)
pins = {key: index for index, key in enumerate(kept)}

# TABLES
# One delay per pin and corner, by the index of the pin's scan_phase cell; the bench reads a table at time zero.
for table_file, delays in tables:
    with open(table_file, "w") as stream:
        for key, index in pins.items():
            stream.write(f"{index} {delays[key][1]:.4f}\n")

# NETLIST
# Instances are written one statement each, from the cell name to ");", with escaped names ending in a blank.
with open(netlist) as stream:
    text = stream.read()

statement = re.compile(r"^ (sg13g2_\w+) (\\\S+|\w+)\s+\((.*?)\);\n", re.M | re.S)
wires = []
phases = []
found = set()


def rewrite(match):
    cell, name, ports = match.groups()
    instance = name.lstrip("\\")
    wanted = by_instance.get(instance)
    if not wanted:
        return match.group(0)

    def connect(port):
        pin, net = port.group(1), port.group(2)
        if pin not in wanted:
            return port.group(0)
        index = wanted[pin]
        wire = f"scan_phase_{index}"
        wires.append(f" logic {wire};\n")
        phases.append(f" always @({net}) {wire} <= #(scan_phases::delay_ns[{index}]) {net};\n")
        found.add((instance, pin))
        return f".{pin}({wire})"

    ports = re.sub(r"\.(\w+)\(((?:\\\S+ )|[^()]*?)\)", connect, ports)
    return f" {cell} {name} ({ports});\n"


by_instance = {}
for (instance, pin), index in pins.items():
    by_instance.setdefault(instance, {})[pin] = index
body = statement.sub(rewrite, text)
missing = set(pins) - found
if missing:
    example = ", ".join(f"{inst}/{pin}" for inst, pin in sorted(missing)[:3])
    sys.exit(f"SCAN PHASES FAIL: {len(missing)} pins not in {netlist}, for example {example}")

first = statement.search(body)
body = body[:first.start()] + "".join(wires) + body[first.start():]
end = body.rindex("endmodule")
body = body[:end] + "".join(phases) + body[end:]
with open(out_netlist, "w") as stream:
    stream.write(body)
print(f"{len(pins)} phase delays in {out_netlist}, tables {', '.join(table for table, _ in tables)}")
