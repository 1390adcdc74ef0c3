#!/usr/bin/env python3
# The gates of the metal fix against the patched RTL's rules, over every value of their inputs.
# With --released, the released gates of ERROR.RESP are taken instead, which must differ.

import argparse
import itertools
import sys


def resp_rule(reset_n, frame_start, beat, old, response):
    if not reset_n:
        return 0
    if frame_start:
        return response if beat and response else 0
    if beat and response > old:
        return response
    return old


def resp_gates(reset_n, frame_start, beat, old, response, released):
    a1, a0 = old >> 1, old & 1
    p1, p0 = beat & (response >> 1), beat & (response & 1)
    kept_low = a0 & (1 - frame_start)
    if released:
        upper = p1 & reset_n & (1 - kept_low) | a1 & (1 - frame_start) & reset_n
        lower = (kept_low | p0) & (kept_low | (1 - a1) | frame_start) & reset_n
        return upper << 1 | lower
    upper_or_beat = 1 - ((1 - p1) & a1)
    lower_kept = 1 - ((1 - a1) & p1)
    lower_masked = kept_low & lower_kept
    upper = p1 & reset_n & upper_or_beat | a1 & (1 - frame_start) & reset_n
    lower = (lower_masked | p0) & (kept_low | upper_or_beat | frame_start) & reset_n
    return upper << 1 | lower


def seen_rule(presetn, axi_error, seen, clear):
    if not presetn:
        return 0
    if axi_error:
        return 1
    return 0 if clear else seen


def seen_gates(presetn, axi_error, seen, clear):
    hold = 1 - ((1 - seen or clear) and (1 - axi_error))
    return 1 - ((1 - presetn) | (1 - hold))


def read_rule(status_word, seen, axi_error, old_bit):
    return old_bit | (status_word & (seen | axi_error))


def read_gates(status_word, seen, axi_error, old_bit):
    read = 1 - ((1 - seen) & (1 - axi_error))
    return status_word & read | old_bit & old_bit


def main():
    parser = argparse.ArgumentParser(description="gates of the metal fix against the RTL's rules")
    parser.add_argument("--released", action="store_true")
    args = parser.parse_args()

    misses = 0
    for reset_n, frame_start, beat, old, response in itertools.product((0, 1), (0, 1), (0, 1), range(4), range(4)):
        if resp_gates(reset_n, frame_start, beat, old, response, args.released) != \
                resp_rule(reset_n, frame_start, beat, old, response):
            misses += 1
            print("FAIL: ERROR.RESP, reset_n %d, frame start %d, beat %d, old %d, response %d" % (
                reset_n, frame_start, beat, old, response))
    for values in itertools.product((0, 1), repeat=4):
        if seen_gates(*values) != seen_rule(*values):
            misses += 1
            print("FAIL: ERROR_SEEN, presetn %d, AXI_ERROR %d, seen %d, clear %d" % values)
        if read_gates(*values) != read_rule(*values):
            misses += 1
            print("FAIL: read bit 6, STATUS %d, seen %d, AXI_ERROR %d, old bit %d" % values)
    print("metal gate table: 128 values of ERROR.RESP, 16 of ERROR_SEEN and 16 of the read bit, %d misses" % misses)
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
