import json
import math
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "model"))

import coef
import golay
import pirita_fde
from despread import despread, saturated, soft_bit
from fixed import to_unsigned
from golay_corr import channel_taps

CASES = ROOT / "tests" / "cases"
VECTORS = CASES / "vectors"

CEF_LENGTH = 1152
SYMBOL_LENGTH = 32
BLOCK_LENGTH = 448
WINDOW_OVERHANG = 32
WINDOW_LENGTH = 512
SYMBOLS_PER_BLOCK = 14
TAP_SPAN = 64
CHIP_LIMIT = 31
CORE_PERIOD_PS = 909
LATENCY_LIMIT = 1400
EARLIEST_RELEASE = 700

# bench config word numbers and option bits, as tb_pirita_fde reads them
CONFIG_WORDS = 32
OPTIONS = {"latency_figures": 0, "block_figure": 1, "register_tests": 2, "both_phases": 3, "junk_cef": 4}
ACTIONS = {"reset_core": 1, "reset_axi": 2, "reset_afe": 3, "reset_all": 4, "start": 5, "clear": 6,
           "status": 7, "frame_count": 8, "block_count": 9, "poll_start": 10, "poll_stop": 11, "config": 12,
           "frame_bits": 13, "enable": 14, "disable_pulse": 15}
KIND_SOFT = 0
KIND_CUT = 2
KIND_SKIP = 3
KIND_BOUND = 4
KIND_ANY = 5
FLAG_BOUND = 4
FLAG_NEGATIVE = 8
STATUS_SATURATED = 4
STATUS_SLACK_LINES = 64
EXACT_COUNT = 1 << 31

# the IEEE 802.11ad sequences as sent, first chip first, with + as a 1 bit and the first chip in the MSB
STANDARD_GA32 = "+++++-+---+++--+++--+--+----+-+-"
STANDARD_GA128 = "c059cf563fa6cf56c059cf56c05930a9"
STANDARD_GB128 = "3fa630a9c05930a9c059cf56c05930a9"

DEFAULT_FLOOR = 8

# a frame bits write goes this far ahead of the next STF, once every soft bit before it has left
WRITE_LEAD_CHIPS = 64

# model core cycles of a disable pulse after the afe line of its event, and its length
DISABLE_DELAY_CYCLES = 8
DISABLE_CYCLES = 10


def signs_from_text(text):
    return np.array([1 if sign == "+" else -1 for sign in text], dtype=np.int64)


def signs_from_hex(text):
    bits = bin(int(text, 16))[2:].zfill(4 * len(text))
    return np.array([1 if bit == "1" else -1 for bit in bits], dtype=np.int64)


class Sequences:
    def __init__(self, ga32, ga128, gb128):
        self.ga32 = ga32
        self.ga128 = ga128
        self.gb128 = gb128
        gu512 = np.concatenate([-gb128, -ga128, gb128, -ga128])
        gv512 = np.concatenate([-gb128, ga128, -gb128, -ga128])
        self.cef = np.concatenate([gu512, gv512, -gb128])


MODEL_SEQUENCES = Sequences(golay.GA32, golay.GA128, golay.GB128)
STANDARD_SEQUENCES = Sequences(signs_from_text(STANDARD_GA32), signs_from_hex(STANDARD_GA128),
                               signs_from_hex(STANDARD_GB128))


def standard_problems():
    """the model's sequences against the standard's as typed in above"""
    problems = []
    for name, model, standard in (("GA32", golay.GA32, STANDARD_SEQUENCES.ga32),
                                  ("GA128", golay.GA128, STANDARD_SEQUENCES.ga128),
                                  ("GB128", golay.GB128, STANDARD_SEQUENCES.gb128)):
        if not np.array_equal(np.asarray(model), standard):
            text = "".join("+" if value > 0 else "-" for value in model[:16])
            problems.append(f"model/golay.py {name} is not the IEEE 802.11ad sequence: it begins {text}")
    return problems


class Frame:
    def __init__(self, number, cef, frame_bits):
        self.number = number
        self.cef = cef
        self.header = cef + CEF_LENGTH
        self.frame_bits = frame_bits
        self.next_cef = None
        self.data_end = None
        self.bits = []
        self.clipped = []
        self.effect = None
        self.gap = False
        self.mmse = False
        self.noise_var = 0
        self.bound = False
        self.any_values = False
        self.loose = set()

    def window_end(self, block):
        """chip index after the last chip of the window that keeps block"""
        return self.header + BLOCK_LENGTH * block + BLOCK_LENGTH + WINDOW_OVERHANG

    def symbol_last_chip(self, symbol):
        return self.header + SYMBOL_LENGTH * symbol + SYMBOL_LENGTH - 1

    def needed_end(self):
        return self.window_end(self.frame_bits // SYMBOLS_PER_BLOCK)

    def end_word(self):
        """first afe word after both the frame's data and its last window"""
        return math.ceil(max(self.needed_end(), self.data_end) / 4)

    def last_chip(self):
        return min(self.symbol_last_chip(self.frame_bits), self.data_end - 1)


def short_stf(repeats, sequences):
    return np.concatenate([np.tile(sequences.gb128, repeats), -sequences.gb128, -sequences.ga128])


def data_symbols(bits, sequences):
    value = 1
    symbols = [value * sequences.ga32]
    for bit in bits:
        value *= 1 - 2 * int(bit)
        symbols.append(value * sequences.ga32)
    return np.concatenate(symbols)


def false_offsets(spec):
    offsets = spec.get("false_cef", [])
    return offsets if isinstance(offsets, list) else [offsets]


def build_transmit(case, generator, settle_chips, extra=None):
    """transmitted chip stream (rotation included, zero while idle), the frames that the receiver sees,
    the frame of each case entry, every CEF flag offered and the frame bits writes

    Entries from the case's extension_frame on draw their bits from extra, so that the frames before
    them stay as they were.
    """
    register_bits = case["frame_bits"]
    length = 4 * case.get("lead_words", 64)
    pieces = [(0, np.zeros(length), case["channel"], case["amplitude"])]
    frames = []
    case_frames = []
    offered = []
    writes = []
    fixed_cef = None
    previous = None
    for index, spec in enumerate(case["frames"]):
        frame_bits = spec.get("frame_bits", register_bits)
        sequences = STANDARD_SEQUENCES if spec.get("standard") else MODEL_SEQUENCES
        stf = short_stf(spec.get("stf_repeats", case.get("stf_repeats", 1)), sequences)
        if fixed_cef is None:
            idle = 4 * spec.get("idle_words", 64)
            if previous is not None:
                idle = max(idle, previous.needed_end() - length - len(stf))

                # FRAME_BITS changes only once the frames before have left the east port
                if frame_bits != register_bits:
                    settled = previous.last_chip() + 1 + settle_chips + WRITE_LEAD_CHIPS - length
                    idle = max(idle, 4 * math.ceil(settled / 4))
            length += idle
        else:
            assert frame_bits == register_bits, "a frame bits change needs an idle gap before the frame"
        if frame_bits != register_bits:
            assert previous is not None, "the first frame takes the run's frame bits"
            writes.append((length - WRITE_LEAD_CHIPS, frame_bits))
            register_bits = frame_bits
        cef = length + len(stf)
        assert cef % 4 == 0 and (fixed_cef is None or cef == fixed_cef)
        offsets = false_offsets(spec)
        for offset in sorted(offsets, reverse=True):
            false_cef = cef - offset
            assert false_cef % 4 == 0
            offered.append(false_cef)
            if not spec.get("disabled"):
                frames.append(Frame(len(frames), false_cef, frame_bits))
        frame = Frame(len(frames), cef, frame_bits)
        offered.append(cef)
        if not spec.get("disabled"):
            frames.append(frame)
        case_frames.append(frame)
        symbols = spec.get("symbols", frame_bits + 1)
        if "bits_from" in spec:
            frame.bits = case_frames[spec["bits_from"]].bits
            assert len(frame.bits) == symbols - 1
        elif index >= case.get("extension_frame", len(case["frames"])):
            frame.bits = extra.integers(0, 2, symbols - 1)
        else:
            frame.bits = generator.integers(0, 2, symbols - 1)
        frame.bound = bool(spec.get("standard") or spec.get("bound"))
        frame.any_values = bool(spec.get("any_values"))
        signs = np.concatenate([stf, sequences.cef, data_symbols(frame.bits, sequences)])
        chips = signs * 1j ** ((np.arange(len(signs)) - len(stf)) % 4)

        # a gain step after the CEF scales the data but not the estimate
        if "data_gain" in spec:
            chips[len(stf) + CEF_LENGTH:] *= spec["data_gain"]
        fixed_cef = None
        if "cut" in spec:
            # the cut comes from the first flag of the next entry, false or not
            following = case["frames"][len(case_frames)]
            fixed_cef = (frame.window_end(spec["cut"]["block"]) + spec["cut"]["phase"]
                         + max(false_offsets(following), default=0))
            next_stf = 128 * (following.get("stf_repeats", case.get("stf_repeats", 1)) + 2)
            keep = fixed_cef - next_stf - length
            assert fixed_cef % 4 == 0 and len(stf) + CEF_LENGTH <= keep <= len(chips), "cut outside the frame"
            chips = chips[:keep]
        amplitude = spec.get("amplitude", case["amplitude"])
        pieces.append((length, chips, spec.get("channel", case["channel"]), amplitude))
        length += len(chips)
        frame.data_end = length
        if "next_cef" in spec:
            # the next entry's CEF a given number of chips after this frame's last symbol
            following = case["frames"][len(case_frames)]
            next_stf = 128 * (following.get("stf_repeats", case.get("stf_repeats", 1)) + 2)
            fixed_cef = frame.last_chip() + 1 + spec["next_cef"]
            assert fixed_cef % 4 == 0 and fixed_cef - next_stf >= length, "next CEF inside the frame"
            length = fixed_cef - next_stf
        previous = frame
    tail = 4 * case.get("tail_words", 700) + max(0, frames[-1].needed_end() - length)
    for frame, following in zip(frames, frames[1:]):
        frame.next_cef = following.cef
    return pieces, length + tail, frames, case_frames, offered, writes


def receive(pieces, length, case, generator, extra=None, noise_chips=None):
    """chips at the afe: each frame through its channel, noise everywhere, 6-bit rounding and saturation

    A piece's amplitude scales its channel to that rms gain, or with "taps" the taps are the gains.
    The noise after noise_chips comes from extra.
    """
    received = np.zeros(length + TAP_SPAN, dtype=complex)
    for start, chips, channel, amplitude in pieces:
        taps = np.zeros(TAP_SPAN, dtype=complex)
        for delay, re, im in channel:
            taps[delay] += complex(re, im)
        gain = 1.0 if amplitude == "taps" else amplitude / math.sqrt(np.sum(np.abs(taps) ** 2))
        received[start:start + len(chips) + TAP_SPAN - 1] += np.convolve(chips, taps) * gain
    received = received[:length]

    # snr_db is the chip energy over the complex noise power
    sigma = case["amplitude"] / math.sqrt(2 * 10 ** (case["snr_db"] / 10))
    split = length if noise_chips is None else min(noise_chips, length)
    received[:split] += sigma * (generator.standard_normal(split) + 1j * generator.standard_normal(split))
    if split < length:
        rest = length - split
        received[split:] += sigma * (extra.standard_normal(rest) + 1j * extra.standard_normal(rest))
    re = np.clip(np.floor(received.real + 0.5), -CHIP_LIMIT - 1, CHIP_LIMIT).astype(int)
    im = np.clip(np.floor(received.imag + 0.5), -CHIP_LIMIT - 1, CHIP_LIMIT).astype(int)
    return [(int(a), int(b)) for a, b in zip(re, im)]


def soft_bits(chips, frame, count, mmse, noise_var):
    """soft bits 0..count-1 of one frame from the model's units, without timing, and which of them clipped"""
    taps = channel_taps(chips[frame.cef:frame.cef + CEF_LENGTH + TAP_SPAN])
    weight = pirita_fde.weights(taps, mmse, noise_var)

    # the window follows the strongest path by whole pairs
    shift = coef.window_shift(taps)
    values = []
    clipped = []
    previous = None
    block_chips = None
    for symbol in range(count + 1):
        block = symbol // SYMBOLS_PER_BLOCK
        if symbol % SYMBOLS_PER_BLOCK == 0 or block_chips is None:
            start = frame.header + BLOCK_LENGTH * block - WINDOW_OVERHANG + 2 * shift
            block_chips = pirita_fde.equalized_block(chips[start:start + WINDOW_LENGTH], weight, shift=shift)
        offset = SYMBOL_LENGTH * (symbol % SYMBOLS_PER_BLOCK)
        z = despread(block_chips[offset:offset + SYMBOL_LENGTH])
        if previous is not None:
            values.append(pirita_fde.soft_value(soft_bit(z, previous)))
            clipped.append(saturated(z, previous))
        previous = z
    return values, clipped


def frame_soft_count(frame):
    """soft bits that the east port shows for a frame: B, or up to the last complete block when a CEF
    starts before the frame's last symbol has ended"""
    if frame.next_cef is None or frame.next_cef > frame.symbol_last_chip(frame.frame_bits):
        return frame.frame_bits
    count = 0
    for index in range(frame.frame_bits):
        block = (index + 1) // SYMBOLS_PER_BLOCK
        if frame.window_end(block) > frame.next_cef:
            break
        count += 1
    return count


def afe_lines(chips, gaps, bursts, junk_cef, cef_starts, generator):
    """one line per afe cycle: burst, valid, cef flag, four chips; gaps are cycles with valid low"""
    lines = []
    line_of_word = []
    starts = set(cef_starts)
    for word in range(len(chips) // 4):
        for _ in range(gaps.get(word, 0)):
            junk = int(generator.integers(0, 1 << 48))
            flag = int(junk_cef and generator.random() < 0.1)
            lines.append((0, 0, flag, junk))
        data = 0
        for i in range(4):
            re, im = chips[4 * word + i]
            data |= (to_unsigned(re, 6) << 6 | to_unsigned(im, 6)) << (12 * i)
        line_of_word.append(len(lines))
        lines.append((int(word in bursts), 1, int(4 * word in starts), data))
    return lines, line_of_word


def position_word(frames, spec):
    frame = frames[spec["frame"]]
    if "symbol" in spec:
        return frame.symbol_last_chip(spec["symbol"]) // 4
    if "chip" in spec:
        return (frame.cef + spec["chip"]) // 4
    return frame.end_word() + spec.get("after_end_words", 0)


def event_argument(spec, saturation=False):
    action = spec["action"]
    if action == "reset_afe":
        return spec.get("delay_ps", 300) | spec.get("length_ps", 0) << 16
    if action in ("reset_core", "reset_axi"):
        return spec.get("delay_ps", 300)
    if action == "reset_all":
        return spec["phase_ps"]
    if action == "status":
        # the saturation bit is compared with the value the model gives, unless a frame's values are unknown
        bits = set(spec.get("expect_bits", [])) - {STATUS_SATURATED}
        if saturation:
            bits.add(STATUS_SATURATED)
        expected = sum(1 << bit for bit in bits)
        masked = set(spec.get("mask_bits", [0, 1, 2, 3, 5, 6]))
        if not spec.get("saturation_unknown"):
            masked.add(STATUS_SATURATED)
        mask = sum(1 << bit for bit in masked)
        return expected | mask << 8 | int(spec.get("clear", True)) << 16 | int(spec.get("phase", False)) << 17
    if action == "block_count":
        if "exact" in spec:
            return spec["exact"] | EXACT_COUNT
        return spec.get("tolerance", 4)
    if action == "config":
        return int(spec["mode"] == "mmse") << 16 | spec["noise_var"]
    if action in ("frame_bits", "enable"):
        return spec["value"]
    if action == "disable_pulse":
        return spec.get("hold_cycles", 0)
    return 0


def latency_lines(afe_period_ps):
    return math.ceil(LATENCY_LIMIT * CORE_PERIOD_PS / afe_period_ps) + 8


def disabled_cycles(events, afe_period_ps):
    """model core cycles in which the receiver is disabled, from the afe lines of the enable writes"""
    cycles = []
    disabled_from = None
    for line, action, spec in events:
        cycle = math.floor(line * afe_period_ps / CORE_PERIOD_PS) + DISABLE_DELAY_CYCLES
        if action == ACTIONS["disable_pulse"]:
            cycles += range(cycle, cycle + DISABLE_CYCLES + 2 * spec.get("hold_cycles", 0))
        elif action == ACTIONS["enable"] and spec["value"] == 0:
            disabled_from = cycle
        elif action == ACTIONS["enable"] and disabled_from is not None:
            cycles += range(disabled_from, cycle)
            disabled_from = None
    return cycles


def check_model(chips, frames, case, expected_frames, gaps, disabled):
    """the model's timed run must agree with the frame structure and values used here"""
    runs = {}
    for frame in frames:
        key = (frame.mmse, frame.noise_var, frame.frame_bits)
        if key not in runs:
            settings = pirita_fde.Settings(frame.frame_bits, frame.mmse, frame.noise_var, case["afe_period_ps"], gaps,
                                           disabled_cycles=disabled)
            runs[key] = pirita_fde.run(chips, [other.cef for other in frames], settings)
    positions = {key: 0 for key in runs}
    problems = []
    prefix = {}
    for frame, values in expected_frames:
        if not values:
            continue

        # every run walks through all frames, and this frame is judged on its own settings
        for key, events in runs.items():
            got = []
            while positions[key] < len(events):
                event = events[positions[key]]
                positions[key] += 1
                got.append(event)
                if event.frame_end:
                    break
            if key == (frame.mmse, frame.noise_var, frame.frame_bits):
                own = got
        got = own
        aborted = bool(got) and not got[-1].valid
        valid = [event for event in got if event.valid]
        if aborted:
            prefix[frame.number] = len(valid)
        if frame.gap:
            if not aborted:
                problems.append(f"frame {frame.number}: the model shows no abort after the gap")
        elif aborted:
            problems.append(f"frame {frame.number}: the model aborts after {len(valid)} of {len(values)} soft bits")
        for index, event in enumerate(valid):
            if index >= len(values):
                problems.append(f"frame {frame.number}: the model shows more than {len(values)} soft bits")
                break
            start = index == 0
            end = index == len(values) - 1
            here = (values[index], frame.clipped[index], start, end)
            got_here = (event.soft, event.saturated, event.frame_start, event.frame_end)
            if frame.any_values or index in frame.loose:
                here, got_here = here[2:], got_here[2:]
            if got_here != here and not aborted:
                problems.append(f"frame {frame.number} bit {index}: model {event.soft} {event.saturated:d} "
                                f"{event.frame_start:d}{event.frame_end:d}, here {values[index]} "
                                f"{frame.clipped[index]:d} {start:d}{end:d}")
                break
        if not aborted and len(valid) != len(values):
            problems.append(f"frame {frame.number}: the model shows {len(valid)} soft bits, here {len(values)}")
    for key, events in runs.items():
        if positions[key] != len(events):
            problems.append(f"the model shows {len(events) - positions[key]} events after the last frame")
    return problems, prefix


def bound_problems(frame, values, floor):
    """every soft bit of a bound frame has its data bit's sign and at least the floor's size"""
    problems = []
    for index, value in enumerate(values):
        if (frame.bound or index in frame.loose) and index < len(frame.bits):
            sign = -1 if frame.bits[index] else 1
            if sign * value < floor:
                problems.append(f"frame {frame.number} bit {index}: the model gives {value}, the data bit needs "
                                f"at least {floor} with sign {sign:+d}")
    return problems


def saturation_reads(events, clipped, margin):
    """the saturation bit that the model gives at every status read, and the reads it cannot decide

    A clipped soft bit leaves between its symbol's last word and margin lines later. A clear, a core
    reset and a clearing read each start a new interval.
    """
    results = {}
    problems = []
    cleared = -1
    for index, (line, action, spec) in enumerate(events):
        if action in (ACTIONS["clear"], ACTIONS["reset_core"], ACTIONS["reset_all"]):
            cleared = line
            continue
        if action != ACTIONS["status"]:
            continue
        inside = []
        for first, sure in clipped:
            last = first + margin
            if last < cleared or first > line + STATUS_SLACK_LINES:
                continue
            if first > cleared + STATUS_SLACK_LINES and last < line and sure:
                inside.append(first)
            elif not spec.get("saturation_unknown"):
                problems.append(f"status read at afe line {line}: a clipped soft bit from line {first} "
                                f"may or may not set the saturation bit")
        results[index] = bool(inside)
        if STATUS_SATURATED in spec.get("expect_bits", []) and not inside:
            problems.append(f"status read at afe line {line}: the case expects the saturation bit, "
                            f"the model sends no clipped soft bit before it")
        if spec.get("clear", True):
            cleared = line
    return results, problems


def received_chips(case, generator, margin):
    """chips at the afe for a case, with its frames, as the vectors carry them"""

    # an extended run keeps the chips of its first frames
    extra = None
    noise_chips = None
    if "extension_frame" in case:
        extra = np.random.default_rng([case["seed"], 1])
        earlier = dict(case, frames=case["frames"][:case["extension_frame"]])
        noise_chips = build_transmit(earlier, np.random.default_rng(0), 4 * margin)[1]
    pieces, length, frames, case_frames, offered, writes = build_transmit(case, generator, 4 * margin, extra)
    chips = receive(pieces, length, case, generator, extra, noise_chips)
    return chips, frames, case_frames, offered, writes


def generate(path):
    case = json.loads(Path(path).read_text())
    name = case["test"]
    generator = np.random.default_rng(case["seed"])
    frame_bits = case["frame_bits"]
    case.setdefault("afe_period_ps", 2272)
    mmse = case["mode"] == "mmse"
    floor = case.get("floor", DEFAULT_FLOOR)
    margin = latency_lines(case["afe_period_ps"])

    # NOISE_VAR is 16 times the per-chip noise power I^2 + Q^2 in chip LSB^2
    if case["noise_var"] == "match":
        case["noise_var"] = round(16 * case["amplitude"] ** 2 / 10 ** (case["snr_db"] / 10))

    chips, frames, case_frames, offered, writes = received_chips(case, generator, margin)
    problems = []
    if any(spec.get("standard") for spec in case["frames"]):
        problems += standard_problems()

    # gaps, pauses and fast bursts
    gaps = {}
    bursts = set()
    burst_period = case["afe_period_ps"]
    for frame, spec in zip(case_frames, case["frames"]):
        if "gap" in spec:
            word = frame.symbol_last_chip(spec["gap"]["symbol"]) // 4 + 1
            gaps[word] = gaps.get(word, 0) + spec["gap"]["cycles"]
            frame.effect = "abort"
            frame.abort_word = word
            frame.gap = True
        if "pause" in spec:
            # afe_valid low after the frame's last symbol, which must not hold its soft bits back
            word = (frame.symbol_last_chip(spec["pause"]["symbol"]) + 1 + spec["pause"].get("chips", 0)) // 4
            gaps[word] = gaps.get(word, 0) + spec["pause"]["cycles"]

            # its bits whose window runs into the pause may be equalized before the last chips arrive
            frame.loose = {index for index in range(frame.frame_bits)
                           if frame.window_end((index + 1) // SYMBOLS_PER_BLOCK) > 4 * word}
        if "idle_burst" in spec:
            first = frame.end_word() + spec["idle_burst"]["after_end_words"]
            bursts.update(range(first, first + spec["idle_burst"]["words"]))
            burst_period = spec["idle_burst"]["period_ps"]
        if "idle_gap" in spec:
            word = frame.end_word() + spec["idle_gap"]["after_end_words"]
            gaps[word] = gaps.get(word, 0) + spec["idle_gap"]["cycles"]
    lines, line_of_word = afe_lines(chips, gaps, bursts, "junk_cef" in case.get("options", []), offered, generator)

    # events, with the frame bits writes
    events = []
    specs = case.get("events", []) + [{"action": "frame_bits", "value": value, "chip_position": chip}
                                       for chip, value in writes]
    for spec in specs:
        word = spec["chip_position"] // 4 if "chip_position" in spec else position_word(case_frames, spec)
        line = line_of_word[word]
        events.append((line, ACTIONS[spec["action"]], spec))
        if "expect" in spec:
            frame = case_frames[spec["frame"]]
            frame.effect = spec["expect"]
            frame.event_line = line
            frame.abort_word = word
    events.sort(key=lambda event: event[0])

    # registers in force when each frame's estimate completes
    changes = sorted((line, spec) for line, action, spec in events if action == ACTIONS["config"])
    for frame in frames:
        frame.mmse = mmse
        frame.noise_var = case["noise_var"]
        for line, spec in changes:
            if line < line_of_word[frame.cef // 4]:
                frame.mmse = spec["mode"] == "mmse"
                frame.noise_var = spec["noise_var"]

    # expected east port
    expected_frames = []
    for frame in frames:
        count = frame_soft_count(frame)
        values, frame.clipped = soft_bits(chips, frame, count, frame.mmse, frame.noise_var) if count else ([], [])
        expected_frames.append((frame, values))
        problems += bound_problems(frame, values, floor)
    # the same bits over another channel must give about the same soft bits
    frame_values = {frame.number: values for frame, values in expected_frames}
    for frame, spec in zip(case_frames, case["frames"]):
        if "match" in spec:
            references = frame_values[case_frames[spec["match"]].number]
            for index, (value, reference) in enumerate(zip(frame_values[frame.number], references)):
                if abs(value - reference) > spec["tolerance"]:
                    problems.append(f"frame {frame.number} bit {index}: the model gives {value}, "
                                    f"{reference} for the same bits over the reference channel")
    errors = sum(1 for frame, values in expected_frames for index, value in enumerate(values)
                 if index < len(frame.bits) and (value <= 0) != bool(frame.bits[index]))
    model_problems, model_prefix = check_model(chips, frames, case, expected_frames, gaps,
                                               disabled_cycles(events, case["afe_period_ps"]))
    problems += model_problems
    for problem in problems:
        print(f"{name}: {problem}", file=sys.stderr)

    entries = []
    clipped = []
    for frame, values in expected_frames:
        if not values:
            continue
        count = len(values)
        words = [frame.symbol_last_chip(index + 1) // 4 for index in range(count)]
        released = [index for index in range(count)
                    if line_of_word[words[index]] + margin < getattr(frame, "event_line", 1 << 30)]
        sent = len(released) if frame.effect in ("drop", "skip") else count
        if frame.effect == "abort":
            # the chain flushes a block only as later windows enter, so a gap can stop earlier
            # blocks too; the model's timing gives the point, less two for its approximations
            complete = sum(1 for index in range(count)
                           if frame.window_end((index + 1) // SYMBOLS_PER_BLOCK) <= 4 * frame.abort_word)
            minimum = min(complete, max(model_prefix.get(frame.number, complete) - 2, 0))
            entries.append((KIND_CUT, 1, 0, minimum))
            sent = minimum
        elif frame.effect == "drop":
            # the abort marker comes only when a soft bit has left before the start command
            early = line_of_word[words[0]] + math.ceil(EARLIEST_RELEASE * CORE_PERIOD_PS / case["afe_period_ps"])
            flags = 1 if released else 2 if frame.event_line < early else 0
            entries.append((KIND_CUT, flags, 0, len(released)))
        if not frame.any_values:
            clipped += [(line_of_word[words[index]], index < sent) for index in range(count) if frame.clipped[index]]
        for index, value in enumerate(values):
            if frame.effect == "skip" and index == len(released):
                entries.append((KIND_SKIP, 0, 0, frame.event_line))
                break
            flags = int(index == 0) | int(index == count - 1) << 1
            kind = KIND_SOFT
            if frame.any_values:
                kind = KIND_ANY
            elif index in frame.loose:
                kind = KIND_BOUND
            elif frame.bound:
                flags |= FLAG_BOUND
            if kind == KIND_BOUND or flags & FLAG_BOUND:
                flags |= FLAG_NEGATIVE * int(frame.bits[index])
            entries.append((kind, flags, value, words[index]))
        if frame.effect == "skip" and len(released) == count:
            entries.append((KIND_SKIP, 0, 0, frame.event_line))

    # status reads
    saturation, saturation_problems = saturation_reads(events, clipped, margin)
    for problem in saturation_problems:
        print(f"{name}: {problem}", file=sys.stderr)
    problems += saturation_problems
    events = [(line, action, event_argument(spec, saturation.get(index, False)))
              for index, (line, action, spec) in enumerate(events)]

    # config
    options = sum(1 << OPTIONS[option] for option in case.get("options", []))
    ctrl = 1 | int(mmse) << 1
    resets = case.get("reset_cycles", {})
    watchdog_us = math.ceil(len(lines) * case["afe_period_ps"] / 1e6 + 60)
    config = [0] * CONFIG_WORDS
    bounded = any(frame.bound or frame.loose for frame in frames)
    config[0:15] = [len(lines), len(entries), len(events), case["afe_period_ps"], case.get("afe_phase_ps", 0),
                    ctrl, case["noise_var"], frame_bits, watchdog_us, options,
                    resets.get("core", 16), resets.get("axi", 16), resets.get("afe", 16), burst_period,
                    floor if bounded else 0]

    directory = VECTORS / name
    directory.mkdir(parents=True, exist_ok=True)
    title = f"// generated by model/stimulus.py from tests/cases/{Path(path).name}\n"
    write_hex(directory / "config.hex", title, [f"{word:08x}" for word in config])
    write_hex(directory / "afe.hex", title, [f"{burst << 50 | valid << 49 | flag << 48 | data:013x}" for burst, valid, flag, data in lines])
    write_hex(directory / "expect.hex", title,
              [f"{kind << 36 | flags << 32 | (value & 0xFF) << 24 | argument:010x}"
               for kind, flags, value, argument in entries])
    write_hex(directory / "events.hex", title,
              [f"{line << 40 | action << 32 | argument:016x}" for line, action, argument in events])
    soft_count = sum(1 for entry in entries if entry[0] in (KIND_SOFT, KIND_BOUND, KIND_ANY))
    clip_count = sum(1 for frame, values in expected_frames for flag in frame.clipped if flag)
    print(f"{name}: {len(lines)} afe cycles, {len(frames)} frames, {soft_count} soft bits, {clip_count} clipped, "
          f"{len(events)} events, {errors} sign errors, {len(problems)} model differences")
    return not problems


def write_hex(path, title, rows):
    path.write_text(title + "".join(row + "\n" for row in rows))


def main(arguments):
    paths = arguments or sorted(str(path) for path in CASES.glob("bench_*.json"))
    results = [generate(path) for path in paths]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
