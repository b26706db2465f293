"""Change list of a metal-only ECO for the hand-off: edited pins, and the nets routed again
with their layers, from the ECO stage's changes and the routing report."""

import argparse
import json
import sys


def layers_before(path, nets):
    """Lowest and highest metal of each net's wiring in a DEF, or none."""
    import re
    found = {}
    current = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            if line.startswith("    - "):
                name = line.split()[1].replace("\\", "")
                current = name if name in nets else None
            if current:
                for layer in re.findall(r"\b(?:ROUTED|NEW) M(\d)", line):
                    found.setdefault(current, set()).add(int(layer))
                for via in re.findall(r"\bVIA(\d)(\d)\b", line):
                    found.setdefault(current, set()).update(int(level) for level in via)
    return {net: f"M{min(levels)}-M{max(levels)}" for net, levels in found.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changes", required=True, help="changes.json of the ECO stage")
    parser.add_argument("--route-report", required=True, help="report.txt of the routing stage")
    parser.add_argument("--start-def", required=True, help="DEF of the layout the ECO starts from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.changes) as handle:
        changes = json.load(handle)
    routes = {}
    with open(args.route_report) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and words[0] in changes["nets"]:
                routes[words[0]] = (words[1], words[2], words[3])
    before = layers_before(args.start_def, set(changes["nets"]))
    missing = sorted(set(changes["nets"]) - set(routes))
    if missing:
        sys.exit(f"FAIL change list: nets without a route in {args.route_report}: {' '.join(missing)}")
    with open(args.out, "w") as out:
        out.write("kind,name,master,pin,old_net,new_net,layers_before,layers,length_um,vias\n")
        for edit in changes["edits"]:
            out.write(f"pin,{edit['instance']},{edit['master']},{edit['pin']},{edit['old_net'] or ''},"
                      f"{edit['new_net']},,,,\n")
        for net in changes["nets"]:
            layers, length, vias = routes[net]
            out.write(f"net,{net},,,,,{before.get(net, 'none')},{layers},{length},{vias}\n")
    print(f"{len(changes['edits'])} pin edits and {len(changes['nets'])} routed nets in {args.out}")


if __name__ == "__main__":
    main()
