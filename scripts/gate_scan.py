import argparse
import os
import sys
import time

import gate_netlist as netlist
import gate_sim

CLOCK_PORTS = ("clk", "pclk")
HELD_PORTS = ("scan_en", "test_mode")          # held high by the testbench
MARGIN_SHIFTS = 256          # pattern bits seen at the chain ends after the longest chain is full
SEEDS = (1, 2)


def error(message):
    print(f"SCAN SHIFT ERROR: {message}")
    sys.exit(1)


def load(args):
    models = netlist.read_cell_ports(args.models)
    slice_module = netlist.read_netlist(args.slice_netlist)["htf_slice"]
    models["htf_slice"] = netlist.block_ports(slice_module)
    slice_conn = netlist.Connectivity(slice_module, models)
    top_conn = None
    if args.level != "htf_slice":
        top_module = netlist.read_netlist(args.top_netlist)["htf_top"]
        top_conn = netlist.Connectivity(top_module, models, blocks=["htf_slice"])
    return models, slice_conn, top_conn


# CHAINS OF A LEVEL
def chains_of(level, slice_conn, top_conn):
    if level == "htf_slice":
        chains, storage, left_out = netlist.trace_module(slice_conn)
        conn = slice_conn
    elif level == "htf_top":
        chains, storage, left_out = netlist.trace_module(top_conn)
        conn = top_conn
    else:
        slice_chains, _, _ = netlist.trace_module(slice_conn)
        inner = {chain.scan_in: chain for chain in slice_chains.values()}
        chains, storage, left_out = netlist.trace_module(top_conn, {"htf_slice": (slice_conn, inner)})
        conn = top_conn
        blocks = [name for name, cell in top_conn.cells.items() if cell == "htf_slice"]
        slice_storage = [name for name, cell in slice_conn.cells.items() if netlist.STORAGE.match(cell)]
        on_chain = set()
        for chain in chains.values():
            on_chain.update(chain.flops)
        storage = storage + [f"{block}/{flop}" for block in blocks for flop in slice_storage]
        left_out = sorted(flop for flop in storage if flop not in on_chain)
    return conn, list(chains.values()), storage, left_out


def probe(point):
    """Testbench expression of a chain end: a port bit or a block pin."""
    if "/" in point:
        instance, pin = point.split("/")
        return f"dut.{instance}.{pin}"
    return point


# TESTBENCH INCLUDE
def write_probes(path, conn, chains, shifts, stub):
    module = conn.module
    inputs = []
    lines = []
    free = 0
    for name in module.port_order:
        direction, msb, lsb = module.ports[name]
        width = 1 if msb is None else abs(msb - lsb) + 1
        if direction != "input":
            connection = "scan_out" if name == "scan_out" else ""
        elif name in CLOCK_PORTS:
            connection = "clk"
        elif name in HELD_PORTS:
            connection = name
        elif name == "scan_in":
            connection = "scan_in"
        else:
            connection = f"free_inputs[{free + width - 1}:{free}]"
            free += width
        inputs.append(f"    .{name}({connection})")
    scan_width = len(module.bits("scan_in"))
    lines.append(f"localparam int CHAINS = {len(chains)};")
    lines.append(f"localparam int SHIFTS = {shifts};")
    lines.append(f"logic [{scan_width - 1}:0] scan_in;")
    lines.append(f"logic [{len(module.bits('scan_out')) - 1}:0] scan_out;")
    lines.append(f"logic [{max(free, 1) - 1}:0] free_inputs;")
    lines.append("logic [CHAINS-1:0] chain_in;")
    lines.append("logic [CHAINS-1:0] chain_out;")
    lines.append("")
    lines.append(f"{module.name} dut (")
    lines.append(",\n".join(inputs))
    lines.append(");")
    lines.append("")
    for index, chain in enumerate(chains):
        lines.append(f"assign chain_in[{index}] = {probe(chain.scan_in)};")
        lines.append(f"assign chain_out[{index}] = {probe(chain.scan_out)};")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if stub:
        # Partitions of the top's own run are ports alone, so its chains end
        # at the partitions' scan inputs.
        ports = []
        for name in stub.port_order:
            direction, msb, lsb = stub.ports[name]
            span = "" if msb is None else f"[{msb}:{lsb}] "
            ports.append(f"  {direction} wire {span}{name}")
        outputs = [name for name in stub.port_order if stub.ports[name][0] == "output"]
        body = [f"  assign {name} = '0;" for name in outputs]
        with open(os.path.join(os.path.dirname(path), "htf_slice_ports.v"), "w") as handle:
            handle.write("module htf_slice (\n" + ",\n".join(ports) + "\n);\n" + "\n".join(body) + "\nendmodule\n")


# SIMULATION
def simulate(args, out_dir, seed):
    log = os.path.join(out_dir, f"shift_seed{seed}.log")
    binary = os.path.join(out_dir, "obj", "gate_scan_tb")
    command = [binary, f"+seed={seed}", f"+verilator+seed+{seed}", "+verilator+rand+reset+2"]
    seconds = gate_sim.run(command, log, args.timeout, f"simulation with seed {seed}")
    samples = []
    ended = False
    with open(log) as handle:
        for line in handle:
            if line.startswith("S "):
                _, chain_in, chain_out = line.split()
                samples.append((chain_in[::-1], chain_out[::-1]))
            elif line.startswith("SCAN END"):
                ended = True
    if not ended:
        error(f"simulation with seed {seed} ended without its last line (see {log})")
    return samples, seconds


def judge(chain, index, samples):
    """Result of one chain in one run: (passed, text)."""
    count = len(samples)
    length = len(chain.flops)
    polarity = "1" if chain.inverted else "0"
    inputs = "".join(sample[0][index] for sample in samples)
    outputs = "".join(sample[1][index] for sample in samples)
    if any(bit not in "01" for bit in inputs + outputs):
        return False, "unknown value at the chain ends"
    expected = "".join(str(int(bit) ^ int(polarity)) for bit in inputs[:count - length])
    if outputs[length:] == expected:
        return True, f"out after {length} shifts"
    # The measured delay tells a length mismatch from a corrupted pattern.
    window = MARGIN_SHIFTS // 2
    for delay in range(0, count - window):
        seen = outputs[delay:]
        sent = inputs[:count - delay]
        if seen == sent or seen == "".join("1" if bit == "0" else "0" for bit in sent):
            flipped = (seen != sent) != chain.inverted
            if delay == length:
                return False, f"wrong polarity after {delay} shifts"
            return False, f"length mismatch: out after {delay} shifts" + (", wrong polarity" if flipped else "")
    wrong = sum(1 for a, b in zip(outputs[length:], expected) if a != b)
    return False, f"pattern not seen: {wrong} of {count - length} bits wrong after {length} shifts"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("htf_slice", "htf_top", "htf_top_assembled"))
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    os.makedirs(args.out_dir, exist_ok=True)
    if os.path.exists(args.table):
        os.remove(args.table)
    start = time.time()

    # NETLISTS AND CHAINS
    try:
        models, slice_conn, top_conn = load(args)
        conn, chains, storage, left_out = chains_of(args.level, slice_conn, top_conn)
    except (netlist.NetlistError, OSError, KeyError) as problem:
        error(str(problem))
    if not chains:
        error(f"{args.level} has no scan_in port")
    whole = [chain for chain in chains if chain.error is None and chain.scan_out is not None]
    shifts = max([len(chain.flops) for chain in whole] + [0]) + MARGIN_SHIFTS

    # SIMULATION VIEWS
    views = {}
    try:
        for name, path in (("htf_slice", args.slice_netlist), ("htf_top", args.top_netlist)):
            if path and (name == "htf_slice" or args.level != "htf_slice"):
                views[name] = os.path.join(args.out_dir, f"{name}.v")
                netlist.write_simulation_view(path, views[name], models)
    except (netlist.NetlistError, OSError) as problem:
        error(str(problem))

    # SIMULATION
    results = {chain.name: [] for chain in chains}
    seconds = {}
    if whole:
        stub = slice_conn.module if args.level == "htf_top" else None
        write_probes(os.path.join(args.out_dir, "gate_scan_probes.svh"), conn, whole, shifts, stub)
        sources = list(args.models)
        if args.level == "htf_slice":
            sources.append(views["htf_slice"])
        elif args.level == "htf_top":
            sources += [os.path.join(args.out_dir, "htf_slice_ports.v"), views["htf_top"]]
        else:
            sources += [views["htf_slice"], views["htf_top"]]
        try:
            seconds["build"] = gate_sim.verilate("gate_scan_tb", sources + [args.testbench], args.out_dir,
                                                 os.path.join(args.out_dir, "obj"), args.threads,
                                                 os.path.join(args.out_dir, "build.log"), args.timeout)
            for seed in SEEDS:
                samples, seconds[f"seed {seed}"] = simulate(args, args.out_dir, seed)
                if len(samples) != shifts:
                    error(f"simulation with seed {seed} printed {len(samples)} of {shifts} cycles")
                for index, chain in enumerate(whole):
                    results[chain.name].append(judge(chain, index, samples))
        except gate_sim.ToolError as problem:
            error(str(problem))

    # TABLE
    rows = [("chain", "scan_in", "scan_out", "flops", "clock", "result")]
    failures = []
    for chain in chains:
        clock = "+".join(sorted(chain.clocks)) or "-"
        if chain.error is not None:
            result = f"FAIL {chain.error}"
        elif len(chain.clocks) != 1 or not all(clock in CLOCK_PORTS for clock in chain.clocks):
            result = f"FAIL clocked by {clock}"
        else:
            runs = results[chain.name]
            texts = sorted({text for _, text in runs})
            if all(passed for passed, _ in runs):
                result = f"pass, {texts[0]}, {'inverted' if chain.inverted else 'true'}"
            elif len({passed for passed, _ in runs}) > 1:
                result = "FAIL output depends on the start state (unknown): " + "; ".join(texts)
            else:
                result = "FAIL " + "; ".join(texts)
        if result.startswith("FAIL"):
            failures.append(f"chain {chain.name}: {result[5:]}")
        rows.append((chain.name, chain.scan_in, chain.scan_out or "-", str(len(chain.flops)), clock, result))
    if left_out:
        failures.append(f"{len(left_out)} of {len(storage)} flops on no chain, first {left_out[0]}")
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]) - 1)]
    on_chains = sum(len(chain.flops) for chain in chains)
    with open(args.table, "w") as handle:
        for row in rows:
            handle.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[-1] + "\n")
        handle.write("\n")
        handle.write(f"{len(chains)} chains, {on_chains} flops on chains, {len(storage)} flops in the netlist\n")
        handle.write(f"{shifts} shifts per run, start states from seeds {', '.join(str(seed) for seed in SEEDS)}\n")
        for chain in chains:
            if chain.segments:
                own = len(chain.flops) - sum(count for _, _, count in chain.segments)
                parts = ", ".join(f"{instance}/{pin} {count}" for instance, pin, count in chain.segments)
                handle.write(f"chain {chain.name}: {own} top flops, then {parts}\n")
        for failure in failures:
            handle.write(f"FAIL {failure}\n")
        timing = ", ".join(f"{name} {value:.0f} s" for name, value in seconds.items())
        passed = len(chains) - len([failure for failure in failures if failure.startswith("chain")])
        handle.write(f"SCAN SHIFT {'PASS' if not failures else 'FAIL'} {args.level}: {passed} of {len(chains)} chains,"
                     f" {on_chains} of {len(storage)} flops, {time.time() - start:.0f} s ({timing})\n")
    print(open(args.table).read(), end="")
    sys.exit(0 if not failures else 1)


if __name__ == "__main__":
    main()
