import json


def tally(cases, check):
    """run every case; a case with a "miss" entry is a listed failure, reported, and counts as failed
    only when it passes, so that its listing is revisited"""
    passed = 0
    failed = 0
    misses = 0
    for path in cases:
        miss = json.loads(path.read_text()).get("miss")
        result = check(path)
        if miss and not result:
            print(f"  listed miss: {miss}")
            misses += 1
        elif miss:
            print(f"  listed as a miss but passes: {miss}")
            failed += 1
        elif result:
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed, {misses} listed misses")
    return 0 if failed == 0 and passed + misses == len(cases) else 1


def path_cycles(case, cycles):
    """path_valid pulses as (cycle, shift), given as a delay after a pair reaches the input register"""
    return [(cycles[pair] + 1 + delay, shift) for pair, delay, shift in case.get("paths", [])]


def path_shift(frame, cef, following, paths, in_cycle, stream_length):
    """the window shift of the frame that starts at pair cef: the last path pulse after its cef start,
    before its block 0 window ends and before the next cef start"""
    block_end = cef + frame.FIRST_WINDOW_PAIRS + 2 * frame.BLOCK_PAIRS - 1
    shift = 0
    for cycle, value in paths:
        if in_cycle[cef] < cycle < in_cycle[min(block_end, len(in_cycle) - 1)] and (
                following == stream_length or cycle < in_cycle[following]):
            shift = value
    return block_end, shift
