import argparse
import collections
import re

import odb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("spares_used")
    parser.add_argument("route_nets")
    parser.add_argument("start_database")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    start = odb.dbDatabase.create()
    odb.read_db(start, arguments.start_database)
    start_block = start.getChip().getBlock()

    # SPARE CELLS BY CLUSTER
    used = [line.strip() for line in open(arguments.spares_used) if line.strip()]
    clusters = collections.OrderedDict()
    for name in used:
        cluster, role = re.match(r"(spare_c\d+_r\d+)_(\w+)$", name).groups()
        clusters.setdefault(cluster, []).append(role)
    spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_") and not inst.getName().endswith("_tie")]
    print(f"REPORT {len(used)} of {len(spares)} spare cells in use, in {len(clusters)} clusters")
    for cluster, roles in clusters.items():
        tie = block.findInst(f"{cluster}_tie").getBBox()
        print(f"REPORT cluster {cluster} at ({tie.xMin() / dbu:.1f}, {tie.yMin() / dbu:.1f}): {', '.join(roles)}")

    # ROUTED NETS
    rows = []
    for name in (line.strip() for line in open(arguments.route_nets) if line.strip()):
        net = block.findNet(name)
        wire = net.getWire()
        length = wire.getLength() / dbu if wire else 0.0
        new = start_block.findNet(name) is None
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        rows.append((name, new, length, driver.getInst().getName() if driver else "-"))
    print(f"REPORT {len(rows)} nets routed again, {sum(1 for row in rows if row[1])} of them new")
    for name, new, length, driver in sorted(rows, key=lambda row: -row[2]):
        print(f"REPORT net {name}: {'new' if new else 'start'}, {length:.1f} um, driven by {driver}")

    # LONGEST NEW NET
    longest = max((row for row in rows if row[1]), key=lambda row: row[2])
    print(f"REPORT longest new net {longest[0]}: {longest[2]:.1f} um, driven by {longest[3]}")
    for name, new, length, driver in rows:
        if driver.endswith("_buf"):
            inst = block.findInst(driver)
            source = inst.findITerm("A").getNet().getName()
            print(f"REPORT repeater {driver} drives {name} ({length:.1f} um) from {source}")


if __name__ == "__main__":
    main()
