#!/usr/bin/env python3
# ==============================================================================
# mutants.py : sign-off survivors run against the unit benches
# ==============================================================================
"""Builds each unit bench on a mutated copy of one RTL file and expects it to fail.

The bench is first run on the unchanged sources, and must pass there. A mutant
is killed when its bench exits with an error or without its pass line. A build
that fails, or a mutation whose text is not found exactly once, is an error.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

VERILATOR_FLAGS = ["--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-j", "4"]

PASS_LINE = re.compile(r"^UNIT PASS|[0-9]+ passed, 0 failed", re.MULTILINE)

# ------------------------------------------------------------------------------
# Survivors of the sign-off's draws
# ------------------------------------------------------------------------------

MUTANTS = [
    {
        "name": "sram_1p_fail_bit_8",
        "survivor": "code_bank0 fail_bits[8] stuck at 1",
        "file": "rtl/ttm_sram_1p.sv",
        "edits": [("            fail_bits <= '0;\n        end else if (bist_clear) begin\n"
                   "            fail      <= 1'b0;\n            fail_bits <= '0;\n",
                   "            fail_bits <= 32'h0000_0100;\n        end else if (bist_clear) begin\n"
                   "            fail      <= 1'b0;\n            fail_bits <= 32'h0000_0100;\n"),
                  ("            fail_bits <= mismatch;\n",
                   "            fail_bits <= mismatch | 32'h0000_0100;\n")],
        "bench": "mbist",
    },
    {
        "name": "sram_2p_check_enable",
        "survivor": "work_bank2 'bist_check && !fail' stuck at 0",
        "file": "rtl/ttm_sram_2p.sv",
        "edits": [("end else if (bist_check && !fail && (mismatch != '0)) begin",
                   "end else if (1'b0 && (mismatch != '0)) begin")],
        "bench": "mbist",
    },
    {
        "name": "acquisition_tag_24",
        "survivor": "active_tag[24] stuck at 1 on a frame accept",
        "file": "rtl/acquisition.sv",
        "edits": [("                active_tag    <= frame_done_tag;\n",
                   "                active_tag    <= frame_done_tag | (40'd1 << 24);\n")],
        "bench": "acquisition",
    },
    {
        "name": "tracking_gate_enable",
        "survivor": "g_channel[0].u_clock_gate.enable stuck at 1",
        "file": "rtl/tracking.sv",
        "edits": [(".enable      (channel_enable[c] || active[c]),",
                   ".enable      ((c == 0) || channel_enable[c] || active[c]),")],
        "bench": "tracking",
    },
    {
        "name": "mixer_start",
        "survivor": "u_mixer.start inverted for word_freq",
        "file": "rtl/capture_mixer.sv",
        "edits": [("        end else if (start) begin\n            word_freq <= nco_freq;\n",
                   "        end else if (start) begin\n"),
                  ("    always_ff @(posedge clk or negedge rst_n) begin\n"
                   "        if (!rst_n) begin\n            step <= '0;\n",
                   "    always_ff @(posedge clk or negedge rst_n) begin\n"
                   "        if (!rst_n) begin\n            word_freq <= '0;\n"
                   "        end else if (!start) begin\n            word_freq <= nco_freq;\n"
                   "        end\n    end\n\n"
                   "    always_ff @(posedge clk or negedge rst_n) begin\n"
                   "        if (!rst_n) begin\n            step <= '0;\n")],
        "bench": "capture_mixer",
    },

    # Release 2.2's patched wrappers (run 27): the survivor, and the other
    # two ports of the hold
    {
        "name": "sram_2p_write_hold",
        "survivor": "work_bank3 '~enable_hold' stuck at 1 in 'wr_req & ~enable_hold'",
        "file": "build/eco3/src/rtl/ttm_sram_2p.sv",
        "edits": [(".B_MEN       (wr_req & ~enable_hold),", ".B_MEN       (wr_req),")],
        "bench": "enable_hold",
    },
    {
        "name": "sram_2p_read_hold",
        "survivor": "not drawn: '~enable_hold' stuck at 1 in 'rd_req & ~enable_hold'",
        "file": "build/eco3/src/rtl/ttm_sram_2p.sv",
        "edits": [(".A_MEN       (rd_req & ~enable_hold),", ".A_MEN       (rd_req),")],
        "bench": "enable_hold",
    },
    {
        "name": "sram_1p_hold",
        "survivor": "not drawn: '~enable_hold' stuck at 1 in 'req & ~enable_hold'",
        "file": "build/eco3/src/rtl/ttm_sram_1p.sv",
        "edits": [("RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (\n            .A_CLK       (clk),\n"
                   "            .A_MEN       (req & ~enable_hold),",
                   "RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (\n            .A_CLK       (clk),\n"
                   "            .A_MEN       (req),")],
        "bench": "enable_hold",
    },

    # Release 2.4's mends: each bench must fail on the rule that it replaced
    {
        "name": "epoch_on_stall",
        "survivor": "not drawn: release 2.1's epoch at every sample on P = 0",
        "file": "build/eco4/src/rtl/tracking_channel.sv",
        "edits": [("assign wrap    = (half_chip == 11'd2045) && (code_carry != 2'd0);",
                   "assign wrap    = (half_chip == 11'd2045);")],
        "bench": "tracking",
    },
    {
        "name": "drop_flag_from_writer",
        "survivor": "not drawn: release 2.1's drop flag from the writer alone",
        "file": "build/eco4/src/rtl/frame_writer.sv",
        "edits": [("mbist_dropped <= mbist_hold & ((writing & acq_enabled) | acq_busy);",
                   "mbist_dropped <= writing & mbist_hold;")],
        "bench": "frame_writer",
    },
]


def bench_top(bench):
    text = (ROOT / "tests/unit" / f"{bench}_tb.sv").read_text()
    match = re.search(r"^module\s+(\w+)", text, re.MULTILINE)
    if not match:
        raise RuntimeError(f"{bench}: no module in its bench")
    return match.group(1)


def run_bench(bench, file_list, work):
    """Builds and runs one bench; returns 'pass', 'fail' or raises on a build error."""
    top = bench_top(bench)
    work.mkdir(parents=True, exist_ok=True)
    build = subprocess.run(["verilator", *VERILATOR_FLAGS, "--Mdir", str(work / "obj"),
                            "-f", str(file_list), "--top-module", top, "-o", top],
                           cwd=ROOT, capture_output=True, text=True)
    (work / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        raise RuntimeError(f"{bench}: build failed, see {work / 'build.log'}")
    try:
        run = subprocess.run([str(work / "obj" / top)], cwd=ROOT, capture_output=True,
                             text=True, timeout=900)
    except subprocess.TimeoutExpired as error:
        raise RuntimeError(f"{bench}: timed out") from error
    (work / "run.log").write_text(run.stdout + run.stderr)
    return "pass" if run.returncode == 0 and PASS_LINE.search(run.stdout) else "fail"


def mutate(mutant, work):
    """Writes the mutated copy and a file list that reads it; returns the list."""
    source = (ROOT / mutant["file"]).read_text()
    for old, new in mutant["edits"]:
        count = source.count(old)
        if count != 1:
            raise RuntimeError(f"{mutant['name']}: edit text found {count} times in {mutant['file']}")
        source = source.replace(old, new)
    work.mkdir(parents=True, exist_ok=True)
    copy = work / Path(mutant["file"]).name
    copy.write_text(source)

    original = (ROOT / "tests/unit" / f"{mutant['bench']}_files.f").read_text()
    lines = original.splitlines()
    if lines.count(mutant["file"]) != 1:
        raise RuntimeError(f"{mutant['name']}: {mutant['file']} not listed once for {mutant['bench']}")
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(copy) if line == mutant["file"] else line
                                   for line in lines) + "\n")
    return file_list


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="build/unit_mutants")
    parser.add_argument("--only", nargs="*", help="mutant names")
    args = parser.parse_args()

    out = (ROOT / args.out).resolve()
    chosen = [m for m in MUTANTS if not args.only or m["name"] in args.only]
    if args.only and len(chosen) != len(args.only):
        print("unknown mutant in --only")
        return 1

    errors = 0
    survivors = 0

    # Baselines
    for bench in sorted({m["bench"] for m in chosen}):
        try:
            status = run_bench(bench, ROOT / "tests/unit" / f"{bench}_files.f", out / f"base_{bench}")
        except RuntimeError as error:
            print(f"ERROR {error}")
            errors += 1
            continue
        print(f"{'baseline ' + bench:<32} {status}")
        if status != "pass":
            errors += 1

    # Mutants
    for mutant in chosen:
        work = out / mutant["name"]
        try:
            status = run_bench(mutant["bench"], mutate(mutant, work), work)
        except RuntimeError as error:
            print(f"ERROR {error}")
            errors += 1
            continue
        verdict = "killed" if status == "fail" else "SURVIVED"
        survivors += status != "fail"
        print(f"{mutant['name']:<32} {verdict:<9} {mutant['bench']} bench  ({mutant['survivor']})")

    print(f"{len(chosen)} mutants, {len(chosen) - survivors - errors} killed, "
          f"{survivors} survived, {errors} errors")
    return 0 if survivors == 0 and errors == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
