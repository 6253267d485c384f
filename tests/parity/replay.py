#!/usr/bin/env python3
"""Replays a parity trace of the RTL through the model's parity part and stops at the first difference."""

import argparse
import importlib
import os
import sys


class Mismatch(Exception):
    pass


def number(text):
    try:
        return int(text, 16)
    except ValueError:
        raise Mismatch("unknown value %r in the trace" % text)


def known(text):
    try:
        return int(text, 16)
    except ValueError:
        return None


def read_trace(path):
    records = {kind: [] for kind in "CFDRAPB"}
    ended = False
    with open(path, errors="replace") as trace:
        for line in trace:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "TRACE" and fields[1:2] == ["END"] and len(fields) == 4:
                ended = True
                records["end"] = (int(fields[2]), int(fields[3]))
            elif fields[0] in records and len(fields) > 2 and fields[1].isdigit():
                records[fields[0]].append((int(fields[1]), fields[2:]))
    if not ended:
        raise Mismatch("the trace has no end line, so the run did not finish")
    return records


def lanes_of(error_lanes, error_halves, error_slots):
    lanes = []
    if not error_lanes:
        return [(0, 0, 0)] * 4
    for lane in range(4):
        if (error_lanes >> lane) & 1:
            lanes.append((1, (error_halves >> (2 * lane)) & 3, (error_slots >> (11 * lane)) & 0x7FF))
        else:
            lanes.append((0, 0, 0))
    return lanes


def replay(records, parity):
    counts = {"edges": 0, "writes": 0, "acknowledges": 0, "fills": 0, "injected": 0, "taps": 0, "taps_in_error": 0,
              "reads": 0, "pclk_edges": 0, "irq_rises": 0, "acknowledges_with_taps": 0, "acknowledges_leaving_count": 0,
              "arming_with_fill": 0, "overflow_rises": 0, "log_reset_edges": 0, "fills_dropped": 0, "reads_cut_off": 0}

    # Clock records by edge; a missing record repeats the outputs before it with no input
    raw_records = dict(records["C"])
    resets = [edge for edge, fields in records["C"] if fields[0] == "0"]
    if not resets:
        raise Mismatch("no clk record with the log in reset")
    first = resets[0]
    last = records["end"][0] - 1
    clk_records = {}
    for edge, fields in raw_records.items():
        if edge < first:
            continue
        values = [known(field) for field in fields]
        if edge == first:
            values = [0 if value is None else value for value in values]
        needed = [0, 1, 2, 4, 6] + list(range(9, 18))
        needed += [3] if values[1] or values[2] else []
        needed += [5] if values[4] else []
        needed += [7, 8] if values[6] else []
        if any(values[index] is None for index in needed):
            raise Mismatch("clk record %d: unknown value in %s" % (edge, " ".join(fields)))
        clk_records[edge] = {
            "reset_n": values[0], "control_write": values[1], "status_write": values[2], "write_data": values[3],
            "fill_write": values[4], "inject_halves": values[5],
            "lanes": lanes_of(values[6], values[7], values[8]), "error_lanes": values[6],
            "outputs": tuple(values[index] for index in (14, 13, 12, 15, 16, 9, 10, 11, 17)),
        }
    fills = {edge: fields for edge, fields in records["F"]}
    writes = {edge: fields for edge, fields in records["D"]}
    taken = {edge: fields for edge, fields in records["A"]}
    lane_reads = {edge: fields for edge, fields in records["R"]}

    # The model starts at the first record whose next edge resets the log
    log = parity.ParityLog()
    outputs = None
    quiet = {"reset_n": 1, "control_write": 0, "status_write": 0, "write_data": 0, "fill_write": 0,
             "inject_halves": None, "lanes": [(0, 0, 0)] * 4, "error_lanes": 0}
    store = {}
    pending_fills = []
    expected_vector = {}
    read_copies = []

    for edge in range(first, last + 1):
        record = clk_records.get(edge)
        if record is None:
            record = dict(quiet, outputs=outputs)
        outputs = record["outputs"]

        # Registers after this edge
        if edge > first and outputs != log.state.values():
            raise Mismatch("clk record %d: RTL log %s, model %s" % (
                edge, " ".join("%s=%d" % pair for pair in zip(parity.LogState.FIELDS, outputs)), log.state))

        # Error vector against the words that the lanes held one edge before
        expected = expected_vector.pop(edge, [(0, 0, 0)] * 4)
        if edge > first and record["lanes"] != expected:
            raise Mismatch("clk record %d: error vector %r, expected %r from the lanes' words" % (
                edge, record["lanes"], expected))

        # Lane words against the store as the fills wrote it
        if edge in lane_reads:
            core_reset_n, *fields = [number(field) for field in lane_reads[edge]]
            while pending_fills and pending_fills[0][0] <= edge - 3:
                _, words_written = pending_fills.pop(0)
                store.update(words_written)
            vector = []
            for lane in range(4):
                slot, word = fields[1 + 2 * lane], fields[2 + 2 * lane]
                if not (fields[0] >> lane) & 1:
                    vector.append((0, 0, 0))
                    continue
                counts["taps"] += 1
                if slot in store and word != store[slot]:
                    raise Mismatch("clk record %d: lane %d read %09x at slot %03x, the store holds %09x" % (
                        edge, lane, word, slot, store[slot]))
                halves = parity.halves_in_error(word)
                vector.append((1, halves, slot) if halves else (0, 0, 0))
            if core_reset_n:
                expected_vector[edge + 1] = vector
            else:
                counts["reads_cut_off"] += 1

        # Register reads copy the log as it stands before the edge that takes them
        if edge in taken:
            write, index, data = (number(field) for field in taken[edge])
            if not write:
                state = log.state
                read_copies.append((index, [state.control(), state.status(), state.location()][index]))
            else:
                following = clk_records.get(edge + 1, quiet)
                landed = (following["control_write"], following["status_write"])
                if landed != (int(index == 0), int(index == 1)) or (index < 2 and following["write_data"] != data):
                    raise Mismatch("clk record %d: parity write to index %d taken, landing at the next edge as %r" % (
                        edge, index, landed))

        # Inputs of the next edge
        acknowledge = None
        if record["status_write"] and record["write_data"] & 1:
            acknowledge = record["write_data"] >> 16
            counts["acknowledges"] += 1
        control = record["write_data"] if record["control_write"] else None
        counts["writes"] += record["control_write"]
        counts["taps_in_error"] += sum(error for error, _, _ in record["lanes"])
        in_error = any(error for error, _, _ in record["lanes"])
        counts["acknowledges_with_taps"] += acknowledge is not None and in_error
        counts["acknowledges_leaving_count"] += acknowledge is not None and log.state.count > acknowledge
        counts["arming_with_fill"] += bool(control is not None and control & 2 and record["fill_write"])
        counts["log_reset_edges"] += not record["reset_n"]
        overflow_before = log.state.overflow
        injected = log.step(lanes=record["lanes"], acknowledge=acknowledge, control=control,
                            fill=bool(record["fill_write"]), reset=not record["reset_n"])

        if record["fill_write"]:
            counts["fills"] += 1
            if edge not in fills or edge + 1 not in writes:
                raise Mismatch("clk record %d: fill write data not traced" % edge)
            if record["inject_halves"] != (injected or 0):
                raise Mismatch("clk record %d: RTL injects halves %d, model %r" % (
                    edge, record["inject_halves"], injected))
            counts["injected"] += injected is not None
            reset_n, line, block, data = (number(field) for field in fills[edge])
            expected = parity.fill_words(data, injected or 0)
            got = [number(field) for field in writes[edge + 1]]
            if got != expected:
                raise Mismatch("clk record %d: write data %s, model %s" % (
                    edge + 1, " ".join("%09x" % word for word in got), " ".join("%09x" % word for word in expected)))

            # A core reset taken at the fill's own edge drops its write
            counts["fills_dropped"] += not reset_n
            if reset_n:
                words_written = {}
                for j in (0, 1):
                    for i in (0, 1):
                        slot = (line << 4) | ((2 * (block >> 1) + j) << 2) | (2 * (block & 1) + i)
                        words_written[slot] = expected[2 * j + i]
                pending_fills.append((edge + 1, words_written))

        counts["overflow_rises"] += log.state.overflow and not overflow_before
        counts["edges"] += 1

    # Register reads as completed on APB
    completions = records["B"]
    if len(completions) < len(read_copies) - 1 or len(completions) > len(read_copies):
        raise Mismatch("%d parity reads taken, %d completed" % (len(read_copies), len(completions)))
    for (index, value), (_, fields) in zip(read_copies, completions):
        address, data = (number(field) for field in fields)
        if address != 0x60 + 4 * index or data != value:
            raise Mismatch("read of %02x returned %08x, model %08x" % (address, data, value))
        counts["reads"] += 1

    # irq_parity: the flag taken at pclk edge p shows after edge p + 2, low while the output flop is in reset
    # P record i holds what pclk edge i takes, so irq_parity after edge i stands in record i + 1.
    pclk = dict(records["P"])
    start = min(edge for edge, fields in pclk.items() if fields[2] == "0") + 2
    for edge in range(max(start, 4), max(pclk)):
        flag_taken = number(pclk[edge - 2][0])
        reset_n = number(pclk[edge][2])
        irq_after = number(pclk[edge + 1][1])
        expected = flag_taken if reset_n else 0
        if irq_after != expected:
            raise Mismatch("pclk edge %d: irq_parity %d after it, expected %d" % (edge, irq_after, expected))
        if pclk[edge - 2][3] == "0" and pclk[edge - 3][3] == "1" and irq_after != 0:
            raise Mismatch("pclk edge %d: irq_parity high after edge 3 from presetn's fall" % edge)
        counts["irq_rises"] += irq_after and not number(pclk[edge][1])
        counts["pclk_edges"] += 1

    return counts


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trace")
    parser.add_argument("--model", default=os.path.join(here, "..", "..", "model"),
                        help="folder of tmu_parity.py and the locked model")
    arguments = parser.parse_args()

    sys.path.insert(0, os.path.abspath(arguments.model))
    parity = importlib.import_module("tmu_parity")
    try:
        counts = replay(read_trace(arguments.trace), parity)
    except Mismatch as mismatch:
        print("PARITY-MODEL MISMATCH %s: %s" % (arguments.trace, mismatch))
        return 1
    print("PARITY-MODEL PASS %s: %s" % (arguments.trace, ", ".join("%s %d" % pair for pair in counts.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
