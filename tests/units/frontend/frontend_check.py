#!/usr/bin/env python3
"""Encoder-link cases for the interleaver and mapper, checked against the reference model."""
import argparse
import pathlib
import random
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import pechora_model as model  # noqa: E402

# engine busy cycles, strobe delay (both as ranges) and stall percent
SLOW_ENGINE = ("E", 3000, 6000, 0, 300, 0)
QUICK_ENGINE = ("E", 0, 200, 0, 50, 0)


# stimulus helpers

def frame(rng, levels, order="random", gap=(0, 0), skip=None, extra=None):
    """Beat commands of one frame; skip drops a beat index, extra adds a beat after one."""
    counts = [model.layer_beats(levels, 0), model.layer_beats(levels, 1)]
    if order == "alternate":
        layers = []
        left = list(counts)
        while left[0] or left[1]:
            for layer in (0, 1):
                if left[layer]:
                    layers.append(layer)
                    left[layer] -= 1
    elif order == "layer0_first":
        layers = [0] * counts[0] + [1] * counts[1]
    else:
        layers = [0] * counts[0] + [1] * counts[1]
        rng.shuffle(layers)

    commands = []
    for index, layer in enumerate(layers):
        if index == skip:
            continue
        commands.append(("B", rng.getrandbits(16), layer, int(index == 0), rng.randint(*gap)))
        if extra is not None and index == extra[0]:
            commands.append(("B", rng.getrandbits(16), extra[1], 0, 0))
    return commands


def orphans(rng, count, gap=0):
    return [("B", rng.getrandbits(16), rng.getrandbits(1), 0, gap) for _ in range(count)]


# cases

def case_clean_16qam(rng):
    commands = [QUICK_ENGINE, ("L", 0x00)]
    for _ in range(3):
        commands += frame(rng, 0x00, gap=(0, 2))
    return commands, {"frames": 3}


def case_full_rate_mixed(rng):
    commands = [QUICK_ENGINE, ("L", 0xA5)]
    for _ in range(3):
        commands += frame(rng, 0xA5, order="alternate")
    return commands, {"frames": 3, "rate": 0.95}


def case_all_64qam(rng):
    commands = [QUICK_ENGINE, ("L", 0xFF)]
    for _ in range(2):
        commands += frame(rng, 0xFF)
    return commands, {"frames": 2}


def case_levels_mid_frame(rng):
    # The first frame keeps 16-QAM although the levels change while it fills.
    first = frame(rng, 0x00)
    middle = len(first) // 2
    commands = [QUICK_ENGINE, ("L", 0x00)] + first[:middle] + [("L", 0x01)] + first[middle:]
    second = frame(rng, 0x01)
    commands += second[:100] + [("L", 0x3C)] + second[100:]

    # The next change lands in the cycle after the enc_first beat is taken.
    third = frame(rng, 0x3C)
    commands += third[:1] + [("L", 0xF0)] + third[1:]
    commands += frame(rng, 0xF0)
    return commands, {"frames": 4, "levels": [0x00, 0x01, 0x3C, 0xF0]}


def case_leading_drops(rng):
    commands = [QUICK_ENGINE, ("L", 0x0F)] + orphans(rng, 5)
    commands += frame(rng, 0x0F)
    commands += orphans(rng, 3) + frame(rng, 0x0F)
    return commands, {"frames": 2, "drops": 8}


def case_missing_beat(rng):
    commands = [QUICK_ENGINE, ("L", 0x5A)]
    commands += frame(rng, 0x5A, skip=700)
    commands += frame(rng, 0x5A)
    return commands, {"frames": 2, "pads": 1}


def case_surplus_beat(rng):
    # The engine is slow, so the surplus beat meets a complete half that waits.
    commands = [SLOW_ENGINE, ("L", 0x00)]
    commands += frame(rng, 0x00)
    commands += frame(rng, 0x00, order="layer0_first", extra=(200, 0))
    commands += orphans(rng, 1)
    commands += frame(rng, 0x00)
    return commands, {"frames": 3, "drops": 2, "waits": True}


def case_mixed_sizes(rng):
    commands = [QUICK_ENGINE, ("L", 0xF0)]
    commands += frame(rng, 0xF0, order="alternate")
    commands += frame(rng, 0xF0, order="alternate", skip=1500)
    commands += frame(rng, 0xF0, order="alternate")
    return commands, {"frames": 3, "pads": 1}


def case_first_burst(rng):
    commands = [QUICK_ENGINE, ("L", 0x81)]
    commands += [("B", rng.getrandbits(16), layer, 1, 0) for layer in (0, 1, 1)]
    commands += frame(rng, 0x81)
    return commands, {"frames": 4, "pads": 3}


def case_reset_mid_traffic(rng):
    # Each reset meets the mapper mid-frame and is followed by a beat in its
    # first cycle. The first also cuts a frame that is still filling.
    commands = [QUICK_ENGINE, ("L", 0x33)]
    commands += frame(rng, 0x33)
    partial = frame(rng, 0x33)
    commands += partial[:300] + [("R", 3, 10)]
    commands += frame(rng, 0x33)
    commands += [("W", 40000), ("R", 1, 25)]
    commands += frame(rng, 0x33) + frame(rng, 0x33)
    return commands, {"frames": 2, "resets": 3}


def case_engine_stalls(rng):
    commands = [("E", 0, 50, 0, 20, 30), ("L", 0x69)]
    commands += frame(rng, 0x69, gap=(0, 1))
    commands += frame(rng, 0x69)
    return commands, {"frames": 2}


CASES = {name[5:]: function for name, function in globals().items() if name.startswith("case_")}


# log parsing and checks

def parse_log(path):
    epochs = []
    errors = []
    end = None
    for line in path.read_text().splitlines():
        fields = line.split()
        kind, cycle = fields[0], int(fields[1])
        if kind == "X":
            epochs.append({"start": cycle, "end": None, "A": [], "D": [], "P": [], "S": [], "F": [], "M": []})
            if len(epochs) > 1:
                epochs[-2]["end"] = cycle
        elif kind == "A":
            data, layer, first, levels = (int(value, 0) for value in fields[2:6])
            epochs[-1]["A"].append((cycle, data, layer, first, levels))
        elif kind in "DPSF":
            epochs[-1][kind].append(cycle)
        elif kind == "M":
            words = [int(value, 16) for value in fields[3:]]
            epochs[-1]["M"].append((cycle, int(fields[2]), words))
        elif kind == "E":
            errors.append(line)
        elif kind == "Z":
            end = cycle
    return epochs, errors, end


def check_epoch(epoch, final, expect, notes):
    failures = []

    # A beat accepted within two cycles of a reset never reaches the frame rules.
    cutoff = epoch["end"] - 2 if epoch["end"] is not None else None
    beats = [beat for beat in epoch["A"] if cutoff is None or beat[0] < cutoff]

    interleaver = model.Interleaver()
    closes = []
    for index, (_, data, layer, first, levels) in enumerate(beats):
        before = len(interleaver.frames)
        interleaver.beat(data, layer, bool(first), levels)
        if len(interleaver.frames) > before:
            closes.append(index)
    frames = interleaver.frames

    if len(epoch["D"]) != interleaver.drops:
        failures.append(f"drops {len(epoch['D'])}, model {interleaver.drops}")
    if len(epoch["P"]) != interleaver.pads:
        failures.append(f"pads {len(epoch['P'])}, model {interleaver.pads}")

    # no beat may be taken between a half closing and the swap that follows
    for number, index in enumerate(closes):
        if number >= len(epoch["S"]):
            if final:
                failures.append(f"frame {number} closed but never swapped")
            continue
        swap = epoch["S"][number]
        if index + 1 < len(epoch["A"]) and epoch["A"][index + 1][0] < swap:
            failures.append(f"beat {index + 1} taken at cycle {epoch['A'][index + 1][0]} before swap at {swap}")
        if expect.get("waits") and swap > epoch["A"][index][0] + 3:
            notes.append("waited")

    # mapped symbols against the model, frame by frame
    mapped = epoch["M"]
    if len(mapped) > 32 * len(frames):
        failures.append(f"{len(mapped)} symbols mapped from {len(frames)} frames")
    if final and len(mapped) != 32 * len(frames):
        failures.append(f"{len(mapped)} symbols mapped, {32 * len(frames)} expected")
    for number, (_, _, words) in enumerate(mapped[:32 * len(frames)]):
        frame_index, symbol = divmod(number, 32)
        expected = model.map_symbol(frames[frame_index], symbol)
        wrong = [w for w in range(512) if words[w] != expected[w]]
        if wrong:
            w = wrong[0]
            failures.append(f"frame {frame_index} symbol {symbol}: {len(wrong)} words differ, "
                            f"word {w} is {words[w]:016x}, model {expected[w]:016x}")
            break
    if len(epoch["F"]) != len(mapped) // 32:
        failures.append(f"{len(epoch['F'])} releases for {len(mapped)} symbols")

    return failures, frames, interleaver


def run_case(name, bench, work, seed):
    rng = random.Random(f"{name}-{seed}")
    commands, expect = CASES[name](rng)
    stimulus = work / f"{name}.stim"
    log = work / f"{name}.log"
    stimulus.write_text("".join(" ".join(str(value) for value in command) + "\n" for command in commands))
    subprocess.run([str(bench), str(stimulus), str(log), str(seed)], check=True)

    epochs, errors, end = parse_log(log)
    failures = list(errors)
    if end is None:
        failures.append("bench log has no end record")
    notes = []
    frames = []
    drops = pads = 0
    for number, epoch in enumerate(epochs):
        epoch_failures, epoch_frames, interleaver = check_epoch(epoch, number == len(epochs) - 1, expect, notes)
        failures += [f"epoch {number}: {text}" for text in epoch_failures]
        frames += epoch_frames
        drops += interleaver.drops
        pads += interleaver.pads

    # the case must have produced the situation it was written for
    final_frames = len(epochs[-1]["M"]) // 32 if epochs else 0
    if final_frames < expect["frames"]:
        failures.append(f"only {final_frames} frames mapped after the last reset, case needs {expect['frames']}")
    if "drops" in expect and drops != expect["drops"]:
        failures.append(f"model counts {drops} drops, case intends {expect['drops']}")
    if "pads" in expect and pads != expect["pads"]:
        failures.append(f"model counts {pads} pads, case intends {expect['pads']}")
    if "resets" in expect and len(epochs) != expect["resets"]:
        failures.append(f"{len(epochs)} resets seen, case intends {expect['resets']}")
    if "levels" in expect and [f.levels for f in frames] != expect["levels"]:
        failures.append(f"frame levels {[hex(f.levels) for f in frames]}, case intends {expect['levels']}")
    if expect.get("waits") and "waited" not in notes:
        failures.append("no half waited for the swap")
    if any(f.padded for f in frames) and not any(epoch["P"] for epoch in epochs):
        failures.append("a padded frame raised no pad event")

    # beats a cycle and mapping cycles a symbol
    summary = ""
    last = epochs[-1] if epochs else None
    if last and last["A"]:
        starts = [index for index, beat in enumerate(last["A"]) if beat[3]] + [len(last["A"])]
        spans = [last["A"][end - 1][0] - last["A"][start][0] + 1 for start, end in zip(starts, starts[1:])]
        rate = (len(last["A"]) - starts[0]) / max(sum(spans), 1)
        if "rate" in expect:
            if rate < expect["rate"]:
                failures.append(f"{rate:.3f} beats a cycle, case needs {expect['rate']}")
            summary += f"{rate:.3f} beats/cycle, "
    if last and last["M"]:
        costs = [done - start + 1 for done, start, _ in last["M"]]
        summary += f"mapping {min(costs)} to {max(costs)} cycles/symbol"
    return failures, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, type=pathlib.Path)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    passed = failed = 0
    for name in args.cases:
        failures, summary = run_case(name, args.bench, args.work, args.seed)
        if failures:
            failed += 1
            print(f"FAIL {name}")
            for text in failures[:10]:
                print(f"     {text}")
        else:
            passed += 1
            print(f"PASS {name} ({summary})")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
