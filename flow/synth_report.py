#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# synth_report.py    cell count per top-level instance
# ------------------------------------------------------------------------------
"""Count the kit cells under each top-level instance of a hierarchical netlist."""

import json
import sys
from functools import lru_cache


def main():
    netlist, top = sys.argv[1], sys.argv[2]
    modules = json.load(open(netlist))["modules"]
    own = {name: m for name, m in modules.items() if not m.get("attributes", {}).get("blackbox")}

    @lru_cache(maxsize=None)
    def count(module):
        total = 0
        for cell in own[module]["cells"].values():
            total += count(cell["type"]) if cell["type"] in own else 1
        return total

    rows = []
    for name, cell in own[top]["cells"].items():
        kind = cell["type"]
        rows.append((name, kind.lstrip("\\").split("$")[0], count(kind) if kind in own else 1))
    grouped = {}
    for name, kind, cells in rows:
        key = (name, kind) if kind.startswith("pvce") or cells > 1 else ("(top-level cells)", "")
        grouped[key] = grouped.get(key, 0) + cells

    width = max(len(name) for name, _ in grouped) + 2
    print(f"{'instance':<{width}}{'module':<40}{'cells':>8}")
    for (name, kind), cells in sorted(grouped.items(), key=lambda item: -item[1]):
        print(f"{name:<{width}}{kind[:38]:<40}{cells:>8}")
    print(f"{'total':<{width}}{'':<40}{sum(grouped.values()):>8}")


if __name__ == "__main__":
    main()
