#!/usr/bin/env python3
"""DEF surgery for the ECO's detailed routing.

hold: every routed net that the round does not route becomes a special net with its wires as special wiring,
so that the router in a scratch session takes them as fixed and works only on the round's nets, whose wiring
is taken out; keep-outs from earlier rounds join their nets' wiring.
guides: the routing guides of the ECO's nets alone.
splice: the ECO's nets, as routed in the scratch session, go back into the full DEF in place of their
unrouted entries.
mixed: from the router checker's markers on the spliced DEF, the nets to route again and keep-outs on the nets
beside them.
bbox: the boxes for the checker around the nets routed since the last check.
beside: the held nets beside the router's markers, for a round whose markers name only its own nets.

Each round after the first starts from the last spliced DEF and routes only the nets that the markers name, so
that the nets routed before keep their wires."""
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
# Growth of a checker marker's box on each side, in database units, for a keep-out. The box lies between the
# two shapes; 10 nm more on each side left the router no way past some pins on one trial.
GROWTH = 2
# The checker's tiles over the whole die, across and up
TILES = (3, 2)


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


def unrouted(entry):
    """A net's entry without its wiring, for the router to route it again from its guides"""
    start = entry.find("+ ROUTED")
    if start < 0:
        return entry
    if re.search(r"\+ (?!ROUTED)[A-Z]", entry[start:]):
        sys.exit(f"unhandled attribute after the wiring of {entry.split()[1]}")
    return entry[:start].rstrip() + " ;\n"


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
        if name in rerouted:
            kept.append(unrouted(entry))
        elif "+ ROUTED" not in entry:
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
    """What the router checker's markers on the spliced DEF ask of the next round. The scratch session's router
    keeps the spacing to special wiring but not the corner spacing at its corners, and its checker sees both only
    once every net is regular wiring again. The sessions file gives each net routed since the last check the
    round that routed it; every other net counts as round 0. A marker between nets of different rounds sends
    the nets of the latest round into the next one ("reroute NET"), and puts a keep-out on each other net
    ("keepout NET LAYER X0 Y0 X1 Y1", in database units): the marker's box, grown by GROWTH on each side, as a
    piece of its special wiring in the next round, so that the rerouted net keeps its distance there and the
    other keeps its wires. Where a keep-out leaves the router no way past a pin, its markers send the held net
    into the round after. Sending both nets of each marker into the next round (trial T14) made as many new
    markers as it cleared. Markers within one round were the router's to see and were cleared in its session. The report holds
    one part for each box that the checker read, after a line "box X0 Y0 X1 Y1"; a marker counts only inside its
    box less the margin, since the checker reports false markers at a box's edges."""
    rounds = {}
    for line in Path(args.sessions).read_text().splitlines():
        net, number = line.split()
        rounds[net] = int(number)
    text = Path(args.spliced).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text, re.M).groups()]
    margin = round(args.margin * units)
    report = Path(args.report).read_text()
    parts = re.split(r"^box (\d+) (\d+) (\d+) (\d+)\n", report, flags=re.M)
    if parts[0].strip():
        sys.exit(f"{args.report} starts with something other than a box line")
    counts = {"between rounds": 0, "within one round": 0, "at a box's edge": 0}
    reroute = set()
    total = 0
    for index in range(1, len(parts), 5):
        box = [int(value) for value in parts[index:index + 4]]
        inner = [box[0] + margin if box[0] > die[0] else box[0], box[1] + margin if box[1] > die[1] else box[1],
                 box[2] - margin if box[2] < die[2] else box[2], box[3] - margin if box[3] < die[3] else box[3]]
        body = parts[index + 4]
        entries = re.findall(r"^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \((\S+), (\S+)\) - \((\S+), "
                             r"(\S+)\) on Layer (\S+)$", body, re.M)
        if len(entries) != body.count("violation type:"):
            sys.exit(f"{body.count('violation type:')} markers in a part of {args.report}, {len(entries)} parsed")
        total += len(entries)
        for kind, sources, x0, y0, x1, y1, layer in entries:
            marker = [round(float(value) * units) for value in (x0, y0, x1, y1)]
            if marker[0] < inner[0] or marker[1] < inner[1] or marker[2] > inner[2] or marker[3] > inner[3]:
                counts["at a box's edge"] += 1
                continue
            nets = [source[4:] for source in sources.split() if source.startswith("net:")]
            latest = max(rounds.get(net, 0) for net in nets)
            if all(rounds.get(net, 0) == latest for net in nets):
                counts["within one round"] += 1
                continue
            counts["between rounds"] += 1
            grown = [marker[0] - GROWTH, marker[1] - GROWTH, marker[2] + GROWTH, marker[3] + GROWTH]
            for net in nets:
                if rounds.get(net, 0) == latest:
                    reroute.add(net)
                else:
                    print("keepout", net, layer, *grown)
    for net in sorted(reroute):
        print("reroute", net)
    print(f"{total} markers: " + ", ".join(f"{count} {name}" for name, count in counts.items()), file=sys.stderr)


def beside(args):
    """The held nets with a wire within a margin of a marker in the router's report: a round whose markers name
    only its own nets takes these in, or it would run again unchanged (trial T15 routed the same two shorted
    nets seven times)."""
    text = Path(args.spliced).read_text()
    routed = set(Path(args.routed).read_text().split())
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    margin = round(args.margin * units)
    report = Path(args.report).read_text()
    boxes = [[round(float(value) * units) for value in box] for box in
             re.findall(r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)", report)]
    if len(boxes) != report.count("violation type:"):
        sys.exit(f"{report.count('violation type:')} markers in {args.report}, {len(boxes)} boxes parsed")
    boxes = [[box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin] for box in boxes]
    found = set()
    for name, entry in sections(text, "NETS")[2]:
        if name in routed or "+ ROUTED" not in entry:
            continue
        for statement in re.findall(r"(?:\+ ROUTED|NEW) (.*?)(?=\n\s*(?:NEW|\+|;)|\s*;)", entry, re.S):
            points = []
            x = y = None
            for px, py, _ in POINT.findall(statement):
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                points.append((x, y))
            segments = list(zip(points, points[1:])) or [(points[0], points[0])] if points else []
            if any(min(a[0], b[0]) <= box[2] and max(a[0], b[0]) >= box[0] and min(a[1], b[1]) <= box[3]
                   and max(a[1], b[1]) >= box[1] for a, b in segments for box in boxes):
                found.add(name)
                break
    for name in sorted(found):
        print(name)


def bbox(args):
    """The boxes around the wires of the named nets in a routed DEF, each grown by a margin and merged where
    they overlap, in database units: the regions that the checker reads. Prints one box a line, and tiles of the
    whole die when the boxes cover over half of it."""
    text = Path(args.routed).read_text()
    nets = set(Path(args.nets).read_text().split())
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text, re.M).groups()]
    margin = round(args.margin * units)
    boxes = []
    for name, entry in sections(text, "NETS")[2]:
        if name not in nets:
            continue
        xs, ys = [], []
        for statement in re.findall(r"(?:\+ ROUTED|NEW) (.*?)(?=\n\s*(?:NEW|\+|;)|\s*;)", entry, re.S):
            x = y = None
            for px, py, _ in POINT.findall(statement):
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                xs.append(x)
                ys.append(y)
        if xs:
            boxes.append([max(die[0], min(xs) - margin), max(die[1], min(ys) - margin),
                          min(die[2], max(xs) + margin), min(die[3], max(ys) + margin)])
    if not boxes:
        sys.exit("none of the nets has a wire")
    merged = True
    while merged:
        merged = False
        for i in range(len(boxes)):
            for j in range(i + 1, len(boxes)):
                a, b = boxes[i], boxes[j]
                if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                    boxes[i] = [min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3])]
                    del boxes[j]
                    merged = True
                    break
            if merged:
                break
    area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
    if area > (die[2] - die[0]) * (die[3] - die[1]) / 2:
        # the whole die, in tiles that overlap by twice the margin: on the whole die at once the checker took
        # 32 to 37 GB
        boxes = []
        for column in range(TILES[0]):
            for row in range(TILES[1]):
                x0 = die[0] + (die[2] - die[0]) * column // TILES[0]
                x1 = die[0] + (die[2] - die[0]) * (column + 1) // TILES[0]
                y0 = die[1] + (die[3] - die[1]) * row // TILES[1]
                y1 = die[1] + (die[3] - die[1]) * (row + 1) // TILES[1]
                boxes.append([max(die[0], x0 - margin), max(die[1], y0 - margin), min(die[2], x1 + margin),
                              min(die[3], y1 + margin)])
    for box in boxes:
        print(*box)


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
command.add_argument("sessions", help="lines of net and round for the nets routed since the last check")
command.add_argument("spliced", help="the spliced DEF, for its database units and die")
command.add_argument("--margin", type=float, default=1.0, help="microns inside each box's edges")
command.set_defaults(run=mixed)
command = commands.add_parser("beside")
command.add_argument("report")
command.add_argument("spliced")
command.add_argument("routed", help="the nets that the round routed")
command.add_argument("--margin", type=float, default=0.5, help="microns around each marker")
command.set_defaults(run=beside)
command = commands.add_parser("bbox")
command.add_argument("routed")
command.add_argument("nets")
command.add_argument("--margin", type=float, default=2.0, help="microns on each side")
command.set_defaults(run=bbox)
arguments = parser.parse_args()
arguments.run(arguments)
