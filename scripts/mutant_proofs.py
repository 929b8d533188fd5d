#!/usr/bin/env python3
"""Equivalence proofs for mutants that the bench cannot catch.

Each case copies one RTL module with one change, puts it beside the unchanged module in a miter
from tests/formal, and proves with SymbiYosys that the miter's assertions hold from reset under any
inputs. Cases expected to fail are changes that do show, so that each miter is seen to find a
difference. Usage: mutant_proofs.py [CASE ...]. PROOF_RTL names another RTL folder (revision B's
copy), PROOF_WORK the work folder and PROOF_MINUTES the limit of each case.
"""

import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RTL = os.path.join(ROOT, os.environ.get("PROOF_RTL", "rtl"))
WORK = os.path.join(ROOT, os.environ.get("PROOF_WORK", "build/formal"))
MINUTES = int(os.environ.get("PROOF_MINUTES", "30"))
GATED = ["eeu_input", "eeu_window", "eeu_lbuf_port"]

GATE = re.compile(r"eeu_clock_gate \w+ \(\s*\.clk\s*\(clk\),\s*\.enable\s*\((.*)\),\s*\n"
                  r"\s*\.test_enable\s*\((.*)\),\s*\n\s*\.gated_clk\s*\((\w+)\)\s*\);")


def gates_as_enables(text):
    """Each gated register as a register on clk with the gate's enable, for the single-clock engines."""
    for clock in [found[2] for found in GATE.findall(text)]:
        text = GATE.sub(lambda found: f"logic {found.group(3)}_open;\n"
                        f"  assign {found.group(3)}_open = ({found.group(1)}) || ({found.group(2)});",
                        text, count=1)
        head = f"always_ff @(posedge {clock} or negedge rst_n) begin\n"
        bare = f"always_ff @(posedge {clock}) begin\n"
        if head in text:
            start = text.index(head)
            close = text.index("end else begin", start)
            text = (text[:start] + "always_ff @(posedge clk or negedge rst_n) begin\n" + text[start + len(head):close]
                    + f"end else if ({clock}_open) begin" + text[close + len("end else begin"):])
        else:
            start = text.index(bare)
            close = text.index("begin", start + len(bare))
            text = (text[:start] + "always_ff @(posedge clk) begin\n" + text[start + len(bare):close]
                    + f"if ({clock}_open) begin" + text[close + len("begin"):])
        if f"posedge {clock}" in text:
            raise SystemExit(f"PROOF FAIL {clock} drives more than one register block")
    return text


def macro_as_input(text):
    """The line buffer port with the macro's A_DOUT as an input, so that both ports of a miter read one."""
    text = replace(text, [
        ("  output logic [BYTE_BITS-1:0]       read_byte\n);",
         "  output logic [BYTE_BITS-1:0]       read_byte,\n  input  logic [SRAM_BITS-1:0]       macro_data\n);"),
        ("  logic [SRAM_BITS-1:0] macro_data;\n", ""),
    ])
    macro = re.compile(r"  eeu_sram u_sram \(.*?\n  \);\n", re.DOTALL)
    if len(macro.findall(text)) != 1:
        raise SystemExit("PROOF FAIL the macro instance of the line buffer port is not found once")
    return macro.sub("", text)


# Cuts made in both the unchanged and the changed copy of a module
CUTS = {"eeu_lbuf_port": macro_as_input}


def retimed_never_reset(text):
    return replace(text, [
        ("always_ff @(posedge clk or negedge rst_n) begin\n"
         "    if (!rst_n) begin\n"
         "      retimed_word <= '0;\n"
         "    end else begin\n"
         "      retimed_word <= macro_data;\n"
         "    end\n",
         "always_ff @(posedge clk) begin\n"
         "    begin\n"
         "      retimed_word <= macro_data;\n"
         "    end\n"),
    ])


def window_never_reset(text):
    return replace(text, [
        ("always_ff @(posedge window_clock or negedge rst_n) begin\n"
         "    if (!rst_n) begin\n"
         "      win <= '0;\n"
         "    end else begin\n",
         "always_ff @(posedge window_clock) begin\n"
         "    begin\n"),
    ])


def overlap_bit_stuck(bit):
    def change(text):
        declared = ("  logic [ROWS_ABOVE:1][OVERLAP_SLOTS-1:0][BYTE_BITS-1:0]   row_overlap_data;\n")
        return replace(text, [
            (declared,
             declared
             + "  logic [ROWS_ABOVE:1][OVERLAP_SLOTS-1:0][BYTE_BITS-1:0]   row_overlap_seen;\n"
             + f"  assign row_overlap_seen = row_overlap_data & ~($bits(row_overlap_data)'(1) << {bit});\n"),
            ("row_overlap_data[row] <= row_overlap_data[row-1];",
             "row_overlap_data[row] <= row_overlap_seen[row-1];"),
            ("row_byte[row] = row_overlap_data[row][row_slot[row]];",
             "row_byte[row] = row_overlap_seen[row][row_slot[row]];"),
        ])
    return change


def slot_gate_test_inverted(slot):
    def change(text):
        return replace(text, [
            ("      .enable      (overlap_write && overlap_slot == SLOT_BITS'(slot)),\n"
             "      .test_enable (test_enable),\n",
             "      .enable      (overlap_write && overlap_slot == SLOT_BITS'(slot)),\n"
             f"      .test_enable (slot == {slot} ? !test_enable : test_enable),\n"),
        ])
    return change


def window_real_stuck_high(text):
    return replace(text, [("win_real <= beat_valid && newest_output;", "win_real <= 1'b1;")])


def user_case_enable_stuck(value):
    def change(text):
        stuck = "1'b1" if value else "1'b0"
        return replace(text, [
            ("end else if (accept_start || !enable) begin",
             f"end else if (accept_start || (port_case == CASE_USER ? {stuck} : !enable)) begin"),
        ])
    return change


def replace(text, pairs):
    for old, new in pairs:
        count = text.count(old)
        if count != 1:
            raise SystemExit(f"PROOF FAIL the mutated text occurs {count} times: {old.strip()[:60]}")
        text = text.replace(old, new)
    return text


# Engines: PDR finds its own invariants and keeps the clock gates' latches (multiclock). Induction
# needs the invariants that the miter states, and reads each clock gate as an enable on clk.
PDR = {"engine": "abc pdr", "gates": "latch", "depth": 0}
INDUCTION = {"engine": "smtbmc yices", "gates": "enable", "depth": 4}
SEARCH = {"engine": "smtbmc yices", "gates": "enable", "depth": 12}
DEEP_SEARCH = {"engine": "smtbmc yices", "gates": "enable", "depth": 36}

# name: (module, change, miter, expected status, method)
CASES = {
    "user_enable_high": ("eeu_input", user_case_enable_stuck(1), "input_miter", "PASS", PDR),
    "slot3_test_inverted": ("eeu_window", slot_gate_test_inverted(3), "slot_miter", "PASS", INDUCTION),
    "window_never_reset": ("eeu_window", window_never_reset, "plane_reset_miter", "PASS", INDUCTION),
    "overlap_bit0_stuck": ("eeu_window", overlap_bit_stuck(0), "plane_overlap_miter", "PASS", INDUCTION),
    "retimed_never_reset": ("eeu_lbuf_port", retimed_never_reset, "lbuf_port_miter", "PASS", PDR),
    "user_enable_low": ("eeu_input", user_case_enable_stuck(0), "input_miter", "FAIL", PDR),
    "slot2_test_inverted": ("eeu_window", slot_gate_test_inverted(2), "slot_miter", "FAIL", SEARCH),
    "window_never_reset_at_window": ("eeu_window", window_never_reset, "slot_miter", "FAIL", SEARCH),
    "window_real_high": ("eeu_window", window_real_stuck_high, "plane_reset_miter", "FAIL", SEARCH),
    "overlap_bit4_stuck": ("eeu_window", overlap_bit_stuck(4), "plane_overlap_miter", "FAIL", DEEP_SEARCH),
    "retimed_never_reset_in_scan": ("eeu_lbuf_port", retimed_never_reset, "lbuf_port_scan_miter", "FAIL", PDR),
}

RTL_SOURCES = ["eeu_pkg.sv", "eeu_clock_gate.sv", "eeu_delay.sv", "eeu_classify.sv", "eeu_tone.sv", "eeu_plane.sv",
               "eeu_input.sv", "eeu_window.sv"]
PORT_SOURCES = ["eeu_pkg.sv", "eeu_clock_gate.sv", "eeu_lbuf_ctrl.sv", "eeu_lbuf_port.sv"]
MITERS = {"lbuf_port_scan_miter": "lbuf_port_miter"}     # miters defined in another miter's file


def run(name):
    module, change, miter, expected, method = CASES[name]
    gates = method["gates"]
    folder = os.path.join(WORK, name)
    os.makedirs(folder, exist_ok=True)

    with open(os.path.join(RTL, module + ".sv")) as source:
        text = source.read()
    mutated = change(text)
    mutated = replace(mutated, [(f"module {module}\n", f"module {module}_mutant\n")])
    if module in CUTS:
        mutated = CUTS[module](mutated)
    if gates == "enable":
        mutated = gates_as_enables(mutated)
    with open(os.path.join(folder, module + "_mutant.sv"), "w") as target:
        target.write(mutated)

    sources = PORT_SOURCES if MITERS.get(miter, miter) == "lbuf_port_miter" else RTL_SOURCES
    files = [os.path.join(RTL, file_name) for file_name in sources]
    for file_name in sources:
        copied = file_name[:-len(".sv")]
        gated = gates == "enable" and copied in GATED
        if not gated and copied not in CUTS:
            continue
        with open(os.path.join(RTL, file_name)) as source:
            text = source.read()
        if copied in CUTS:
            text = CUTS[copied](text)
        if gated:
            text = gates_as_enables(text)
        with open(os.path.join(folder, file_name), "w") as target:
            target.write(text)
        files[sources.index(file_name)] = os.path.join(folder, file_name)
    files += [os.path.join(ROOT, "tests", "formal", name)
              for name in ("kit_cells.sv", "control.sv", MITERS.get(miter, miter) + ".sv")]
    files.append(os.path.join(folder, module + "_mutant.sv"))
    names = " ".join(os.path.basename(path) for path in files)
    formal = os.path.join(ROOT, "tests", "formal")                      # headers that the miters include
    files += [os.path.join(formal, name) for name in sorted(os.listdir(formal)) if name.endswith(".svh")]
    with open(os.path.join(folder, "proof.sby"), "w") as sby:
        sby.write(f"""[options]
mode prove
multiclock {"on" if gates == "latch" else "off"}
{f"depth {method['depth']}" if method["depth"] else ""}

[engines]
{method["engine"]}

[script]
read_slang --top {miter} {names}
prep -top {miter}

[files]
""" + "\n".join(files) + "\n")

    start = time.time()
    result = subprocess.run(["timeout", str(MINUTES * 60), "sby", "-f", "-d", os.path.join(folder, "proof"),
                             os.path.join(folder, "proof.sby")],
                            capture_output=True, text=True)
    with open(os.path.join(folder, "sby.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    found = re.search(r"DONE \((PASS|FAIL|ERROR|UNKNOWN|TIMEOUT)", result.stdout)
    status = found.group(1) if found else ("TIMEOUT" if result.returncode == 124 else "ERROR")
    seconds = time.time() - start
    verdict = "ok" if status == expected else "wrong"
    print(f"{name:30s} {module}_mutant in {miter}: {status}, expected {expected}, {seconds:.0f} s, {verdict}",
          flush=True)
    return status == expected


def main():
    names = sys.argv[1:] or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        raise SystemExit(f"PROOF FAIL unknown case: {' '.join(unknown)}")
    passed = sum(run(name) for name in names)
    print(f"mutant proofs: {passed} passed, {len(names) - passed} failed")
    return 0 if passed == len(names) else 1


if __name__ == "__main__":
    sys.exit(main())
