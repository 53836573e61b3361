"""CABAC encoder and slice data writer for the test streams."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tables  # noqa: E402
from cabac_model import RecordCoder, Substream, decode_case  # noqa: E402
from syntax import PictureState, SliceData  # noqa: E402


class ArithmeticEncoder:
    """Encoding engine, the inverse of ITU-T H.265 subclause 9.3.4.3 (as in subclause 9.3.5 of ITU-T H.264)."""

    def __init__(self):
        self.low = 0
        self.range = 510
        self.first_bit = True
        self.outstanding = 0
        self.bits = []

    def put_bit(self, bit):
        if self.first_bit:
            self.first_bit = False
        else:
            self.bits.append(bit)
        while self.outstanding:
            self.bits.append(1 - bit)
            self.outstanding -= 1

    def renormalize(self):
        while self.range < 256:
            if self.low < 256:
                self.put_bit(0)
            elif self.low >= 512:
                self.low -= 512
                self.put_bit(1)
            else:
                self.low -= 256
                self.outstanding += 1
            self.range <<= 1
            self.low <<= 1

    def decision(self, context, value):
        state, mps = context
        lps_range = tables.RANGE_TAB_LPS[state][(self.range >> 6) & 3]
        self.range -= lps_range
        if value != mps:
            self.low += self.range
            self.range = lps_range
            if state == 0:
                context[1] = 1 - mps
            context[0] = tables.TRANS_IDX_LPS[state]
        else:
            context[0] = tables.trans_idx_mps(state)
        self.renormalize()

    def bypass(self, value):
        self.low <<= 1
        if value:
            self.low += self.range
        if self.low >= 1024:
            self.put_bit(1)
            self.low -= 1024
        elif self.low < 512:
            self.put_bit(0)
        else:
            self.low -= 512
            self.outstanding += 1

    def terminate(self, value):
        self.range -= 2
        if value:
            self.low += self.range
            self.flush()
        else:
            self.renormalize()

    def flush(self):
        # the last bit written is the rbsp_stop_one_bit
        self.range = 2
        self.renormalize()
        self.put_bit((self.low >> 9) & 1)
        self.bits.append((self.low >> 8) & 1)
        self.bits.append(1)

    def data(self):
        bits = self.bits + [0] * ((-len(self.bits)) % 8)
        out = bytearray()
        for i in range(0, len(bits), 8):
            byte = 0
            for bit in bits[i:i + 8]:
                byte = (byte << 1) | bit
            out.append(byte)
        return bytes(out)


class EncoderCoder(RecordCoder):
    def __init__(self, contexts):
        super().__init__(contexts)
        self.engine = ArithmeticEncoder()

    def code_decision(self, context, want):
        if want not in (0, 1):
            raise ValueError(f"bin value {want!r}")
        self.engine.decision(context, want)
        return want

    def code_bypass(self, want):
        if want not in (0, 1):
            raise ValueError(f"bin value {want!r}")
        self.engine.bypass(want)
        return want

    def code_terminate(self, want):
        if want not in (0, 1):
            raise ValueError(f"bin value {want!r}")
        self.engine.terminate(want)
        return want


class RoundTripError(Exception):
    pass


def encode_case(plan):
    """Encode the substreams of a plan [(params, source, dependent)], then decode them and compare."""
    picture = PictureState()
    contexts = None
    encoded = []
    for params, source, dependent in plan:
        if not dependent or contexts is None:
            contexts = tables.initial_contexts(params.slice_type, params.cabac_init_flag, params.slice_qp)
        coder = EncoderCoder(contexts)
        syntax = SliceData(coder, params, picture, source)
        syntax.run()
        sub = Substream(params, coder.engine.data(), dependent)
        sub.encoded = {"records": coder.records, "syn": syntax.syn, "coef": syntax.coef, "values": syntax.values,
                       "counts": (coder.regular, coder.bypass_count, coder.terminate_count)}
        encoded.append(sub)
        contexts = coder.contexts

    decode_case(encoded)
    for index, sub in enumerate(encoded):
        expected = sub.encoded
        for name, got in (("values", sub.values), ("records", sub.records), ("syn", sub.syn), ("coef", sub.coef),
                          ("counts", sub.counts)):
            if got != expected[name]:
                first = next((i for i, (a, b) in enumerate(zip(got, expected[name])) if a != b),
                             min(len(got), len(expected[name])))
                raise RoundTripError(f"substream {index}: decoded {name} differ from the encoded ones at item {first}")
    return encoded
