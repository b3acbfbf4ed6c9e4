#!/usr/bin/env python3
import json
import sys
from pathlib import Path

ECO_PERIOD_NS = 0.877
ROOT = Path(__file__).resolve().parent.parent


def eco_design(base):
    # The ECO revision differs from the base only in its clock period, so that its testbench runs, sources and
    # settings are the base's own.
    design = json.loads(json.dumps(base))
    design["generated"] = "written by designs/eco_design.py from design.json; edit design.json, not this file"
    for clock in design["clocks"]:
        clock["period_ns"] = ECO_PERIOD_NS
        clock["target_ns"] = ECO_PERIOD_NS
    return json.dumps(design, indent=2) + "\n"


def main():
    args = sys.argv[1:]
    check = "--check" in args
    paths = [arg for arg in args if arg != "--check"]
    base_path = Path(paths[0]) if paths else ROOT / "design.json"
    eco_path = Path(paths[1]) if len(paths) > 1 else ROOT / "designs" / "omolon_tpr_eco.json"
    expected = eco_design(json.loads(base_path.read_text()))
    if not check:
        eco_path.write_text(expected)
        return 0
    if not eco_path.exists() or eco_path.read_text() != expected:
        print(f"{eco_path} is not what designs/eco_design.py writes from {base_path}: run make eco-design")
        return 1
    print(f"{eco_path} matches {base_path} apart from the period")
    return 0


if __name__ == "__main__":
    sys.exit(main())
