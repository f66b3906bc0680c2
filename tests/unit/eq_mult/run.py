import json
import os
import pathlib
import re
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import coef  # noqa: E402

BUILD = ROOT / "build" / "unit" / "eq_mult"
RTL = pathlib.Path(os.environ.get("FDE_RTL", ROOT / "rtl"))


def package_value(name):
    package = (RTL / "fde_pkg.sv").read_text()
    return int(re.search(rf"parameter int {name} = (\d+);", package).group(1))


def multipath_taps(amplitude, rng):
    profile = np.exp(-np.arange(64) / 4.0)
    profile[12:] = 0
    channel = profile * (rng.normal(size=64) + 1j * rng.normal(size=64))
    channel *= 1024 * amplitude / np.sqrt(np.sum(np.abs(channel) ** 2))
    return [(int(round(c.real)), int(round(c.imag))) for c in channel]


def tap_words(taps):
    def pack(tap):
        return ((tap[0] & 0xFFFF) << 16) | (tap[1] & 0xFFFF)
    return [(pack(taps[2 * j + 1]) << 32) | pack(taps[2 * j]) for j in range(32)]


def random_weights(rng):
    words = []
    for _ in range(512):
        exponent = int(rng.integers(14, 32))
        re_part, im_part = (int(v) & 0xFFF for v in rng.integers(-2048, 2048, 2))
        words.append((exponent << 24) | (re_part << 12) | im_part)
    return words


def pack_bin(value, width):
    mask = (1 << width) - 1
    return ((value[0] & mask) << width) | (value[1] & mask)


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    width = package_value("FFT_WIDTH")
    gain_shift = package_value("COEF_GAIN_SHIFT")
    case = json.loads((ROOT / "tests" / "cases" / "coef_windows.json").read_text())
    rng = np.random.default_rng(case["seed"])
    estimate = case["estimate"]
    taps = multipath_taps(estimate["amplitude"], rng)
    old = random_weights(rng)
    new = coef.weights(taps, estimate["mmse"], estimate["noise_var"], width, gain_shift)

    lines = [f'{len(case["windows"])} {case["hole_percent"]} {int(estimate["mmse"])} '
             f'{estimate["noise_var"]} {estimate["set"]}']
    lines += [f"{w:016x}" for w in tap_words(taps)]
    lines += [f"{w:016x}" for w in coef.bank_words(old)]

    # windows before the first kept window after the new weights use the old bank
    swapped = False
    weights_ready = False
    top = 1 << (width - 1)
    for number, window in enumerate(case["windows"]):
        weights_ready = weights_ready or number >= 2
        if window["keep"] and weights_ready:
            swapped = True
        active = new if swapped else old
        bins = [(int(a), int(b)) for a, b in rng.integers(-top, top, (512, 2))]
        out = coef.equalize(bins, active, width)
        lines.append(f'{window["keep"]} {window["gap"]}')
        order = [coef.bit_reverse(j, 8) for j in range(256)]
        lines += [f"{(pack_bin(bins[k + 256], width) << 32) | pack_bin(bins[k], width):016x}" for k in order]
        lines += [f"{(pack_bin(out[k + 256], width) << (2 * width)) | pack_bin(out[k], width):016x}"
                  for k in order]
    (BUILD / "stimulus.txt").write_text("\n".join(lines) + "\n")

    sources = [RTL / "fde_pkg.sv"]
    sources += sorted(RTL.glob("fde_coef*.sv"))
    sources += [RTL / name for name in
                ("fde_eq_mult.sv", "fde_cmult.sv", "fde_clock_gate.sv", "fde_sram_sp.sv")]
    sources += sorted((ROOT / "tb" / "models").glob("*.sv"))
    sources += [ROOT / "tests" / "unit" / "eq_mult" / "eq_mult_tb.sv"]
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "eq_mult_tb", "-Mdir", str(BUILD / "obj"), "-o", "eq_mult_tb"]
        + [str(s) for s in sources],
        cwd=BUILD, capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout + build.stderr)
        print("0 passed, 1 failed")
        return 1
    result = subprocess.run([str(BUILD / "obj" / "eq_mult_tb")], cwd=BUILD, capture_output=True, text=True)
    output = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    summary = [line for line in output if re.fullmatch(r"\d+ passed, \d+ failed", line)]
    for line in output:
        if line not in summary:
            print(line)
    if result.returncode != 0 or not summary or not summary[-1].endswith(" 0 failed"):
        print(summary[-1] if summary else "0 passed, 1 failed")
        return 1
    print(summary[-1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
