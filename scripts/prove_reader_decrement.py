#!/usr/bin/env python3
"""Proves that the reader's decrement of current_time's upper part, built in
rtl/ccp_reader.sv from kept group and prefix zero nets, equals
current_time[31:6] - 1 for every input (yosys equiv_make, equiv_simple,
equiv_status -assert). With --probe it proves a wrong variant instead (one
inner borrow also wants bit 31 low) and exits 0 only if that proof fails, so
the check is seen to fail on a bad input.
"""
import argparse
import os
import subprocess
import sys
import tempfile

START = "  (* keep *) logic [5:0] upper_group_zero;"
END = "  always_ff @(posedge time_clk"
PORTS = "module dec(input logic [31:0] current_time, output logic [25:0] upper_less_one);\n"
WRONG_FROM = "~|current_time[6 + 4*(i/4) +: i%4]"
WRONG_TO = "~|current_time[6 + 4*(i/4) +: i%4] & ~current_time[31]"


def block(rtl):
    text = open(rtl).read()
    if START not in text or END not in text:
        sys.exit(f"prove_reader_decrement: the decrement block is not found in {rtl}")
    start = text.index(START)
    return text[start:text.index(END, start)]


def prove(gate_body, work):
    gold = os.path.join(work, "gold.sv")
    gate = os.path.join(work, "gate.sv")
    with open(gold, "w") as f:
        f.write(PORTS + "  assign upper_less_one = current_time[31:6] - 26'd1;\nendmodule\n")
    with open(gate, "w") as f:
        f.write(PORTS + gate_body + "endmodule\n")
    script = (f"read_slang {gold}; rename dec gold; design -stash gold; "
              f"read_slang {gate}; rename dec gate; design -stash gate; "
              "design -copy-from gold -as gold gold; design -copy-from gate -as gate gate; "
              "equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple; equiv_status -assert")
    run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=300)
    return run.returncode == 0, (run.stdout + run.stderr).strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl/ccp_reader.sv")
    parser.add_argument("--probe", action="store_true")
    args = parser.parse_args()
    body = block(args.rtl)
    if args.probe:
        if WRONG_FROM not in body:
            sys.exit("prove_reader_decrement: the probe's edit point is not found")
        body = body.replace(WRONG_FROM, WRONG_TO)
    with tempfile.TemporaryDirectory() as work:
        proven, log = prove(body, work)
    if args.probe:
        print("probe: wrong variant", "proven (check is blind)" if proven else "refuted")
        print(log.splitlines()[-1] if log else "")
        return 1 if proven else 0
    print("decrement:", "proven equal to current_time[31:6] - 1" if proven else "NOT proven")
    if not proven:
        print(log)
    return 0 if proven else 1


if __name__ == "__main__":
    sys.exit(main())
