#!/usr/bin/env python3
"""Symbol controller and transform engine cases, checked against the reference model."""
import argparse
import pathlib
import random
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import pechora_model as model  # noqa: E402

OP_IFFT_DATA, OP_FFT_PARTNER, OP_IFFT_PARTNER, OP_CLIP, OP_FINAL = range(5)
OP_NAMES = {OP_IFFT_DATA: "ifft_data", OP_FFT_PARTNER: "fft_partner", OP_IFFT_PARTNER: "ifft_partner",
            OP_CLIP: "clip", OP_FINAL: "final"}
REGION_W, REGION_P = 0, 1


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, condition, detail=""):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {name} {detail}")
        return condition


# stimulus

def realistic_symbol(rng):
    """Frequency-domain symbol as the mapper writes it: QAM data, BPSK references, empty reserved tones."""
    re = np.zeros(model.SIZE, dtype=np.int64)
    im = np.zeros(model.SIZE, dtype=np.int64)
    for c in range(200):
        if c in model.RESERVED_SUBCARRIERS:
            continue
        position = model.BITREV[model.subcarrier_bin(c)]
        if c in model.REFERENCE_SUBCARRIERS:
            re[position] = rng.choice((model.REFERENCE_LEVEL, -model.REFERENCE_LEVEL))
            continue
        if rng.random() < 0.5:
            levels, unit = (-3, -1, 1, 3), model.QAM16_UNIT
        else:
            levels, unit = (-7, -5, -3, -1, 1, 3, 5, 7), model.QAM64_UNIT
        re[position] = rng.choice(levels) * unit
        im[position] = rng.choice(levels) * unit
    return model.samples_to_words(re, im)


def full_scale_symbol(rng):
    """Random 16-bit samples in every position, which drives the saturation paths."""
    re = [rng.randint(-32768, 32767) for _ in range(model.SIZE)]
    im = [rng.randint(-32768, 32767) for _ in range(model.SIZE)]
    return model.samples_to_words(re, im)


def write_words(path, words):
    path.write_text("".join(f"{word:016x}\n" for word in words))


# bank images

def region_words(image, region):
    words = []
    for word in range(model.REGION_WORDS):
        bank, address = model.bank_location(region, word)
        words.append(image[bank][address])
    return words


def set_region(image, region, words):
    for word, value in enumerate(words):
        bank, address = model.bank_location(region, word)
        image[bank][address] = value


def region_samples(image, region):
    return model.words_to_samples(region_words(image, region))


def image_difference(expected, actual):
    for bank in range(4):
        for address in range(512):
            if expected[bank][address] != actual[bank][address]:
                return f"bank {bank} address {address}: expected {expected[bank][address]:016x}, " \
                       f"got {actual[bank][address]:016x}"
    return None


def expected_operation(image, operation, zero_partner, data_region, threshold):
    """Bank image after one engine operation, and the final-pass words where there are any."""
    image = [list(bank) for bank in image]
    if operation == OP_IFFT_DATA:
        re, im = model.ifft_dit(*region_samples(image, 2 + data_region))
        set_region(image, REGION_W, model.samples_to_words(re, im))
        return image, None
    if operation == OP_FFT_PARTNER:
        re, im = model.fft_dif(*region_samples(image, REGION_P))
        set_region(image, REGION_P, model.samples_to_words(re, im))
        return image, None
    if operation == OP_IFFT_PARTNER:
        re, im = model.ifft_dit(*region_samples(image, REGION_P), project=True)
        set_region(image, REGION_P, model.samples_to_words(re, im))
        return image, None
    w_re, w_im = region_samples(image, REGION_W)
    p_re, p_im = region_samples(image, REGION_P)
    if operation == OP_CLIP:
        e_re, e_im, r_re, r_im = model.clip_pass(w_re, w_im, p_re, p_im, threshold, first=zero_partner)
        set_region(image, REGION_W, model.samples_to_words(e_re, e_im))
        set_region(image, REGION_P, model.samples_to_words(r_re, r_im))
        return image, None
    y_re, y_im = model.final_pass(w_re, w_im, p_re, p_im, first=zero_partner)
    return image, model.samples_to_words(y_re, y_im)


# log

def parse_log(path):
    events = []
    lines = path.read_text().splitlines()
    index = 0
    while index < len(lines):
        fields = lines[index].split()
        index += 1
        if not fields:
            continue
        if fields[0] == "BANKS":
            image = [[0] * 512 for _ in range(4)]
            for address in range(512):
                values = lines[index + address].split()
                for bank in range(4):
                    image[bank][address] = int(values[bank], 16)
            index += 512
            events.append(("BANKS", fields[1], int(fields[2]), image))
        elif fields[0] == "OB":
            events.append(("OB", int(fields[1]), int(fields[2]), int(fields[3], 16), int(fields[4])))
        elif fields[0] == "MAP":
            events.append(("MAP", fields[1], int(fields[2])))
        else:
            events.append((fields[0], *[int(value) for value in fields[1:]]))
    return events


# cases

def build_case(work, rng, symbols):
    """Writes the initial bank image and the symbols; returns the symbol words by name."""
    write_words(work / "banks.hex", [rng.getrandbits(64) for _ in range(2048)])
    data = {}
    for name, kind in symbols.items():
        data[name] = realistic_symbol(rng) if kind == "realistic" else full_scale_symbol(rng)
        write_words(work / f"{name}.hex", data[name])
    return data


def main_script(work):
    """Strobe cases around four symbols; returns the script lines and (symbol, T, I) in start order."""
    lines = [
        "reset",
        "config 0 3072 3",
        f"load {work / 'banks.hex'}",
        "strobe 1 0 0",
        "config 1 3072 3",
        f"map_strobe {work / 'symbol0.hex'} 1 0",
        "strobe 1 0 1",
        "wait 100",
        "strobe 1 0 0",
        "wait_idle",
        "strobe 1 0 0",
        "config 1 1000 1",
        f"map {work / 'symbol1.hex'}",
        "strobe 1 0 1",
        "wait_idle",
        "config 1 3072 0",
        f"map {work / 'symbol2.hex'}",
        "strobe 0 1 1",
        "wait_idle",
        "config 1 3072 32",
        f"map {work / 'symbol3.hex'}",
        "strobe 0 0 1",
        "wait_idle",
        "config 0 3072 32",
        f"map {work / 'symbol4.hex'}",
        "strobe 0 1 0",
        "strobe 1 0 0",
    ]
    starts = [("symbol0", 3072, 3), ("symbol1", 1000, 1), ("symbol2", 3072, 0), ("symbol3", 3072, 32)]
    return lines, starts


def symbol_schedule(butterflies, iterations):
    """Cycles from the strobe to the last output-buffer write."""
    slots = 1 if butterflies == 2 else 2
    stage = 256 * slots + 9
    pass_cycles = 512 * slots + (15 if butterflies == 2 else 14)
    return 6 + 10 * stage + iterations * (pass_cycles + 20 * stage) + pass_cycles


def check_run(events, data, starts, butterflies, results, corrupt=False):
    image = None
    data_region = 1
    symbol = -1
    pending = []
    maps = []
    finals = []
    ob_writes = []
    strobe_cycle = None
    start_strobe = None
    symbol_cycles = []

    def apply_maps():
        while maps:
            set_region(image, 2 + (1 - data_region), data[maps.pop(0)])

    for event in events:
        kind = event[0]
        if kind == "BANKS":
            _, label, _, actual = event
            if label == "load":
                image = actual
                continue
            # the next operation is taken one cycle before the last write of the one before
            operation, zero_partner, region, op_symbol = pending.pop(0)
            expected, final_words = expected_operation(image, operation, zero_partner, region,
                                                       starts[op_symbol][1])
            if corrupt:
                actual = [list(bank) for bank in actual]
                actual[1][7] ^= 1 << 40
                return image_difference(expected, actual) is not None
            difference = image_difference(expected, actual)
            results.check(f"{starts[op_symbol][0]} {OP_NAMES[operation]}", difference is None, difference or "")
            if final_words is not None:
                addresses = [write[2] for write in ob_writes]
                words = [write[3] for write in ob_writes]
                buffers = {write[1] for write in ob_writes}
                results.check(f"{starts[op_symbol][0]} final addresses", addresses == list(range(512)))
                results.check(f"{starts[op_symbol][0]} final buffer", buffers == {op_symbol % 2})
                results.check(f"{starts[op_symbol][0]} final words", words == final_words)
                finals.append((op_symbol, words, ob_writes[-1][4] if ob_writes else None))
            image = actual
            if not pending:
                apply_maps()
        elif kind == "OP":
            _, op, zero_partner, region, _ = event
            if op == OP_IFFT_DATA:
                symbol += 1
                data_region = region
                start_strobe = strobe_cycle
            pending.append((op, bool(zero_partner), region, symbol))
            if op == OP_FINAL:
                ob_writes = []
        elif kind == "MAP":
            # the log line can come ahead of the final pass's dump, which the map writes follow
            maps.append(pathlib.Path(event[1]).stem)
            if not pending:
                apply_maps()
        elif kind == "OB":
            ob_writes.append(event)
        elif kind == "STROBE":
            strobe_cycle = event[1]
        elif kind == "SYMBOL_CYCLES":
            symbol_cycles.append((symbol, event[1], start_strobe))

    # end to end against the model's symbol run
    results.check("symbols finished", [final[0] for final in finals] == list(range(len(starts))),
                  str([final[0] for final in finals]))
    for index, words, last_cycle in finals:
        name, threshold, iterations = starts[index]
        y_re, y_im = model.run_symbol(data[name], threshold, iterations)
        results.check(f"{name} end to end", words == model.samples_to_words(y_re, y_im))
        reported = [entry for entry in symbol_cycles if entry[0] == index]
        expected = symbol_schedule(butterflies, iterations)
        if results.check(f"{name} symbol_cycles reported", len(reported) == 1):
            _, value, strobe = reported[0]
            results.check(f"{name} symbol_cycles", value == expected, f"{value} != {expected}")
            results.check(f"{name} measured cycles", last_cycle - strobe == value, f"{last_cycle - strobe}")
            if iterations == 32:
                print(f"BUTTERFLIES={butterflies}: 32-iteration symbol takes {value} cycles")
    return True


def run_bench(bench, script_path, log_path, extra=()):
    command = [str(bench), f"+script={script_path}", f"+log={log_path}", *extra]
    return subprocess.run(command, capture_output=True, text=True)


def run_case(bench, work, name, lines, results):
    """Runs one script, adds the bench's own checks, and returns the parsed log."""
    script_path = work / f"{name}.script"
    script_path.write_text("\n".join(lines) + "\n")
    log_path = work / f"{name}.log"
    run = run_bench(bench, script_path, log_path)
    sys.stdout.write("".join(line + "\n" for line in run.stdout.splitlines() if line.startswith("FAIL")))
    results.check(f"{name} bench exit", run.returncode == 0, run.stderr[-2000:])
    harness = [line for line in run.stdout.splitlines() if line.startswith("harness:")]
    if not results.check(f"{name} bench summary", bool(harness)):
        return []
    counts = harness[-1].split()
    results.passed += int(counts[1])
    results.failed += int(counts[3])
    return parse_log(log_path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, type=pathlib.Path)
    parser.add_argument("--butterflies", required=True, type=int)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    results = Results()

    # symbol cases
    data = build_case(args.work, rng, {"symbol0": "realistic", "symbol1": "full_scale", "symbol2": "realistic",
                                       "symbol3": "realistic", "symbol4": "realistic"})
    lines, starts = main_script(args.work)
    events = run_case(args.bench, args.work, "symbols", lines, results)
    if events:
        check_run(events, data, starts, args.butterflies, results)

        # the comparison must notice a single flipped bit
        caught = check_run(events, data, starts, args.butterflies, Results(), corrupt=True)
        results.check("corrupted dump is caught", caught)

    # core reset in mid-symbol, a strobe in the first cycle after it, then a clean symbol
    events = run_case(args.bench, args.work, "reset", [
        "reset", "config 1 3072 2", f"load {args.work / 'banks.hex'}",
        f"map {args.work / 'symbol0.hex'}", "strobe 1 0 1", "wait 4000", "reset", "strobe 1 0 0",
        f"map {args.work / 'symbol1.hex'}", "strobe 1 0 1", "wait_idle", "strobe 0 0 0"], results)
    if events:
        last_reset = max(index for index, event in enumerate(events) if event[0] == "RESET")
        check_run(events[last_reset + 1:], data, [("symbol1", 3072, 2)], args.butterflies, results)

    # counting order in the h = 1 and h = 2 stages must trip the bank assertion
    bad_script = args.work / "counting.script"
    bad_script.write_text("\n".join([
        "reset", "config 1 3072 0", f"load {args.work / 'banks.hex'}",
        f"map {args.work / 'symbol0.hex'}", "strobe 1 0 1", "wait 2000"]) + "\n")
    bad = run_bench(args.bench, bad_script, args.work / "counting.log", ["+counting_order"])
    results.check("bank assertion fires on counting order",
                  bad.returncode != 0 and "bank conflict" in bad.stdout + bad.stderr,
                  f"exit {bad.returncode}")

    print(f"engine_b{args.butterflies}: {results.passed} passed, {results.failed} failed")
    return 0 if results.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
