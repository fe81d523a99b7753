import os
import re
import sys

power_activity = os.environ.get("SHIFT_POWER_ACTIVITY", "build/signoff/rotorua_vdec_shift/activity/activity.tcl")
simulation_activity = os.environ.get("SHIFT_ACTIVITY", "build/scan/shift_activity.vcd")
netlist = os.environ.get("SHIFT_NETLIST", "build/scan/rotorua_vdec.v")
chain_report = os.environ.get("CHAIN_REPORT", "build/pnr/scan_chains.rpt")
groups = "ABC"


def fail(message):
    print(f"FAIL: {message}")
    print("SHIFT ACTIVITY FAIL")
    sys.exit(1)


for path in (power_activity, simulation_activity, netlist, chain_report):
    if not os.path.isfile(path):
        fail(f"no {path}")

# SCAN FLIP-FLOPS AND THEIR GROUPS
chain_group = {}
flop_group = {}
with open(chain_report) as stream:
    rows = [line.rstrip("\n").split("\t") for line in stream]
for fields in rows:
    if len(fields) == 6 and fields[0].isdigit():
        chain_group[int(fields[0])] = fields[1]
flop_place = {}
for fields in rows:
    if len(fields) == 5 and fields[2] == "flop":
        flop_group[fields[3]] = chain_group.get(int(fields[0]))
        flop_place[fields[3]] = (int(fields[0]), int(fields[1]))
chain_length = {}
for chain, position in flop_place.values():
    chain_length[chain] = max(chain_length.get(chain, 0), position + 1)
if not flop_group or None in flop_group.values():
    fail(f"{chain_report} gives no group for its scan flip-flops")


def summary(name, edges, q_toggles, clock_pulses):
    """Figures per scan flip-flop and test-clock edge, overall and by group."""
    missing = set(flop_group) - set(q_toggles)
    if missing:
        fail(f"{name}: {len(missing)} scan flip-flops have no activity, for example {sorted(missing)[0]}")
    if edges <= 0:
        fail(f"{name}: no test-clock edge")
    toggles = sum(q_toggles[flop] for flop in flop_group) / len(flop_group) / edges
    shares = {}
    for group in groups:
        members = [flop for flop in flop_group if flop_group[flop] == group]
        shares[group] = sum(clock_pulses[flop] for flop in members) / len(members) / edges
    clocked = sum(clock_pulses[flop] for flop in flop_group) / len(flop_group) / edges
    return {"edges": edges, "toggles": toggles, "clocked": clocked, "shares": shares}


# SHIFT POWER RUN
# Tcl lines of the sign-off activity: transitions a second and the share of time high, for every pin and port.
rates = {}
entry = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
with open(power_activity) as stream:
    for line in stream:
        match = entry.match(line.strip())
        if match:
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
if "core_clk" not in rates:
    fail(f"{power_activity} has no core_clk")
edges_per_second = rates["core_clk"] / 2
for flop in flop_group:
    if f"{flop}.Q" not in rates or f"{flop}.CLK" not in rates:
        fail(f"{power_activity} has no Q or CLK of {flop}")
power_rates = {flop: rates[f"{flop}.Q"] / edges_per_second for flop in flop_group}
power = summary("power run", 1.0, power_rates,
                {flop: rates[f"{flop}.CLK"] / 2 / edges_per_second for flop in flop_group})
power["edges"] = None

# SHIFT SIMULATION
# Nets of each scan flip-flop's Q and CLK pins from the netlist that was simulated, then their transitions in the VCD.
pins = {}
cell = re.compile(r"^ sg13g2_sdfrbpq_\d+ (\\\S+|\w+)\s+\((.*?)\);$", re.M | re.S)
with open(netlist) as stream:
    for match in cell.finditer(stream.read()):
        name = match.group(1).lstrip("\\")
        ports = dict(re.findall(r"\.(\w+)\(\s*\\?(\S+?)\s*\)", match.group(2)))
        pins[name] = (ports.get("Q"), ports.get("CLK"))
if set(flop_group) - set(pins):
    fail(f"{netlist} lacks scan flip-flops of {chain_report}")

wanted = {"core_clk"} | {net for flop in flop_group for net in pins[flop]}
codes = {}
in_dut = False
with open(simulation_activity) as stream:
    for line in stream:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$scope":
            in_dut = fields[2] == "dut"
        elif fields[0] == "$upscope":
            in_dut = False
        elif fields[0] == "$var" and in_dut and fields[4] in wanted:
            codes.setdefault(fields[3], set()).add(fields[4])
        elif fields[0] == "$enddefinitions":
            break
    transitions = {code: 0 for code in codes}
    rises = {code: 0 for code in codes}
    value = {}
    started = False
    for line in stream:
        if line.startswith("#"):
            started = True
            continue
        if line.startswith("$"):
            continue
        level, code = line[0], line[1:].strip()
        if code not in codes or level not in "01":
            continue
        if started and code in value and value[code] != level:
            transitions[code] += 1
            rises[code] += level == "1"
        value[code] = level
net_transitions = {net: transitions[code] for code, nets in codes.items() for net in nets}
net_rises = {net: rises[code] for code, nets in codes.items() for net in nets}
if "core_clk" not in net_rises:
    fail(f"{simulation_activity} has no core_clk")
missing = wanted - set(net_transitions)
if missing:
    fail(f"{simulation_activity} lacks {len(missing)} nets, for example {sorted(missing)[0]}")
simulation_rates = {flop: net_transitions[pins[flop][0]] / net_rises["core_clk"] for flop in flop_group}
simulation = summary("shift simulation", net_rises["core_clk"],
                     {flop: net_transitions[pins[flop][0]] for flop in flop_group},
                     {flop: net_rises[pins[flop][1]] for flop in flop_group})

# COMPARISON
print(f"{len(flop_group)} scan flip-flops of {chain_report}")
print(f"power run:        {power_activity}")
print(f"shift simulation: {simulation_activity}, {simulation['edges']} test-clock edges")
print(f"{'':34s} {'power run':>10s} {'simulation':>10s}")
print(f"{'Q toggles per flip-flop and edge':34s} {power['toggles']:10.4f} {simulation['toggles']:10.4f}")
print(f"{'edges that clock a flip-flop':34s} {power['clocked']:10.4f} {simulation['clocked']:10.4f}")
for group in groups:
    print(f"{'  of group ' + group:34s} {power['shares'][group]:10.4f} {simulation['shares'][group]:10.4f}")
print(f"ratio of toggles, power run to simulation: {power['toggles'] / simulation['toggles']:.3f}")

# BY PLACE IN THE CHAIN
# A flip-flop far from its scan input shifts out the data captured before the burst for longer than one near it, so
# a window that starts at a burst's first edge sees fewer random toggles towards the scan outputs.
quarters = ("first", "second", "third", "last")
print(f"{'Q toggles by quarter of the chain':34s} {'power run':>10s} {'simulation':>10s}")
for quarter, name in enumerate(quarters):
    members = [flop for flop, (chain, position) in flop_place.items()
               if position * len(quarters) // chain_length[chain] == quarter]
    by_run = []
    for figures in (power_rates, simulation_rates):
        by_run.append(sum(figures[flop] for flop in members) / len(members))
    print(f"{'  ' + name + ' quarter':34s} {by_run[0]:10.4f} {by_run[1]:10.4f}")

# Staggered shift clocks each group on one edge in three; activity that does not is not a shift.
failed = False
for source, figures in (("power run", power), ("shift simulation", simulation)):
    for group, share in figures["shares"].items():
        if abs(share - 1 / len(groups)) > 0.01:
            print(f"FAIL: the {source} clocks group {group} on {share:.3f} of the edges, not one in {len(groups)}")
            failed = True
print("SHIFT ACTIVITY FAIL" if failed else "SHIFT ACTIVITY PASS")
sys.exit(1 if failed else 0)
