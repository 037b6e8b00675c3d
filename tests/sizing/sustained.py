#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from gen_matcher_cases import Case, geometry_entry, tick_words, write_tables  # noqa: E402
from matcher import ADDR_FRAME_HEIGHT, ADDR_THRESHOLD_C, MatcherModel, U_START, V_START  # noqa: E402

TICKS = 40
FIRST_TICK = 0x1000


def sustained(lanes, height, seed):
    case = Case("sustained", seed)
    case.model = MatcherModel(lanes)
    rng = case.rng

    # every channel's segments of one frame
    write_tables(case, [geometry_entry(0, n, height) for n in range(200)],
                 [geometry_entry(1, n, height) for n in range(200)])
    case.write(ADDR_FRAME_HEIGHT, height)

    # Frame segments span whole faces, so a firing collection wire completes crossings for most induction hits.
    # The threshold passes about one collection hit in twenty, which keeps the candidate port from setting the rate.
    case.write(ADDR_THRESHOLD_C, 3900)
    case.hits_wait_cfg()

    # 75 hits a tick without a gap, measured over ticks 4 to 37
    for k in range(TICKS):
        if k == 4:
            case.window_start()
        channels = rng.sample(range(0, 240), 6)
        channels += rng.sample(range(U_START, V_START), 33)
        channels += rng.sample(range(V_START, 640), 36)
        for word in tick_words(FIRST_TICK + k, channels, rng, (1, 4095)):
            case.hit(word)
        if k == TICKS - 3:
            case.window_end()
    case.check_counters()
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--frame-height", type=int, default=198)
    parser.add_argument("--seed", type=int, default=1515)
    args = parser.parse_args()

    case = sustained(args.lanes, args.frame_height, args.seed)
    steps, writes, words, candidates, hits = case.save(args.out)
    print(f"sustained: LANES {args.lanes}, frame {args.frame_height}, {hits} hits, {candidates} candidates, "
          f"{words} words expected")


if __name__ == "__main__":
    main()
