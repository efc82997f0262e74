# SLVT share check

import os
import re
import sys

import odb

LIMIT_PERCENT = 28.0
PARTITION_MASTER = "tte_peer"
PARTITION_COUNT = 8
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
EXCLUDED = re.compile(r"^(FILLER|TAPCELL|DECAP)")

top_path = sys.argv[1] if len(sys.argv) > 1 else "build/tte_top/3_place.odb"
partition_path = sys.argv[2] if len(sys.argv) > 2 else "build/tte_peer/3_place.odb"


def count_level(path):
    """Standard cells of one placed database by flavor, and its partition count."""
    if not os.path.isfile(path):
        print(f"slvt_share: cannot read {path}: no such file")
        sys.exit(2)
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
        block = database.getChip().getBlock()
    except Exception as error:
        print(f"slvt_share: cannot read {path}: {error}")
        sys.exit(2)
    counts = {flavor: 0 for flavor in FLAVORS}
    excluded = 0
    partitions = 0
    unknown = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            partitions += name == PARTITION_MASTER
            continue
        if master.isFiller() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or EXCLUDED.match(name):
            excluded += 1
            continue
        found = SUFFIX.search(name)
        if found is None:
            unknown[name] = unknown.get(name, 0) + 1
            continue
        counts[found.group(1)] += 1
    if unknown:
        print(f"slvt_share: {block.getName()}: cells of no known flavor: "
              + ", ".join(f"{name} {count}" for name, count in sorted(unknown.items())))
        sys.exit(2)
    total = sum(counts.values())
    if total == 0:
        print(f"slvt_share: {block.getName()}: no standard cells in {path}")
        sys.exit(2)
    print(f"slvt_share: {block.getName()} from {path}: {total} cells, {excluded} fill, tap and decap left out")
    return block.getName(), counts, partitions


def shares(counts):
    total = sum(counts.values())
    return ", ".join(f"{FLAVORS[flavor]} {counts[flavor]} ({100.0 * counts[flavor] / total:.1f}%)"
                     for flavor in FLAVORS)


# Count each level
top_name, top_counts, partitions = count_level(top_path)
partition_name, partition_counts, _ = count_level(partition_path)
print(f"slvt_share: {top_name}: {shares(top_counts)}")
print(f"slvt_share: {partition_name}: {shares(partition_counts)}")
if partitions != PARTITION_COUNT:
    print(f"slvt_share: {top_name} holds {partitions} partitions of {PARTITION_MASTER}, "
          f"the plan has {PARTITION_COUNT}")
    print("slvt_share: FAIL, cannot judge")
    sys.exit(2)

# Add the top and every partition
design = {flavor: top_counts[flavor] + partitions * partition_counts[flavor] for flavor in FLAVORS}
total = sum(design.values())
slvt_percent = 100.0 * design["SL"] / total
print(f"slvt_share: design, top and {partitions} partitions: {total} cells, {shares(design)}")
passed = slvt_percent <= LIMIT_PERCENT
print(f"slvt_share: SLVT {slvt_percent:.1f}% of cells, limit {LIMIT_PERCENT:g}%: {'pass' if passed else 'MISS'}")
if not passed:
    print("slvt_share: FAIL")
    sys.exit(1)
print("slvt_share: PASS")
