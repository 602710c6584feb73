#!/usr/bin/env python3
"""Report the routed length of the clock trunk nets by layer, from a routed DEF."""

import argparse
import re
import sys
from collections import defaultdict


def nets_section(text):
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        sys.exit("error: no NETS section in the DEF")
    return text[start.end():end.start()]


def via_layers(text):
    """Routing layers of each via that the DEF defines, by name."""
    found = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for via in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:] if section else []:
        name = via.split()[0]
        layers = re.findall(r"\+ RECT (\S+)", via)
        rule = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", via)
        if rule:
            layers = [rule.group(1), rule.group(2)]
        found[name] = [layer for layer in dict.fromkeys(layers) if not layer.lower().startswith(("via", "cont"))]
    return found


def tech_via_layers(name):
    """Routing layers of a via of the kit, from its name (Via2_YX joins Metal2 and Metal3)."""
    match = re.match(r"Via(\d)_", name)
    if match:
        return [f"Metal{match.group(1)}", f"Metal{int(match.group(1)) + 1}"]
    match = re.match(r"TopVia(\d)_?", name)
    if match:
        return ["Metal5", "TopMetal1"] if match.group(1) == "1" else ["TopMetal1", "TopMetal2"]
    return None


def runs(route, scale, vias):
    """Each run of one net's routing as layer, length and whether it is tapered.

    A run is a stretch of one path on one layer between vias, so a way into a pin is judged whole
    however many segments it has, as the routing stage's taper repair judges it.
    """
    found = []
    for part in re.split(r"\bNEW\b|\+ ROUTED\b|\+ FIXED\b", route)[1:]:
        tokens = re.findall(r"\(([^)]*)\)|([^\s()]+)", part)
        if not tokens:
            continue
        layer = tokens[0][1]
        tapered = False
        length = 0.0
        previous = None
        skip = False
        virtual = False
        for group, word in tokens[1:]:
            if skip:
                skip = False
                continue
            if word == "TAPER":
                tapered = True
            elif word in ("TAPERRULE", "STYLE", "MASK", "RECT"):
                skip = True
                tapered = tapered or word == "TAPERRULE"
            elif word == "VIRTUAL":
                virtual = True
            elif word == ";" or word == "+":
                break
            elif word:
                layers = vias.get(word) or tech_via_layers(word)
                if not layers or layer not in layers or len(layers) != 2:
                    raise ValueError(f"via {word} from {layer} can't be followed")
                found.append((layer, length, tapered))
                layer = layers[1] if layers[0] == layer else layers[0]
                length = 0.0
            else:
                values = group.split()
                if len(values) not in (2, 3):
                    raise ValueError(f"point ({group}) can't be read")
                if previous is None:
                    point = (float(values[0]), float(values[1]))
                else:
                    point = (previous[0] if values[0] == "*" else float(values[0]),
                             previous[1] if values[1] == "*" else float(values[1]))
                if previous is not None and not virtual:
                    length += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / scale
                virtual = False
                previous = point
        found.append((layer, length, tapered))
    return [run for run in found if run[1] > 0.0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--rule", default="clock_trunk", help="non-default rule of the trunks")
    parser.add_argument("--layers", default="Metal4,Metal5", help="layers that trunks may use")
    parser.add_argument("--pin-access", type=float, default=2.0,
                        help="longest run off the trunk layers that counts as a way into a pin, um")
    parser.add_argument("--output", help="report file; standard output without it")
    args = parser.parse_args()

    text = open(args.def_file).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    allowed = set(args.layers.split(","))
    vias = via_layers(text)

    total = defaultdict(float)
    access = 0.0
    trunks = 0
    ways = []
    strays = []
    for net in re.split(r"^\s*- ", nets_section(text), flags=re.M)[1:]:
        if not re.search(rf"\+ NONDEFAULTRULE {re.escape(args.rule)}\b", net):
            continue
        trunks += 1
        name = net.split()[0]
        accepted = []
        try:
            found = runs(net, scale, vias)
        except ValueError as error:
            print(f"error: {name}: {error}", file=sys.stderr)
            return 2
        for layer, length, tapered in found:
            total[layer] += length
            if layer in allowed:
                if tapered:
                    strays.append(f"{name} {layer} {length:.2f} um at the default width")
            elif length <= args.pin_access:
                access += length
                accepted.append(f"{layer} {length:.2f}")
            else:
                strays.append(f"{name} {layer} {length:.2f} um")
        if accepted:
            ways.append(f"  ways into pins, {name}: {', '.join(accepted)} um")

    if trunks == 0:
        print(f"error: no net carries the rule {args.rule}", file=sys.stderr)
        return 2
    whole = sum(total.values())
    on_trunk_layers = sum(total[layer] for layer in allowed)
    lines = [f"clock trunks: {trunks} nets, {whole:.0f} um of wire, "
             f"{100.0 * on_trunk_layers / whole if whole else 0.0:.1f} % on {' and '.join(sorted(allowed))}"]
    for layer in sorted(total):
        lines.append(f"  {layer:10s} {total[layer]:10.0f} um")
    lines.append(f"  ways into pins off the trunk layers: {access:.0f} um in runs of {args.pin_access} um or less")
    lines += ways
    lines += [f"  stray: {stray}" for stray in strays]
    lines.append(f"clock trunks: {'FAIL, ' + str(len(strays)) + ' stray runs' if strays else 'PASS'}")
    report = "\n".join(lines) + "\n"
    if args.output:
        with open(args.output, "w") as output:
            output.write(report)
    else:
        sys.stdout.write(report)
    return 3 if strays else 0


if __name__ == "__main__":
    sys.exit(main())
