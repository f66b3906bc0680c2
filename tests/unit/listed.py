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
