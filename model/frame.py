import math
import sys
from concurrent.futures import ProcessPoolExecutor
from dataclasses import dataclass, field

from fixed import package_parameter

CORE_PERIOD_PS = 909
CEF_PAIRS = 576
WINDOW_PAIRS = 256
BUFFER_PAIRS = 512
BLOCK_PAIRS = 224
SYMBOL_PAIRS = 16
SYMBOLS_PER_BLOCK = 14
LEAD_PAIRS = 16
FIRST_WINDOW = -2
FIRST_WINDOW_PAIRS = CEF_PAIRS + LEAD_PAIRS + BLOCK_PAIRS * (FIRST_WINDOW + 1)

# the new grid starts one window earlier when the old window in progress ends this close to the cef start
EARLY_WINDOW_LIMIT = 32

# core cycles from the decision to start a window to its in_first at the fft
TAKE_CYCLES = 5

# core cycles from the ifft output of a symbol's last word to the earliest word_valid of it
EGRESS_CHECK_CYCLES = 8

# longest pause of the pair stream inside a frame that is not an afe gap
GAP_CYCLES = 8

# the estimate's last pair, counted from the cef pair, and core cycles from its fifo output to path_valid
ESTIMATE_LAST_PAIR = 543
PATH_CYCLES = 52

# core cycles without a pair before the frame's last kept window is pushed, or a dummy window starts
IDLE_PUSH = 16

# core cycles the chain stays free before a dummy window starts while no kept window is to come
DUMMY_IDLE = 64

# core cycles from a release to the end of its burst, which a release abort waits out
BURST_CYCLES = 20

# shortest spacing of two releases, because the head entry is read again after each one
RELEASE_SPACING = 2


def chain_latency():
    return (package_parameter("FFT_LATENCY")
            + package_parameter("EQ_LATENCY")
            + package_parameter("IFFT_LATENCY"))


def release_delay():
    return package_parameter("RELEASE_DELAY")


@dataclass
class Window:
    end_pair: int
    frame: int
    block: int
    keep: bool
    push_cycle: int = None
    start_cycle: int = None
    owner: int = None
    shift: int = 0
    dummy: bool = False
    push: str = None
    pushed_keep: bool = None


@dataclass
class Symbol:
    frame: int
    index: int
    block: int
    last_pair: int
    complete_cycle: int = None
    ready_cycle: int = None


@dataclass
class Frame:
    number: int
    cef_pair: int
    frame_bits: int
    symbols: list = field(default_factory=list)
    complete_blocks: int = None
    break_cycle: int = None
    shift: int = 0


@dataclass
class Stream:
    cycles: list
    pairs: list
    cef: set
    drops: list
    losses: list = field(default_factory=list)
    disabled: list = field(default_factory=list)
    written: list = None


def pair_cycles(pair_count, afe_period_ps=2272, gaps=None, crossing_cycles=4, phase_ps=0):
    gaps = gaps or {}
    cycles = []
    extra = 0
    last = -1
    for word in range((pair_count + 1) // 2):
        extra += gaps.get(word, 0)
        edge = (word + extra) * afe_period_ps + phase_ps
        available = math.floor(edge / CORE_PERIOD_PS) + 1 + crossing_cycles
        for _ in range(2):
            last = max(available, last + 1)
            cycles.append(last)
    return cycles[:pair_count]


def accepted_stream(cycles, cef_pairs, start_cycles=(), disabled_cycles=(), lost_cycles=()):
    disabled = set(disabled_cycles)
    lost = set(lost_cycles)
    pairs = [pair for pair, cycle in enumerate(cycles) if cycle not in disabled and cycle not in lost]
    cef = {position for position, pair in enumerate(pairs) if pair in set(cef_pairs)}
    return Stream([cycles[pair] for pair in pairs], pairs, cef, sorted(set(start_cycles)), sorted(lost),
                  sorted(disabled))


def path_events(stream, shifts):
    """path_valid of every estimate that completes with a shift, as (cycle, shift)"""
    events = []
    starts = sorted(stream.cef)
    for number, cef in enumerate(starts):
        shift = shifts.get(cef, 0)
        last = cef + ESTIMATE_LAST_PAIR
        following = starts[number + 1] if number + 1 < len(starts) else None
        if not shift or last >= len(stream.cycles) or (following is not None and following <= last):
            continue
        cycle = stream.cycles[last] + PATH_CYCLES

        # a cef start abandons the coefficient computation
        if following is not None and stream.cycles[following] < cycle:
            continue
        events.append((cycle, shift))
    return events


@dataclass
class Pending:
    start: int
    window: Window


class BlockBuffer:
    """window control of the block buffer, cycle by cycle

    Cycles are numbered as the crossing fifo puts pairs out, so a pair of cycle c is the input register's
    pair in cycle c + 1. Positions count the pairs that the buffer takes, which is also its write address.
    """

    def __init__(self, stream, frame_bits, latency, dummy_idle=DUMMY_IDLE, paths=()):
        self.stream = stream
        self.register_bits = frame_bits
        self.history_length = (latency + 240 + 255) // WINDOW_PAIRS - 1
        self.dummy_idle = dummy_idle
        self.paths = dict(paths)
        self.frames = []
        self.windows = []
        self.written = [None] * len(stream.cycles)
        self.credit_skips = 0

        # input register
        self.in_valid = False
        self.in_position = None
        self.in_cef = False
        self.in_lost = False
        self.enable_q = False
        self.busy = True

        # arrival side
        self.grid_active = False
        self.grid_remaining = 0
        self.grid_lead = 0
        self.grid_block = 0
        self.grid_first_symbol = 0
        self.grid_shift = 0
        self.shift_pending = 0
        self.frame_bits = frame_bits
        self.progress_active = False
        self.progress_remaining = 0
        self.progress_tag = None
        self.frame_live = False
        self.broken = False
        self.frame_number = 0
        self.frame_numbered = False
        self.frame_finished = False
        self.symbol_remaining = 0
        self.symbol_index = 0
        self.idle_count = 0
        self.arrived = 0
        self.frame = None

        # write queue and pending windows
        self.queue = []
        self.pending = []
        self.windows_ready = 0

        # read side
        self.keep_history = []
        self.dummy_credit = 0
        self.free_cycles = 0
        self.read_request = False
        self.read_count = 0
        self.read_address = 0
        self.read_stages = [False] * 4

    def run(self, until=None):
        stream = self.stream
        pair_at = {cycle: position for position, cycle in enumerate(stream.cycles)}
        drops = set(stream.drops)
        losses = set(stream.losses)
        disabled = set(stream.disabled)
        inputs = list(pair_at) + list(drops) + list(losses) + list(disabled) + list(self.paths)
        last_input = max(inputs, default=0)
        cycle = 0
        while until is None or cycle < until:
            if cycle > last_input + 2 * IDLE_PUSH and self.settled():
                break
            enabled = cycle not in disabled
            if enabled or self.busy:
                self.step(cycle, pair_at.get(cycle), cycle in drops, cycle in losses, enabled,
                          self.paths.get(cycle))
            cycle += 1
        return self.frames, self.windows

    def settled(self):
        return (not self.in_valid and not self.queue and self.windows_ready == 0 and not self.read_request
                and self.idle_count == IDLE_PUSH and not self.kept_window_due()
                and (not any(self.keep_history) or self.kept_to_come()))

    def grid_keep(self):
        return self.grid_lead == 0 and self.grid_first_symbol <= self.frame_bits

    def kept_window_due(self):
        return ((self.frame_finished and self.grid_active and self.grid_keep())
                or (self.progress_active and self.progress_tag.keep))

    def kept_to_come(self):
        return (self.frame_live and self.grid_lead == 0) or self.kept_window_due()

    def grid_window(self, keep, cycle):
        block = self.grid_block if self.grid_lead == 0 else -self.grid_lead
        owner = None if self.frame is None else self.frame.cef_pair
        return Window(None, self.frame_number, block, keep, cycle, owner=owner, shift=self.grid_shift)

    def step(self, cycle, pair, drop, lost, enabled, path):
        in_valid = self.in_valid
        in_lost = self.in_lost
        frame_live = self.frame_live
        cef_arrival = in_valid and self.in_cef
        symbol_next = in_valid and self.frame_live and not self.in_cef and self.symbol_remaining == 1
        reference_done = symbol_next and not in_lost and not drop and self.symbol_index == 0
        grid_keep = self.grid_keep()
        next_keep = self.grid_lead == 0 and self.grid_first_symbol + SYMBOLS_PER_BLOCK <= self.frame_bits
        grid_end = in_valid and self.grid_active and self.grid_remaining == 1
        pairs_stopped = not in_valid and self.idle_count == IDLE_PUSH and not self.queue
        progress_keep = self.progress_active and self.progress_tag.keep
        progress_early = progress_keep and pairs_stopped
        early_push = (self.frame_finished and self.grid_active and grid_keep and pairs_stopped
                      and not progress_early)
        shift_accept = (path is not None and self.grid_active and not cef_arrival
                        and (self.grid_lead != 0 or (self.grid_block == 0 and not grid_end and not early_push)))
        progress_end = (in_valid and self.progress_active and self.progress_remaining == 1) or progress_early
        progress_busy = self.progress_active and not progress_end
        cef_push = cef_arrival and self.frame_finished and self.grid_active and grid_keep and next_keep
        progress_capture = cef_arrival and not progress_busy
        window_push = grid_end or progress_end or early_push or cef_push
        kept_to_come = ((frame_live and self.grid_lead == 0) or (self.frame_finished and self.grid_active and grid_keep)
                        or progress_keep)
        busy = (self.enable_q or self.read_request or any(self.read_stages) or bool(self.queue)
                or any(self.keep_history) or kept_to_come or frame_live)

        # window pushed in this cycle
        pushed = None
        if window_push:
            if progress_end:
                pushed = self.progress_tag
                pushed.keep = pushed.keep and not self.broken and not in_lost
                start = self.arrived + self.progress_remaining - WINDOW_PAIRS
            else:
                keep = grid_keep and not (cef_arrival and self.frame_live) and not self.broken and not in_lost
                pushed = self.grid_window(keep, cycle)
                start = self.arrived + self.grid_remaining - WINDOW_PAIRS
            pushed.push_cycle = cycle
            pushed.end_pair = start + WINDOW_PAIRS
            if progress_end:
                pushed.push = "progress stopped" if progress_early else "progress"
            else:
                pushed.push = "stopped" if early_push else "cef" if cef_push and not grid_end else "end"
            pushed.pushed_keep = pushed.keep

        # read side
        window_done = not self.read_request or self.read_count == WINDOW_PAIRS - 1
        window_take = self.windows_ready != 0 and window_done
        head = self.pending[0] if self.pending else None
        history = any(self.keep_history)
        window_skip = window_take and not head.window.keep and (not history or self.dummy_credit != 0)
        window_start = window_take and not window_skip
        dummy_start = (history and window_done and not self.pending and not kept_to_come
                       and (self.idle_count == IDLE_PUSH or self.free_cycles == self.dummy_idle))
        write_grant = bool(self.queue) and not (self.read_request
                                                and (self.read_address - self.queue[0][0]) % 2 == 0)

        if window_start:
            window = head.window
            window.keep = window.keep and (self.arrived - head.start) % BUFFER_PAIRS < WINDOW_PAIRS + BLOCK_PAIRS
            window.start_cycle = cycle + TAKE_CYCLES
            self.windows.append(window)
        elif dummy_start:
            reason = "stopped" if self.idle_count == IDLE_PUSH else "free"
            self.windows.append(Window(None, self.frame_number, 0, False, start_cycle=cycle + TAKE_CYCLES,
                                       dummy=True, push=reason))

        # frames and symbols
        if symbol_next and not in_lost and not drop:
            number = (self.frame_number + 1) % 4 if reference_done else self.frame_number
            if reference_done:
                self.frame.number = number
            self.frame.symbols.append(Symbol(number, self.symbol_index, self.symbol_index // SYMBOLS_PER_BLOCK,
                                             self.in_position))
        if in_lost and self.frame_live and self.frame_numbered and not cef_arrival and not drop:
            self.frame.break_cycle = cycle - 1
        if cef_arrival and self.frame_live and self.frame_numbered and not drop:
            self.frame.complete_blocks = self.grid_block if self.grid_lead == 0 else 0

        # shift of the strongest path
        if self.grid_lead == 0:
            shift_pairs = path if shift_accept else 0
        elif grid_end and self.grid_lead == 1:
            shift_pairs = path if shift_accept else self.shift_pending
        else:
            shift_pairs = 0
        if shift_accept:
            self.frame.shift = path

        # progress window
        if progress_capture:
            tag = self.grid_window(False, cycle)
            if cef_push:
                self.progress_remaining = self.grid_remaining - 1 + BLOCK_PAIRS
                tag.block = self.grid_block + 1
                tag.keep = not self.broken
            else:
                self.progress_remaining = self.grid_remaining - 1
                tag.keep = grid_keep and not self.frame_live and not self.broken
            self.progress_tag = tag
        elif in_valid and self.progress_active:
            self.progress_remaining -= 1

        # grid
        early_window = (self.grid_active and not progress_busy and not cef_push
                        and self.grid_remaining <= EARLY_WINDOW_LIMIT)
        if cef_arrival:
            self.shift_pending = 0
        elif shift_accept:
            self.shift_pending = path
        if cef_arrival:
            self.grid_remaining = FIRST_WINDOW_PAIRS - 1 - BLOCK_PAIRS * early_window
            self.grid_lead = -FIRST_WINDOW + early_window
            self.grid_block = 0
            self.grid_first_symbol = 0
            self.grid_shift = 0
            self.frame_bits = self.register_bits
        elif self.grid_active:
            if early_push:
                self.grid_remaining += BLOCK_PAIRS
                self.grid_block += 1
                self.grid_first_symbol += SYMBOLS_PER_BLOCK
            elif grid_end:
                self.grid_remaining = BLOCK_PAIRS + shift_pairs
                if self.grid_lead:
                    self.grid_lead -= 1
                else:
                    self.grid_block += 1
                    self.grid_first_symbol += SYMBOLS_PER_BLOCK
            else:
                self.grid_remaining += shift_pairs - in_valid
            if shift_accept:
                self.grid_shift = path

        # frame state
        frame_finished = self.frame_finished
        if symbol_next and not in_lost and self.symbol_index == self.frame_bits:
            frame_finished = True
        if drop:
            self.grid_active = False
            self.progress_active = False
            self.frame_live = False
        elif cef_arrival:
            self.progress_active = progress_busy or (progress_capture and self.grid_active
                                                     and (cef_push or not grid_end))
            self.grid_active = True
            self.frame_live = not in_lost
            self.frame = Frame(None, self.in_position, self.frame_bits)
            self.frames.append(self.frame)
        else:
            if progress_end:
                self.progress_active = False
            if in_lost or (symbol_next and self.symbol_index == self.frame_bits):
                self.frame_live = False
        if drop:
            self.broken = False
        elif cef_arrival:
            self.broken = in_lost
        elif in_lost:
            self.broken = True
        if reference_done:
            self.frame_number = (self.frame_number + 1) % 4
        self.frame_numbered = not drop and not cef_arrival and (self.frame_numbered or reference_done)
        self.frame_finished = not drop and not cef_arrival and frame_finished
        if cef_arrival:
            self.symbol_remaining = CEF_PAIRS + SYMBOL_PAIRS - 1
            self.symbol_index = 0
        elif in_valid and frame_live:
            if self.symbol_remaining == 1:
                self.symbol_remaining = SYMBOL_PAIRS
                self.symbol_index += 1
            else:
                self.symbol_remaining -= 1
        self.idle_count = 0 if in_valid else min(self.idle_count + 1, IDLE_PUSH)

        # write queue, pending windows and buffer writes
        if write_grant:
            position, end = self.queue.pop(0)
            if position < len(self.written):
                self.written[position] = cycle
            if end:
                self.windows_ready += 1
        if in_valid:
            self.queue.append((self.in_position, window_push and not drop))
            self.arrived += 1
        if drop:
            self.queue = [(position, False) for position, _ in self.queue]
            self.pending = []
            self.windows_ready = 0
        else:
            if window_take:
                self.pending.pop(0)
            if pushed is not None:
                self.pending.append(Pending(start, pushed))
            self.windows_ready += (early_push or progress_early) - window_take

        # read side
        if drop or (window_start and head.window.pushed_keep):
            self.dummy_credit = 0
        elif dummy_start and self.dummy_credit != 3:
            self.dummy_credit += 1
        elif window_skip and self.dummy_credit != 0:
            self.dummy_credit -= 1
            self.credit_skips += 1
        if window_start or dummy_start or self.read_request:
            self.free_cycles = 0
        elif self.free_cycles != self.dummy_idle:
            self.free_cycles += 1
        if drop:
            self.keep_history = []
        elif window_start or dummy_start:
            keep = window_start and head.window.pushed_keep
            self.keep_history = (self.keep_history + [keep])[-self.history_length:]
        self.read_stages = [self.read_request] + self.read_stages[:3]
        if window_start or dummy_start:
            self.read_request = True
        elif window_done:
            self.read_request = False
        if window_start:
            self.read_count = 0
            self.read_address = head.start
        elif dummy_start:
            self.read_count = 0
        else:
            self.read_count = (self.read_count + 1) % WINDOW_PAIRS
            self.read_address += 1

        # input register
        self.busy = busy
        self.enable_q = enabled
        self.in_valid = pair is not None
        self.in_position = pair
        self.in_cef = pair in self.stream.cef
        self.in_lost = lost


def frame_grid(stream, frame_bits, shifts=None, paths=(), latency=None, dummy_idle=DUMMY_IDLE, until=None):
    """frames and every window the chain starts, dummies included, with shifts per cef pair or path events"""
    if latency is None:
        latency = chain_latency()
    events = list(paths) + path_events(stream, shifts or {})
    buffer = BlockBuffer(stream, frame_bits, latency, dummy_idle, events)
    frames, windows = buffer.run(until)
    stream.written = buffer.written
    return frames, windows


def schedule(frames, windows, stream, latency):
    """cycle at which each symbol's last word can leave the reorder buffer"""
    kept = {}
    for position, window in enumerate(windows):
        if window.keep:
            kept.setdefault((window.owner, window.block), position)
    for frame in frames:
        for symbol in frame.symbols:
            symbol.complete_cycle = stream.cycles[symbol.last_pair]
            symbol.ready_cycle = None
            position = kept.get((frame.cef_pair, symbol.block))
            if position is None:
                continue

            # the kept chips leave the ifft as many pairs earlier as the window moved later
            word = (LEAD_PAIRS + SYMBOL_PAIRS * (symbol.index % SYMBOLS_PER_BLOCK) + SYMBOL_PAIRS - 1
                    - windows[position].shift)
            enabled = WINDOW_PAIRS * position + latency + word
            source = enabled // WINDOW_PAIRS
            if source >= len(windows):
                continue
            symbol.ready_cycle = windows[source].start_cycle + enabled % WINDOW_PAIRS + EGRESS_CHECK_CYCLES


def window_pairs(window, stream):
    """stream positions that the chain reads for a window, None where the buffer was never written"""
    written = stream.written
    first = window.end_pair - WINDOW_PAIRS
    read = window.start_cycle - TAKE_CYCLES + 1
    positions = []
    for offset in range(WINDOW_PAIRS):
        position = first + offset
        cycle = read + offset
        while (position + BUFFER_PAIRS < len(written) and written[position + BUFFER_PAIRS] is not None
               and written[position + BUFFER_PAIRS] < cycle):
            position += BUFFER_PAIRS
        while position >= 0 and (position >= len(written) or written[position] is None or written[position] >= cycle):
            position -= BUFFER_PAIRS
        positions.append(position if position >= 0 else None)
    return positions


def timeline(pair_count, cef_pairs, frame_bits, afe_period_ps=2272, gaps=None, latency=None, phase_ps=0,
             start_cycles=(), disabled_cycles=(), lost_cycles=(), shift=0, dummy_idle=DUMMY_IDLE):
    if latency is None:
        latency = chain_latency()
    cycles = pair_cycles(pair_count, afe_period_ps, gaps, phase_ps=phase_ps)
    stream = accepted_stream(cycles, cef_pairs, start_cycles, disabled_cycles, lost_cycles)
    frames, windows = frame_grid(stream, frame_bits, {cef: shift for cef in stream.cef}, latency=latency,
                                 dummy_idle=dummy_idle)
    schedule(frames, windows, stream, latency)
    return frames, windows, stream


def releases(frames, delay, drops=()):
    events = []
    for frame in frames:
        last = frame.frame_bits
        if frame.complete_blocks is not None:
            last = min(last, SYMBOLS_PER_BLOCK * frame.complete_blocks - 1)
        sent = None
        for symbol in frame.symbols:
            if symbol.index > last:
                break
            release = symbol.complete_cycle + delay
            push = symbol.complete_cycle + 2
            if any(push <= drop <= release - 5 for drop in drops):
                break
            ready = symbol.ready_cycle is not None and symbol.ready_cycle <= release
            events.append((release, frame, symbol, "send" if ready else "abort", symbol.index == last))
            if not ready or symbol.index == last:
                sent = None
                break
            sent = release
        own = [entry for entry in events if entry[1] is frame]
        closed = bool(own) and (own[-1][3] != "send" or own[-1][4])
        if frame.break_cycle is not None:
            if own and not closed:
                events.append((frame.break_cycle + delay, frame, None, "break", True))
            continue
        if sent is not None and symbol_sent_start(events, frame):
            later = [drop for drop in drops if drop >= sent - 4]
            if later:
                events.append((max(later[0] + 5, sent + 16), frame, None, "rearm", True))
    return release_order(events)


def release_order(events):
    """entries leave once their due time is reached, and a marker waits for the burst before it"""
    ordered = []
    previous = None
    sent = None
    for cycle, frame, symbol, outcome, last in sorted(events, key=lambda entry: entry[0]):
        if outcome != "rearm":
            if previous is not None:
                cycle = max(cycle, previous + RELEASE_SPACING)
            previous = cycle
            if outcome == "send":
                sent = cycle
            elif sent is not None:
                cycle = max(cycle, sent + BURST_CYCLES)
        ordered.append((cycle, frame, symbol, outcome, last))
    return ordered


def symbol_sent_start(events, frame):
    return any(entry[1] is frame and entry[2] is not None and entry[2].index >= 1 for entry in events)


def ready_margins(afe_period_ps, latency, offsets, phases=(0, 700), frame_bits=300, lead_blocks=6, shift=0):
    worst = {"steady": 0, "cut": 0, "after": 0}
    for phase in phases:
        for offset in offsets:
            first = 40
            second = first + CEF_PAIRS + LEAD_PAIRS + BLOCK_PAIRS * lead_blocks + offset
            pair_count = second + CEF_PAIRS + BLOCK_PAIRS * 12
            frames, windows, stream = timeline(pair_count, [first, second], frame_bits, afe_period_ps,
                                               latency=latency, phase_ps=phase, shift=shift)
            cut = frames[0]
            kinds = [("steady" if symbol.block < cut.complete_blocks - 2 else "cut", symbol)
                     for symbol in cut.symbols if symbol.block < cut.complete_blocks]
            kinds += [("after", symbol) for symbol in frames[1].symbols]
            for kind, symbol in kinds:
                if symbol.ready_cycle is not None:
                    worst[kind] = max(worst[kind], symbol.ready_cycle - symbol.complete_cycle)
    return worst


def required_delay(latency, offsets=range(0, BLOCK_PAIRS, 2), shifts=(0, 16)):
    needed = 0
    report = {}
    for period in (2272, 2078):
        for shift in shifts:
            worst = ready_margins(period, latency, offsets, shift=shift)
            report[(period, shift)] = worst
            needed = max(needed, worst["steady"] + STEADY_MARGIN, worst["cut"] + CATCH_UP_MARGIN,
                         worst["after"] + CATCH_UP_MARGIN)
    return needed, report


# release margins: over the steady-state ready time, and over the modelled catch-up after a re-phase
STEADY_MARGIN = 160
CATCH_UP_MARGIN = 16


def last_symbol_pair(cef, frame_bits):
    return cef + CEF_PAIRS + SYMBOL_PAIRS * (frame_bits + 1) - 1


def frame_cases(afe_period_ps):
    """(case, pair count, cef pairs, frame bits): cef starts and afe stops around a frame's end"""
    first = 40
    cut_start = first + CEF_PAIRS + LEAD_PAIRS + BLOCK_PAIRS * 6
    for offset in range(0, BLOCK_PAIRS, 2):
        yield "cut", cut_start + offset + CEF_PAIRS + BLOCK_PAIRS * 6, [first, cut_start + offset], 300

    # one cef start after the frame, two as a false detection and the real cef give, four from the stf
    for bits in range(28, 42):
        end = last_symbol_pair(first, bits)
        for offset in range(2, 1000, 12):
            yield "single", end + offset + CEF_PAIRS + BLOCK_PAIRS * 6, [first, end + offset], bits
    end = last_symbol_pair(first, 87)
    for early in range(2, 241, 8):
        for late in range(388, 449, 12):
            yield "double", end + late + CEF_PAIRS + BLOCK_PAIRS * 8, [first, end + early, end + late], 87
    end = last_symbol_pair(first, 38)
    flags = [end + 346 + 64 * number for number in range(4)]
    for real in range(64, 257, 16):
        yield "storm", flags[-1] + real + CEF_PAIRS + BLOCK_PAIRS * 6, [first] + flags + [flags[-1] + real], 38

    # a cut, and a second cef start about 400 cycles later
    pairs_per_cycle = 2 * CORE_PERIOD_PS / afe_period_ps
    for blocks in (1, 5, 12):
        for offset in range(0, BLOCK_PAIRS, 8):
            cut = first + CEF_PAIRS + LEAD_PAIRS + BLOCK_PAIRS * blocks + offset
            for cycles in (300, 400, 500):
                second = cut + round(cycles * pairs_per_cycle)
                yield "cut twice", second + CEF_PAIRS + BLOCK_PAIRS * 6, [first, cut, second], 300

    # pairs stop for good after the frame
    for bits in range(1, 61):
        end = last_symbol_pair(first, bits)
        for stop in range(0, 59, 6):
            yield "afe stop", end + 1 + stop, [first], bits


def case_margins(afe_period_ps, latency, dummy_idle, shift=0, phases=(0, 700)):
    """slowest ready time per case, symbols never ready, and dummies started while pairs flow"""
    worst = {}
    never = {}
    dummies = {}
    for phase in phases:
        for case, pair_count, cef_pairs, frame_bits in frame_cases(afe_period_ps):
            frames, windows, stream = timeline(pair_count, cef_pairs, frame_bits, afe_period_ps, latency=latency,
                                               phase_ps=phase, shift=shift, dummy_idle=dummy_idle)
            if any(window.dummy and window.start_cycle < stream.cycles[-1] for window in windows):
                dummies[case] = dummies.get(case, 0) + 1
            first = frames[0]
            last = first.frame_bits
            if first.complete_blocks is not None:
                last = min(last, SYMBOLS_PER_BLOCK * first.complete_blocks - 1)
            groups = [(case, [symbol for symbol in first.symbols if symbol.index <= last])]
            if case in ("cut", "cut twice"):
                groups = [("steady", [symbol for symbol in groups[0][1] if symbol.block < first.complete_blocks - 2]),
                          (case, [symbol for symbol in groups[0][1] if symbol.block >= first.complete_blocks - 2])]
            for state in frames[1:]:
                whole = len(state.symbols) == state.frame_bits + 1
                groups.append((f"{case}, next frame",
                               [symbol for symbol in state.symbols if whole or symbol.ready_cycle is not None]))
            for name, symbols in groups:
                for symbol in symbols:
                    if symbol.ready_cycle is None:
                        never[name] = never.get(name, 0) + 1
                    else:
                        worst[name] = max(worst.get(name, 0), symbol.ready_cycle - symbol.complete_cycle)
    return worst, never, dummies


def margins_job(job):
    return job, case_margins(*job)


def dummy_report(latency, dummy_idle_values, periods=(2272, 2078, 2350), shifts=(0, 16)):
    """release margin per case, for every dummy idle value, afe period and window shift"""
    jobs = [(period, latency, value, shift) for value in dummy_idle_values for period in periods for shift in shifts]
    with ProcessPoolExecutor() as pool:
        results = dict(pool.map(margins_job, jobs))
    passed = True
    for job in jobs:
        period, latency, value, shift = job
        worst, never, dummies = results[job]
        print(f"afe {period} ps, window shift {shift}, dummy idle {value}:")
        for name in sorted(set(worst) | set(never)):
            margin = STEADY_MARGIN if name == "steady" else CATCH_UP_MARGIN
            ready = worst.get(name, 0)
            good = ready + margin <= release_delay() and not never.get(name)
            passed &= good
            print(f"  {name:26} slowest ready {ready:5}  release {release_delay()}  margin "
                  f"{release_delay() - ready:4}  never ready {never.get(name, 0):3}  {'ok' if good else 'FAIL'}")
        flowing = ", ".join(f"{case} {count}" for case, count in sorted(dummies.items()))
        print(f"  runs with a dummy window while pairs flow: {flowing or 'none'}")
    return passed


if __name__ == "__main__":
    latency = chain_latency()
    needed, report = required_delay(latency)
    for (period, shift), worst in report.items():
        print(f"afe {period} ps, window shift {shift}: largest ready time after symbol complete {worst}")
    print(f"chain latency {latency} enabled cycles, release delay needed {needed}, set {release_delay()}")
    passed = dummy_report(latency, [int(value) for value in sys.argv[1:]] or [DUMMY_IDLE])
    sys.exit(0 if release_delay() >= needed and passed else 1)
