#!/usr/bin/env python3
import json
import os
import re
import sys


def main():
    folder, target = sys.argv[1], sys.argv[2]
    try:
        report = json.load(open(os.path.join(folder, "report.json")))
    except (OSError, ValueError) as error:
        sys.exit(f"no report of the sign-off command in {folder}: {error}")
    checks = report.get("checks", {})
    lines = [f"Static IR drop at the functional workload, {report.get('name', '?')}, from the sign-off command's power and ir checks"]

    for name in ("power", "ir"):
        if name not in checks:
            sys.exit(f"the sign-off command ran no {name} check, see {folder}")
        check = checks[name]
        lines.append("")
        lines.append(f"{name}: {check['status']}")
        for item in check.get("items", []):
            if not item["name"].startswith("pending"):
                lines.append(f"  {item['name']}: {item['status']}, {item['text']}")
        for note in check.get("notes", []):
            lines.append(f"  note: {note}")
        for figure, entry in check.get("figures", {}).items():
            lines.append(f"  {figure} = {entry['value']:.6g}")

    # The solver's own summary of each rail.
    for net in ("VDD", "VSS"):
        drop = [item for item in checks["ir"].get("items", []) if item["name"] == f"drop/{net}"]
        if not drop:
            sys.exit(f"no drop on {net} in the ir check")
        log = os.path.join(folder, "ir", f"{net}.log")
        text = open(log).read() if os.path.exists(log) else ""
        summary = re.search(r"#+ IR report #+\n(.*?)\n#+\n", text, re.S)
        if not summary:
            sys.exit(f"no IR report in {log}")
        lines.append("")
        lines.append(summary.group(1))

    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


main()
