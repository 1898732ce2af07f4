"""Keep-outs for the next scratch route, from the markers that the splice added.

The scratch router sees every unchanged net as special wiring and checks no
corner-to-corner spacing against it. The route stage therefore has the
router's own check list the markers around the routed nets on the spliced
database and on release 1.0's final database (eco/eco1/markers.tcl). Every
marker of the spliced database that release 1.0 does not have is new. For a
new marker between two nets, one of which the ECO routes, the routed net is
routed again in the next round (the one routed in this round, if only one
was), and the marker's box (the gap between the two corners) becomes a box
of the other net's special wiring in the next scratch design, so that the
router keeps the wire at its spacing from it. On M2, where the markers stand
between the landing pads of neighbouring pins, the other net is routed in the
next round too, so that the router checks the two against each other. A new marker of one net alone
(the check reports about 270 such end-of-line and spacing markers of single
nets in release 1.0's same area, which signed off) is listed and gets no
keep-out. Any other new
marker (between two nets routed in this round, or with no routed net)
cannot be given a keep-out and fails the step.

Usage: keepouts.py SPLICED_REPORT RELEASE_REPORT ROUTED_NETS ROUND_NETS KEEPOUTS NEXT
ROUTED_NETS: every net that the ECO routes; ROUND_NETS: those routed in this
round. Appends to KEEPOUTS lines 'net layer x0 y0 x1 y1' (database units),
writes to NEXT the nets to route in the next round, and prints
'KEEPOUTS: ...'. Exit code 0: no new marker; 2: keep-outs added;
1: a report is unreadable or a new marker cannot be given a keep-out.
"""
import re
import sys

UNITS = 1000
# Marker boxes can be a line (zero width or height); a keep-out is at least
# this wide, in database units, and centred on the marker.
LEAST = 4
# On M2 the markers stand between the landing pads of pins side by side, where
# the routed net's pin leaves it no other track: there the held net is routed
# again too, so that the router sees both.
RELEASE_LAYERS = ("M2",)


def markers(path):
    text = open(path).read()
    found = []
    entries = re.split(r"(?m)^violation type: ", text)
    if entries[0].strip():
        sys.exit(f"KEEPOUTS FAIL: {path} does not start with a marker")
    for entry in entries[1:]:
        match = re.fullmatch(
            r"(?s)(?P<type>[^\n]+)\n\s*srcs:(?P<srcs>[^\n]*)\n\s*bbox = \((?P<x0>[-\d.]+), (?P<y0>[-\d.]+)\) - "
            r"\((?P<x1>[-\d.]+), (?P<y1>[-\d.]+)\) on Layer (?P<layer>\S+)\s*", entry)
        if match is None:
            sys.exit(f"KEEPOUTS FAIL: unparsed marker in {path}: {entry[:200]!r}")
        box = tuple(round(float(match.group(key)) * UNITS) for key in ("x0", "y0", "x1", "y1"))
        nets = [source[4:] for source in match.group("srcs").split() if source.startswith("net:")]
        found.append((match.group("type").strip(), match.group("layer"), box, nets))
    return found


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    spliced, release, routed_path, moved_path, keepouts, next_path = sys.argv[1:]
    routed = {line.strip() for line in open(routed_path) if line.strip()}
    moved = {line.strip() for line in open(moved_path) if line.strip()}
    baseline = {(kind, layer, box) for kind, layer, box, _ in markers(release)}
    new = [marker for marker in markers(spliced) if marker[:3] not in baseline]
    lines = []
    movers = []
    stray = []
    single = []
    released = []
    for kind, layer, box, nets in new:
        where = f"{kind} on {layer} at {box[0] / UNITS:.3f} {box[1] / UNITS:.3f} um: {' '.join(nets)}"
        if len(nets) == 1:
            single.append(where)
            continue
        this_round = [net for net in nets if net in moved]
        earlier = [net for net in nets if net in routed and net not in moved]
        mover = None
        if len(nets) == 2 and len(this_round) == 1:
            mover = this_round[0]
        elif len(nets) == 2 and not this_round and earlier:
            mover = earlier[0]
        if mover is None:
            stray.append(where)
            continue
        held = nets[1] if nets[0] == mover else nets[0]
        if mover not in movers:
            movers.append(mover)
        if layer in RELEASE_LAYERS:
            if held not in movers:
                movers.append(held)
            released.append(held)
            continue
        x0, y0, x1, y1 = box
        if x1 - x0 < LEAST:
            x0, x1 = (x0 + x1 - LEAST) // 2, (x0 + x1 + LEAST) // 2
        if y1 - y0 < LEAST:
            y0, y1 = (y0 + y1 - LEAST) // 2, (y0 + y1 + LEAST) // 2
        lines.append(f"{held} {layer} {x0} {y0} {x1} {y1}\n")
    with open(keepouts, "a") as stream:
        stream.write("".join(lines))
    with open(next_path, "w") as stream:
        stream.write("".join(f"{name}\n" for name in movers))
    kinds = {}
    for kind, layer, _, _ in new:
        kinds[f"{kind}/{layer}"] = kinds.get(f"{kind}/{layer}", 0) + 1
    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) or "none"
    print(f"KEEPOUTS: {len(new)} new markers ({summary}), {len(lines)} keep-outs added, "
          f"{len(set(released))} held nets released on {', '.join(RELEASE_LAYERS)}, "
          f"{len(movers)} nets to route in the next round, {len(stray)} new markers without a keep-out, "
          f"{len(single)} of one net alone")
    for line in single:
        print(f"KEEPOUTS: one net alone, no keep-out: {line}")
    for line in stray:
        print(f"KEEPOUTS: no keep-out for {line}")
    if stray:
        sys.exit(1)
    sys.exit(2 if movers else 0)


if __name__ == "__main__":
    main()
