#!/usr/bin/env python3
"""Build and run the mutant proofs: a miter of the RTL and one mutant, proved with SymbiYosys.

    tests/formal/proofs.py --build build/formal [--rtl DIR [--patched]] [--list] [NAME ...]

Each proof reads the parameter-switched copies that tests/formal/mutants.py writes, builds the design twice (MUTANT
= 0 as gold, the mutant as gate), flattens both, and cuts the listed instances out of each. A cut instance's outputs
become one free input shared by both copies, and its inputs are compared wherever they take effect. The generated
wrapper asserts, in every step, that every output of the two copies is equal and that every cut instance sees the
same inputs. Every register starts at zero.

A proof passes when its engine proves the assertions (PASS), and a fault proof passes when the engine finds a
counterexample (FAIL). Anything else, a time-out included, fails. The verdict, time and depth of each run go to
build/formal/results.txt.
"""

import argparse
import json
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
GENERATED = ["rtl/bct_egress.v", "rtl/bct_bank.v", "rtl/bct_bank_mshr.v", "rtl/bct_bank_mshr_stage.v",
             "rtl/bct_bank_write_queue.v", "rtl/bct_bank_tag_pipe.v"]

# CUT RULES
# For each module that a proof cuts out: the inputs to compare and the condition (on the gold copy's inputs of the
# same instance) under which each one takes effect. The macros do nothing while not enabled and ignore their write
# data on a read, which is what their models in models/ do.
CUT_RULES = {
    "bct_fifo_ram": [("read_enable", None), ("read_address", "read_enable"),
                     ("write_enable", None), ("write_address", "write_enable"), ("write_data", "write_enable")],
    "bct_tag_ram": [("enable", None), ("write", "enable"), ("address", "enable"), ("write_data", "enable & write")],
    "bct_waiter_ram": [("enable", None), ("write", "enable"), ("address", "enable"),
                       ("write_data", "enable & write")],
    "bct_volume_ram": [("enable", None), ("write_enable", "enable"), ("address", "enable"),
                       ("write_data", "enable & write_enable")],
    "bct_bank_plru": [("rst_n", None), ("scan_en", None), ("read_set", None), ("update", None),
                      ("update_set", "update"), ("update_way", "update")],
}

EGRESS_SOURCES = ["build:bct_egress_mutable.v", "rtl/bct_egress_merge.v", "rtl/bct_egress_station.v",
                  "rtl/bct_ingress_queue.v", "rtl/bct_clock_gate.v", "tests/formal/clock_gate_cell.v",
                  "tests/formal/egress_env.v"]

BANK_SOURCES = ["build:bct_bank_mutable.v", "build:bct_bank_mshr_mutable.v", "build:bct_bank_mshr_stage_mutable.v",
                "build:bct_bank_write_queue_mutable.v", "rtl/bct_bank_config.v", "rtl/bct_bank_credits.v",
                "rtl/bct_bank_input.v", "rtl/bct_bank_output.v", "build:bct_bank_tag_pipe_mutable.v",
                "rtl/bct_bank_waiter.v"]
BANK_CUTS = {"bct_tag_ram": "rtl/bct_tag_ram.v", "bct_waiter_ram": "rtl/bct_waiter_ram.v",
             "bct_bank_plru": "rtl/bct_bank_plru.v"}

# ENGINES
# Signal correspondence first merges the registers that the two copies share, proved by induction over the given
# number of frames, and PDR then proves what is left.
SCORR_PDR = "abc &get; &scorr -F 2; &put; pdr"

# PROOFS
# expect: PASS for an equivalence proof, FAIL for a fault that the testbench catches (the same setup must find it).
PROOFS = {}


def proof(name, top, mutant, sources, cuts, engine, depth, expect="PASS", timeout=600, multiclock=True, kind="miter",
          registers=False, relaxed=None, helpers=(), assumptions=(), expose=(), asserts=(), free=(), attempt=False,
          defines=(), mode="prove"):
    PROOFS[name] = dict(top=top, mutant=mutant, sources=sources, cuts=cuts, engine=engine, depth=depth,
                        expect=expect, timeout=timeout, multiclock=multiclock, kind=kind, registers=registers,
                        relaxed=relaxed or {}, helpers=helpers, assumptions=assumptions, expose=expose,
                        asserts=asserts, free=free, attempt=attempt, defines=defines, mode=mode)


TOP_EGRESS_SOURCES = EGRESS_SOURCES[:-1] + ["rtl/bct_ingress.v", "rtl/bct_ingress_station.v", "rtl/bct_reset_sync.v",
                                            "tests/formal/top_egress_env.v"]
TOP_EGRESS_CUTS = {"bct_fifo_ram": "rtl/bct_fifo_ram.v", "bct_volume_ram": "rtl/bct_volume_ram.v"}

proof("bank_quiet", "bank_quiet", 0, BANK_SOURCES + ["tests/formal/bank_quiet.sv"], BANK_CUTS, "abc pdr", 0,
      multiclock=False, kind="lemma")
proof("bank_quiet_fault", "bank_quiet", 94, BANK_SOURCES + ["tests/formal/bank_quiet.sv"], BANK_CUTS, "abc pdr", 0,
      multiclock=False, kind="lemma", expect="FAIL")
proof("top99", "top_egress_env", 99, TOP_EGRESS_SOURCES, TOP_EGRESS_CUTS, SCORR_PDR, 0, attempt=True)
proof("top99_fault", "top_egress_env", 93, TOP_EGRESS_SOURCES, TOP_EGRESS_CUTS, SCORR_PDR, 0, expect="FAIL", attempt=True)
# Tag write queue occupancy: the deepest entry is never valid, and the reach of entries 5 and 6
QUEUE_VALID = ("u_write_queue.valid",)
SWEEP = ("u_tag_pipe.sweep_set",)
# Every admitted lookup holds a queue slot until the MSHR stage pushes its tag write or gives the slot back, and
# each queued write holds one until it drains, so the counter, the queue and the lookups in the pipeline add up to
# the depth. A push without a drain needs a lookup entering the pipeline, which then holds a slot, so the queue can
# never hold all eight entries.
QUEUE_SUM = ("({4'd0, gold_u_credits_queue_count} + gold_u_write_queue_valid[0] + gold_u_write_queue_valid[1]"
             " + gold_u_write_queue_valid[2] + gold_u_write_queue_valid[3] + gold_u_write_queue_valid[4]"
             " + gold_u_write_queue_valid[5] + gold_u_write_queue_valid[6] + gold_u_write_queue_valid[7]"
             " + gold_u_input_stage_valid + gold_u_tag_pipe_read_valid + gold_u_tag_pipe_compare_valid"
             " + gold_u_tag_pipe_out_valid == 8'd8) || ((gold_u_credits_queue_count == 4'd0) && !gold_reset_n"
             " && (gold_u_write_queue_valid == 8'd0))")
QUEUE_CLOSED = ("gold_u_tag_pipe_open || ((gold_u_write_queue_valid == 8'd0) && !gold_u_input_stage_valid"
                " && !gold_u_tag_pipe_read_valid && !gold_u_tag_pipe_compare_valid && !gold_u_tag_pipe_out_valid)")
QUEUE_PACKED = "(gold_u_write_queue_valid & (gold_u_write_queue_valid + 8'd1)) == 8'd0"
QUEUE_SIGNALS = ("u_write_queue.valid", "u_credits.queue_count", "u_input.stage_valid", "u_tag_pipe.read_valid",
                 "u_tag_pipe.compare_valid", "u_tag_pipe.out_valid", "u_tag_pipe.open", "reset_n")
proof("bank_queue_last", "bct_bank_mutable", 0, BANK_SOURCES, BANK_CUTS, "smtbmc yices", 3, multiclock=False,
      kind="lemma", expose=QUEUE_SIGNALS, free=SWEEP,
      asserts=(QUEUE_SUM, QUEUE_CLOSED, QUEUE_PACKED, "!gold_u_write_queue_valid[7]"))
proof("bank_queue_last_fault", "bct_bank_mutable", 6, BANK_SOURCES, BANK_CUTS, "smtbmc yices", 3, multiclock=False,
      kind="lemma", expose=QUEUE_SIGNALS, free=SWEEP, expect="REFUTED",
      asserts=(QUEUE_SUM, QUEUE_CLOSED, QUEUE_PACKED, "!gold_u_write_queue_valid[7]"))
proof("bank_queue_reach6", "bct_bank_mutable", 0, BANK_SOURCES, BANK_CUTS, "abc pdr", 0, multiclock=False,
      kind="lemma", expose=QUEUE_VALID, asserts=("!gold_u_write_queue_valid[5]",), expect="FAIL", free=SWEEP)
proof("bank_queue_reach7", "bct_bank_mutable", 0, BANK_SOURCES, BANK_CUTS, "abc pdr", 0, multiclock=False,
      kind="lemma", expose=QUEUE_VALID, asserts=("!gold_u_write_queue_valid[6]",), expect="FAIL", free=SWEEP, attempt=True)
# bank 107: the flag differs only in the cycle after a reset of one cycle, while the sweep runs and no entry is busy,
# and the head that it rewrites belongs to an idle entry, which an allocation overwrites
RELEASING_BUSY = "(gold_u_mshr_releasing & ~gold_u_mshr_busy) == 8'd0"
PREVIOUS_SAME = ("(gold_u_mshr_previous_valid == gate_u_mshr_previous_valid) || ((gold_u_mshr_busy == 8'd0)"
                 " && !gold_u_tag_pipe_open && !gold_u_waiter_write_held && !gold_u_tag_pipe_out_valid)")
proof("bank107", "bct_bank_mutable", 107, BANK_SOURCES, BANK_CUTS, "smtbmc yices", 2, multiclock=False,
      registers=True, free=SWEEP, helpers=(PREVIOUS_SAME, RELEASING_BUSY),
      relaxed=dict([("u_mshr.previous_valid", None)]
                   + [(f"u_mshr.head[{entry}]", f"gold_u_mshr_busy[{entry}]") for entry in range(8)]))
proof("bank107_fault", "bct_bank_mutable", 25, BANK_SOURCES, BANK_CUTS, "smtbmc yices", 2, multiclock=False,
      registers=True, free=SWEEP, helpers=(PREVIOUS_SAME, RELEASING_BUSY), expect="REFUTED",
      relaxed=dict([("u_mshr.previous_valid", None)]
                   + [(f"u_mshr.head[{entry}]", f"gold_u_mshr_busy[{entry}]") for entry in range(8)]))
# bank 18: entry 7 is never valid (bank_queue_last), so entry 6 takes a shifted set only while it becomes free
proof("bank18", "bct_bank_mutable", 18, BANK_SOURCES, BANK_CUTS, "smtbmc yices", 2, multiclock=False,
      registers=True, free=SWEEP, assumptions=("!gold_u_write_queue_valid[7]",),
      relaxed={f"u_write_queue.set[{entry}]": f"gold_u_write_queue_valid[{entry}]" for entry in range(8)})
proof("bank18_fault", "bct_bank_mutable", 96, BANK_SOURCES, BANK_CUTS, "smtbmc yices", 2, multiclock=False,
      registers=True, free=SWEEP, assumptions=("!gold_u_write_queue_valid[7]",),
      relaxed={f"u_write_queue.set[{entry}]": f"gold_u_write_queue_valid[{entry}]" for entry in range(8)},
      expect="REFUTED")
# top 99: the FIFO is empty whenever the FLUSH is pending, in the RTL, and the miter of both copies with that
# invariant assumed and every register compared
FLUSH_EMPTY = "!gold_u_egress_flush_pending || (gold_u_egress_fifo_count == 7'd0)"
proof("top99_site", "top_egress_env", 0, TOP_EGRESS_SOURCES, TOP_EGRESS_CUTS, "abc pdr", 0, kind="lemma",
      expose=("u_egress.flush_pending", "u_egress.fifo_count"), asserts=(FLUSH_EMPTY,))
proof("top99_site_fault", "egress_env", 0, EGRESS_SOURCES, {"bct_fifo_ram": "rtl/bct_fifo_ram.v"}, "abc pdr", 0,
      kind="lemma", expose=("u_egress.flush_pending", "u_egress.fifo_count"), asserts=(FLUSH_EMPTY,), expect="FAIL")
proof("top99_kind", "top_egress_env", 99, TOP_EGRESS_SOURCES, TOP_EGRESS_CUTS, "smtbmc yices", 2, registers=True,
      assumptions=(FLUSH_EMPTY,), attempt=True)
# bank 28: the mutant differs only for a read or write at the MSHR stage that matches a busy entry, misses the tags,
# is not write-around and finds no victim. The tag macros keep one freely chosen set exactly (the window, the same in
# all eight ways) and give free data for every other set, and the lemma asserts that this never happens at that set.
WINDOW_WAYS = tuple(f"u_tag_pipe.g_way?{way}?.u_ram.window" for way in range(8))
WINDOW_SAME = tuple(f"gold_u_tag_pipe_g_way_{way}__u_ram_window == gold_u_tag_pipe_g_way_0__u_ram_window"
                    for way in range(1, 8))
STAGE_SIGNALS = ("u_mshr_stage.stage_valid", "u_mshr_stage.set", "u_mshr_stage.is_read", "u_mshr_stage.is_write",
                 "u_mshr_stage.match_hit", "u_mshr_stage.hit", "u_mshr_stage.around", "u_mshr_stage.victim_none",
                 "u_mshr_stage.stage_victim_none")
BANK28_SITE = ("!(gold_u_mshr_stage_stage_valid && (gold_u_mshr_stage_set == gold_u_tag_pipe_g_way_0__u_ram_window)"
               " && (gold_u_mshr_stage_is_read || gold_u_mshr_stage_is_write) && gold_u_mshr_stage_match_hit"
               " && !gold_u_mshr_stage_hit && !gold_u_mshr_stage_around && gold_u_mshr_stage_victim_none)")
WINDOW_CUTS = {"bct_waiter_ram": "rtl/bct_waiter_ram.v", "bct_bank_plru": "rtl/bct_bank_plru.v"}
proof("bank28_site", "bct_bank_mutable", 0, BANK_SOURCES + ["tests/formal/tag_ram_window.v"], WINDOW_CUTS,
      "abc pdr", 0, multiclock=False, kind="lemma", free=SWEEP, expose=WINDOW_WAYS + STAGE_SIGNALS,
      assumptions=WINDOW_SAME, asserts=(BANK28_SITE,), attempt=True)
proof("bank28_site_fault", "bct_bank_mutable", 0, BANK_SOURCES + ["tests/formal/tag_ram_window.v"], WINDOW_CUTS,
      "abc pdr", 0, multiclock=False, kind="lemma", free=SWEEP, expose=WINDOW_WAYS + STAGE_SIGNALS,
      assumptions=WINDOW_SAME, asserts=(BANK28_SITE,), defines=("WINDOW_FREE",), expect="FAIL", attempt=True)
# A bounded run of the same lemma, which shows no more than the absence of a short counterexample
proof("bank28_site_bmc", "bct_bank_mutable", 0, BANK_SOURCES + ["tests/formal/tag_ram_window.v"], WINDOW_CUTS,
      "abc bmc3", 40, multiclock=False, kind="lemma", free=SWEEP, expose=WINDOW_WAYS + STAGE_SIGNALS,
      assumptions=WINDOW_SAME, asserts=(BANK28_SITE,), attempt=True, mode="bmc")
# Reach checks on the same setup: a lookup at the window that matches a busy entry, and one that finds no victim
for check, condition in (("match", "gold_u_mshr_stage_match_hit && gold_u_mshr_stage_is_read"),
                         ("full", "gold_u_mshr_stage_victim_none && !gold_u_mshr_stage_around"
                                  " && (gold_u_mshr_stage_is_read || gold_u_mshr_stage_is_write)")):
    proof(f"bank28_reach_{check}", "bct_bank_mutable", 0, BANK_SOURCES + ["tests/formal/tag_ram_window.v"],
          WINDOW_CUTS, "abc pdr", 0, multiclock=False, kind="lemma", free=SWEEP, expose=WINDOW_WAYS + STAGE_SIGNALS,
          assumptions=WINDOW_SAME, expect="FAIL", attempt=True,
          asserts=(f"!(gold_u_mshr_stage_stage_valid && (gold_u_mshr_stage_set == gold_u_tag_pipe_g_way_0__u_ram_window)"
                   f" && {condition})",))

# bank 28 by induction. A filling mark is a tag word with bit 45 set. The view of a way at the window is the newest
# queued word for that set and way, else the word in the macro. Every mark in that view belongs to a busy MSHR entry
# of the same set and way, and the busy entries, the free MSHR reservations and the lookups in the pipeline add up to
# eight. A lookup at the MSHR stage that finds no victim saw eight marks at its compare, or seven and the way that
# the lookup ahead of it took, so nine reservations would be out. The read and compare registers are tied to the
# view, so one step of induction sees what the lookup saw.
# The sweep counter is kept as in the RTL, because the marks of entries that a reset frees are cleared only by the
# sweep passing the window.
WINDOW = "gold_u_tag_pipe_g_way_0__u_ram_window"


def window_mark(way):
    view = f"gold_u_tag_pipe_g_way_{way}__u_ram_word[45]"
    for entry in range(8):
        view = (f"((gold_u_write_queue_valid[{entry}] && (gold_u_write_queue_set_{entry} == {WINDOW})"
                f" && (gold_u_write_queue_way_{entry} == 3'd{way})) ? gold_u_write_queue_word_{entry}[45] : {view})")
    return view


def entry_at(way):
    return " || ".join(f"(gold_u_mshr_busy[{entry}] && (gold_u_mshr_set_{entry} == {WINDOW})"
                       f" && (gold_u_mshr_way_{entry} == 3'd{way}))" for entry in range(8))


def compare_view(way):
    last = (f"(gold_u_mshr_stage_last_push && (gold_u_mshr_stage_last_set == {WINDOW})"
            f" && (gold_u_mshr_stage_last_way == 3'd{way}))")
    return f"({last} ? gold_u_mshr_stage_last_word[45] : gold_u_tag_pipe_compare_words[{way * 46 + 45}])"


MSHR_SUM = ("(({2'd0, gold_u_credits_mshr_count} + gold_u_mshr_busy[0] + gold_u_mshr_busy[1] + gold_u_mshr_busy[2]"
            " + gold_u_mshr_busy[3] + gold_u_mshr_busy[4] + gold_u_mshr_busy[5] + gold_u_mshr_busy[6]"
            " + gold_u_mshr_busy[7] + gold_u_input_stage_valid + gold_u_tag_pipe_read_valid"
            " + gold_u_tag_pipe_compare_valid + gold_u_tag_pipe_out_valid) == 8'd8)"
            " || (!gold_reset_n && (gold_u_credits_mshr_count == 6'd0) && (gold_u_mshr_busy == 8'd0)"
            " && !gold_u_input_stage_valid && !gold_u_tag_pipe_read_valid && !gold_u_tag_pipe_compare_valid"
            " && !gold_u_tag_pipe_out_valid)")
SWEEP_CLEARED = (f"gold_u_tag_pipe_open || (gold_u_tag_pipe_sweep_set <= {WINDOW}) || (("
                 + " || ".join(f"gold_u_tag_pipe_g_way_{way}__u_ram_word[45]" for way in range(8)) + ") == 1'b0)")
READ_HELD = (f"!gold_u_tag_pipe_read_valid || (gold_u_tag_pipe_read_data[42:35] != {WINDOW}) || ("
             + " && ".join(f"(gold_u_tag_pipe_g_way_{way}__u_ram_read_data[45]"
                           f" == gold_u_tag_pipe_g_way_{way}__u_ram_word[45])" for way in range(8)) + ")")
COMPARE_HELD = (f"!gold_u_tag_pipe_compare_valid || (gold_u_tag_pipe_compare_data[42:35] != {WINDOW}) || ("
                + " && ".join(f"({compare_view(way)} == {window_mark(way)})" for way in range(8)) + ")")
MARK_OWNED = tuple(f"!gold_u_tag_pipe_open || !{window_mark(way)} || {entry_at(way)}" for way in range(8))
BANK28_SIGNALS = (WINDOW_WAYS + STAGE_SIGNALS + QUEUE_SIGNALS
                  + tuple(f"u_tag_pipe.g_way?{way}?.u_ram.{name}" for way in range(8) for name in ("word", "read_data"))
                  + tuple(f"u_write_queue.{name}?{entry}?" for entry in range(8) for name in ("set", "way", "word"))
                  + tuple(f"u_mshr.{name}?{entry}?" for entry in range(8) for name in ("set", "way"))
                  + ("u_mshr.busy", "u_mshr.releasing", "u_credits.mshr_count", "u_tag_pipe.sweep_set",
                     "u_tag_pipe.read_data", "u_tag_pipe.compare_data", "u_tag_pipe.compare_words",
                     "u_mshr_stage.last_push", "u_mshr_stage.last_set", "u_mshr_stage.last_way",
                     "u_mshr_stage.last_word", "u_mshr_stage.last_allocate", "u_input.stage_data",
                     "u_tag_pipe.older_allocate", "u_tag_pipe.older_set", "u_tag_pipe.older_way",
                     "u_tag_pipe.compare_recent", "u_tag_pipe.compare_push_here"))
PUSH_HERE = ("!gold_u_tag_pipe_compare_valid || !gold_u_mshr_stage_last_push || (gold_u_tag_pipe_compare_push_here"
             " == (gold_u_mshr_stage_last_set == gold_u_tag_pipe_compare_data[42:35]))")
BANK28_INVARIANTS = (QUEUE_SUM, QUEUE_CLOSED, QUEUE_PACKED, "!gold_u_write_queue_valid[7]", RELEASING_BUSY, MSHR_SUM,
                  SWEEP_CLEARED, READ_HELD, COMPARE_HELD, PUSH_HERE)


# Room for the allocation window. A way that a lookup of the last four cycles allocated and that shows no mark in the
# view was write-allocated, or freed since, and either way its lookup's MSHR reservation came back. The lookup that
# was admitted after it found a free reservation, so such ways of its set never outnumber the free reservations and
# the lookups admitted behind it. With the marks owned by busy entries, a lookup at the compare then sees at most
# seven ways of its set taken, or six while a lookup is at the MSHR stage.
def unmarked(way):
    return "(" + " || ".join(f"(({way}) == 3'd{index}) && !{window_mark(index)}" for index in range(8)) + ")"


def taken(valid, set_bits, way):
    return f"{{7'd0, ({valid} && ({set_bits} == {WINDOW}) && {unmarked(way)})}}"


COUNT = "{2'd0, gold_u_credits_mshr_count}"
LAST_TAKEN = taken("gold_u_mshr_stage_last_allocate", "gold_u_mshr_stage_last_set", "gold_u_mshr_stage_last_way")
OLDER_TAKEN = taken("gold_u_tag_pipe_older_allocate", "gold_u_tag_pipe_older_set", "gold_u_tag_pipe_older_way")
COMPARE_TAKEN = " + ".join(
    f"{{7'd0, ((gold_u_tag_pipe_compare_recent[{way}] || (gold_u_mshr_stage_last_allocate"
    f" && (gold_u_mshr_stage_last_set == {WINDOW}) && (gold_u_mshr_stage_last_way == 3'd{way})))"
    f" && !{window_mark(way)})}}"
    for way in range(8))
ROOM_INPUT = (f"!gold_u_input_stage_valid || (gold_u_input_stage_data[42:35] != {WINDOW})"
              f" || ({LAST_TAKEN} <= {COUNT})")
ROOM_READ = (f"!gold_u_tag_pipe_read_valid || (gold_u_tag_pipe_read_data[42:35] != {WINDOW})"
             f" || (({LAST_TAKEN} + {OLDER_TAKEN}) <= ({COUNT} + {{7'd0, gold_u_input_stage_valid}}))")
ROOM_COMPARE = (f"!gold_u_tag_pipe_compare_valid || (gold_u_tag_pipe_compare_data[42:35] != {WINDOW})"
                f" || (({COMPARE_TAKEN}) <= ({COUNT} + {{7'd0, gold_u_input_stage_valid}}"
                f" + {{7'd0, gold_u_tag_pipe_read_valid}}))")
WINDOW_ROOM = (ROOM_INPUT, ROOM_READ, ROOM_COMPARE)

# No lookup at the window finds its set without a way to take, so neither RETRY for a full set nor the take-over of a
# freed way is reached.
FULL_SET = (f"!(gold_u_mshr_stage_stage_valid && (gold_u_mshr_stage_set == {WINDOW})"
            " && (gold_u_mshr_stage_stage_victim_none || gold_u_mshr_stage_victim_none))")


def bank28(name, mutant, asserts, assumptions, depth, engine="smtbmc yices", **options):
    proof(name, "bct_bank_mutable", mutant, BANK_SOURCES + ["tests/formal/tag_ram_window.v"], WINDOW_CUTS,
          engine, depth, multiclock=False, kind="lemma", expose=BANK28_SIGNALS,
          assumptions=WINDOW_SAME + assumptions, asserts=asserts, **options)


# Each layer assumes only what an earlier layer proves. The marks are proved one way at a time, since each way's
# assertion is inductive on its own and the eight together did not finish in 600 s.
bank28("bank28_invariants", 0, BANK28_INVARIANTS, (), 3)
bank28("bank28_invariants_fault", 6, BANK28_INVARIANTS, (), 3, expect="REFUTED")
for way in range(8):
    bank28(f"bank28_marks{way}", 0, (MARK_OWNED[way],), BANK28_INVARIANTS, 2)
bank28("bank28_marks_fault", 96, (MARK_OWNED[0],), BANK28_INVARIANTS, 2, expect="REFUTED")
bank28("bank28_room", 0, WINDOW_ROOM, BANK28_INVARIANTS + MARK_OWNED, 2)
bank28("bank28_room_fault", 902, WINDOW_ROOM, BANK28_INVARIANTS + MARK_OWNED, 2, expect="REFUTED")
bank28("bank28_site_kind", 0, (BANK28_SITE,), BANK28_INVARIANTS + MARK_OWNED + WINDOW_ROOM, 2)
bank28("bank28_site_kind_fault", 901, (BANK28_SITE,), BANK28_INVARIANTS + MARK_OWNED + WINDOW_ROOM, 2,
       expect="REFUTED")
bank28("bank28_full_set", 0, (FULL_SET,), BANK28_INVARIANTS + MARK_OWNED + WINDOW_ROOM, 2)
bank28("bank28_full_set_fault", 901, (FULL_SET,), BANK28_INVARIANTS + MARK_OWNED + WINDOW_ROOM, 2, expect="REFUTED")
# A read at the window that matches a busy entry reaches the MSHR stage after the sweep, with everything assumed that
# the site proof assumes, so neither the model nor those assumptions shut out the lookups that the lemma is about
bank28("bank28_reach_sweep", 0, ("!(gold_u_mshr_stage_stage_valid && (gold_u_mshr_stage_set == " + WINDOW + ")"
                                 " && gold_u_mshr_stage_match_hit && gold_u_mshr_stage_is_read)",),
       BANK28_INVARIANTS + MARK_OWNED + WINDOW_ROOM, 0, engine="abc pdr", expect="FAIL")
bank28("bank28_joint", 0, BANK28_INVARIANTS + MARK_OWNED + WINDOW_ROOM + (BANK28_SITE,), (), 2, attempt=True)
proof("top5", "egress_env", 5, EGRESS_SOURCES, {"bct_fifo_ram": "rtl/bct_fifo_ram.v"}, SCORR_PDR, 0)
proof("top5_fault", "egress_env", 93, EGRESS_SOURCES, {"bct_fifo_ram": "rtl/bct_fifo_ram.v"}, SCORR_PDR, 0,
      expect="FAIL")


# PATCHED RTL
# With --rtl, every file named under rtl/ is read from that folder instead. With --patched as well, the folder holds
# the top's RTL of release 1.3, whose egress and ingress carry the flush tag, and the environments connect it.
PATCHED_PROOFS = ["top5", "top5_fault", "bank_quiet", "bank_quiet_fault", "top99_site", "top99_site_fault"]
SETTINGS = {"rtl": None, "defines": ()}


def rtl_path(entry):
    if SETTINGS["rtl"] and entry.startswith("rtl/"):
        return SETTINGS["rtl"] / entry[len("rtl/"):]
    return ROOT / entry


def source_path(build, entry):
    if entry.startswith("build:"):
        return build / "gen" / entry[len("build:"):]
    return rtl_path(entry)


def escaped(name):
    return "\\" + name + " "


def plain(name):
    return re.sub(r"\W", "_", name).strip("_")


def build_copy(build, spec, work, role, mutant):
    script = work / f"{role}.ys"
    lines = []
    defines = "".join(f" -D{name}" for name in tuple(spec["defines"]) + SETTINGS["defines"])
    for entry in spec["sources"]:
        lines.append(f"read_verilog -sv -formal{defines} {source_path(build, entry)}")
    for module, path in spec["cuts"].items():
        lines.append(f"read_verilog -lib {rtl_path(path)}")
    lines += [
        f"hierarchy -check -top {spec['top']} -chparam MUTANT {mutant}",
        "proc",
        "flatten",
        "opt_clean",
    ]
    for module in spec["cuts"]:
        lines.append(f"expose -evert t:{module}")
    lines += [
        "memory -nomap",
        "memory_map",
        "opt_clean",
        "setundef -undriven -anyseq",
        f"write_json {work / (role + '_cut.json')}",
    ]
    for signal in spec["free"]:
        lines.append(f"expose -cut w:{signal}")
    if spec["registers"]:
        lines.append("expose -dff")
    for signal in spec["expose"]:
        lines.append(f"expose w:{signal}")
    lines += [
        f"rename {spec['top']} {role}",
        "setundef -zero -init",
        f"write_rtlil {work / (role + '.il')}",
        f"write_json {work / (role + '.json')}",
    ]
    script.write_text("\n".join(lines) + "\n")
    log = work / f"{role}.log"
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-q", "-l", str(log) + ".full", "-s", str(script)], stdout=handle,
                                stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"yosys failed on {role}, see {log}")
    ports = json.loads((work / f"{role}.json").read_text())["modules"][role]["ports"]
    cut_ports = set(json.loads((work / f"{role}_cut.json").read_text())["modules"][spec["top"]]["ports"])
    return {name: (port["direction"], len(port["bits"]), name in cut_ports) for name, port in ports.items()}


def write_wrapper(spec, ports, work):
    cut_prefixes = {}
    for name, (direction, width, original) in ports.items():
        if "." in name and original:
            instance, pin = name.rsplit(".", 1)
            cut_prefixes.setdefault(instance, set()).add(pin)

    declarations = []
    connections = {"gold": [], "gate": []}
    checks = []
    inputs = []
    registers = 0
    for name, (direction, width, original) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            signal = plain(name)
            inputs.append(f"    input wire {vector}{signal}")
            for role in connections:
                connections[role].append(f"        .{escaped(name)}({signal})")
        else:
            for role in connections:
                signal = f"{role}_{plain(name)}"
                declarations.append(f"    wire {vector}{signal};")
                connections[role].append(f"        .{escaped(name)}({signal})")
            check = f"assert (gold_{plain(name)} == gate_{plain(name)});"
            if not original and name in spec["relaxed"]:
                if spec["relaxed"][name]:
                    checks.append(f"        if ({spec['relaxed'][name]}) {check}")
            elif not original and name in spec["expose"]:
                pass
            elif not original:
                registers += 1
                checks.append("        " + check)
            elif "." not in name:
                checks.append("        " + check)

    # Cut instances: compare their inputs where they take effect
    for instance, pins in sorted(cut_prefixes.items()):
        rules = None
        for module, module_rules in CUT_RULES.items():
            if {pin for pin, _ in module_rules} <= pins:
                rules = module_rules
        if rules is None:
            sys.exit(f"no cut rule matches {instance} ({sorted(pins)})")
        for pin, condition in rules:
            name = f"{instance}.{pin}"
            if ports[name][0] != "output":
                sys.exit(f"{name} is not an input of the cut instance")
            check = f"assert (gold_{plain(name)} == gate_{plain(name)});"
            if condition:
                expression = re.sub(r"\b(\w+)\b", lambda m: f"gold_{plain(instance + '.' + m.group(1))}", condition)
                check = f"if ({expression}) {check}"
            checks.append("        " + check)

    unused = set(spec["relaxed"]) - {name for name, port in ports.items() if not port[2]}
    if unused:
        sys.exit(f"relaxed registers not found: {sorted(unused)}")
    text = ["// Generated by tests/formal/proofs.py; do not edit.", "module miter ("]
    text.append(",\n".join(inputs))
    text.append(");")
    text += declarations
    for role in ("gold", "gate"):
        text.append(f"    {role} u_{role} (")
        text.append(",\n".join(connections[role]))
        text.append("    );")
    text.append("    always @* begin")
    text += checks
    for helper in spec["helpers"]:
        text.append(f"        assert ({helper});")
    for assumption in spec["assumptions"]:
        text.append(f"        assume ({assumption});")
    text.append("    end")
    text.append("endmodule")
    (work / "miter.sv").write_text("\n".join(text) + "\n")
    return len(checks)


def write_lemma(spec, ports, work):
    inputs = []
    lines = []
    connections = []
    for name, (direction, width, original) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        signal = plain(name) if direction == "input" else f"gold_{plain(name)}"
        if direction == "input":
            inputs.append(f"    input wire {vector}{signal}")
        else:
            lines.append(f"    wire {vector}{signal};")
        connections.append(f"        .{escaped(name)}({signal})")
    text = ["// Generated by tests/formal/proofs.py; do not edit.", "module lemma ("]
    text.append(",\n".join(inputs))
    text.append(");")
    text += lines
    text.append("    gold u_gold (")
    text.append(",\n".join(connections))
    text.append("    );")
    text.append("    always @* begin")
    for expression in spec["asserts"]:
        text.append(f"        assert ({expression});")
    for assumption in spec["assumptions"]:
        text.append(f"        assume ({assumption});")
    text.append("    end")
    text.append("endmodule")
    (work / "lemma.sv").write_text("\n".join(text) + "\n")
    return len(spec["asserts"])


def write_sby(name, spec, work):
    mode = spec["mode"]
    options = [f"mode {mode}"]
    if spec["multiclock"]:
        options.append("multiclock on")
    if spec["depth"]:
        options.append(f"depth {spec['depth']}")
    options.append(f"timeout {spec['timeout']}")
    if spec["kind"] == "miter":
        # The optimizer marks mux inputs that no select can reach as x. They never reach an output, so they are
        # set to zero before the model is written.
        script = ["read_rtlil gold.il", "read_rtlil gate.il", "read_verilog -formal miter.sv", "prep -top miter",
                  "opt -full", "techmap", "opt -fast", "setundef -zero", "opt_clean"]
        files = [str(work / "gold.il"), str(work / "gate.il"), str(work / "miter.sv")]
    elif spec["asserts"]:
        script = ["read_rtlil gold.il", "read_verilog -formal lemma.sv", "prep -top lemma", "flatten", "delete -output",
                  "opt -full", "techmap", "opt -fast", "setundef -anyseq", "opt_clean"]
        files = [str(work / "gold.il"), str(work / "lemma.sv")]
    else:
        # The lemma asserts inside its wrapper, so the pins of the cut instances are dropped, and a constant x that
        # the optimizer leaves becomes a free value, which only widens what the lemma covers.
        script = ["read_rtlil gold.il", "prep -top gold", "delete -output", "opt -full", "techmap", "opt -fast",
                  "setundef -anyseq", "opt_clean"]
        files = [str(work / "gold.il")]
    text = ["[options]"] + options + ["", "[engines]", spec["engine"], "", "[script]"] + script + ["", "[files]"]
    text += files + [""]
    (work / f"{name}.sby").write_text("\n".join(text))
    return mode


def run(name, build):
    spec = PROOFS[name]
    work = build / name
    work.mkdir(parents=True, exist_ok=True)
    gold_ports = build_copy(build, spec, work, "gold", 0 if spec["kind"] == "miter" else spec["mutant"])
    checks = 0
    if spec["kind"] == "miter":
        gate_ports = build_copy(build, spec, work, "gate", spec["mutant"])
        if gold_ports != gate_ports:
            sys.exit(f"{name}: the two copies have different ports")
        checks = write_wrapper(spec, gold_ports, work)
    elif spec["asserts"]:
        checks = write_lemma(spec, gold_ports, work)
    write_sby(name, spec, work)
    start = time.time()
    result = subprocess.run(["sby", "-f", f"{name}.sby"], cwd=work, capture_output=True, text=True)
    seconds = time.time() - start
    (work / "sby.log").write_text(result.stdout + result.stderr)
    status = "ERROR"
    status_file = work / name / "status"
    if status_file.exists():
        status = status_file.read_text().split()[0]
    summary = [line for line in result.stdout.splitlines() if "summary" in line or "DONE" in line]
    # A fault under k-induction may fail only the induction step, which still means the setup rejects it.
    refuted = status == "FAIL" or (status == "ERROR" and "counterexample trace [induction]" in result.stdout)
    if spec["expect"] == "REFUTED":
        status = "REFUTED" if refuted else status
    verdict = "ok" if status == spec["expect"] else "FAILED"
    line = (f"{name}: {status} (expected {spec['expect']}) {verdict}, mutant {spec['mutant']}, engine "
            f"'{spec['engine']}', {checks} assertions, {seconds:.1f} s")
    return verdict == "ok", line, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/formal")
    parser.add_argument("--list", action="store_true")
    parser.add_argument("--attempts", action="store_true", help="run the setups that are known not to finish")
    parser.add_argument("--rtl", help="folder read in place of rtl/")
    parser.add_argument("--patched", action="store_true", help="the folder holds the patched RTL of release 1.3")
    parser.add_argument("--stall", action="store_true", help="the folder also holds the bank's RTL of release 1.5")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    if args.patched and not args.rtl:
        parser.error("--patched needs --rtl")
    if args.stall and not args.patched:
        parser.error("--stall needs --patched")
    if args.rtl:
        SETTINGS["rtl"] = pathlib.Path(args.rtl).resolve()
    if args.patched:
        SETTINGS["defines"] = ("FLUSH_TAG",)
        chosen = args.names or PATCHED_PROOFS
    else:
        chosen = args.names or [name for name, spec in PROOFS.items() if spec["attempt"] == args.attempts]
    if args.list:
        print(" ".join(chosen))
        return
    build = pathlib.Path(args.build).resolve()
    generate = [sys.executable, str(ROOT / "tests/formal/mutants.py"), "--root", str(ROOT), "--out", str(build / "gen")]
    if args.rtl:
        generate += ["--rtl", str(SETTINGS["rtl"])]
    if args.patched:
        generate.append("--patched")
    if args.stall:
        generate.append("--stall")
    subprocess.run(generate + GENERATED, check=True)
    failed = 0
    lines = []
    for name in chosen:
        passed, line, summary = run(name, build)
        print(line)
        for entry in summary:
            print("    " + entry)
        lines.append(line)
        failed += not passed
    commit = subprocess.run(["git", "-C", str(ROOT), "describe", "--always", "--dirty"], capture_output=True,
                            text=True).stdout.strip()
    lines = [f"{time.strftime('%Y-%m-%d %H:%M')} {commit} {line}" for line in lines]
    with open(build / "results.txt", "a") as handle:
        handle.write("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
