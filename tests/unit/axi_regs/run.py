#!/usr/bin/env python3
import glob
import json
import os
import random
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "unit", "cdc", "axi_regs")
SOURCES = [
    "rtl/fde_reset_sync.sv",
    "rtl/fde_clock_gate.sv",
    "rtl/fde_axi_regs.sv",
    *sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.sv"))),
    "tests/unit/axi_regs/tb_axi_regs.sv",
]
CORE_PERIOD = 909
ID_VALUE = 0x5F1DE001


def build():
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", "tb_axi_regs", "-Mdir", os.path.join(BUILD, "obj"), "-o", "tb_axi_regs",
    ] + [os.path.join(ROOT, source) for source in SOURCES]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        sys.exit(1)
    return os.path.join(BUILD, "obj", "tb_axi_regs")


class Registers:
    def __init__(self):
        self.reset_axi()
        self.reset_core()
        self.clear_pulses = 0
        self.start_pulses = 0

    def reset_axi(self):
        self.enable = 0
        self.mmse = 0
        self.noise_var = 0
        self.frame_bits = 0

    def reset_core(self):
        self.status = 0
        self.block_count = 0
        self.frame_count = 0

    @staticmethod
    def merge(old, data, strobe, lanes):
        for lane in range(lanes):
            if strobe >> lane & 1:
                mask = 0xFF << (8 * lane)
                old = (old & ~mask) | (data & mask)
        return old

    def write(self, address, data, strobe):
        word = address >> 2
        if word == 0 and strobe & 1:
            self.enable = data & 1
            self.mmse = data >> 1 & 1
        elif word == 1:
            self.noise_var = self.merge(self.noise_var, data, strobe, 2)
        elif word == 2:
            self.frame_bits = self.merge(self.frame_bits, data, strobe, 2)
        elif word == 3 and strobe & 1:
            if data & 1:
                self.clear_pulses += 1
                self.status = 0
            if data & 2:
                self.start_pulses += 1

    def read(self, address):
        word = address >> 2
        values = {
            0: self.mmse << 1 | self.enable,
            1: self.noise_var,
            2: self.frame_bits,
            4: self.status,
            5: self.block_count,
            6: self.frame_count,
            7: ID_VALUE,
        }
        return values.get(word, 0)


class Script:
    def __init__(self, generator):
        self.lines = []
        self.model = Registers()
        self.generator = generator

    def write(self, address, data, strobe=0xF, lead=0, delay=0):
        self.lines.append("write %02x %08x %x %d %d" % (address, data, strobe, lead, delay))
        self.model.write(address, data, strobe)

    def read(self, address, mask=0xFFFFFFFF, delay=0):
        self.lines.append("read %02x %08x %08x %d" % (address, self.model.read(address) & mask, mask, delay))

    def check_all(self):
        for address in range(0, 0x20, 4):
            self.read(address)
        model = self.model
        self.lines.append("cfg %x %x %04x %04x" % (model.enable, model.mmse, model.noise_var, model.frame_bits))

    def event(self, bits, phase):
        self.lines.append("event %02x %d" % (bits, phase))
        self.model.status |= bits

    def count(self, kind, number, gap):
        self.lines.append("%s %d %d" % (kind, number, gap))
        if kind == "block":
            self.model.block_count = (self.model.block_count + number) & 0xFFFFFFFF
        else:
            self.model.frame_count = (self.model.frame_count + number) & 0xFFFF

    def pulses(self):
        self.lines.append("pulses %d %d" % (self.model.clear_pulses, self.model.start_pulses))
        self.model.clear_pulses = 0
        self.model.start_pulses = 0

    def reset(self, which, length, phase):
        self.lines.append("reset %s %d %d" % (which, length, phase))
        if which in ("axi", "both"):
            self.model.reset_axi()
        if which in ("core", "both"):
            self.model.reset_core()


def registers_case(case, script):
    generator = script.generator
    for _ in range(case["random_accesses"]):
        address = generator.choice([0x00, 0x04, 0x08, 0x10, 0x14, 0x18, 0x1C, 0x20, 0x3C, 0xFC])
        address |= generator.choice([0, 0, 0, 1, 2, 3])
        lead = generator.choice([0, 0, 1, 3, -1, -2])
        delay = generator.choice([0, 0, 1, 4])
        if generator.random() < 0.5:
            script.write(address, generator.getrandbits(32), generator.randrange(16), lead, delay)
        else:
            script.read(address, delay=delay)
    script.check_all()
    script.pulses()


def status_case(case, script):
    for phase in (0, 1):
        for bit in range(7):
            script.event(1 << bit, phase)
            script.read(0x10)
            script.write(0x0C, 0x1, 0x1)
            script.read(0x10)
    script.pulses()
    script.event(0x55, 0)
    script.event(0x2A, 1)
    script.read(0x10)
    script.lines.append("event_on_clear 24")
    script.model.clear_pulses += 1
    script.model.status = 0x24
    script.read(0x10)
    script.pulses()
    for phase_gap in (0, 1, 2, 3):
        script.count("block", 5, phase_gap)
        script.count("frame", 3, phase_gap)
    script.read(0x14)
    script.read(0x18)
    for gap in (0, 1, 3):
        script.count("block", (case["carry_blocks"] - 8 - script.model.block_count) % case["carry_blocks"], 0)
        script.count("block", 16, gap)
        script.read(0x14)
    script.count("block", (case["carry_blocks"] - script.model.block_count) % case["carry_blocks"], 0)
    script.read(0x14)
    script.count("frame", 65536, 0)
    script.read(0x18)
    script.check_all()


def commands_case(case, script):
    generator = script.generator
    for _ in range(case["commands"]):
        script.write(0x0C, generator.randrange(4) | generator.getrandbits(30) << 2, generator.choice([0x1, 0xF, 0xE, 0x3]))
        script.pulses()
    script.read(0x0C)


def resets_case(case, script):
    generator = script.generator
    core_length = case["core_length_ps"]
    axi_length = case["axi_length_ps"]
    for step in range(case["phases"]):
        phase = step * case["phase_step_ps"] % CORE_PERIOD
        for which, length in (("axi", axi_length), ("core", core_length), ("both", max(axi_length, core_length))):
            for commands in (0x3, 0x1, 0x2, 0x0):
                script.write(0x00, generator.getrandbits(2))
                script.write(0x04, generator.getrandbits(16))
                script.write(0x08, generator.getrandbits(16))
                script.event(generator.getrandbits(7) | 1, step % 2)
                script.count("block", 2, 1)
                script.write(0x0C, commands, 0x1)
                script.pulses()
                script.reset(which, length, phase)
                script.read(0x10)
                script.pulses()
                script.check_all()
    for length in (core_length, 10 * core_length):
        script.write(0x0C, 0x3, 0x1)
        script.pulses()
        script.lines.append("command_in_core_reset 3 %d" % length)
        script.model.reset_core()
        script.model.clear_pulses += 1
        script.model.start_pulses += 1
        script.pulses()
        script.check_all()
    for _ in range(4):
        script.write(0x0C, 0x3, 0x1)
        script.pulses()
        script.lines.append("reset_during_read %d" % axi_length)
        script.model.reset_axi()
        script.read(0x1C)
        script.pulses()
        script.check_all()


def main():
    os.makedirs(BUILD, exist_ok=True)
    binary = build()
    builders = {"registers": registers_case, "status": status_case, "commands": commands_case, "resets": resets_case}
    passed = failed = 0
    for path in sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "axi_regs_*.json"))):
        case = json.load(open(path))
        name = os.path.splitext(os.path.basename(path))[0]
        folder = os.path.join(BUILD, name)
        os.makedirs(folder, exist_ok=True)
        script = Script(random.Random(case["seed"]))
        builders[case["kind"]](case, script)
        script_path = os.path.join(folder, "script.txt")
        with open(script_path, "w") as handle:
            handle.write("\n".join(script.lines) + "\n")
        result = subprocess.run([binary, "+script=" + script_path], capture_output=True, text=True, cwd=folder, timeout=60)
        summary = re.search(r"(\d+) checks, (\d+) errors", result.stdout)
        if result.returncode == 0 and summary and int(summary.group(1)) > 0 and int(summary.group(2)) == 0:
            passed += 1
            print("%s: pass (%s checks)" % (name, summary.group(1)))
        else:
            failed += 1
            print("%s: FAIL" % name)
            print("\n".join(("  " + line) for line in result.stdout.splitlines()[:10]))
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
