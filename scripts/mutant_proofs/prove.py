#!/usr/bin/env python3
import argparse
import os
import pathlib
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parents[2]
sram = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

# Each proof compares a unit with a copy that carries one mutant, from reset,
# with every other input free and shared. The macros are cut out and their
# pins compared as outputs, so the read data may be shared as a free input.
PROOFS = {
    "cell_ilv_b_valid": {
        "unit": "cell_ilv",
        "sources": ["rtl/cell_ilv.sv", "rtl/sram_2048x64.sv"],
        "macros": ["RM_IHPSG13_1P_2048x64_c2_bm_bist"],
        "harness": "tests/formal/cell_ilv_miter.sv",
        "file": "rtl/cell_ilv.sv",
        "old": "        a_valid <= 1'b0;\n        b_valid <= 2'd0;\n",
        "new": "        a_valid <= 1'b0;\n        b_valid <= {b_valid[0], a_valid};\n",
    },
    # The same mutant by an invariant of the unit alone: the mutated
    # assignment differs only where write_start meets a_valid or b_valid[0].
    "cell_ilv_write_start": {
        "unit": "cell_ilv",
        "sources": ["rtl/cell_ilv.sv", "rtl/sram_2048x64.sv"],
        "macros": ["RM_IHPSG13_1P_2048x64_c2_bm_bist"],
        "harness": "tests/formal/cell_ilv_write_start.sv",
        "file": "rtl/cell_ilv.sv",
        "old": "        a_valid <= 1'b0;\n        b_valid <= 2'd0;\n",
        "expose": ["write_start", "a_valid", "b_valid"],
    },
    # known to break the invariant: the pipeline is always busy
    "cell_ilv_write_start_broken": {
        "unit": "cell_ilv",
        "sources": ["rtl/cell_ilv.sv", "rtl/sram_2048x64.sv"],
        "macros": ["RM_IHPSG13_1P_2048x64_c2_bm_bist"],
        "harness": "tests/formal/cell_ilv_write_start.sv",
        "file": "rtl/cell_ilv.sv",
        "old": "a_valid <= emit;",
        "new": "a_valid <= 1'b1;",
        "expose": ["write_start", "a_valid", "b_valid"],
    },
    # known to differ: the clear after reset skips every other word
    "cell_ilv_clear_step": {
        "unit": "cell_ilv",
        "sources": ["rtl/cell_ilv.sv", "rtl/sram_2048x64.sv"],
        "macros": ["RM_IHPSG13_1P_2048x64_c2_bm_bist"],
        "harness": "tests/formal/cell_ilv_miter.sv",
        "file": "rtl/cell_ilv.sv",
        "old": "clear_addr <= clear_addr + 11'd1;",
        "new": "clear_addr <= clear_addr + 11'd2;",
    },
}

ENGINES = {
    "pdr": "abc pdr",
    "induction": "smtbmc z3",
}


# the port list of a macro's model, read as a black box
def macro_ports(macro, work):
    text = (sram / f"{macro}.v").read_text()
    header = text[text.index(f"module {macro}"):text.index("`ifdef FUNCTIONAL")]
    stub = work / f"{macro}_ports.v"
    stub.write_text(header + "endmodule\n")
    return stub


def read_side(sources, stubs, unit, name):
    lines = [f"read_verilog -lib {stub}" for stub in stubs]
    lines += [
        f"read_slang {' '.join(sources)} --top {unit}",
        f"hierarchy -top {unit}",
        "proc",
        "flatten",
        "expose -evert c:*u_macro",
        f"rename {unit} {name}",
        f"design -stash {name}",
    ]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("proof", choices=sorted(PROOFS))
    parser.add_argument("--build", default="build/mutant_proofs")
    parser.add_argument("--engine", choices=sorted(ENGINES), default="pdr")
    parser.add_argument("--depth", type=int, default=24)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
    args = parser.parse_args()

    proof = PROOFS[args.proof]
    work = root / args.build / args.proof
    work.mkdir(parents=True, exist_ok=True)

    text = (root / proof["file"]).read_text()
    if text.count(proof["old"]) != 1:
        sys.exit(f"{args.proof}: the text to mutate is not found exactly once in {proof['file']}")

    gold = [str(root / source) for source in proof["sources"]]
    harness = root / proof["harness"]
    top = harness.stem
    stubs = [macro_ports(macro, work) for macro in proof["macros"]]
    if "new" in proof:
        mutant = work / ("mutant_" + pathlib.Path(proof["file"]).name)
        mutant.write_text(text.replace(proof["old"], proof["new"]))
        gate = [str(mutant) if source == proof["file"] else str(root / source) for source in proof["sources"]]

    if "expose" in proof:
        script = read_side(gate if "new" in proof else gold, stubs, proof["unit"], "gold")[:-2]
        script.append("expose " + " ".join(f"w:{name}" for name in proof["expose"]))
    else:
        script = read_side(gold, stubs, proof["unit"], "gold")
        script += read_side(gate, stubs, proof["unit"], "gate")
        script += [
            "design -copy-from gold -as gold gold",
            "design -copy-from gate -as gate gate",
            "miter -equiv -flatten -make_outputs gold gate miter",
        ]
    script += [
        f"read_verilog -formal -sv {harness}",
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "setundef -undriven -anyseq",
        # both copies start from zeros, arrays without a reset included
        "memory_map",
        "setundef -zero -init",
        "opt_clean",
    ]
    sby = [
        "[options]",
        "mode prove",
        f"depth {args.depth}",
        f"timeout {args.timeout}",
        # pdr gives no trace here: a failing proof is rerun with --engine induction for one
        *(["aigsmt none"] if args.engine == "pdr" else []),
        "",
        "[engines]",
        ENGINES[args.engine],
        "",
        "[script]",
        *script,
        "",
    ]
    config = work / f"{args.proof}.sby"
    config.write_text("\n".join(sby))

    try:
        result = subprocess.run(["sby", "-f", "-d", str(work / "run"), str(config)],
                                cwd=root, timeout=args.timeout + 300, capture_output=True, text=True)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = ""
    (work / "sby.log").write_text(output)
    status_file = work / "run" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "TIMEOUT"

    if status == "PASS":
        print(f"{args.proof}: proved from reset ({ENGINES[args.engine]})")
    elif status == "FAIL":
        traces = sorted((work / "run").glob("engine_*/trace*.vcd"))
        where = traces[0] if traces else work / "run"
        print(f"{args.proof}: fails, counterexample in {where}")
    else:
        print(f"{args.proof}: undecided ({status}), see {work / 'sby.log'}")

    expected = "PASS" if args.expect == "pass" else "FAIL"
    return 0 if status == expected else 1


if __name__ == "__main__":
    sys.exit(main())
