import argparse
import re
import sys


def net_entries(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    body = text[start:text.index("\nEND NETS", start)]
    entries = {}
    for entry in re.split(r"\n(?=\s*- )", body)[1:]:
        name = entry.split(None, 2)[1]
        routing = entry[entry.index("+ ROUTED"):] if "+ ROUTED" in entry else ""
        entries[name] = routing
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_def")
    parser.add_argument("final_def")
    parser.add_argument("changed_nets", nargs="+")
    parser.add_argument("--moved", help="write the nets whose wires differ, for a later comparison")
    arguments = parser.parse_args()

    start = net_entries(arguments.start_def)
    final = net_entries(arguments.final_def)
    changed = set()
    for path in arguments.changed_nets:
        changed |= {line.strip() for line in open(path) if line.strip()}
    rerouted = [name for name in final if name in start and start[name] != final[name]]
    if arguments.moved:
        with open(arguments.moved, "w") as stream:
            stream.write("".join(f"{name}\n" for name in rerouted))
        print(f"WIRES {len(rerouted)} nets have other wires, listed in {arguments.moved}")
        return
    lost = [name for name in start if name not in final]
    others = [name for name in rerouted if name not in changed] + lost
    print(f"WIRES {len(start)} nets at the start, {len(final)} after the ECO, "
          f"{len(final) - len(set(final) & set(start))} new")
    print(f"WIRES {len(rerouted)} start nets have other wires, {len(changed)} nets were routed by the ECO")
    for name in others[:20]:
        print(f"WIRES changed but not routed by the ECO: {name}")
    if others:
        sys.exit(f"WIRES FAIL: {len(others)} nets that the ECO did not route lost or changed a wire")
    print("WIRES PASS: every net that the ECO did not route keeps its wires")


if __name__ == "__main__":
    main()
