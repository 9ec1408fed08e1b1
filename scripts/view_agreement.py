"""Compare shard-pin slacks through the timing views with flat timing.

usage: view_agreement.py VIEW_TSV FLAT_TSV LABEL JUDGED [NEAR_PS TOLERANCE_PS]

JUDGED names the checks that must agree (setup, hold or both). A pin counts
where either way is within NEAR_PS of failing, and fails where the view is
kinder than flat by more than TOLERANCE_PS.
"""
import csv
import sys


def read(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"FAIL {path} holds no pins")
    table = {}
    for row in rows:
        table[row["pin"]] = {kind: (float(row[f"{kind}_ps"]) if row[f"{kind}_ps"] else None)
                             for kind in ("setup", "hold")}
    return table


def main():
    if len(sys.argv) not in (5, 7):
        sys.exit(__doc__)
    view_path, flat_path, label, judged = sys.argv[1:5]
    near, tolerance = (float(value) for value in sys.argv[5:7]) if len(sys.argv) == 7 else (100.0, 5.0)
    kinds = ("setup", "hold") if judged == "both" else (judged,)
    view, flat = read(view_path), read(flat_path)
    failed = False
    missing = sorted(set(view) ^ set(flat))
    if missing:
        print(f"FAIL {label}: {len(missing)} pins timed one way only, e.g. {missing[:5]}")
        failed = True
    for kind in ("setup", "hold"):
        pairs = []
        for pin in sorted(set(view) & set(flat)):
            a, b = view[pin][kind], flat[pin][kind]
            if a is None or b is None:
                if (a is None) != (b is None) and kind in kinds:
                    print(f"FAIL {label} {kind}: {pin} timed one way only")
                    failed = True
                continue
            if min(a, b) < near:
                pairs.append((a - b, pin, a, b))
        note = "judged" if kind in kinds else "reported only"
        if not pairs:
            print(f"{label} {kind} ({note}): no pin within {near:.0f} ps of failing either way")
            continue
        worst_view = min(pairs, key=lambda pair: pair[2])
        worst_flat = min(pairs, key=lambda pair: pair[3])
        kindest = max(pairs)
        harshest = min(pairs)
        kinder = [pair for pair in pairs if pair[0] > tolerance]
        print(f"{label} {kind} ({note}): {len(pairs)} pins under {near:.0f} ps, "
              f"worst view {worst_view[2]:.1f} ps ({worst_view[1]}), worst flat {worst_flat[3]:.1f} ps ({worst_flat[1]}), "
              f"view kinder by up to {kindest[0]:+.1f} ps ({kindest[1]}) and harsher by up to {harshest[0]:+.1f} ps "
              f"({harshest[1]}), kinder by over {tolerance:.0f} ps at {len(kinder)} pins")
        if kinder and kind in kinds:
            failed = True
            for gap, pin, a, b in sorted(kinder, reverse=True)[:5]:
                print(f"  {pin}: view {a:.1f} flat {b:.1f} gap {gap:+.1f}")
    print(f"VIEW AGREEMENT {'FAIL' if failed else 'PASS'} {label}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
