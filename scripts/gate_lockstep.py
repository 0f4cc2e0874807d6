import argparse
import os
import re
import sys
import time

import gate_netlist as netlist
import gate_sim

SLICES = 8
PROBE_ROOT = "gate_lockstep_tb.bench.dut"
START_SEEDS = (1, 2)
RESULT = re.compile(r"LOCKSTEP vote words (\d+), end-of-event words (\d+), candidates (\d+), rows (\d+), "
                    r"cycles (\d+), errors (\d+), digest ([0-9a-f]+)")


def error(message):
    print(f"LOCKSTEP ERROR: {message}")
    sys.exit(1)


def registers(conn, pattern):
    """Flops whose names match pattern, by the bit index in the name (-1 for a scalar)."""
    found = {}
    for name, cell in conn.cells.items():
        match = re.match(pattern, name)
        if match and netlist.SCAN_FLOP.match(cell):
            found[int(match.group(1)) if match.groups() and match.group(1) else -1] = name
    return found


def reference(conn, instance, flop, expected_anchor):
    """Probe expression of a register's value; the value's port or block pin must be expected_anchor."""
    resolved = netlist.register_inversion(conn, flop)
    if resolved is None:
        raise netlist.NetlistError(f"no path from {flop} to a port or partition pin")
    inversion, anchor = resolved
    if expected_anchor is not None and anchor != expected_anchor:
        raise netlist.NetlistError(f"{flop} carries {anchor[0]}/{anchor[1]}, expected "
                                   f"{expected_anchor[0]}/{expected_anchor[1]}")
    name = flop + "_instance" if flop in conn.module.nets else flop
    path = f"{PROBE_ROOT}.{instance + '.' if instance else ''}{name} .QN"
    return path if inversion == 0 else f"!{path}"


# PROBES
def write_probes(path, slice_conn, top_conn):
    blocks = {}
    for name, cell in top_conn.cells.items():
        match = re.fullmatch(r"u_slice(\d+)", name)
        if cell == "htf_slice" and match:
            blocks[int(match.group(1))] = name
    if sorted(blocks) != list(range(SLICES)):
        raise netlist.NetlistError(f"partitions u_slice0 to u_slice{SLICES - 1} expected, found {sorted(blocks)}")

    lines = [
        f"logic [{SLICES - 1}:0] vote_reset;",
        f"logic [{SLICES - 1}:0] vote_valid;",
        f"logic [{SLICES - 1}:0][51:0] vote_word;",
        f"logic [{SLICES - 1}:0][39:0] slice_cand;",
        "logic launch_valid;",
        "logic [51:0] launch_word;",
        "logic [51:0] launch_known;",
        "logic first_reset;",
        f"logic [{SLICES - 1}:0][39:0] merge_slot;",
        f"logic [{SLICES - 1}:0][39:0] merge_known;",
        "",
    ]
    counts = {}

    # Partition input and output registers
    word = registers(slice_conn, r"\\word\[(\d+)\]\$")
    valid = registers(slice_conn, r"\\word_valid()\$")
    reset = registers(slice_conn, r"\\rst_n_q()\$")
    cand = registers(slice_conn, r"\\cand_data\[(\d+)\]\$")
    if sorted(word) != list(range(52)) or len(valid) != 1 or len(reset) != 1:
        raise netlist.NetlistError("the partition input register (rst_n_q, word_valid, word[51:0]) is incomplete")
    for slice_index, instance in sorted(blocks.items()):
        lines.append(f"assign vote_reset[{slice_index}] = "
                     f"{reference(slice_conn, instance, reset[-1], ('port', 'rst_n'))};")
        lines.append(f"assign vote_valid[{slice_index}] = "
                     f"{reference(slice_conn, instance, valid[-1], ('port', 'vote_valid'))};")
        for bit in range(52):
            lines.append(f"assign vote_word[{slice_index}][{bit}] = "
                         f"{reference(slice_conn, instance, word[bit], ('port', f'vote_word[{bit}]'))};")
        for bit in range(40):
            if bit in cand:
                value = reference(slice_conn, instance, cand[bit], ("port", f"cand_data[{bit}]"))
            else:
                value = f"{PROBE_ROOT}.{instance}.cand_data[{bit}]"
            lines.append(f"assign slice_cand[{slice_index}][{bit}] = {value};")
    counts["partition registers"] = len(blocks) * (54 + len(cand))

    # Launch register and first station
    launch_valid = registers(top_conn, r"\\u_precompute\.launch_valid()\$")
    launch_word = registers(top_conn, r"\\u_precompute\.launch_word\[(\d+)\]\$")
    first_reset = registers(top_conn, r"\\u_vote_first\.rst_n_q()\$")
    if len(launch_valid) != 1 or len(first_reset) != 1 or not launch_word:
        raise netlist.NetlistError("launch register or first vote station not found")
    lines.append(f"assign launch_valid = {reference(top_conn, '', launch_valid[-1], None)};")
    known = 0
    for bit in range(52):
        if bit in launch_word:
            lines.append(f"assign launch_word[{bit}] = {reference(top_conn, '', launch_word[bit], None)};")
            known |= 1 << bit
        else:
            lines.append(f"assign launch_word[{bit}] = 1'b0;")
    lines.append(f"assign launch_known = 52'h{known:013x};")
    lines.append(f"assign first_reset = {reference(top_conn, '', first_reset[-1], None)};")
    counts["launch bits"] = len(launch_word)

    # Merge input slots, flat index slice * 40 + bit
    slots = registers(top_conn, r"\\u_merge\.input_slot\[(\d+)\]\$")
    if not slots:
        raise netlist.NetlistError("merge input register u_merge.input_slot not found")
    for slice_index in range(SLICES):
        mask = 0
        for bit in range(40):
            flat = slice_index * 40 + bit
            if flat in slots:
                expected = (blocks[slice_index], f"cand_data[{bit}]")
                lines.append(f"assign merge_slot[{slice_index}][{bit}] = "
                             f"{reference(top_conn, '', slots[flat], expected)};")
                mask |= 1 << bit
            else:
                lines.append(f"assign merge_slot[{slice_index}][{bit}] = 1'b0;")
        for slot in range(2):
            if not mask >> (slot * 20 + 19) & 1:
                raise netlist.NetlistError(f"merge input has no valid bit for slice {slice_index} slot {slot}")
        lines.append(f"assign merge_known[{slice_index}] = 40'h{mask:010x};")
    counts["merge input bits"] = len(slots)

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return counts


def records_of(text):
    return [line for line in text.splitlines() if line.startswith("R ")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--driver", required=True)
    parser.add_argument("--monitor", nargs="+", required=True)
    parser.add_argument("--runs", nargs="+", required=True, help="plusargs of each run, comma separated")
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    os.makedirs(args.out_dir, exist_ok=True)
    if os.path.exists(args.report):
        os.remove(args.report)
    start = time.time()

    # NETLISTS AND PROBES
    try:
        models = netlist.read_cell_ports(args.models)
        slice_module = netlist.read_netlist(args.slice_netlist)["htf_slice"]
        models["htf_slice"] = netlist.block_ports(slice_module)
        slice_conn = netlist.Connectivity(slice_module, models)
        top_module = netlist.read_netlist(args.top_netlist)["htf_top"]
        top_conn = netlist.Connectivity(top_module, models, blocks=["htf_slice"])
        counts = write_probes(os.path.join(args.out_dir, "gate_lockstep_probes.svh"), slice_conn, top_conn)
        views = []
        for name, path in (("htf_slice", args.slice_netlist), ("htf_top", args.top_netlist)):
            views.append(os.path.join(args.out_dir, f"{name}.v"))
            netlist.write_simulation_view(path, views[-1], models)
    except (netlist.NetlistError, OSError, KeyError) as problem:
        error(str(problem))
    probes = ", ".join(f"{count} {name}" for name, count in counts.items())
    print(f"probes: {probes}")

    # BUILDS
    # The RTL under the same driver gives the records to expect.
    rtl_dir = os.path.join(args.out_dir, "rtl")
    os.makedirs(rtl_dir, exist_ok=True)
    rtl_models = [model for model in args.models if os.path.basename(model).startswith(("fake", "ICG"))]
    try:
        seconds = {"RTL build": gate_sim.verilate("gate_lockstep_driver", rtl_models + args.rtl + [args.driver], rtl_dir,
                                                  os.path.join(rtl_dir, "obj"), args.threads,
                                                  os.path.join(rtl_dir, "build.log"), args.timeout)}
        seconds["netlist build"] = gate_sim.verilate("gate_lockstep_tb", args.models + views + [args.driver] + args.monitor,
                                                     args.out_dir, os.path.join(args.out_dir, "obj"), args.threads,
                                                     os.path.join(args.out_dir, "build.log"), args.timeout)
    except gate_sim.ToolError as problem:
        error(str(problem))

    # RUNS
    # The netlist runs twice, from two random start states of every flop and
    # memory. A value that reset and the clear sweep leave unknown shows as a
    # difference in the monitor's digest or in the records.
    rows = []
    failures = []
    for plusargs in args.runs:
        plusargs = plusargs.split(",")
        label = " ".join(plusargs)
        stem = re.sub(r"\W+", "_", label).strip("_")
        try:
            log = os.path.join(rtl_dir, f"{stem}.log")
            command = [os.path.join(rtl_dir, "obj", "gate_lockstep_driver")] + plusargs + \
                      ["+verilator+seed+1", "+verilator+rand+reset+2"]
            seconds[f"{label} RTL"] = gate_sim.run(command, log, args.timeout, f"RTL run {label}")
        except gate_sim.ToolError as problem:
            error(str(problem))
        with open(log) as handle:
            expected = records_of(handle.read())
        if not expected:
            error(f"the RTL run {label} sent no record (see {log})")
        digests = set()
        for seed in START_SEEDS:
            log = os.path.join(args.out_dir, f"{stem}_start{seed}.log")
            command = [os.path.join(args.out_dir, "obj", "gate_lockstep_tb")] + plusargs + \
                      [f"+verilator+seed+{seed}", "+verilator+rand+reset+2"]
            try:
                seconds[f"{label} start {seed}"] = gate_sim.run(command, log, args.timeout, f"run {label}")
            except gate_sim.ToolError as problem:
                failures.append(f"{label} start {seed}: {problem}")
                continue
            with open(log) as handle:
                text = handle.read()
            match = RESULT.search(text)
            if match is None or "DRIVER END" not in text:
                failures.append(f"{label} start {seed}: the run ended early (see {log})")
                continue
            values = [int(value) for value in match.groups()[:6]]
            digests.add(match.group(7))
            for line in text.splitlines():
                if line.startswith("LOCKSTEP ERROR"):
                    print(f"{label} start {seed}: {line}")
            if values[5] != 0:
                failures.append(f"{label} start {seed}: {values[5]} lockstep errors (see {log})")
            if values[0] == 0 or values[2] == 0:
                failures.append(f"{label} start {seed}: no vote word or no candidate seen")
            records = records_of(text)
            same = records == expected
            if not same:
                first = next((index for index, pair in enumerate(zip(records, expected)) if pair[0] != pair[1]),
                              min(len(records), len(expected)))
                failures.append(f"{label} start {seed}: {len(records)} records against {len(expected)} from the RTL,"
                                f" first difference at record {first}")
            rows.append((label, str(seed), *[str(value) for value in values[:5]], str(len(records)),
                         "same" if same else "differ", str(values[5])))
        if len(digests) > 1:
            failures.append(f"{label}: monitored values differ between start states (unknown state after reset)")

    # REPORT
    header = ("run", "start", "vote words", "end words", "candidates", "rows", "cycles", "records", "as RTL",
              "errors")
    table = [header] + rows
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    timing = ", ".join(f"{name} {value:.0f} s" for name, value in seconds.items())
    with open(args.report, "w") as handle:
        for row in table:
            handle.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
        handle.write("\n")
        handle.write(f"probes: {probes}\n")
        for failure in failures:
            handle.write(f"FAIL {failure}\n")
        handle.write(f"LOCKSTEP {'PASS' if not failures else 'FAIL'}: {len(rows)} runs,"
                     f" {time.time() - start:.0f} s ({timing})\n")
    print(open(args.report).read(), end="")
    sys.exit(0 if not failures else 1)


if __name__ == "__main__":
    main()
