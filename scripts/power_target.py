#!/usr/bin/env python3
# Logic power target check

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Logic power from sign-off's report against a limit")
    parser.add_argument("report", help="sign-off report.json")
    parser.add_argument("--limit-mw", type=float, required=True)
    args = parser.parse_args()

    # read sign-off's power figures
    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"power-target: FAIL, {args.report} cannot be read ({error})")
        return 1
    figures = report.get("checks", {}).get("power", {}).get("figures", {})
    values = {}
    for key in ("power_mw", "macro_power_mw"):
        value = figures.get(key, {}).get("value") if isinstance(figures.get(key), dict) else None
        if not isinstance(value, (int, float)):
            print(f"power-target: FAIL, {args.report} gives no {key}")
            return 1
        values[key] = value

    # compare the logic's share with the limit
    logic = values["power_mw"] - values["macro_power_mw"]
    print(f"power-target: total {values['power_mw']:.2f} mW, macros {values['macro_power_mw']:.2f} mW, "
          f"logic {logic:.2f} mW, limit {args.limit_mw:.2f} mW ({args.report})")
    if logic > args.limit_mw:
        print(f"power-target: FAIL, logic power {logic:.2f} mW is over {args.limit_mw:.2f} mW")
        return 1
    print(f"power-target: PASS, logic power {logic:.2f} mW is within {args.limit_mw:.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
