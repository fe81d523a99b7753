import glob
import os
import re
import sys

chain_report = os.environ.get("CHAIN_REPORT", "build/pnr/scan_chains.rpt")
shift_dir = os.environ.get("SHIFT_DIR", "build/scan")
document = os.environ.get("SCAN_DOC", "doc/scan_chains.rst")
run = os.environ.get("RUN", chain_report)
period_ns = 33.333
groups = "ABC"


def fail(message):
    print(f"FAIL: {message}")
    print("SCAN PROTOCOL FAIL")
    sys.exit(1)


# CHAIN REPORT
# Three tab-separated tables after the title line: groups, chains, and the cells of every chain in order.
if not os.path.isfile(chain_report):
    fail(f"no chain report {chain_report}")
tables = {}
current = None
with open(chain_report) as stream:
    for line in stream:
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 2:
            current = None
            continue
        if current is None:
            current = tuple(fields)
            tables[current] = []
        else:
            tables[current].append(fields)

chain_columns = ("chain", "group", "length", "lockups", "scan_in", "scan_out")
cell_columns = ("chain", "position", "kind", "instance", "clock_gate")
group_columns = ("group", "chains", "flops", "share_pct")
for columns in (chain_columns, cell_columns, group_columns):
    if columns not in tables:
        fail(f"{chain_report} has no table {' '.join(columns)}")

try:
    chains = [dict(zip(chain_columns, row), length=int(row[2]), lockups=int(row[3]), chain=int(row[0]))
              for row in tables[chain_columns]]
except (ValueError, IndexError):
    fail(f"{chain_report}: the chain table does not parse")
if [chain["chain"] for chain in chains] != list(range(8)):
    fail(f"{chain_report} lists chains {[chain['chain'] for chain in chains]}, not 0 to 7")

flops = {chain["chain"]: 0 for chain in chains}
lockups = []
for row in tables[cell_columns]:
    chain, position, kind, instance, gate = row
    if kind == "flop":
        flops[int(chain)] += 1
    elif kind == "lockup":
        lockups.append((int(chain), int(position), instance, gate))
    else:
        fail(f"{chain_report}: cell {instance} is a {kind}")
for chain in chains:
    number = chain["chain"]
    if chain["group"] not in groups:
        fail(f"chain {number} is in group {chain['group']}")
    if flops[number] != chain["length"]:
        fail(f"chain {number} has length {chain['length']} but {flops[number]} flip-flops in the cell table")
    if sum(1 for lockup in lockups if lockup[0] == number) != chain["lockups"]:
        fail(f"chain {number} has {chain['lockups']} lockup latches but not as many in the cell table")
    if chain["scan_in"] != f"in_data[{number}]" or chain["scan_out"] != f"vid_data[{number}]":
        fail(f"chain {number} runs from {chain['scan_in']} to {chain['scan_out']}")
total = sum(flops.values())

# SHIFT SIMULATION
# Every corner's run and the flush run must pass with the report's lengths.
line_format = re.compile(r"chain (\d) group ([ABC]): length (\d+) in the report, (\S+)(?: not)? measured, "
                         r"(\d+) of (\d+) pattern bits wrong")
measured = {}
corner_logs = sorted(glob.glob(os.path.join(shift_dir, "scan_shift_*.log")))
flush_log = os.path.join(shift_dir, "scan_flush.log")
if not corner_logs:
    fail(f"no shift simulation log in {shift_dir}")
for log in corner_logs + [flush_log]:
    if not os.path.isfile(log):
        fail(f"no {log}")
    with open(log) as stream:
        text = stream.read()
    if "SCAN SHIFT PASS" not in text.splitlines():
        fail(f"{log} does not pass")
    seen = {}
    for match in line_format.finditer(text):
        number, group, length, found, wrong, compared = match.groups()
        seen[int(number)] = (group, int(length), found, int(wrong))
    for chain in chains:
        number = chain["chain"]
        if number not in seen:
            fail(f"{log} has no line for chain {number}")
        group, length, found, wrong = seen[number]
        if group != chain["group"] or length != chain["length"] or wrong:
            fail(f"{log}: chain {number} is not the report's")
        if log != flush_log and found != str(chain["length"]):
            fail(f"{log}: chain {number} measures {found}, the report says {chain['length']}")
    measured[log] = seen
corners = [os.path.basename(log)[len("scan_shift_"):-len(".log")] for log in corner_logs]


# DOCUMENT
def table(caption, headings, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [headings] + rows:
        lines += [f"   * - {row[0]}"] + [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


longest = max(chain["length"] for chain in chains)
cycles = len(groups) * longest
chain_rows = []
flush_rows = []
for chain in chains:
    number = chain["chain"]
    offset = groups.index(chain["group"]) + 1
    edges = ", ".join(str(offset + len(groups) * step) for step in range(3)) + ", ..."
    chain_rows.append([number, chain["group"], edges, f"``{chain['scan_in']}``", f"``{chain['scan_out']}``",
                       chain["length"], chain["lockups"]])
    first = offset + len(groups) * (chain["length"] - 1)
    flush_rows.append([number, chain["group"], f"{first:,}", f"{first + len(groups) * 2:,}"])
group_rows = []
for group in groups:
    members = [chain for chain in chains if chain["group"] == group]
    count = sum(chain["length"] for chain in members)
    group_rows.append([group, ", ".join(str(chain["chain"]) for chain in members), f"{count:,}",
                       f"{100 * count / total:.1f}%"])
lockup_rows = [[chain, position, f"``{instance}``", f"``{gate}``"] for chain, position, instance, gate in lockups]

lines = [
    ".. Generated by scripts/scan_protocol.py (make scan-protocol) from the chain report and the shift simulation."
    " Do not edit.",
    "",
    f"The chain tables are generated by ``scripts/scan_protocol.py`` from the scan stage's chain report of {run}."
    f" The shift simulation of that run's final netlist (``scripts/scan_shift.sh``) measured every length as reported, with the clock phases of the"
    f" {' and '.join(corners)} corners, and passed the flush pattern.",
    "",
]
lines += table("Scan chains", ["Chain", "Group", "Shifts on edges", "Scan input", "Scan output", "Scan flip-flops",
                               "Lockup latches"], chain_rows)
lines += table("Scan groups", ["Group", "Chains", "Scan flip-flops", "Share"], group_rows)
lines += [
    f"The longest chain has {longest} scan flip-flops, so a full load (and the unload that goes with it) takes"
    f" 3 x {longest} = {cycles:,} test-clock cycles, or {cycles * period_ns / 1000:.1f} us at 30 MHz. A pattern"
    f" with its capture cycle takes {cycles + 1:,} cycles.",
    "",
    "The flush pattern is 0011 repeated on every scan input, one bit for each shift of the chain. After a chain of"
    " length L has shifted L - 1 times, its scan output shows the first flush bit at the strobe of the chain's next"
    " shift edge, and it then repeats 0011 on that chain's edges. The outputs before that edge hold the chain's"
    " earlier contents and are masked.",
    "",
]
lines += table("Flush pattern at the scan outputs", ["Chain", "Group", "First flush bit (0) after edge",
                                                     "First 1 after edge"], flush_rows)
lines += table("Lockup latches", ["Chain", "Position", "Latch", "Clock gate"], lockup_rows)

with open(document, "w") as stream:
    stream.write("\n".join(lines))

for chain in chains:
    print(f"chain {chain['chain']} group {chain['group']}: {chain['length']} flip-flops, {chain['lockups']} lockup"
          f" latches, {chain['scan_in']} to {chain['scan_out']}, measured at {', '.join(corners)} and flushed")
print(f"{total} scan flip-flops, {len(lockups)} lockup latches, full shift {cycles} test-clock cycles"
      f" ({cycles * period_ns / 1000:.1f} us)")
print(f"written {document}")
print("SCAN PROTOCOL PASS")
