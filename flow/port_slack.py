#!/usr/bin/env python3
# Worst slack of each interface, read from sign-off's timing dump of one mode and corner
import argparse
import sys

INTERFACES = [
    ("agent ingress", ("agt_req_flit", "agt_req_valid")),
    ("agent ready", ("agt_req_ready",)),
    ("credit and retry return", ("msh_crd_", "msh_rsp_")),
    ("mesh egress", ("msh_out_",)),
    ("fill bus in", ("fill_in_",)),
    ("fill bus out", ("fill_out_",)),
    ("scan_in", ("scan_in",)),
    ("scan_out", ("scan_out",)),
    ("scan_en", ("scan_en",)),
    ("reset", ("rst_agent_n", "rst_mesh_n")),
]


def fail(message):
    print(f"port_slack: {message}", file=sys.stderr)
    sys.exit(2)


def interface(pin):
    if "/" in pin:
        return None
    for label, prefixes in INTERFACES:
        if pin.startswith(prefixes):
            return label
    return None


def main():
    parser = argparse.ArgumentParser(description="worst slack per interface from a sign-off sta.tsv")
    parser.add_argument("tsv", help="timing/MODE/CORNER/sta.tsv of a sign-off run")
    parser.add_argument("--side", choices=("max", "min"), required=True, help="max for setup, min for hold")
    args = parser.parse_args()
    try:
        lines = open(args.tsv).read().splitlines()
    except OSError as error:
        fail(str(error))

    # Slack rows: side, check, then slack in ns, endpoint and startpoint last
    ports = set()
    worst = {}
    bits = {}
    rows = 0
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "port":
            ports.add(fields[1])
        if fields[0] != "slack" or fields[1] != args.side:
            continue
        if len(fields) < 6:
            fail(f"{args.tsv}:{number}: slack row with {len(fields)} fields")
        try:
            slack = float(fields[-3])
        except ValueError:
            fail(f"{args.tsv}:{number}: no slack in '{fields[-3]}'")
        rows += 1
        for pin in fields[-2:]:
            label = interface(pin)
            if label is None:
                continue
            key = (label, fields[2])
            worst[key] = min(worst.get(key, slack), slack)
            bits.setdefault(key, set()).add(pin)
    if rows == 0:
        fail(f"{args.tsv} has no {args.side} slack rows")

    # Every data port must reach one interface
    unmatched = sorted(port for port in ports if interface(port) is None and not port.startswith("clk_"))
    if unmatched:
        fail("ports in no interface: " + " ".join(unmatched[:8]))

    print(f"{args.tsv}: {rows} {args.side} slack rows")
    print(f"{'interface':26s} {'check':14s} {'slack ps':>9s} bits")
    for key in sorted(worst):
        print(f"{key[0]:26s} {key[1]:14s} {1000 * worst[key]:+9.1f} {len(bits[key])}")


if __name__ == "__main__":
    main()
