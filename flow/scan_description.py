#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def plain(name):
    return name.strip().lstrip("\\")


def fail(message):
    sys.exit(f"scan_description: {message}")


def read_chains(path):
    chains = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if len(words) != 3:
                fail(f"{path}:{number}: expected chain, clock and flop")
            chain = chains.setdefault(int(words[0]), {"clock": words[1], "flops": []})
            if chain["clock"] != words[1]:
                fail(f"{path}:{number}: chain {words[0]} changes clock")
            chain["flops"].append(words[2].replace("\\", ""))
    return chains


# each instance's cell and pins, and the driver of each net among flop
# outputs and buffers or inverters
def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    instances, drivers = {}, {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "inout", "wire"):
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body)}
        instances[plain(name)] = (cell, pins)
        if cell.startswith(("SDFH", "BUF", "HB", "INV", "CKINV")):
            for pin in ("QN", "Y"):
                if pin in pins:
                    drivers[pins[pin]] = plain(name)
    return instances, drivers


# back from a net through buffers and inverters (clock inverters too, which
# synthesis also uses in logic) to a flop's QN or a port,
# counting the inverters
def trace(net, instances, drivers):
    inverters = 0
    for _ in range(64):
        name = drivers.get(net)
        if name is None:
            return net, inverters
        cell, pins = instances[name]
        if cell.startswith("SDFH"):
            return name, inverters
        if cell.startswith(("INV", "CKINV")):
            inverters += 1
        net = pins.get("A")
    fail(f"{net}: no flop or port within 64 stages")


def main():
    parser = argparse.ArgumentParser(description="The scan chains as the netlist holds them.")
    parser.add_argument("chains", help="chain, clock and flop on each line, from scan in to scan out")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    chains = read_chains(args.chains)
    instances, drivers = read_netlist(args.netlist)

    lines = ["# bss_top scan chains, traced through the netlist",
             f"# chains: {args.chains}  netlist: {args.netlist}",
             "# scan_en high selects shift in every chain. The scan flops have only an inverted",
             "# output, so each stage inverts. The last column tells whether scan out shows the",
             "# bit shifted in or its complement after a whole chain's length of shifts.",
             "",
             "chain  clock  edge    scan in      scan out      length  scan out shows"]
    details = []
    for index in sorted(chains):
        chain = chains[index]
        scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
        inversions = 0
        previous = scan_in
        for flop in chain["flops"]:
            if flop not in instances:
                fail(f"chain {index}: {flop} is not in {args.netlist}")
            cell, pins = instances[flop]
            if not cell.startswith("SDFH"):
                fail(f"chain {index}: {flop} is a {cell}, not a rising-edge scan flop")
            source, inverters = trace(pins.get("SI"), instances, drivers)
            if source != previous:
                fail(f"chain {index}: {flop} takes its scan input from {source}, not from {previous}")
            inversions += inverters + 1
            previous = flop
        source, inverters = trace(scan_out, instances, drivers)
        if source != previous:
            fail(f"chain {index}: {scan_out} is driven from {source}, not from {previous}")
        inversions += inverters
        shows = "complement" if inversions % 2 else "same bit"
        lines.append(f"{index:<6} {chain['clock']:<6} rising  {scan_in:<12} {scan_out:<13} "
                     f"{len(chain['flops']):<7} {shows}")
        details += ["", f"chain {index}, {len(chain['flops'])} flops from {scan_in} to {scan_out}"]
        details += [f"{position:>5} {flop}" for position, flop in enumerate(chain["flops"], 1)]

    with open(args.output, "w") as stream:
        stream.write("\n".join(lines + details) + "\n")
    print(f"scan_description: {len(chains)} chains, "
          f"{sum(len(chain['flops']) for chain in chains.values())} flops, traced in {args.netlist}")


if __name__ == "__main__":
    main()
