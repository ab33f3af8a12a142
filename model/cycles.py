#!/usr/bin/env python3
# Post-slot cycle table

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
DEADLINE = 7372
ITERATIONS = 8
TOLERANCE = 3

# constants taken from the RTL, by file
NEEDED = {
    "ice_pkg": ["SUBBANDS", "VECTOR_WORDS", "ELEMENT_AFTER_WRITE", "PEAKS_FIRST_PART",
                "LOAD_FIRST_WORD", "UPDATE_DONE", "SAVE_DONE", "iterate_last_part",
                "iterate_load_spacing", "drain_done", "element_cycles"],
    "ice_sequencer": ["ELEMENT_SPACING", "BEAT_PATH", "COMMAND_PATH", "VECTOR_BEATS",
                      "ITERATE_LEAD", "SAVE_LEAD", "DRAIN_WAIT", "PEAKS_WAIT", "UPDATE_WAIT",
                      "LOAD_WAIT", "LOAD_VECTOR_WAIT", "LOAD_ITERATE_WAIT",
                      "LOAD_VECTOR_ITERATE_WAIT", "SAVE_WAIT", "ITERATE_LOAD_WAIT"],
    "ice_divide": ["STEPS"],
    "ice_report": ["BEATS"],
}

# register stages that the RTL has no constant for
PORT_STAGES = 2        # port register, input queue
REDUCE_STAGES = 3      # bay, pair and final adders
TURN_STAGES = 2        # rounding window, beat register
RAYLEIGH_STAGES = 11   # terms, carry-save products and sums, byte-wise resolution, result flag
DIVIDE_SETUP = 1
DIVIDE_ROUND = 1
REPORT_LEAD = 3        # divider done to the first beat on the stream, through the skid buffer

# The stream is paced by the bank releases, so the slot's last data beat is
# accepted two cycles after the element before it has reached the tile pins.
# This phase is read from the workload run, not derived, and gaps in the
# stream can move it by a few cycles. It is the only source of a difference
# from the bench, which the tables otherwise match to the cycle.
STREAM_PHASE = 2

LOCALPARAM = re.compile(r"\blocalparam\s+int\s+(\w+)\s*=\s*([^;]+);")
FUNCTION = re.compile(r"\bfunction\s+automatic\s+int\s+(\w+)\s*\(\s*int\s+(\w+)\s*\)\s*;(.*?)\bendfunction", re.S)


class RtlError(Exception):
    pass


# turn one SystemVerilog integer expression into Python
def translate(expression):
    expression = " ".join(expression.split())
    choice = re.fullmatch(r"(.+?)\?(.+?):(.+)", expression)
    if choice:
        condition, taken, other = (translate(part) for part in choice.groups())
        return f"(({taken}) if ({condition}) else ({other}))"
    if re.search(r"[`'{}\[\]$!&|^~]", expression):
        raise RtlError(f"cannot read the expression '{expression}'")
    return expression.replace("/", "//")


def evaluate(expression, scope, name):
    try:
        return eval(translate(expression), {"__builtins__": {}}, scope)
    except RtlError:
        raise
    except Exception as error:
        raise RtlError(f"{name}: cannot evaluate '{expression.strip()}' ({error})") from None


def define(name, argument, body, scope):
    statements = [statement.strip() for statement in body.split(";") if statement.strip()]

    def function(value):
        local = dict(scope)
        local[argument] = value
        for statement in statements:
            if re.match(r"int\s+\w+$", statement):
                continue
            if statement.startswith("return "):
                return evaluate(statement[len("return "):], local, name)
            assignment = re.fullmatch(r"(\w+)\s*=(?!=)(.+)", statement, re.S)
            if not assignment:
                raise RtlError(f"{name}: cannot read the statement '{statement}'")
            local[assignment.group(1)] = evaluate(assignment.group(2), local, name)
        raise RtlError(f"{name} returns nothing")

    return function


def source(rtl, module):
    path = rtl / f"{module}.sv"
    if not path.is_file():
        raise RtlError(f"{path} is missing")
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


# read the package functions and every integer localparam
def read_constants(rtl, macs):
    scope = {"MACS": macs}
    for module in NEEDED:
        text = source(rtl, module)
        if module == "ice_pkg":
            for name, argument, body in FUNCTION.findall(text):
                scope[name] = define(name, argument, body, scope)
        for name, expression in LOCALPARAM.findall(text):
            if "`" in expression:
                continue
            scope[name] = evaluate(expression, scope, name)
        missing = [name for name in NEEDED[module] if name not in scope]
        if missing:
            raise RtlError(f"{module}.sv does not define {', '.join(missing)}")
    scope["MACS"] = macs
    return scope


# Hold a SAVE or UPDATE back by one cycle where it would meet an ITERATE,
# since the sequencer issues one command a cycle.
def clear(cycle, iterates):
    return cycle + 1 if cycle in iterates else cycle


def schedule(rtl, macs, stored):
    c = read_constants(rtl, macs)
    subbands = c["SUBBANDS"]
    element = c["ELEMENT_SPACING"]
    command = c["COMMAND_PATH"]
    last_part = c["iterate_last_part"](macs)
    iteration_gap = c["ITERATE_LOAD_WAIT"] + 1
    load_wait = c["LOAD_VECTOR_WAIT"] if stored else c["LOAD_WAIT"]
    load_spacing = (c["LOAD_VECTOR_ITERATE_WAIT"] if stored else c["LOAD_ITERATE_WAIT"]) + 1
    divide = DIVIDE_SETUP + c["STEPS"] + DIVIDE_ROUND
    times = {"constants": c, "macs": macs, "stored": stored, "last_part": last_part,
             "divide": divide, "load_wait": load_wait}

    # last element
    times["beat"] = PORT_STAGES + c["BEAT_PATH"]
    times["element"] = max(element - STREAM_PHASE, times["beat"] + c["ELEMENT_AFTER_WRITE"])

    # drain, peaks and exponents
    times["drain"] = times["element"] + element
    times["peaks"] = times["drain"] + c["DRAIN_WAIT"] + 1
    times["first_peak"] = times["peaks"] + c["PEAKS_FIRST_PART"]
    times["exponent"] = times["first_peak"] + REDUCE_STAGES + 1

    # first update
    update = {0: max(times["peaks"] + c["PEAKS_WAIT"] + 1, times["exponent"] + command)}
    bank_free = update[0] + c["UPDATE_WAIT"] + 1

    load, iterates, last_row, save, handoff, done = {}, {}, {}, {}, {}, {}
    jobs_free = None
    save_ready = None
    for subband in range(subbands):
        if subband == 0:
            load[0] = bank_free
        else:
            load[subband] = max(iterates[subband - 1][-1] + iteration_gap, bank_free,
                                update[subband] + c["UPDATE_WAIT"] + 1)
        bank_free = load[subband] + load_wait + 1

        # start vector, from the stored words or from the dither alone
        if stored:
            start = load[subband] + c["LOAD_FIRST_WORD"] + c["VECTOR_WORDS"] - 1 + REDUCE_STAGES
        else:
            start = load[subband]
        if jobs_free is not None:
            start = max(start, jobs_free)

        # iterations
        iterate = max(load[subband] + load_spacing, start + TURN_STAGES + c["ITERATE_LEAD"] + command)
        cycles = []
        for _ in range(ITERATIONS):
            cycles.append(iterate)
            row = iterate + last_part
            vector = row + REDUCE_STAGES + TURN_STAGES
            iterate = max(iterate + iteration_gap, vector + c["ITERATE_LEAD"] + command)
        iterates[subband] = cycles
        last_row[subband] = row
        jobs_free = row + REDUCE_STAGES + 1 + 2 * c["VECTOR_BEATS"]

        # save the previous subband beside these iterations
        if save_ready is not None:
            save[subband - 1] = clear(max(bank_free, save_ready), cycles)
            bank_free = save[subband - 1] + c["SAVE_WAIT"] + 1
        save_ready = vector + c["SAVE_LEAD"] + command

        # update the later subbands beside the first iterations
        if subband == 0:
            when = max(bank_free, cycles[0] + 1)
            for later in range(1, subbands):
                when = clear(when, cycles)
                if when >= cycles[-2]:
                    raise RtlError(f"MACS = {macs}: the updates do not fit beside ITERATE(0), "
                                   "which this table does not cover")
                update[later] = when
                when += c["UPDATE_WAIT"] + 1
            bank_free = when

        # results
        handoff[subband] = row + REDUCE_STAGES + RAYLEIGH_STAGES
        done[subband] = handoff[subband] + 2 * divide

    save[subbands - 1] = clear(max(bank_free, save_ready), iterates[subbands - 1])
    times.update(update=update, load=load, iterates=iterates, last_row=last_row, save=save,
                 handoff=handoff, done=done, end=done[subbands - 1] + REPORT_LEAD + c["BEATS"] - 1)
    return times


def table_rows(times):
    c = times["constants"]
    last = c["SUBBANDS"] - 1
    element = c["ELEMENT_SPACING"]
    update_wait = c["UPDATE_WAIT"]
    load, iterates, last_row = times["load"], times["iterates"], times["last_row"]
    save = times["save"]
    rows = []

    def step(name, start, end, note=""):
        rows.append((name, start, end, note))

    def subband_rows(subband):
        note = "stored vector" if times["stored"] else "dithered start vector"
        if subband:
            note += f", {last_row[subband - 1] - load[subband]} before the last row sum"
        step(f"LOAD({subband})", load[subband], load[subband] + times["load_wait"], note)
        if subband:
            step(f"SAVE({subband - 1})", save[subband - 1], save[subband - 1] + c["SAVE_WAIT"],
                 f"beside ITERATE({subband})")
        cycles = iterates[subband]
        period = cycles[1] - cycles[0]
        step(f"ITERATE({subband}), iterations 1 to {ITERATIONS - 1}", cycles[0], cycles[-1],
             f"{period} each, the next {period - times['last_part']} after the last row sum")
        if subband == 0:
            step(f"UPDATE(1) to UPDATE({last})", times["update"][1],
                 times["update"][last] + update_wait, f"beside ITERATE(0), {update_wait + 1} each")
        step(f"ITERATE({subband}), iteration {ITERATIONS}", cycles[-1], last_row[subband],
             "to the last row sum at the tile pins")

    # slot end
    step("Last data beat to the tile pins", 0, times["beat"], "port, queue, framing, broadcast")
    step("Last ELEMENT", times["element"], times["element"] + element,
         f"{element} after the element before, at -{STREAM_PHASE}")
    step("DRAIN", times["drain"], times["drain"] + c["DRAIN_WAIT"], "drain_done, the longest")
    step("PEAKS", times["peaks"], times["first_peak"] + last, f"values from {times['first_peak']:,}")
    step("Exponents from the reduced peaks", times["exponent"], times["exponent"] + last, "one a cycle")
    step("UPDATE(0)", times["update"][0], times["update"][0] + update_wait)

    # subbands
    subband_rows(0)
    subband_rows(1)
    report_end = times["done"][0] + REPORT_LEAD + c["BEATS"] - 1
    step("Results and report of subband 0", times["handoff"][0], report_end, "beside ITERATE(1)")
    period = (load[last] - load[2]) // (last - 2)
    step(f"Subbands 2 to {last - 1}, as subband 1", load[2], load[last], f"{period:,} each")
    subband_rows(last)

    # last results
    handoff, done = times["handoff"][last], times["done"][last]
    divide = times["divide"]
    step(f"SAVE({last})", save[last], save[last] + c["SAVE_WAIT"])
    step("Rayleigh sums", last_row[last], handoff, "reduction, products, to the divider")
    step("Eigenvalue division", handoff, handoff + divide, f"{c['STEPS']} steps of two bits")
    step("Noise-floor division", handoff + divide, done, f"{c['STEPS']} steps of two bits")
    step("Report beats", done, times["end"], f"{c['BEATS']} beats from {done + REPORT_LEAD:,}")
    return sorted(rows, key=lambda row: row[1])


def rst_table(title, rows):
    header = ("Step", "Start", "End", "Cycles", "Remark")
    cells = [header] + [(name, f"{start:,}", f"{end:,}", f"{end - start:,}", note)
                        for name, start, end, note in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        parts = []
        for column, (cell, width) in enumerate(zip(row, widths)):
            parts.append(cell.rjust(width) if column in (1, 2, 3) and row is not header else cell.ljust(width))
        return " ".join(parts).rstrip()

    text = [title, "~" * len(title), "", rule, line(header), rule]
    text += [line(row) for row in cells[1:]]
    text += [rule, ""]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Post-slot cycle tables of Eindhoven-ICE")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl", help="folder of the RTL")
    parser.add_argument("--measured", nargs="*", default=[], metavar="MACS=CYCLES",
                        help="report latencies of the workload run to compare against")
    arguments = parser.parse_args()

    try:
        worst = {macs: schedule(arguments.rtl, macs, stored=True) for macs in (1, 2)}
        first = {macs: schedule(arguments.rtl, macs, stored=False) for macs in (1, 2)}
    except (RtlError, OSError) as error:
        print(f"cycles: {error}", file=sys.stderr)
        return 1

    # tables
    for macs, times in worst.items():
        title = f"MACS = {macs}, element time {times['constants']['ELEMENT_SPACING']} cycles"
        print(rst_table(title, table_rows(times)))

    # margins
    for macs in worst:
        total = worst[macs]["end"]
        print(f"MACS = {macs}: {total:,} cycles against {DEADLINE:,}, margin {DEADLINE - total:,}"
              f" (first slot after reset {first[macs]['end']:,})")

    # compare with the bench
    failed = False
    for item in arguments.measured:
        macs, _, cycles = item.partition("=")
        if not (macs.isdigit() and cycles.isdigit()) or int(macs) not in worst:
            print(f"cycles: cannot read '{item}', give MACS=CYCLES with MACS 1 or 2", file=sys.stderr)
            return 1
        difference = worst[int(macs)]["end"] - int(cycles)
        verdict = "agrees" if abs(difference) <= TOLERANCE else "DIFFERS"
        failed |= abs(difference) > TOLERANCE
        print(f"MACS = {macs}: measured {int(cycles):,}, model {difference:+d}, {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
