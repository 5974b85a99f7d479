#!/usr/bin/env python3
"""SRAM Liberty with the specified access energy"""

import argparse
import re
import sys

ACCESS_ENERGY_PJ = 1.886


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    # Split the energy of an access over the two clock edges
    edge_pj = ACCESS_ENERGY_PJ / 2
    print(f"sram liberty: {ACCESS_ENERGY_PJ:.4f} pJ an access, {edge_pj:.4f} pJ an edge")

    # Put the whole access on the clock pin, whose gate opens only on an access
    clock_start = text.index("pin(clk)")
    clock_end = text.index("bus(rd_out)")
    clock_text = text[clock_start:clock_end]
    clock_text, count = re.subn(r'values \("[0-9.]+, [0-9.]+"\)', f'values ("{edge_pj:.4f}, {edge_pj:.4f}")', clock_text)
    if count != 2:
        sys.exit(f"sram liberty: expected 2 clock energy tables, found {count}")
    text = text[:clock_start] + clock_text + text[clock_end:]

    # Clear the signal pins' energy and the leakage, so the access energy stands alone
    text, count = re.subn(r'values \("0\.013, 0\.013"\)', 'values ("0.0, 0.0")', text)
    if count == 0:
        sys.exit("sram liberty: no signal pin energy found")
    text, leak_count = re.subn(r"(?m)^(\s*)cell_leakage_power : [0-9.]+;", r"\1cell_leakage_power : 0.0;", text)
    if leak_count != 1:
        sys.exit(f"sram liberty: expected 1 leakage figure, found {leak_count}")

    # Mark the bank as a macro
    # The kit's view has no is_macro_cell. Without it the router's timer takes the banks' clock pins for
    # registers of the tree, so the mean arrival behind the port budgets counts twelve sinks that the
    # sign-off leaves out, and the reference register moves.
    if "is_macro_cell" in text:
        sys.exit("sram liberty: the source already has is_macro_cell")
    text, macro_count = re.subn(r"(?m)^(\s*)(cell\s*\(\s*\w+\s*\)\s*\{\n)", r"\1\2\1    is_macro_cell : true;\n", text)
    if macro_count != 1:
        sys.exit(f"sram liberty: expected 1 cell, found {macro_count}")

    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"sram liberty: {count} signal tables cleared, written to {args.target}")


if __name__ == "__main__":
    main()
