import json
import pathlib
import re
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import coef  # noqa: E402

BUILD = ROOT / "build" / "unit" / "coef"


def make_taps(run, rng):
    kind = run["taps"]
    if kind == "constant":
        return [tuple(run["value"])] * 64
    if kind == "random":
        scale = run["scale"]
        return [(int(a), int(b)) for a, b in rng.integers(-scale, scale + 1, (64, 2))]
    amplitude = run["amplitude"]
    if kind == "single":
        channel = np.zeros(64, dtype=complex)
        channel[run.get("delay", 0)] = amplitude * np.exp(1j * rng.uniform(0, 2 * np.pi))
    else:
        profile = np.exp(-np.arange(64) / 4.0)
        profile[12:] = 0
        channel = profile * (rng.normal(size=64) + 1j * rng.normal(size=64))
        channel *= amplitude / np.sqrt(np.sum(np.abs(channel) ** 2))
        channel += 0.02 * (rng.normal(size=64) + 1j * rng.normal(size=64))
    taps = []
    for value in 1024 * channel:
        taps.append((int(np.clip(round(value.real), -32768, 32767)),
                     int(np.clip(round(value.imag), -32768, 32767))))
    return taps


def tap_words(taps):
    def pack(tap):
        return ((tap[0] & 0xFFFF) << 16) | (tap[1] & 0xFFFF)
    return [(pack(taps[2 * j + 1]) << 32) | pack(taps[2 * j]) for j in range(32)]


def package_value(name):
    package = (ROOT / "rtl" / "fde_pkg.sv").read_text()
    return int(re.search(rf"parameter int {name} = (\d+);", package).group(1))


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    width = package_value("FFT_WIDTH")
    gain_shift = package_value("COEF_GAIN_SHIFT")
    case = json.loads((ROOT / "tests" / "cases" / "coef_runs.json").read_text())
    rng = np.random.default_rng(case["seed"])
    lines = [str(len(case["runs"]))]
    errors = []
    errors_text = []
    for run in case["runs"]:
        taps = make_taps(run, rng)
        weight_list = coef.weights(taps, run["mmse"], run["noise_var"], width, gain_shift)
        words = coef.bank_words(weight_list)
        if run["taps"] in ("single", "multipath"):
            exact = coef.exact_weights(taps, run["mmse"], run["noise_var"], width, gain_shift)
            stored = np.array([coef.weight_value(w) for w in weight_list])
            errors.append(np.abs(stored - exact) / np.abs(exact))
        shift = coef.window_shift(taps)
        if "shift" in run and run["shift"] != shift:
            errors_text.append(f"run {len(lines)}: the model gives shift {shift}, the case {run['shift']}")
        lines.append(f'{run["set"]} {int(run["mmse"])} {run["noise_var"]} {run.get("abort_at", -1)} {shift}')
        lines += [f"{w:016x}" for w in tap_words(taps)]
        lines += [f"{w:016x}" for w in words]
    (BUILD / "stimulus.txt").write_text("\n".join(lines) + "\n")
    for text in errors_text:
        print(f"FAIL {text}")
    if errors_text:
        return 1

    sources = [ROOT / "rtl" / "fde_pkg.sv"]
    sources += sorted((ROOT / "rtl").glob("fde_coef*.sv"))
    sources += [ROOT / "rtl" / name for name in
                ("fde_cmult.sv", "fde_clock_gate.sv", "fde_sram_sp.sv")]
    sources += sorted((ROOT / "tb" / "models").glob("*.sv"))
    sources += [ROOT / "tests" / "unit" / "coef" / "coef_tb.sv"]
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "coef_tb", "-Mdir", str(BUILD / "obj"), "-o", "coef_tb"]
        + [str(s) for s in sources],
        cwd=BUILD, capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout + build.stderr)
        print("0 passed, 1 failed")
        return 1
    result = subprocess.run([str(BUILD / "obj" / "coef_tb")], cwd=BUILD, capture_output=True, text=True)
    output = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    summary = [line for line in output if re.fullmatch(r"\d+ passed, \d+ failed", line)]
    for line in output:
        if line not in summary:
            print(line)
    if result.returncode != 0 or not summary or not summary[-1].endswith(" 0 failed"):
        print(summary[-1] if summary else "0 passed, 1 failed")
        return 1
    # floating-point check of the scale: zero-forcing output about 64 times the chip
    checks, failures = (int(n) for n in re.findall(r"\d+", summary[-1]))
    for channel in ([16.0], [10, 4 - 3j, 0, 2j, -1], [3 + 2j, 8, 0, 0, 0, -4j, 1 + 1j]):
        gain = coef.zero_forcing_check(np.asarray(channel, dtype=complex), width, gain_shift)
        median = float(np.median(np.abs(gain)))
        checks += 1
        if abs(median - 64 / 2 ** gain_shift) > 0.5:
            failures += 1
            print(f"FAIL zero-forcing gain {median:.2f} for channel {channel}")
    # floating-point quality of the weights against conj(H) / (|H|^2 + s)
    error = np.concatenate(errors)
    median = float(np.log2(np.median(error)))
    tail = float(np.log2(np.percentile(error, 90)))
    print(f"weight relative error: median 2^{median:.1f}, 90th percentile 2^{tail:.1f}")
    checks += 1
    if median > case["error_limit"]:
        failures += 1
        print(f"FAIL median relative weight error 2^{median:.1f} above 2^{case['error_limit']}")
    print(f"{checks - failures} passed, {failures} failed")
    return 1 if failures else 0

if __name__ == "__main__":
    sys.exit(main())
