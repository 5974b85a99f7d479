#!/usr/bin/env python3
"""Constraints of each speed grade of cep_top, written from the shared templates

Each grade has a functional and a shift SDC and a chip-level template, all filled in from the
templates in constraints/templates with the grade's clock and outside delays. The outside delays of
the faster grade keep the share of the cycle that they have at 1.06 GHz, rounded up to the next ps.
Run it after editing a template or the table; --check fails if a written file differs.
"""

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
TEMPLATES = {"func.sdc.in": "{name}_func.sdc", "shift.sdc.in": "{name}_shift.sdc", "chip.sdc.in": "{name}_chip.sdc.in"}

# Times in ps. The configuration clock is every second core edge. The core reset, the configuration
# phase and the scan ports are the project's own budgets and scale like the rest.
GRADES = {
    "cep_top": {
        "GRADE_TITLE": "1.06 GHz grade",
        "CLK_PERIOD": 943,
        "EVENT_DELAY": 380,
        "MATCH_DELAY": 420,
        "CONFIG_DELAY": 900,
        "CONTROL_DELAY": 300,
        "SCAN_DELAY": 470,
    },
    "cep_top_1200": {
        "GRADE_TITLE": "1.2 GHz grade",
        "CLK_PERIOD": 833,
        "EVENT_DELAY": 336,
        "MATCH_DELAY": 372,
        "CONFIG_DELAY": 796,
        "CONTROL_DELAY": 266,
        "SCAN_DELAY": 416,
    },
}


def values(name):
    grade = dict(GRADES[name])
    grade["CFG_PERIOD"] = 2 * grade["CLK_PERIOD"]
    grade["CFG_MHZ"] = round(1e6 / grade["CFG_PERIOD"])
    return grade


def scaled_budgets():
    """Check that each faster grade's delays are the first grade's share of its cycle, rounded up"""
    base = GRADES["cep_top"]
    problems = []
    for name, grade in GRADES.items():
        for key in ("EVENT_DELAY", "MATCH_DELAY", "CONFIG_DELAY", "CONTROL_DELAY", "SCAN_DELAY"):
            share = base[key] * grade["CLK_PERIOD"] / base["CLK_PERIOD"]
            expected = int(share) if share == int(share) else int(share) + 1
            if grade[key] != expected:
                problems.append(f"{name}: {key} is {grade[key]} ps, the share of the cycle gives {expected} ps")
    return problems


def render(template_name, name):
    with open(os.path.join(HERE, "templates", template_name)) as handle:
        text = handle.read()
    grade = values(name)

    def fill(found):
        key = found.group(1)
        if key not in grade:
            sys.exit(f"grades: {template_name} names @@{key}@@, which no grade gives")
        return str(grade[key])

    text = re.sub(r"@@([A-Z_]+)@@", fill, text)
    header = (f"# Written by constraints/grades.py from constraints/templates/{template_name} for {name}.\n"
              "# Edit the template or the grade table and run the script again rather than editing this file.\n")
    return header + text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="fail if a written file differs")
    args = parser.parse_args()
    problems = scaled_budgets()
    for name in GRADES:
        for template_name, pattern in TEMPLATES.items():
            path = os.path.join(HERE, pattern.format(name=name))
            text = render(template_name, name)
            old = open(path).read() if os.path.exists(path) else None
            if old == text:
                continue
            if args.check:
                problems.append(f"{os.path.relpath(path)} differs from what the script writes")
            else:
                with open(path, "w") as handle:
                    handle.write(text)
                print(f"grades: wrote {os.path.relpath(path)}")
    for problem in problems:
        print(f"grades: FAIL, {problem}")
    if problems:
        sys.exit(1)
    print(f"grades: PASS, {len(GRADES)} grades, {len(GRADES) * len(TEMPLATES)} files")


if __name__ == "__main__":
    main()
