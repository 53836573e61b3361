#!/usr/bin/env python3
"""Reference model of cabac_dec: decodes substreams to bin records, syntax words and coefficient words."""

import argparse
import copy
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tables  # noqa: E402
from syntax import CODE_BYPASS, LAST, Params, PictureState, SliceData, StreamError  # noqa: E402

CTRL_START = 1
CTRL_DEPENDENT = 2


class RecordCoder:
    """Bin records and counts, common to the decoder's and the encoder's coder."""

    def __init__(self, contexts):
        self.contexts = contexts
        self.records = []
        self.regular = 0
        self.bypass_count = 0
        self.terminate_count = 0
        self.trace = None
        self.trace_dc = None

    def bin_total(self):
        return self.regular + self.bypass_count + self.terminate_count

    def add(self, value, code, tag):
        self.records.append((value << 15) | (code << 7) | tag)

    def info(self, code, byte):
        self.add(byte >> 7, code, byte & 0x7F)

    def mark_last(self):
        self.records[-1] |= LAST

    def decision(self, ctx, tag, want):
        if self.trace is not None:
            self.trace.add(ctx)
        value = self.code_decision(self.contexts[ctx], want)
        self.regular += 1
        self.add(value, ctx, tag)
        return value

    def bypass(self, element, tag, want):
        value = self.code_bypass(want)
        self.bypass_count += 1
        self.add(value, CODE_BYPASS + element, tag)
        return value

    def terminate(self, code, want):
        value = self.code_terminate(want)
        self.terminate_count += 1
        self.add(value, code, 0)
        return value

    def trace_start(self):
        self.trace = set()
        self.trace_dc = None

    def trace_mark_dc(self):
        if self.trace is not None:
            self.trace_dc = set(self.trace)

    def trace_stop(self):
        # all contexts, and those touched before the DC sub-block
        result = (self.trace, self.trace if self.trace_dc is None else self.trace_dc)
        self.trace = None
        self.trace_dc = None
        return result


class ArithmeticDecoder:
    """Decoding engine of ITU-T H.265, subclause 9.3.4.3."""

    def __init__(self, data):
        self.data = data
        self.position = 0
        self.range = 510
        self.offset = self.read(9)

    def read_bit(self):
        byte = self.position >> 3
        bit = 0
        if byte < len(self.data):
            bit = (self.data[byte] >> (7 - (self.position & 7))) & 1
        self.position += 1
        return bit

    def read(self, count):
        value = 0
        for _ in range(count):
            value = (value << 1) | self.read_bit()
        return value

    def decision(self, context):
        state, mps = context
        lps_range = tables.RANGE_TAB_LPS[state][(self.range >> 6) & 3]
        self.range -= lps_range
        if self.offset >= self.range:
            value = 1 - mps
            self.offset -= self.range
            self.range = lps_range
            if state == 0:
                context[1] = 1 - mps
            context[0] = tables.TRANS_IDX_LPS[state]
        else:
            value = mps
            context[0] = tables.trans_idx_mps(state)
        while self.range < 256:
            self.range <<= 1
            self.offset = (self.offset << 1) | self.read_bit()
        return value

    def decision_signed(self, context):
        # the engine's form: offset - range + rLPS, an LPS when the sum is not negative
        state, mps = context
        lps_range = tables.RANGE_TAB_LPS[state][(self.range >> 6) & 3]
        difference = self.offset - self.range
        total = difference + lps_range
        if total >= 0:
            value = 1 - mps
            self.offset = total
            self.range = lps_range
            if state == 0:
                context[1] = 1 - mps
            context[0] = tables.TRANS_IDX_LPS[state]
        else:
            value = mps
            self.range -= lps_range
            context[0] = tables.trans_idx_mps(state)
        while self.range < 256:
            self.range <<= 1
            self.offset = (self.offset << 1) | self.read_bit()
        return value

    def bypass(self):
        self.offset = (self.offset << 1) | self.read_bit()
        if self.offset >= self.range:
            self.offset -= self.range
            return 1
        return 0

    def terminate(self):
        self.range -= 2
        if self.offset >= self.range:
            return 1
        while self.range < 256:
            self.range <<= 1
            self.offset = (self.offset << 1) | self.read_bit()
        return 0


class DecoderCoder(RecordCoder):
    def __init__(self, data, contexts, signed_form=False):
        super().__init__(contexts)
        self.engine = ArithmeticDecoder(data)
        self.signed_form = signed_form

    def code_decision(self, context, want):
        if self.signed_form:
            return self.engine.decision_signed(context)
        return self.engine.decision(context)

    def code_bypass(self, want):
        return self.engine.bypass()

    def code_terminate(self, want):
        return self.engine.terminate()

    def snapshot(self):
        return {"engine": (self.engine.position, self.engine.range, self.engine.offset),
                "contexts": copy.deepcopy(self.contexts), "records": len(self.records),
                "counts": (self.regular, self.bypass_count, self.terminate_count), "bins": self.bin_total()}

    def restore(self, saved):
        self.engine.position, self.engine.range, self.engine.offset = saved["engine"]
        self.contexts[:] = saved["contexts"]
        del self.records[saved["records"]:]
        self.regular, self.bypass_count, self.terminate_count = saved["counts"]


class Substream:
    """One substream: its registers, its bytes and what the model decoded from it."""

    def __init__(self, params, data, dependent=False):
        self.params = params
        self.data = bytes(data)
        self.dependent = dependent
        self.records = []
        self.syn = []
        self.coef = []
        self.speculations = []
        self.counts = (0, 0, 0)
        self.ctu_count = 0
        self.values = []

    @property
    def bins(self):
        return sum(self.counts)

    @property
    def replays(self):
        return sum(1 for s in self.speculations if s["replay"])

    @property
    def ctrl(self):
        return CTRL_START | (CTRL_DEPENDENT if self.dependent else 0)

    @property
    def stream_words(self):
        return (len(self.data) + 15) // 16


def decode_case(substreams, signed_form=False):
    """Decode the substreams of one case in order, keeping the picture and the context table between them."""
    picture = PictureState()
    contexts = None
    for sub in substreams:
        p = sub.params
        if not sub.dependent or contexts is None:
            contexts = tables.initial_contexts(p.slice_type, p.cabac_init_flag, p.slice_qp)
        coder = DecoderCoder(sub.data, contexts, signed_form)
        syntax = SliceData(coder, p, picture)
        syntax.run()
        sub.records = coder.records
        sub.syn = syntax.syn
        sub.coef = syntax.coef
        sub.speculations = syntax.speculations
        sub.residuals = syntax.residuals
        sub.counts = (coder.regular, coder.bypass_count, coder.terminate_count)
        sub.ctu_count = syntax.ctu_count
        sub.values = syntax.values
        contexts = coder.contexts
    return substreams


# case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def load_case(folder):
    job = read_hex(os.path.join(folder, "job.hex"))
    words = read_hex(os.path.join(folder, "stream.hex"))
    count = job[0]
    substreams = []
    word_index = 0
    for i in range(count):
        fields = job[1 + 12 * i: 13 + 12 * i]
        slice_reg, pps, sps, pic_size, first_ctu, slice_addr, length, ctrl = fields[:8]
        stream_words = fields[8]
        data = b"".join(w.to_bytes(16, "little") for w in words[word_index:word_index + stream_words])[:length]
        word_index += stream_words
        params = Params.from_registers(slice_reg, pps, sps, pic_size, first_ctu, slice_addr)
        sub = Substream(params, data, dependent=bool(ctrl & CTRL_DEPENDENT))
        sub.expected = {"syn_words": fields[9], "coef_words": fields[10], "bins": fields[11]}
        substreams.append(sub)
    expected_replays = job[1 + 12 * count]
    return substreams, expected_replays


def job_lines(substreams):
    lines = [len(substreams)]
    for sub in substreams:
        p = sub.params
        lines += [p.slice_register(), p.pps_register(), p.sps_register(), p.pic_size_register(),
                  p.first_ctu, p.slice_addr, len(sub.data), sub.ctrl,
                  sub.stream_words, len(sub.syn), len(sub.coef), sub.bins]
    lines.append(sum(sub.replays for sub in substreams))
    return lines


def stream_lines(substreams):
    words = []
    for sub in substreams:
        padded = sub.data + bytes((-len(sub.data)) % 16)
        words += [int.from_bytes(padded[i:i + 16], "little") for i in range(0, len(padded), 16)]
    return words


def write_hex(path, values, digits, header=None):
    with open(path, "w") as handle:
        if header:
            for line in header:
                handle.write(f"// {line}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_case(folder, substreams, name):
    os.makedirs(folder, exist_ok=True)
    bins = sum(s.bins for s in substreams)
    write_hex(os.path.join(folder, "job.hex"), job_lines(substreams), 8,
              [f"case {name}: substream count, 12 values a substream, then the replay count"])
    write_hex(os.path.join(folder, "stream.hex"), stream_lines(substreams), 32,
              [f"case {name}: 128-bit stream words, byte k in bits 8k+7 to 8k"])
    write_hex(os.path.join(folder, "syn.hex"), [w for s in substreams for w in s.syn], 16,
              [f"case {name}: 64-bit syntax words"])
    write_hex(os.path.join(folder, "coef.hex"), [w for s in substreams for w in s.coef], 64,
              [f"case {name}: 256-bit coefficient words, {bins} bins"])
    write_hex(os.path.join(folder, "records.hex"), [r for s in substreams for r in s.records], 4,
              [f"case {name}: 16-bit bin records of the decoded path, no padding"])


def statistics(substreams):
    regular = sum(s.counts[0] for s in substreams)
    bypass = sum(s.counts[1] for s in substreams)
    terminate = sum(s.counts[2] for s in substreams)
    ctus = sum(s.ctu_count for s in substreams)
    speculations = [x for s in substreams for x in s.speculations]
    return {"bins": regular + bypass + terminate, "regular": regular, "bypass": bypass, "terminate": terminate,
            "ctus": ctus, "speculated": len(speculations), "replays": sum(1 for x in speculations if x["replay"]),
            "syn_words": sum(len(s.syn) for s in substreams), "coef_words": sum(len(s.coef) for s in substreams)}


def context_use(substreams):
    """Union of the contexts that each speculation kind touched, on the decoded and the wrong path."""
    union = {}
    for sub in substreams:
        for spec in sub.speculations:
            entry = union.setdefault(spec["kind"], {"all": set(), "outside_dc": set(), "count": 0, "max": 0})
            entry["count"] += 1
            paths = [(spec["contexts"], spec["contexts_dc"])]
            if "wrong_path" in spec:
                paths.append((spec["wrong_path"]["contexts"], spec["wrong_path"]["contexts_dc"]))
            for contexts, before_dc in paths:
                entry["all"] |= contexts
                entry["outside_dc"] |= before_dc
                entry["max"] = max(entry["max"], len(contexts))
    return union


def write_contexts(path, substreams):
    with open(path, "w") as handle:
        handle.write("substream kind predicted true replay x y cIdx log2 | decoded path | predicted path\n")
        for number, sub in enumerate(substreams):
            for spec in sub.speculations:
                wrong = spec.get("wrong_path", {}).get("contexts", spec["contexts"])
                handle.write(f"{number} {spec['kind']} {spec['predicted']} {spec['true']} {int(spec['replay'])} "
                             f"{spec['x']} {spec['y']} {spec['c_idx']} {spec['log2']} | "
                             f"{' '.join(map(str, sorted(spec['contexts'])))} | {' '.join(map(str, sorted(wrong)))}\n")


def check_case(folder, verbose=True):
    substreams, expected_replays = load_case(folder)
    try:
        decode_case(substreams)
    except (StreamError, KeyError, IndexError) as error:
        return [f"the stream does not decode: {error!r}"]
    errors = []
    syn = read_hex(os.path.join(folder, "syn.hex"))
    coef = read_hex(os.path.join(folder, "coef.hex"))
    if syn != [w for s in substreams for w in s.syn]:
        errors.append("syntax words differ")
    if coef != [w for s in substreams for w in s.coef]:
        errors.append("coefficient words differ")
    for i, sub in enumerate(substreams):
        got = {"syn_words": len(sub.syn), "coef_words": len(sub.coef), "bins": sub.bins}
        if got != sub.expected:
            errors.append(f"substream {i}: counts {got} against {sub.expected}")
    replays = sum(s.replays for s in substreams)
    if replays != expected_replays:
        errors.append(f"replays {replays} against {expected_replays}")
    if verbose:
        stats = statistics(substreams)
        print(f"{folder}: {stats}")
    return errors


def main():
    parser = argparse.ArgumentParser(description="Decode a case folder and compare it with its expected words.")
    parser.add_argument("case", nargs="+")
    parser.add_argument("--records", help="write the decoded records here, one 16-bit record a line")
    parser.add_argument("--contexts", help="write the contexts of every speculated residual here")
    args = parser.parse_args()
    failed = False
    for folder in args.case:
        errors = check_case(folder)
        for error in errors:
            print(f"FAIL {folder}: {error}")
        failed |= bool(errors)
        if args.records:
            substreams, _ = load_case(folder)
            decode_case(substreams)
            write_hex(args.records, [r for s in substreams for r in s.records], 4)
        if args.contexts:
            substreams, _ = load_case(folder)
            decode_case(substreams)
            write_contexts(args.contexts, substreams)
    print("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
