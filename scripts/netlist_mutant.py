#!/usr/bin/env python3
# =============================================================================
# netlist_mutant.py : test-only netlist copies with one known design fault
# =============================================================================
"""Write a copy of a flat netlist with one fault, for the benches' bad cases.

  netlist_mutant.py MUTANT NETLIST.v OUT.v

Mutants:
  plan-mux-and-gates   both plan mux branch gates become plain AND cells
  dec-valid-no-reset   the dec_valid register loses its reset
  scan-out-ungated     scan_out[7] follows its chain's last flop in functional
                       mode too (its AND with scan_mode becomes a buffer)
"""

import re
import sys

PLAN_GATES = ["u_clock_reset/u_plan_mux/u_gate_a", "u_clock_reset/u_plan_mux/u_gate_b"]
DEC_VALID = "u_output_buffer/u_read/dec_valid$_DFFE_PN0P_"
SCAN_GATE = "scan_out_gate_7"


class MutantError(Exception):
    pass


def statement(text, cell_pattern, instance):
    match = re.search(r"(" + cell_pattern + r")\s+\\" + re.escape(instance) + r"\s+\(", text)
    if not match:
        raise MutantError(f"instance {instance} not found")
    end = text.find(");", match.end())
    if end < 0:
        raise MutantError(f"instance {instance} is not closed")
    return match.start(), end + 2, match.group(1)


def pins(body):
    return dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body))


# The latch of each gate holds its enable through the high phase; without it
# an enable that falls after the rising edge cuts that phase to nothing.
def plan_mux_and_gates(text):
    for instance in PLAN_GATES:
        start, end, cell = statement(text, r"sg13g2_slgcp_\d+", instance)
        connection = pins(text[start:end])
        gate = (f"sg13g2_and2_1 \\{instance} (.A({connection['CLK']}), "
                f".B({connection['GATE']}), .X({connection['GCLK']}));")
        text = text[:start] + gate + text[end:]
    return text


def dec_valid_no_reset(text):
    start, end, cell = statement(text, r"sg13g2_\w*df\w+", DEC_VALID)
    flop = text[start:end]
    patched = re.sub(r"\.RESET_B\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".RESET_B(1'b1)", flop)
    if patched == flop:
        raise MutantError(f"{DEC_VALID} ({cell}) has no RESET_B connection")
    return text[:start] + patched + text[end:]


# The reg_clk chain ends among the register port's pin registers, which
# follow reg_wdata while it is unknown between accesses.
def scan_out_ungated(text):
    match = re.search(r"sg13g2_and2_\d+\s+\\?" + re.escape(SCAN_GATE) + r"\s+\(", text)
    if not match:
        raise MutantError(f"instance {SCAN_GATE} not found")
    end = text.find(");", match.end())
    if end < 0:
        raise MutantError(f"instance {SCAN_GATE} is not closed")
    connection = pins(text[match.start():end + 2])
    buffer = f"sg13g2_buf_1 {SCAN_GATE} (.A({connection['A']}), .X({connection['X']}));"
    return text[:match.start()] + buffer + text[end + 2:]


MUTANTS = {
    "plan-mux-and-gates": plan_mux_and_gates,
    "dec-valid-no-reset": dec_valid_no_reset,
    "scan-out-ungated": scan_out_ungated,
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in MUTANTS:
        print(__doc__, file=sys.stderr)
        return 2
    mutant, source, out = sys.argv[1:]
    try:
        with open(source) as netlist:
            text = netlist.read()
        text = MUTANTS[mutant](text)
        with open(out, "w") as netlist:
            netlist.write(text)
    except (MutantError, OSError) as error:
        print(f"Error: {mutant}: {error}", file=sys.stderr)
        return 1
    print(f"{out}: {mutant}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
