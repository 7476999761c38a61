#!/usr/bin/env python3
"""DEF surgery for the ECO's detailed routing.

hold: every routed net that the ECO does not route again becomes a special net with its wires as special
wiring, so that the router in a scratch session takes them as fixed and works only on the ECO's nets; keep-outs
from earlier rounds join their nets' wiring.
guides: the routing guides of the ECO's nets alone.
splice: the ECO's nets, as routed in the scratch session, go back into the full DEF in place of their
unrouted entries.
mixed: keep-outs for the held nets named beside an ECO net in the router checker's markers on the spliced DEF."""
import argparse
import re
import sys
from pathlib import Path

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def sections(text, name):
    """Start and end offsets of a DEF section's entries, and its entries as (name, text) pairs."""
    start = re.search(rf"^{name} \d+ ;\n", text, re.M)
    end = re.search(rf"^END {name}\n", text, re.M)
    if not start or not end:
        sys.exit(f"no {name} section")
    body = text[start.end():end.start()]
    entries = []
    for match in re.finditer(r"^    - (\S+).*?;\n", body, re.M | re.S):
        entries.append((match.group(1), match.group(0)))
    return start.start(), end.end(), entries


def rules(text):
    """Widths and spacings of each nondefault rule, by layer."""
    widths = {}
    spacings = {}
    found = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if found:
        for block in re.finditer(r"- (\S+)(.*?)\n    ;", found.group(1), re.S):
            layers = re.findall(r"\+ LAYER (\S+) WIDTH (\d+)(?: SPACING (\d+))?", block.group(2))
            widths[block.group(1)] = {layer: int(width) for layer, width, _ in layers}
            spacings[block.group(1)] = {layer: int(spacing) for layer, _, spacing in layers if spacing}
    return widths, spacings


# Layers on which a held net's nondefault spacing is kept by widening its wires: the clock trunks run there, and
# the router, which reads no rule of a special net, once laid an ECO wire beside a trunk at the minimum spacing
# for 15 um (1.1 fF more on the trunk, 1 ps later at every register below it). Below M4 the wider shapes would
# cover cell pins.
NDR_LAYERS = {"M4", "M5", "M6", "M7"}
# Growth of a checker marker's box on each side, in database units, for a keep-out (the corner spacing is 20 nm)
GROWTH = 10


def special(entry, widths, rule_widths, rule_spacings, extra=()):
    """One routed net as a special net: each path keeps its points, with the half-width extension that
    regular wiring has by default made explicit, and each patch becomes a short wire of its own size. A net
    with a nondefault rule's spacing gets wires wider by that extra spacing on each side on NDR_LAYERS."""
    connections = entry[:entry.index("+ ")] if "+ " in entry else entry.rstrip().rstrip(";")
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", entry)
    layer_widths = dict(widths)
    margins = {}
    if rule:
        layer_widths.update(rule_widths[rule.group(1)])
        for layer, spacing in rule_spacings[rule.group(1)].items():
            if layer in NDR_LAYERS and spacing > widths[layer]:
                # the default spacing equals the default width on these layers (half the pitch)
                margins[layer] = spacing - widths[layer]
    use = re.search(r"\+ USE (\S+)", entry)
    statements = re.findall(r"(?:\+ ROUTED|NEW) (.*?)(?=\n\s*(?:NEW|\+|;)|\s*;)", entry, re.S)
    wiring = []
    for statement in statements:
        tokens = statement.split()
        layer = tokens[0]
        width = layer_widths[layer]
        body = " ".join(token for token in tokens[1:] if token != "TAPER")
        if "TAPERRULE" in body or "VIRTUAL" in body or "MASK" in body or "STYLE" in body:
            sys.exit(f"unhandled wiring in {connections.split()[1]}: {statement}")
        rect = re.search(r"RECT \(\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*\)", body)
        if rect:
            x, y = POINT.search(body).group(1, 2)
            x0, y0, x1, y1 = (int(value) for value in rect.groups())
            x, y = int(x), int(y)
            # A 1 nm patch crashes the router as a special wire (in updateNetRouting), so it is left out, and
            # an odd size grows by 1 nm to keep the wire's centre line on the grid.
            if min(x1 - x0, y1 - y0) < 2:
                continue
            if x1 - x0 < y1 - y0:
                x1 += (x1 - x0) % 2
            else:
                y1 += (y1 - y0) % 2
            if x1 - x0 >= y1 - y0:
                middle = y + (y0 + y1) // 2
                wiring.append(f"{layer} {y1 - y0} ( {x + x0} {middle} 0 ) ( {x + x1} * 0 )")
            else:
                middle = x + (x0 + x1) // 2
                wiring.append(f"{layer} {x1 - x0} ( {middle} {y + y0} 0 ) ( * {y + y1} 0 )")
            continue
        points = POINT.findall(body)
        if len(points) == 1:
            wiring.append(f"{layer} {width} {body}")
            continue
        width += 2 * margins.get(layer, 0)
        extension = width // 2

        def with_extension(match):
            x, y, given = match.groups()
            return f"( {x} {y} {given if given else extension} )"

        wiring.append(f"{layer} {width} {POINT.sub(with_extension, body)}")
    wiring += extra
    lines = [connections.rstrip()]
    lines.append(f"      + ROUTED {wiring[0]}")
    lines += [f"      NEW {item}" for item in wiring[1:]]
    if use:
        lines.append(f"      + USE {use.group(1)}")
    return "\n".join(lines) + " ;\n"


def keepout_wiring(layer, x0, y0, x1, y1):
    """A box as one special wire along its longer side, at least 2 nm each way and of even size"""
    if x1 - x0 < 2:
        x1 = x0 + 2
    if y1 - y0 < 2:
        y1 = y0 + 2
    x1 += (x1 - x0) % 2
    y1 += (y1 - y0) % 2
    if x1 - x0 >= y1 - y0:
        return f"{layer} {y1 - y0} ( {x0} {(y0 + y1) // 2} 0 ) ( {x1} * 0 )"
    return f"{layer} {x1 - x0} ( {(x0 + x1) // 2} {y0} 0 ) ( * {y1} 0 )"


def hold(args):
    text = Path(args.full).read_text()
    rerouted = set(Path(args.rerouted).read_text().split())
    keepouts = {}
    if args.keepouts and Path(args.keepouts).exists():
        for line in Path(args.keepouts).read_text().splitlines():
            net, layer, *box = line.split()
            keepouts.setdefault(net, []).append(keepout_wiring(layer, *map(int, box)))
    widths = {layer: int(width) for layer, width in
              (line.split() for line in Path(args.widths).read_text().splitlines() if line.strip())}
    rule_widths, rule_spacings = rules(text)
    start, end, nets = sections(text, "NETS")
    kept = []
    held = []
    for name, entry in nets:
        if name in rerouted or "+ ROUTED" not in entry:
            kept.append(entry)
        else:
            held.append(special(entry, widths, rule_widths, rule_spacings, keepouts.pop(name, [])))
    if keepouts:
        sys.exit(f"keep-outs for nets that are not held: {sorted(keepouts)[:5]}")
    text = text[:start] + f"NETS {len(kept)} ;\n" + "".join(kept) + "END NETS\n" + text[end:]
    start, end, specials = sections(text, "SPECIALNETS")
    text = (text[:start] + f"SPECIALNETS {len(specials) + len(held)} ;\n" + "".join(entry for _, entry in specials)
            + "".join(held) + "END SPECIALNETS\n" + text[end:])
    Path(args.out).write_text(text)
    print(f"held {len(held)} nets as special nets, {len(kept)} nets left to the router")


def splice(args):
    text = Path(args.full).read_text()
    rerouted = set(Path(args.rerouted).read_text().split())
    routed = {name: entry for name, entry in sections(Path(args.routed).read_text(), "NETS")[2] if name in rerouted}
    missing = sorted(name for name in rerouted if name not in routed or "+ ROUTED" not in routed[name])
    if missing:
        sys.exit(f"{len(missing)} nets came back unrouted, for example {missing[:5]}")
    start, end, nets = sections(text, "NETS")
    entries = [routed.get(name, entry) for name, entry in nets]
    text = text[:start] + f"NETS {len(entries)} ;\n" + "".join(entries) + "END NETS\n" + text[end:]
    # the router may have made vias of its own, so the scratch session's via list replaces the full DEF's
    vias = re.search(r"^VIAS \d+ ;\n.*?^END VIAS\n", Path(args.routed).read_text(), re.M | re.S)
    old = re.search(r"^VIAS \d+ ;\n.*?^END VIAS\n", text, re.M | re.S)
    if not vias or not old:
        sys.exit("no VIAS section")
    text = text[:old.start()] + vias.group(0) + text[old.end():]
    Path(args.out).write_text(text)
    print(f"spliced {len(routed)} routed nets")


def guides(args):
    """The routing guides of the ECO's nets alone, since the scratch session has no other regular net."""
    rerouted = set(Path(args.rerouted).read_text().split())
    lines = Path(args.guides).read_text().split("\n")
    kept = []
    found = set()
    index = 0
    while index < len(lines):
        if not lines[index]:
            index += 1
            continue
        end = lines.index(")", index + 1)
        if lines[index] in rerouted:
            kept += lines[index:end + 1]
            found.add(lines[index])
        index = end + 1
    if found != rerouted:
        sys.exit(f"{len(rerouted - found)} ECO nets have no guide, for example {sorted(rerouted - found)[:5]}")
    Path(args.out).write_text("\n".join(kept) + "\n")
    print(f"kept the guides of {len(found)} nets")


def mixed(args):
    """Keep-outs from the router checker's markers on the spliced DEF between an ECO net and a held net. The
    scratch session's router keeps the spacing to special wiring but not the corner spacing at its corners, and
    its checker sees both only once the held nets are regular wiring again. Each such marker's box, grown by
    GROWTH on each side, becomes a piece of the held net's special wiring in the next scratch session, so that
    the ECO net keeps its distance there and the held net keeps its wires. Markers on held nets alone are not
    the ECO's, and markers on ECO nets alone were cleared in the scratch session (the checker also reports
    false ones at its tiles' edges); both are counted but give no keep-out. Prints lines of net, layer and box
    in database units."""
    rerouted = set(Path(args.rerouted).read_text().split())
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", Path(args.spliced).read_text(), re.M)
    if not units:
        sys.exit(f"no UNITS line in {args.spliced}")
    text = Path(args.report).read_text()
    entries = re.findall(r"^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) "
                         r"on Layer (\S+)$", text, re.M)
    if len(entries) != text.count("violation type:"):
        sys.exit(f"{text.count('violation type:')} markers in {args.report}, {len(entries)} parsed")
    counts = {"against held nets": 0, "ECO nets alone": 0, "held nets alone": 0}
    for kind, sources, x0, y0, x1, y1, layer in entries:
        nets = [source[4:] for source in sources.split() if source.startswith("net:")]
        ours = [net for net in nets if net in rerouted]
        others = [net for net in nets if net not in rerouted]
        if ours and others:
            counts["against held nets"] += 1
            box = [round(float(value) * int(units.group(1))) for value in (x0, y0, x1, y1)]
            box = [box[0] - GROWTH, box[1] - GROWTH, box[2] + GROWTH, box[3] + GROWTH]
            for net in others:
                print(net, layer, *box)
        elif ours:
            counts["ECO nets alone"] += 1
        else:
            counts["held nets alone"] += 1
    print(", ".join(f"{count} {name}" for name, count in counts.items()), file=sys.stderr)


parser = argparse.ArgumentParser(description=__doc__)
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("hold")
command.add_argument("full")
command.add_argument("rerouted")
command.add_argument("widths")
command.add_argument("out")
command.add_argument("--keepouts", help="keep-outs from mixed, as pieces of the held nets' wiring")
command.set_defaults(run=hold)
command = commands.add_parser("guides")
command.add_argument("guides")
command.add_argument("rerouted")
command.add_argument("out")
command.set_defaults(run=guides)
command = commands.add_parser("splice")
command.add_argument("full")
command.add_argument("routed")
command.add_argument("rerouted")
command.add_argument("out")
command.set_defaults(run=splice)
command = commands.add_parser("mixed")
command.add_argument("report")
command.add_argument("rerouted")
command.add_argument("spliced", help="the spliced DEF, for its database units")
command.set_defaults(run=mixed)
arguments = parser.parse_args()
arguments.run(arguments)
