import sys

GROUPS = "ABC"


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_cones(cone_file):
    cones = {}
    with open(cone_file) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[0] != "cone" or fields[2] not in GROUPS:
                fail(f"{cone_file}:{number} does not parse")
            cones[fields[1]] = (fields[2], set(fields[3]) & set(GROUPS))
    if not cones:
        fail(f"{cone_file} lists no scan flip-flop")
    return cones


# LATE GROUP
# Phase table of one corner with the clock pins of one group's scan flip-flops moved later by a fixed delay.
def late(cone_file, phase_file, group, delay_ns, out):
    cones = read_cones(cone_file)
    if group not in GROUPS:
        fail(f"no group {group}")
    moved = 0
    with open(phase_file) as stream, open(out, "w") as result:
        for line in stream:
            kind, instance, pin, delay = line.rstrip("\n").split("\t")
            if kind == "clock" and pin == "CLK" and cones.get(instance, ("", ""))[0] == group:
                delay = f"{float(delay) + float(delay_ns):.4f}"
                moved += 1
            result.write(f"{kind}\t{instance}\t{pin}\t{delay}\n")
    if moved == 0:
        fail(f"no clock pin of group {group} in {phase_file}")
    print(f"late phases: {moved} clock pins of group {group} moved by {float(delay_ns):.3f} ns, written to {out}")


# CHAIN REPORT
# Cells of every chain in scan order. A lockup latch passes on the bit of the flip-flop before it, so it is crossed when
# that bit changes at a capture or takes both values over the patterns. Some latches follow a FIFO entry or a counter
# whose enable a random state seldom sets, and only the second shows them.
def read_chains(chain_report):
    flops = {}
    lockups = []
    table = False
    with open(chain_report) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[:5] == ["chain", "position", "kind", "instance", "clock_gate"]:
                table = True
                continue
            if len(fields) < 5:
                table = False
                continue
            if table:
                chain, position, kind, instance, gate = fields
                if kind not in ("flop", "lockup"):
                    fail(f"{chain_report}: cell {instance} is a {kind}")
                flops.setdefault(int(chain), []).append((int(position), kind, instance))
    if sorted(flops) != list(range(8)):
        fail(f"{chain_report} has no cell table for chains 0 to 7")
    chains = {}
    for chain, cells in flops.items():
        order = []
        for position, kind, instance in sorted(cells):
            if kind == "flop":
                order.append(instance)
            else:
                lockups.append((instance, chain, len(order) - 1))
        chains[chain] = order
    return chains, lockups


def read_responses(name, files, chains, patterns):
    responses = {}
    for file in files.split(","):
        try:
            stream = open(file)
        except OSError:
            fail(f"no responses {file} of run {name}")
        with stream:
            for number, line in enumerate(stream, 1):
                fields = line.split()
                if len(fields) != 6 or fields[0] != "pattern" or fields[2] != "chain":
                    fail(f"{file}:{number} does not parse")
                pattern, chain, loaded, captured = int(fields[1]), int(fields[3]), fields[4], fields[5]
                if chain not in chains or len(loaded) != len(chains[chain]) or len(captured) != len(loaded):
                    fail(f"{file}:{number}: chain {chain} has not the report's length")
                responses[(pattern, chain)] = (loaded, captured)
    for pattern in range(patterns):
        for chain in chains:
            if (pattern, chain) not in responses:
                fail(f"run {name} has no response of pattern {pattern} chain {chain}")
    return responses


def compare(chain_report, cone_file, patterns, runs):
    chains, lockups = read_chains(chain_report)
    cones = read_cones(cone_file)
    flops = [(chain, index, instance) for chain, order in chains.items() for index, instance in enumerate(order)]
    for chain, index, instance in flops:
        if instance not in cones:
            fail(f"{instance} has no launch groups in {cone_file}")

    # Group boundaries: a flip-flop of group Y whose D pin is reached from a flip-flop of group X.
    boundary = {}
    for chain, index, instance in flops:
        group, launchers = cones[instance]
        for launcher in sorted(launchers - {group}):
            boundary.setdefault(f"{launcher}>{group}", []).append((chain, index))
    boundary_flops = sorted({flop for members in boundary.values() for flop in members})

    runs = dict(run.split("=", 1) for run in runs)
    if "ideal" not in runs or len(runs) < 2:
        fail("no ideal run or no corner to compare with it")
    ideal = read_responses("ideal", runs.pop("ideal"), chains, patterns)
    ok = True
    for name, files in runs.items():
        responses = read_responses(name, files, chains, patterns)
        pairs_crossed = set()
        boundary_changed = set()
        lockups_changed = set()
        lockup_values = {}
        total_compared = 0
        total_wrong = 0
        examples = []
        print(f"corner {name}:")
        print("pattern  flops  mismatches  changed  boundary_changed  lockups_changed")
        for pattern in range(patterns):
            wrong = 0
            changed = 0
            for chain, order in chains.items():
                loaded, captured = responses[(pattern, chain)]
                ideal_loaded, expected = ideal[(pattern, chain)]
                if loaded != ideal_loaded:
                    fail(f"run {name} loaded another pattern {pattern} into chain {chain} than the ideal run")
                for index, instance in enumerate(order):
                    if captured[index] != expected[index]:
                        wrong += 1
                        if len(examples) < 10:
                            group, launchers = cones[instance]
                            examples.append(f"pattern {pattern} chain {chain} flip-flop {index} {instance} (group"
                                            f" {group}, launched from {''.join(sorted(launchers)) or 'none'}):"
                                            f" captured {captured[index]}, expected {expected[index]}")
                    changed += captured[index] != loaded[index]
            count_boundary = 0
            for chain, index in boundary_flops:
                loaded, captured = responses[(pattern, chain)]
                if captured[index] != loaded[index]:
                    count_boundary += 1
                    boundary_changed.add((chain, index))
            for pair, members in boundary.items():
                if any(responses[(pattern, chain)][1][index] != responses[(pattern, chain)][0][index]
                       for chain, index in members):
                    pairs_crossed.add(pair)
            count_lockups = 0
            for instance, chain, index in lockups:
                if index < 0:
                    continue
                loaded, captured = responses[(pattern, chain)]
                lockup_values.setdefault(instance, set()).add(captured[index])
                if captured[index] != loaded[index]:
                    count_lockups += 1
                    lockups_changed.add(instance)
            compared = len(flops)
            total_compared += compared
            total_wrong += wrong
            print(f"{pattern:7d}  {compared:5d}  {wrong:10d}  {changed:7d}  {count_boundary:16d}  {count_lockups:15d}")
        for example in examples:
            print(f"  {example}")
        both = {instance for instance, values in lockup_values.items() if len(values) == 2}
        lockups_crossed = lockups_changed | both
        latch_count = sum(1 for lockup in lockups if lockup[2] >= 0)
        print(f"{name}: {patterns} patterns, {total_compared} flip-flop captures compared, {total_wrong} mismatches")
        print(f"{name}: group boundaries crossed {len(pairs_crossed)} of {len(boundary)}"
              f" ({', '.join(sorted(pairs_crossed))}), boundary flip-flops that changed at capture"
              f" {len(boundary_changed)} of {len(boundary_flops)}")
        print(f"{name}: lockup latches whose bit changed at capture {len(lockups_changed)} of {latch_count},"
              f" that carried both values after capture {len(both)}, crossed either way {len(lockups_crossed)}"
              f" of {latch_count}")
        if total_wrong:
            print(f"FAIL: {name} captured {total_wrong} bits other than the ideal run")
            ok = False
        if len(pairs_crossed) < len(boundary) or len(lockups_crossed) < latch_count:
            print(f"FAIL: {name}: the patterns leave a group boundary or a lockup latch uncrossed")
            ok = False
    return ok


if __name__ == "__main__":
    if len(sys.argv) == 7 and sys.argv[1] == "late":
        late(*sys.argv[2:])
    elif len(sys.argv) >= 6 and sys.argv[1] == "compare":
        sys.exit(0 if compare(sys.argv[2], sys.argv[3], int(sys.argv[4]), sys.argv[5:]) else 1)
    else:
        fail("usage: scan_capture.py late CONES PHASES GROUP NS OUT | compare REPORT CONES PATTERNS RUN=FILES ...")
