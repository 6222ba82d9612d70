"""Changed standard-cell instances of an ECO database against its start.

Run with OpenROAD's Python:
    openroad -python -no_init -exit eco/count_changes.py START.odb ECO.odb [LIMIT_PCT]
"""

import sys

import odb

LIMIT_PCT = 2.0


def cells(path):
    """Standard cells by name: master, place and orientation. Fillers are left out."""
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    found = {}
    for inst in database.getChip().getBlock().getInsts():
        master = inst.getMaster()
        if not master.getType().startswith("CORE") or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        found[inst.getName()] = (master.getName(), inst.getLocation(), inst.getOrient())
    return found


def main(start_path, eco_path, limit_pct=LIMIT_PCT):
    limit_pct = float(limit_pct)
    start = cells(start_path)
    eco = cells(eco_path)
    print(f"count: {len(start)} standard cells in {start_path}, {len(eco)} in {eco_path}", flush=True)

    # Compare by name
    added = sorted(set(eco) - set(start))
    removed = sorted(set(start) - set(eco))
    resized = sorted(name for name in set(start) & set(eco) if start[name][0] != eco[name][0])
    moved = sorted(name for name in set(start) & set(eco)
                   if start[name][0] == eco[name][0] and start[name][1:] != eco[name][1:])
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        print(f"figure: cells_{label} {len(names)}", flush=True)
        for name in names[:5]:
            print(f"count: {label} {name}", flush=True)

    # Judge the total
    changed = len(added) + len(removed) + len(resized) + len(moved)
    bound = limit_pct / 100.0 * len(start)
    share = 100.0 * changed / len(start) if start else 100.0
    print(f"figure: cells_changed {changed}", flush=True)
    print(f"figure: cells_changed_pct {share:.2f}", flush=True)
    if not start or changed >= bound:
        print(f"count: FAIL, {changed} changed instances ({share:.2f}%), the bound is under {bound:.0f} "
              f"({limit_pct:g}% of {len(start)})", flush=True)
        return 1
    print(f"count: pass, {changed} changed instances ({share:.2f}%) under {bound:.0f} "
          f"({limit_pct:g}% of {len(start)})", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:4]))
