#!/usr/bin/env python3
"""Replay the lookups that kill bank mutant 3 on the bank RTL and the mutant copy, with a given hit credit delay.

    tests/formal/queue_replay.py --build build/formal [--delay N]

Eight writes to eight sets on consecutive cycles, then a read of the seventh write's block. A delay of 1 returns
each hit credit in the cycle of its descriptor. Prints DIFFER (the mutant is killed) or SAME.
"""

import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
RTL = ["rtl/bct_bank_config.v", "rtl/bct_bank_credits.v", "rtl/bct_bank_input.v", "rtl/bct_bank_output.v",
       "rtl/bct_bank_tag_pipe.v", "rtl/bct_bank_waiter.v", "rtl/bct_tag_ram.v", "rtl/bct_waiter_ram.v",
       "rtl/bct_bank_plru.v", "rtl/bct_clock_gate.v", "tests/formal/clock_gate_cell.v", "models/fakeram_256x64.v",
       "models/fakeram7_64x28.v", "tests/formal/queue_replay.sv"]
GENERATED = ["bct_bank_mutable.v", "bct_bank_mshr_mutable.v", "bct_bank_mshr_stage_mutable.v",
             "bct_bank_write_queue_mutable.v"]


def lookup(tag, set_, sectors, opcode, request=0, around=0, enabled=1):
    return (1 << 95) | (tag << 53) | (set_ << 35) | (sectors << 27) | (opcode << 24) | (request << 2) \
        | (around << 1) | enabled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/formal")
    parser.add_argument("--delay", type=int, default=2)
    parser.add_argument("--mutant", type=int, default=3)
    args = parser.parse_args()
    build = pathlib.Path(args.build).resolve()
    work = build / "queue_replay"
    work.mkdir(parents=True, exist_ok=True)
    subprocess.run([sys.executable, str(ROOT / "tests/formal/mutants.py"), "--root", str(ROOT), "--out",
                    str(build / "gen"), "rtl/bct_bank.v", "rtl/bct_bank_mshr.v", "rtl/bct_bank_mshr_stage.v",
                    "rtl/bct_bank_write_queue.v"], check=True)

    # WRITES, THEN THE READ
    steps = [lookup(0x100 + index, 0x10 + index, 0x01, 1, request=index) for index in range(8)]
    steps.append(lookup(0x106, 0x16, 0x01, 0, request=0x55))
    (work / "steps.hex").write_text("".join(f"{step:024x}\n" for step in steps))

    sources = [str(build / "gen" / name) for name in GENERATED] + [str(ROOT / path) for path in RTL]
    subprocess.run(["iverilog", "-g2012", f"-DMUTANT={args.mutant}", "-o", str(work / "replay")] + sources,
                   check=True)
    result = subprocess.run(["vvp", "-n", str(work / "replay"), f"+count={len(steps)}", f"+delay={args.delay}"],
                            cwd=work, capture_output=True, text=True)
    verdict = [line for line in result.stdout.splitlines() if line.startswith(("DIFFER", "SAME"))]
    print(f"mutant {args.mutant}, hit credit delay {args.delay}: " + (verdict[-1] if verdict else "no verdict"))
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()
