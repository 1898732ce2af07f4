import argparse
import re
import sys

import odb


# DEF WIRING
def net_entries(path, names):
    """The wiring statements of the named nets in a DEF's NETS section."""
    text = open(path).read()
    start = text.index("\nNETS ")
    body = text[start:text.index("\nEND NETS", start)]
    entries = {}
    for entry in re.split(r"\n(?=\s*- )", body)[1:]:
        name = entry.split(None, 2)[1]
        if name in names:
            entries[name] = entry
    return entries


def routed_paths(entry):
    """Each path of a net's ROUTED wiring as a list of tokens."""
    tokens = re.findall(r"\(|\)|[^\s()]+", entry)
    paths = []
    inside = False
    for index, token in enumerate(tokens):
        if token == "+":
            inside = tokens[index + 1] == "ROUTED" if index + 1 < len(tokens) else False
            continue
        if token == ";":
            inside = False
            continue
        if not inside or token == "ROUTED" and tokens[index - 1] == "+":
            continue
        if token == "NEW" or not paths:
            paths.append([])
            if token == "NEW":
                continue
        paths[-1].append(token)
    return paths


def encode(block, net, paths, rule_name):
    tech = block.getDb().getTech()
    rule = None
    if rule_name:
        rule = block.findNonDefaultRule(rule_name) or tech.findNonDefaultRule(rule_name)
        if rule is None:
            sys.exit(f"SPLICE FAIL: rule {rule_name} of {net.getName()} is not in the database")
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    x = y = None
    for path in paths:
        layer = tech.findLayer(path[0])
        if layer is None:
            sys.exit(f"SPLICE FAIL: layer {path[0]} of {net.getName()}")
        index = 1
        layer_rule = rule.getLayerRule(layer) if rule else None
        if len(path) > 1 and path[1] == "TAPER":
            layer_rule = None
            index = 2
        if layer_rule is not None:
            encoder.newPath(layer, "ROUTED", layer_rule)
        else:
            encoder.newPath(layer, "ROUTED")
        while index < len(path):
            token = path[index]
            if token == "(":
                values = []
                index += 1
                while path[index] != ")":
                    values.append(path[index])
                    index += 1
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                if len(values) > 2:
                    encoder.addPoint(x, y, int(values[2]))
                else:
                    encoder.addPoint(x, y)
            elif token == "RECT":
                values = [int(path[index + k]) for k in (2, 3, 4, 5)]
                encoder.addRect(*values)
                index += 6
            elif token in ("MASK", "STYLE", "TAPERRULE", "VIRTUAL", "TAPER"):
                sys.exit(f"SPLICE FAIL: {token} in the wiring of {net.getName()} is not read")
            else:
                via = tech.findVia(token)
                if via is not None:
                    encoder.addTechVia(via)
                else:
                    generated = block.findVia(token)
                    if generated is None:
                        sys.exit(f"SPLICE FAIL: via {token} of {net.getName()} is not in the database")
                    encoder.addVia(generated)
            index += 1
    encoder.end()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("routed_def")
    parser.add_argument("nets")
    parser.add_argument("out")
    parser.add_argument("--def", dest="def_out", help="also write the result as DEF, the next round's input")
    arguments = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    block = db.getChip().getBlock()
    names = [line.strip() for line in open(arguments.nets) if line.strip()]
    entries = net_entries(arguments.routed_def, set(names))
    spliced = 0
    for name in names:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"SPLICE FAIL: net {name} is not in {arguments.database}")
        if name not in entries:
            sys.exit(f"SPLICE FAIL: net {name} is not in {arguments.routed_def}")
        paths = routed_paths(entries[name])
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", entries[name])
        if paths:
            encode(block, net, paths, rule.group(1) if rule else None)
            spliced += 1
    odb.write_db(db, arguments.out)
    if arguments.def_out:
        odb.write_def(block, arguments.def_out)
    print(f"SPLICE: wires of {spliced} of {len(names)} changed nets copied into {arguments.out}")


if __name__ == "__main__":
    main()
