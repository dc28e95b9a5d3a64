#!/usr/bin/env python3
"""Write parameter-switched copies of RTL modules for the mutant proofs.

Each copy is named <module>_mutable and takes a parameter MUTANT. With MUTANT = 0 it is the RTL as written; with a
number from the table below it carries that sign-off mutant (or a fault that the testbench catches). The copies are
generated into the build folder and never committed. The RTL in rtl/ is read, not changed.
"""

import argparse
import pathlib
import re
import sys

# MUTATIONS
# (number, file, line, text on that line, replacement). The number is the sign-off mutant number at its level, or
# from 901 for a fault written for one proof.
# The replacement keeps the original expression in the arm taken when MUTANT differs.
MUTATIONS = [
    # top 5: a FLUSH flag set by any accepted message
    (5, "rtl/bct_egress.v", 265, "(be_data[63:62] == 2'b10)",
     "((MUTANT == 5) ? 1'b1 : (be_data[63:62] == 2'b10))"),
    # top 99: FIFO read while the FLUSH is pending
    (99, "rtl/bct_egress.v", 211, "!flush_pending && (fifo_count != 7'd0)",
     "((MUTANT == 99) ? 1'b1 : !flush_pending) && (fifo_count != 7'd0)"),
    # top 93 (caught by the testbench): the east hit valid stuck at 0
    (93, "rtl/bct_egress.v", 115, "hit_valid <= hit_merge_valid;",
     "hit_valid <= (MUTANT == 93) ? 1'b0 : hit_merge_valid;"),
    # bank 6 (caught): a queue slot taken back for a last waiter that was not released
    (6, "rtl/bct_bank.v", 192, "(release_issue & release_last)",
     "(((MUTANT == 6) ? 1'b1 : release_issue) & release_last)"),
    # bank 28: write RETRY whenever the set looks full and the tag misses
    (28, "rtl/bct_bank_mshr_stage.v", 140, "is_write & ~match_hit & ~hit & ~around & victim_none",
     "((MUTANT == 28) ? 1'b1 : (is_write & ~match_hit)) & ~hit & ~around & victim_none"),
    # bank 7 (caught): read_append taken for any opcode with an MSHR match
    (7, "rtl/bct_bank_mshr_stage.v", 131, "is_read & match_hit & ~releasing",
     "((MUTANT == 7) ? 1'b1 : is_read) & match_hit & ~releasing"),
    # bank 107: the previous-release flag without its reset
    (107, "rtl/bct_bank_mshr.v", 296, "if (!rst_n) begin",
     "if (!rst_n && (MUTANT != 107)) begin"),
    # top 94 (caught, in a bank): a READ picked from every entry that is not waiting
    (94, "rtl/bct_bank_mshr.v", 217, "if (busy[entry] && (state[entry] == WAIT) && (read_wait[entry] == 5'd0)) begin",
     "if ((MUTANT == 94) ^ (busy[entry] && (state[entry] == WAIT) && (read_wait[entry] == 5'd0))) begin"),
    # bank 25 (caught): the head update of a chained release ignores the last flag
    (25, "rtl/bct_bank_mshr.v", 367, "previous_valid && !previous_last",
     "previous_valid && ((MUTANT == 25) ? 1'b0 : !previous_last)"),
    # bank 3: the forwarding compare of entry 5 reads the set of entry 4
    (3, "rtl/bct_bank_write_queue.v", 76, "(set[entry] == forward_set)",
     "(set[((MUTANT == 3) && (entry == 5)) ? 4 : entry] == forward_set)"),
    # bank 18: bit 7 of the set shifted from entry 7 into entry 6 stuck at 1
    (18, "rtl/bct_bank_write_queue.v", 46, "set[index] <= set[(index + 1) % DEPTH];",
     "set[index] <= set[(index + 1) % DEPTH] | (((MUTANT == 18) && (index == 6)) ? 8'h80 : 8'h00);"),
    # bank 96 (caught): a push lands on an occupied entry
    (96, "rtl/bct_bank_write_queue.v", 50, "push & ~valid_shifted[index]",
     "push & ((MUTANT == 96) ? valid_shifted[index] : ~valid_shifted[index])"),
    # bank 901, not a sign-off mutant: a lookup whose victim the lookup ahead took finds no victim
    (901, "rtl/bct_bank_mshr_stage.v", 118, "(take_alternate ? stage_alternate_none",
     "(take_alternate ? ((MUTANT == 901) | stage_alternate_none)"),
    # bank 902, not a sign-off mutant: an allocation three cycles ahead is kept from the victim choice in every set
    (902, "rtl/bct_bank_tag_pipe.v", 123, "(last_allocate && (last_set == forward_set))",
     "(last_allocate && ((MUTANT == 902) || (last_set == forward_set)))"),
]

# Lines that differ in the top's RTL since release 1.3 (eco/rtl.patch, and the write acceptance that the egress
# gives the salt hold since release 1.7), numbered as in its own sign-off run. The text on each line is the same as
# above.
PATCHED_LINES = {
    5: 270,
    99: 216,
    93: 117,
}

# Lines that differ in the bank's RTL since release 1.5 (eco/mshr_stall.patch adds a wire above this one, and the
# allocation window of the victim choice one more).
STALL_LINES = {
    6: 194,
}

# Copies that only pass the parameter down to a mutable child.
CHILDREN = {
    "rtl/bct_bank.v": [
        ("bct_bank_mshr #(", "bct_bank_mshr_mutable #(\n    .MUTANT       (MUTANT),"),
        ("bct_bank_write_queue #(", "bct_bank_write_queue_mutable #(\n    .MUTANT (MUTANT),"),
        ("bct_bank_mshr_stage u_mshr_stage (", "bct_bank_mshr_stage_mutable #(\n    .MUTANT (MUTANT)\n  ) u_mshr_stage ("),
        ("bct_bank_tag_pipe u_tag_pipe (", "bct_bank_tag_pipe_mutable #(\n    .MUTANT (MUTANT)\n  ) u_tag_pipe ("),
    ],
}


def source_file(root, rtl, path):
    if rtl and path.startswith("rtl/"):
        return rtl / path[len("rtl/"):]
    return root / path


def mutable_copy(root, path, rtl=None, patched=False, stall=False):
    source = source_file(root, rtl, path)
    text = source.read_text()
    lines = text.split("\n")
    for number, file, line, old, new in MUTATIONS:
        if file != path:
            continue
        if patched:
            line = PATCHED_LINES.get(number, line)
        if stall:
            line = STALL_LINES.get(number, line)
        if lines[line - 1].count(old) != 1:
            sys.exit(f"{path}:{line}: expected '{old}' once for mutant {number}, found: {lines[line - 1].strip()}")
        lines[line - 1] = lines[line - 1].replace(old, new)
    text = "\n".join(lines)

    for old, new in CHILDREN.get(path, []):
        if text.count(old) != 1:
            sys.exit(f"{path}: expected '{old}' once")
        text = text.replace(old, new)

    match = re.search(r"^module\s+(\w+)\s*(#\s*\(|\()", text, re.M)
    if not match:
        sys.exit(f"{path}: no module header")
    name = match.group(1)
    if match.group(2).startswith("#"):
        header = f"module {name}_mutable #(\n  parameter MUTANT = 0,"
    else:
        header = f"module {name}_mutable #(\n  parameter MUTANT = 0\n) ("
    text = text[:match.start()] + header + text[match.end():]
    return f"// Generated by tests/formal/mutants.py from {source if rtl else path}; do not edit.\n" + text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl", help="folder read in place of rtl/")
    parser.add_argument("--patched", action="store_true", help="the folder holds the patched RTL of release 1.3")
    parser.add_argument("--stall", action="store_true", help="the folder also holds the bank's RTL of release 1.5")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    root = pathlib.Path(args.root)
    rtl = pathlib.Path(args.rtl) if args.rtl else None
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in args.files:
        stem = pathlib.Path(path).stem
        (out / f"{stem}_mutable.v").write_text(mutable_copy(root, path, rtl, args.patched, args.stall))


if __name__ == "__main__":
    main()
