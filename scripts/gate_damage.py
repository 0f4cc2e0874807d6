import argparse
import re
import sys

import gate_netlist as netlist


def instance_span(text, instance):
    """Start and end of an instance's statement in the netlist text."""
    match = re.search(r"\n\s*\w+\s+" + re.escape(instance) + r"\s*\(", text)
    if match is None:
        raise netlist.NetlistError(f"instance {instance} not found")
    return match.start() + 1, text.index(");", match.end()) + 2


def set_pin(text, instance, pin, net):
    start, end = instance_span(text, instance)
    statement = text[start:end]
    match = re.search(r"\." + re.escape(pin) + r"\(([^()]*)\)", statement)
    if match is None:
        raise netlist.NetlistError(f"{instance} has no pin {pin}")
    statement = statement[:match.start(1)] + net + statement[match.end(1):]
    return text[:start] + statement + text[end:]


def net_text(net):
    return net + " " if net.startswith("\\") else net


def chain_flop(conn, chain_index, position):
    chains, _, _ = netlist.trace_module(conn)
    chain = list(chains.values())[chain_index]
    if chain.error is not None or len(chain.flops) <= position:
        raise netlist.NetlistError(f"chain {chain_index} has no flop {position}")
    return chain.flops[position]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("damage", choices=("scan-input", "scan-enable", "extra-stage"))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--slice-netlist")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--position", type=int, default=0)
    parser.add_argument("--instance", default="u_slice0")
    parser.add_argument("--port", default="cand_data")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    models = netlist.read_cell_ports(args.models)
    blocks = []
    if args.slice_netlist:
        slice_module = netlist.read_netlist(args.slice_netlist)["htf_slice"]
        models["htf_slice"] = netlist.block_ports(slice_module)
        blocks = ["htf_slice"]
    module = list(netlist.read_netlist(args.source).values())[0]
    conn = netlist.Connectivity(module, models, blocks)

    try:
        if args.damage == "scan-input":
            # The flop takes its scan input from its own data input
            flop = chain_flop(conn, args.chain, args.position)
            text = set_pin(text, flop, "SI", net_text(conn.pins[flop]["D"]))
            print(f"{flop}: SI now on its D net {conn.pins[flop]['D']}")
        elif args.damage == "scan-enable":
            flop = chain_flop(conn, args.chain, args.position)
            text = set_pin(text, flop, "SE", "1'b0")
            print(f"{flop}: SE tied low")
        else:
            # One more register between a partition's output pins and the
            # nets that it drove, with an inverter to keep the polarity.
            clock = conn.pins[args.instance]["clk"]
            bits = [pin for pin in conn.pins[args.instance] if re.fullmatch(re.escape(args.port) + r"\[\d+\]", pin)]
            bits.sort(key=lambda pin: int(pin.split("[")[1].rstrip("]")), reverse=True)
            declarations = []
            cells = []
            renamed = {}
            for pin in bits:
                net = conn.pins[args.instance][pin]
                bit = pin.split("[")[1].rstrip("]")
                early = f"\\{args.instance}.{args.port}_early[{bit}]"
                late = f"\\{args.instance}.{args.port}_late[{bit}]"
                renamed[net] = early
                declarations += [f" wire {early} ;", f" wire {late} ;"]
                cells.append(f" SDFHx1_ASAP7_75t_R \\{args.instance}.extra_stage[{bit}]  (.CLK({net_text(clock)}),\n"
                             f"    .D({early} ),\n    .QN({late} ),\n    .SE(1'b0),\n    .SI(1'b0));")
                cells.append(f" INVx1_ASAP7_75t_R \\{args.instance}.extra_stage_inverter[{bit}]  (.A({late} ),\n"
                             f"    .Y({net_text(net)}));")
            start, end = instance_span(text, args.instance)
            statement = text[start:end]
            match = re.search(r"\." + re.escape(args.port) + r"\(\{([^}]*)\}\)", statement)
            nets = [item.strip() for item in match.group(1).split(",")]
            nets = [net_text(renamed.get(item, item)) for item in nets]
            statement = statement[:match.start(1)] + ",\n    ".join(nets) + statement[match.end(1):]
            text = text[:start] + statement + text[end:]
            first_wire = text.index("\n wire ")
            text = text[:first_wire + 1] + "\n".join(declarations) + "\n" + text[first_wire + 1:]
            text = text.replace("\nendmodule", "\n" + "\n".join(cells) + "\nendmodule", 1)
            print(f"{args.instance}: {len(bits)} bits of {args.port} pass one more register")
    except (netlist.NetlistError, KeyError, AttributeError) as problem:
        print(f"DAMAGE ERROR: {problem}")
        sys.exit(1)

    with open(args.target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
