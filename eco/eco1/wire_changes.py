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
    parser.add_argument("changed_nets")
    arguments = parser.parse_args()

    start = net_entries(arguments.start_def)
    final = net_entries(arguments.final_def)
    changed = {line.strip() for line in open(arguments.changed_nets) if line.strip()}
    rerouted = [name for name in final if name in start and start[name] != final[name]]
    lost = [name for name in start if name not in final]
    others = [name for name in rerouted if name not in changed] + lost
    print(f"WIRES {len(start)} nets at the start, {len(final)} after the ECO, "
          f"{len(final) - len(set(final) & set(start))} new")
    print(f"WIRES {len(rerouted)} start nets have other wires, {len(changed)} nets were changed by the edit")
    for name in others[:20]:
        print(f"WIRES changed outside the edit: {name}")
    if others:
        sys.exit(f"WIRES FAIL: {len(others)} nets outside the edit lost or changed a wire")
    print("WIRES PASS: every net outside the edit keeps its wires")


if __name__ == "__main__":
    main()
