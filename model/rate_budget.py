#!/usr/bin/env python3
"""Cycle estimate of the engine for a case: bins a cycle with speculation stalls and replays."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cabac_model import decode_case, load_case, statistics  # noqa: E402
from syntax import CODE_BYPASS, CODE_END_OF_SLICE, CODE_MARKER, KIND_CHROMA_4X4, KIND_LUMA_4X4  # noqa: E402
from tables import CTX  # noqa: E402

RECORDS_PER_CYCLE = 4
BYPASS_PER_CYCLE = 4
REPLAY_RESTORE = 3
SLOTS = 6
TARGET = 1.1


def saved_sets():
    """Saved context sets of the three speculation kinds, as the estimate assumes them."""
    last_x = CTX["last_sig_coeff_x_prefix"]
    last_y = CTX["last_sig_coeff_y_prefix"]
    sig = CTX["sig_coeff_flag"]
    gt1 = CTX["coeff_abs_level_greater1_flag"]
    gt2 = CTX["coeff_abs_level_greater2_flag"]
    luma_4x4 = ({CTX["transform_skip_flag"]} | {last_x + i for i in range(3)} | {last_y + i for i in range(3)}
                | {sig + i for i in range(9)} | {gt1 + i for i in range(4)} | {gt2})
    chroma_4x4 = ({CTX["transform_skip_flag"] + 1} | {last_x + 15 + i for i in range(3)}
                  | {last_y + 15 + i for i in range(3)} | {sig + 27 + i for i in range(9)}
                  | {gt1 + 16 + i for i in range(4)} | {gt2 + 4})
    common_8x8 = ({last_x + 3 + i for i in range(3)} | {last_y + 3 + i for i in range(3)}
                  | {CTX["coded_sub_block_flag"], CTX["coded_sub_block_flag"] + 1}
                  | {gt1 + 8 + i for i in range(8)} | {gt2 + 2, gt2 + 3}
                  | {CTX["cbf_luma"], CTX["cbf_luma"] + 1} | {sig})
    luma_8x8 = {scan: common_8x8 | {sig + (9 if scan == 0 else 15) + i for i in range(6)} for scan in range(3)}
    return luma_4x4, luma_8x8, chroma_4x4


def estimate(substreams, round_trip):
    """Walk the decoded records: a cycle carries one regular bin, up to four bypass bins or one terminate bin,
    and up to four records in all. Information records and markers fill free places of a cycle."""
    luma_4x4, luma_8x8, chroma_4x4 = saved_sets()
    cycles = 0
    stall_cycles = 0
    replay_cycles = 0
    bins = 0
    for sub in substreams:
        replays = {s["record_index"] for s in sub.speculations if s["replay"]}
        open_checkpoints = []
        used = RECORDS_PER_CYCLE
        bypass_cycle = False
        for index, record in enumerate(sub.records):
            code = (record >> 7) & 0xFF
            if index in replays:
                # the wrong path runs until the mismatch comes back, then the restore
                cycles += round_trip + REPLAY_RESTORE
                replay_cycles += round_trip + REPLAY_RESTORE
                used = RECORDS_PER_CYCLE
            open_checkpoints = [c for c in open_checkpoints if c[0] > cycles]

            if code < CODE_BYPASS:
                blocked = [c for c in open_checkpoints if code not in c[1]]
                if blocked:
                    wait = max(c[0] for c in blocked) - cycles
                    stall_cycles += wait
                    cycles += wait
                cycles += 1
                bins += 1
                used = 1
                bypass_cycle = False
            elif CODE_BYPASS <= code < CODE_END_OF_SLICE:
                if not (bypass_cycle and used < RECORDS_PER_CYCLE):
                    cycles += 1
                    used = 0
                    bypass_cycle = True
                used += 1
                bins += 1
            elif code in (CODE_END_OF_SLICE, CODE_END_OF_SLICE + 1):
                cycles += 1
                bins += 1
                used = 1
                bypass_cycle = False
            else:
                if code == CODE_MARKER:
                    if len(open_checkpoints) >= SLOTS:
                        wait = min(c[0] for c in open_checkpoints) - cycles
                        stall_cycles += wait
                        cycles += wait
                        open_checkpoints = [c for c in open_checkpoints if c[0] > cycles]
                    tag = record & 0x7F
                    kind = (tag >> 2) & 3
                    allowed = luma_4x4 if kind == KIND_LUMA_4X4 else chroma_4x4 if kind == KIND_CHROMA_4X4 \
                        else luma_8x8[tag & 3]
                    open_checkpoints.append((cycles + round_trip, allowed))
                if used >= RECORDS_PER_CYCLE:
                    cycles += 1
                    used = 0
                    bypass_cycle = False
                used += 1
    return {"cycles": cycles, "bins": bins, "rate": bins / cycles, "stall_cycles": stall_cycles,
            "replay_cycles": replay_cycles}


def ideal(stats):
    return stats["regular"] + stats["terminate"] + stats["bypass"] / BYPASS_PER_CYCLE


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", nargs="?", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                                 "..", "tests", "cases", "workload"))
    parser.add_argument("--round-trip", type=int, action="append")
    args = parser.parse_args()
    substreams, _ = load_case(args.case)
    decode_case(substreams)
    stats = statistics(substreams)
    print(f"bins {stats['bins']}: regular {stats['regular']}, bypass {stats['bypass']}, "
          f"terminate {stats['terminate']}; speculated {stats['speculated']}, replays {stats['replays']}")
    print(f"no speculation cost: {stats['bins'] / ideal(stats):.3f} bins a cycle")
    for round_trip in args.round_trip or [5, 8, 12]:
        result = estimate(substreams, round_trip)
        overhead = (result["cycles"] - ideal(stats)) / stats["bins"]
        # bins a cycle = 1 / (1 - 0.75 * bypass share + overhead), at the case's speculation overhead
        needed = (1 + overhead - 1 / TARGET) / (1 - 1 / BYPASS_PER_CYCLE)
        print(f"round trip {round_trip:2d}: {result['cycles']} cycles, {result['rate']:.3f} bins a cycle, "
              f"speculation stalls {result['stall_cycles']}, replay cycles {result['replay_cycles']}, "
              f"overhead {overhead:.4f} cycles a bin, bypass share for {TARGET}: {100 * needed:.1f}%")


if __name__ == "__main__":
    main()
