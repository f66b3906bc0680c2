import re

# Edges count from the unit clock edge that takes in_first, and a window's first word reaches the
# input register of a delay-line stage on its arrival edge. The line is written from the next edge
# and read for the last time DELAY + 253 edges after the arrival edge. The gate opens two edges
# before the first write and closes three edges after the last read.
LAST_READ = 253
OPEN_EARLY = 2
CLOSE_LATE = 3

# The unit sets its register on every kept in_first, so the gate also passes edge 1 of every kept
# window, even where no older window holds the line open and the window needs it only later.
OPEN_ON_KEPT_FIRST = True


def fft_arrival(stage):
    """arrival edge of FFT lane stage `stage`"""
    edge = 1
    for s in range(1, stage):
        edge += (256 >> s) + 1
        if s % 2 == 0:
            edge += 3
    return edge


def ifft_arrival(stage):
    """arrival edge of IFFT lane stage `stage`, after the cross-lane butterfly and multiplier"""
    edge = 5
    for s in range(1, stage):
        edge += (1 << (s - 1)) + 1
        if s % 2 == 0:
            edge += 3
    return edge


def fft_delay(stage):
    return 256 >> stage


def ifft_delay(stage):
    return 1 << (stage - 1)


def need(arrival, delay):
    """first and last edge of a window's own use of the line, with the gate's margins"""
    return arrival + 1 - OPEN_EARLY, arrival + delay + LAST_READ + CLOSE_LATE


def gate_edges(edges, arrival, delay):
    """number of edges the gate passes, from (reset, kept in_first) per unit clock edge"""
    first, last = need(arrival, delay)
    passed = 0
    start = None
    held = False
    for index, (reset, kept) in enumerate(edges):
        # decided on the edge before, so only windows seen by then count
        if start is not None:
            age = index - start
            opened = age >= first or (held and age >= 1) or (OPEN_ON_KEPT_FIRST and age == 1)
            passed += int(age <= last and opened)

        # a window that starts while an older one still needs the line needs it from edge 1
        if reset:
            start = None
        elif kept:
            held = start is not None and index + 1 - start <= last
            start = index
    return passed


def check_line_edges(output, edges, stages, arrival, delay, pattern, ports, indent=""):
    """compare the bench's edge counts at both ports of both lanes with the rule, one line a stage"""
    passed = 0
    failed = 0
    counts = []
    for stage in stages:
        expected = gate_edges(edges, arrival(stage), delay(stage))
        found = re.search(pattern.format(stage=stage), output, re.MULTILINE)
        seen = [int(value) for value in found.groups()] if found else []
        if seen == [expected] * 4:
            passed += 1
        else:
            print(f"{indent}line {stage} clock edges {seen or 'missing'}, expected {expected} ({ports})")
            failed += 1
        counts.append(str(expected))
    print(f"{indent}line clock edges expected (stages {stages[0]} to {stages[-1]}): {', '.join(counts)}")
    return passed, failed
