import hashlib
import re
import sys
from pathlib import Path

import klayout.db as kdb

# STAGE RESULTS
# Databases, netlists and DEF byte for byte, SPEF without its date line, and
# the GDS by its shapes (the stream carries the time it was written).
BYTES = ["ridgway_mag/%s" % name for name in (
    "9_place_detail.odb", "11_cts.odb", "12_repair.odb", "13_global_route.odb", "14_detail_route.odb",
    "15_eco_1.odb", "15_eco_2.odb", "15_eco_3.odb", "15_eco_4.odb", "16_eco_vt.odb",
    "6_final.odb", "6_final.def", "6_final.v")]
SPEF = ["ridgway_mag/eco_%d.spef" % round_number for round_number in (1, 2, 3, 4)] + [
    "ridgway_mag/eco_vt.spef",
    "signoff/full/parasitics/SS.spef", "signoff/full/parasitics/TT.spef", "signoff/full/parasitics/FF.spef"]
GDS = ["ridgway_mag/6_final.gds"]


def digest(path, skip=None):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if skip and skip.match(line):
                continue
            hasher.update(line)
    return hasher.hexdigest()


def same_gds(path_a, path_b):
    layout_a = kdb.Layout()
    layout_a.read(str(path_a))
    layout_b = kdb.Layout()
    layout_b.read(str(path_b))
    return kdb.LayoutDiff().compare(layout_a, layout_b, kdb.LayoutDiff.Silent)


def main():
    if len(sys.argv) != 3:
        print("usage: compare_builds.py BUILD_A BUILD_B (folders holding ridgway_mag/ and signoff/)")
        return 2
    root_a, root_b = Path(sys.argv[1]), Path(sys.argv[2])
    date_line = re.compile(rb"^\*DATE ")
    differing = 0
    for name in BYTES + SPEF + GDS:
        path_a, path_b = root_a / name, root_b / name
        if not path_a.is_file() or not path_b.is_file():
            print("MISSING %s" % name)
            differing += 1
            continue
        if name in GDS:
            equal = same_gds(path_a, path_b)
        else:
            skip = date_line if name in SPEF else None
            equal = digest(path_a, skip) == digest(path_b, skip)
        print("%s %s" % ("EQUAL    " if equal else "DIFFERENT", name))
        differing += not equal
    print("%d of %d files differ" % (differing, len(BYTES + SPEF + GDS)))
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
