"""Compare per-endpoint hold slack through the slices' views with flat timing.

Reads OUT_DIR/view_hold_{views,flat}_MODE_CORNER.txt (targets/view_hold.tcl)
and prints, per endpoint group, the spread of views minus flat, the
endpoints that only one side has, and every violation that one side sees
and the other doesn't. Exits 1 on such a violation or on an endpoint that
only one side has.
"""
import sys
from pathlib import Path


def read(path):
    slacks = {}
    launches = {}
    for line in Path(path).read_text().splitlines():
        name, value, launch = line.rsplit(" ", 2)
        slacks[name] = float(value)
        launches[name] = launch
    return slacks, launches


def group(name, launch):
    if name.startswith("u_slice") and name.count("/") == 1:
        kind = "slice inputs"
    elif ".u_macro/" in name:
        kind = "SRAM inputs"
    elif "/" not in name:
        kind = "output ports"
    else:
        kind = "top registers"
    return f"{kind}, from {launch}"


def main(out_dir, mode, corner):
    views, launches = read(f"{out_dir}/view_hold_views_{mode}_{corner}.txt")
    flat, _ = read(f"{out_dir}/view_hold_flat_{mode}_{corner}.txt")
    failed = False
    only_views = sorted(set(views) - set(flat))
    only_flat = sorted(set(flat) - set(views))
    print(f"{mode} {corner}: {len(views)} endpoints through the views, {len(flat)} flat, "
          f"{len(only_views)} only through the views, {len(only_flat)} only flat")
    for name in only_views[:10]:
        print(f"  only through the views: {name} {views[name]:.2f}")
    for name in only_flat[:10]:
        print(f"  only flat: {name} {flat[name]:.2f}")
    groups = {}
    for name in sorted(set(views) & set(flat)):
        groups.setdefault(group(name, launches[name]), []).append((views[name] - flat[name], name))
    print(f"{'group':<30}{'count':>7}{'min':>9}{'median':>9}{'max':>9}   views minus flat (ps)")
    for label, items in sorted(groups.items()):
        items.sort()
        print(f"{label:<30}{len(items):>7}{items[0][0]:>9.2f}{items[len(items) // 2][0]:>9.2f}{items[-1][0]:>9.2f}")
    for label, items in sorted(groups.items()):
        for delta, name in (items[:3] + items[-3:]):
            print(f"  {label}: {name} views {views[name]:.2f} flat {flat[name]:.2f}")
    hidden = [n for n in set(views) & set(flat) if flat[n] < 0 <= views[n]]
    added = [n for n in set(views) & set(flat) if views[n] < 0 <= flat[n]]
    print(f"violations flat sees and the views hide: {len(hidden)}; added by the views: {len(added)}")
    for name in sorted(hidden + added)[:20]:
        print(f"  {name} views {views[name]:.2f} flat {flat[name]:.2f}")
    if hidden or added or only_views or only_flat:
        failed = True
    return failed


if __name__ == "__main__":
    out_dir, corner = sys.argv[1], sys.argv[2]
    modes = sys.argv[3:] or ["func", "shift"]
    sys.exit(1 if any([main(out_dir, mode, corner) for mode in modes]) else 0)
