"""Print the worst setup and hold path of each mode and corner of a sign-off report as an RST table."""
import argparse
import json
import re
import sys

ITEM = re.compile(r"^(-?[0-9.]+) ns \(at least [-0-9.]+\), (.+) to (.+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--corners", default="SS,FF")
    arguments = parser.parse_args()

    checks = json.load(open(arguments.report))["checks"]
    if "slack" not in checks:
        print(f"slack_table: FAIL: {arguments.report} has no slack check")
        sys.exit(1)
    items = {item["name"]: item for item in checks["slack"]["items"]}
    modes = []
    for name in items:
        parts = name.split("/")
        if len(parts) == 3 and parts[0] == "setup" and parts[1] not in modes:
            modes.append(parts[1])
    if not modes:
        print("slack_table: FAIL: the slack check has no setup item")
        sys.exit(1)

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Mode")
    print("     - Corner")
    print("     - Check")
    print("     - Slack (ps)")
    print("     - Startpoint")
    print("     - Endpoint")
    for mode in modes:
        for corner in arguments.corners.split(","):
            for kind in ("setup", "hold"):
                name = f"{kind}/{mode}/{corner}"
                if name not in items:
                    print(f"slack_table: FAIL: no item {name}")
                    sys.exit(1)
                match = ITEM.match(items[name]["text"])
                if not match:
                    print(f"slack_table: FAIL: cannot read {name}: {items[name]['text']}")
                    sys.exit(1)
                slack, start, end = match.groups()
                print(f"   * - {mode}")
                print(f"     - {corner}")
                print(f"     - {kind}")
                print(f"     - {1000 * float(slack):+.1f}")
                print(f"     - ``{start}``")
                print(f"     - ``{end}``")


if __name__ == "__main__":
    main()
