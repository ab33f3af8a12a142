#!/usr/bin/env python3
# Post-slot cycle table

import sys

DEADLINE = 7372
SUBBANDS = 8
ITERATIONS = 8
ENTRIES = 528
TILES = 12

# pipeline depths, set from the RTL once it is fixed
COMMAND_LATENCY = 2
DONE_LATENCY = 2
ELEMENTS_IN_FLIGHT = 2
MAC_PIPELINE = 5
DRAIN_WORDS = 11
SLOT_WORD_CYCLES = 2
FOLD_PIPELINE = 4
PEAK_VALUES = 8
REDUCTION_LATENCY = 4
EXPONENT_CHOICE = 1
UPDATE_WORDS = 22
AVERAGED_WORD_CYCLES = 2
UPDATE_PIPELINE = 4
LOAD_WORDS = 22 + 9
SRAM_READ_LATENCY = 2
PRODUCT_CYCLES = {2: 48, 1: 96}
TURNAROUND = 12
SAVE_WORDS = 9
SAVE_PIPELINE = 1
EIGENVALUE_DIVISION = 45
NOISE_DIVISION = 33
REPORT_BEATS = 14


def element_cycles(macs):
    return ENTRIES // (TILES * macs)


def step_cycles(macs):
    iteration = PRODUCT_CYCLES[macs] + MAC_PIPELINE
    return {
        "in flight": ELEMENTS_IN_FLIGHT * element_cycles(macs) + MAC_PIPELINE,
        "DRAIN": (COMMAND_LATENCY + DRAIN_WORDS * SLOT_WORD_CYCLES + FOLD_PIPELINE
                  + DONE_LATENCY),
        "PEAKS": COMMAND_LATENCY + PEAK_VALUES + REDUCTION_LATENCY + EXPONENT_CHOICE,
        "UPDATE": (COMMAND_LATENCY + UPDATE_WORDS * AVERAGED_WORD_CYCLES + UPDATE_PIPELINE
                   + DONE_LATENCY),
        "LOAD": (COMMAND_LATENCY + LOAD_WORDS + SRAM_READ_LATENCY + REDUCTION_LATENCY
                 + DONE_LATENCY),
        "ITERATE": COMMAND_LATENCY + ITERATIONS * (iteration + TURNAROUND),
        "SAVE": COMMAND_LATENCY + SAVE_WORDS + SAVE_PIPELINE + DONE_LATENCY,
        "eigenvalue division": EIGENVALUE_DIVISION,
        "noise-floor division": NOISE_DIVISION,
        "report beats": REPORT_BEATS,
    }


def schedule(macs):
    cycles = step_cycles(macs)
    rows = []
    time = 0

    def run(name, length, note=""):
        nonlocal time
        rows.append((name, time, length, time + length, note))
        time += length

    # slot end
    run("in flight", cycles["in flight"])
    run("DRAIN", cycles["DRAIN"])
    run("PEAKS", cycles["PEAKS"])
    run("UPDATE(0)", cycles["UPDATE"])

    # one subband after the other, each update hidden behind the previous iterations
    for subband in range(SUBBANDS):
        run(f"LOAD({subband})", cycles["LOAD"])
        iterate_start = time
        run(f"ITERATE({subband})", cycles["ITERATE"], f"{ITERATIONS} iterations")
        if subband + 1 < SUBBANDS:
            update_end = iterate_start + cycles["UPDATE"]
            rows.append((f"UPDATE({subband + 1})", iterate_start, cycles["UPDATE"],
                         update_end, "beside ITERATE"))
            if update_end > time:
                run("wait for UPDATE", update_end - time)
        run(f"SAVE({subband})", cycles["SAVE"])

    # results of the last subband
    run("eigenvalue division", cycles["eigenvalue division"])
    run("noise-floor division", cycles["noise-floor division"])
    run("report beats", cycles["report beats"])
    return rows, time


def print_table(macs):
    rows, total = schedule(macs)
    print(f"MACS = {macs}: element {element_cycles(macs)} cycles, "
          f"iteration {PRODUCT_CYCLES[macs]} product cycles, {ITERATIONS} iterations")
    print(f"  {'step':22s} {'start':>6s} {'cycles':>6s} {'end':>6s}")
    for name, start, length, end, note in rows:
        print(f"  {name:22s} {start:6d} {length:6d} {end:6d}  {note}".rstrip())
    print()
    return total


def main():
    totals = {macs: print_table(macs) for macs in (2, 1)}
    for macs, total in totals.items():
        margin = DEADLINE - total
        verdict = "meets" if margin >= 0 else "misses"
        print(f"MACS = {macs}: {total:5d} cycles against {DEADLINE}, margin {margin:5d} ({verdict})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
