"""Slice data syntax that the block parses, walked alike by the decoder and the encoder."""

from dataclasses import dataclass, fields

from tables import CTX

# record codes
CODE_BYPASS = 0xC0
CODE_END_OF_SLICE = 0xE0
CODE_MARKER = 0xE8
CODE_CTU = 0xF0
CODE_CU = 0xF1
CODE_TU = 0xF2
CODE_RESIDUAL = 0xF3
CODE_GROUP = 0xF4
CODE_SIG_INFERRED = 0xF5
CODE_TU_FLAGS = 0xF6
CODE_END = 0xFE

# bypass elements
B_SAO_TYPE_IDX, B_SAO_OFFSET_ABS, B_SAO_OFFSET_SIGN, B_SAO_BAND_POSITION, B_SAO_EO_CLASS = range(5)
B_PART_MODE, B_MPM_IDX, B_REM_INTRA, B_CHROMA_MODE, B_MERGE_IDX, B_REF_IDX = range(5, 11)
B_ABS_MVD_MINUS2, B_MVD_SIGN, B_QP_DELTA_ABS, B_QP_DELTA_SIGN = range(11, 15)
B_LAST_X_SUFFIX, B_LAST_Y_SUFFIX, B_COEFF_SIGN, B_COEFF_REMAINING = range(15, 19)

LAST = 0x40

# speculation kinds
KIND_LUMA_4X4, KIND_LUMA_8X8, KIND_CHROMA_4X4 = 0, 1, 2
CHECKPOINT_SLOTS = 6

# part modes as in the CU word
PART_2Nx2N, PART_2NxN, PART_Nx2N, PART_NxN, PART_2NxnU, PART_2NxnD, PART_nLx2N, PART_nRx2N = range(8)
PRED_L0, PRED_L1, PRED_BI = 0, 1, 2
SLICE_B, SLICE_P, SLICE_I = 0, 1, 2

# syntax word types
SYN_CTU, SYN_CU, SYN_INTRA_PU, SYN_INTER_PU, SYN_MVD, SYN_TU, SYN_GROUP, SYN_END = 1, 2, 3, 4, 5, 6, 7, 8
SYN_SAO = 0xA

CTX_IDX_MAP_4X4 = (0, 1, 4, 5, 2, 3, 4, 5, 6, 6, 8, 8, 7, 7, 8)


class StreamError(Exception):
    pass


@dataclass
class Params:
    slice_type: int = SLICE_I
    cabac_init_flag: int = 0
    slice_qp: int = 26
    max_num_merge_cand: int = 5
    num_ref_idx_l0_minus1: int = 0
    num_ref_idx_l1_minus1: int = 0
    mvd_l1_zero_flag: int = 0
    slice_sao_luma_flag: int = 0
    slice_sao_chroma_flag: int = 0
    sign_data_hiding: int = 0
    cu_qp_delta_enabled: int = 0
    diff_cu_qp_delta_depth: int = 0
    transquant_bypass_enabled: int = 0
    transform_skip_enabled: int = 0
    amp_enabled: int = 0
    pcm_enabled: int = 0
    bit_depth_10: int = 0
    log2_ctb: int = 6
    log2_min_cb: int = 3
    log2_min_tb: int = 2
    log2_max_tb: int = 5
    max_th_depth_intra: int = 1
    max_th_depth_inter: int = 1
    width: int = 64
    height: int = 64
    first_ctu: int = 0
    slice_addr: int = 0

    # register values
    def slice_register(self):
        return ((self.slice_type & 3) | (self.cabac_init_flag << 2) | ((self.slice_qp & 0x7F) << 3)
                | (self.max_num_merge_cand << 10) | (self.num_ref_idx_l0_minus1 << 13)
                | (self.num_ref_idx_l1_minus1 << 17) | (self.mvd_l1_zero_flag << 21)
                | (self.slice_sao_luma_flag << 22) | (self.slice_sao_chroma_flag << 23))

    def pps_register(self):
        return (self.sign_data_hiding | (self.cu_qp_delta_enabled << 1) | (self.diff_cu_qp_delta_depth << 2)
                | (self.transquant_bypass_enabled << 4) | (self.transform_skip_enabled << 5)
                | (self.amp_enabled << 6) | (self.pcm_enabled << 7) | (self.bit_depth_10 << 8))

    def sps_register(self):
        return (self.log2_ctb | (self.log2_min_cb << 3) | (self.log2_min_tb << 6) | (self.log2_max_tb << 9)
                | (self.max_th_depth_intra << 12) | (self.max_th_depth_inter << 15))

    def pic_size_register(self):
        return self.width | (self.height << 16)

    @classmethod
    def from_registers(cls, slice_reg, pps, sps, pic_size, first_ctu, slice_addr):
        qp = (slice_reg >> 3) & 0x7F
        if qp >= 64:
            qp -= 128
        return cls(
            slice_type=slice_reg & 3, cabac_init_flag=(slice_reg >> 2) & 1, slice_qp=qp,
            max_num_merge_cand=(slice_reg >> 10) & 7, num_ref_idx_l0_minus1=(slice_reg >> 13) & 15,
            num_ref_idx_l1_minus1=(slice_reg >> 17) & 15, mvd_l1_zero_flag=(slice_reg >> 21) & 1,
            slice_sao_luma_flag=(slice_reg >> 22) & 1, slice_sao_chroma_flag=(slice_reg >> 23) & 1,
            sign_data_hiding=pps & 1, cu_qp_delta_enabled=(pps >> 1) & 1, diff_cu_qp_delta_depth=(pps >> 2) & 3,
            transquant_bypass_enabled=(pps >> 4) & 1, transform_skip_enabled=(pps >> 5) & 1,
            amp_enabled=(pps >> 6) & 1, pcm_enabled=(pps >> 7) & 1, bit_depth_10=(pps >> 8) & 1,
            log2_ctb=sps & 7, log2_min_cb=(sps >> 3) & 7, log2_min_tb=(sps >> 6) & 7, log2_max_tb=(sps >> 9) & 7,
            max_th_depth_intra=(sps >> 12) & 7, max_th_depth_inter=(sps >> 15) & 7,
            width=pic_size & 0x3FFF, height=(pic_size >> 16) & 0x3FFF,
            first_ctu=first_ctu & 0xFFFF, slice_addr=slice_addr & 0xFFFF)

    def copy(self, **changes):
        values = {f.name: getattr(self, f.name) for f in fields(self)}
        values.update(changes)
        return Params(**values)

    @property
    def ctb_size(self):
        return 1 << self.log2_ctb

    @property
    def width_ctbs(self):
        return (self.width + self.ctb_size - 1) >> self.log2_ctb

    @property
    def height_ctbs(self):
        return (self.height + self.ctb_size - 1) >> self.log2_ctb


def scan_of_mode(mode):
    if 6 <= mode <= 14:
        return 2
    if 22 <= mode <= 30:
        return 1
    return 0


def scan_order(log2_size, scan_idx):
    """ScanOrder[log2_size][scan_idx] as a list of (x, y), subclauses 6.5.3 to 6.5.5."""
    size = 1 << log2_size
    if scan_idx == 1:
        return [(x, y) for y in range(size) for x in range(size)]
    if scan_idx == 2:
        return [(x, y) for x in range(size) for y in range(size)]
    order = []
    x = y = 0
    while len(order) < size * size:
        while y >= 0:
            if x < size and y < size:
                order.append((x, y))
            y -= 1
            x += 1
        y = x
        x = 0
    return order


SCAN = {(log2, idx): scan_order(log2, idx) for log2 in range(4) for idx in range(3)}


class PictureState:
    """Neighbour data of the picture, kept across the substreams of one case."""

    def __init__(self):
        self.depth = {}
        self.skip = {}
        self.intra_mode = {}

    def set_cu(self, x0, y0, size, depth, skip):
        for y in range(y0, y0 + size, 8):
            for x in range(x0, x0 + size, 8):
                self.depth[(x >> 3, y >> 3)] = depth
                self.skip[(x >> 3, y >> 3)] = skip

    def set_mode(self, x0, y0, size, mode):
        for y in range(y0, y0 + size, 4):
            for x in range(x0, x0 + size, 4):
                self.intra_mode[(x >> 2, y >> 2)] = mode


def signed_field(value, bits):
    return value & ((1 << bits) - 1)


class SliceData:
    """slice_segment_data() of one substream (ITU-T H.265, subclause 7.3.8)."""

    def __init__(self, coder, params, picture, source=None):
        self.coder = coder
        self.p = params
        self.pic = picture
        self.src = source
        self.encoding = source is not None
        self.syn = []
        self.coef = []
        self.speculations = []
        self.residuals = []
        self.ctu_count = 0
        self.marker_count = 0
        self.values = []

    # bins

    def dec(self, ctx, want=None, tag=0):
        return self.coder.decision(ctx, tag, want)

    def byp(self, element, want=None, tag=0):
        return self.coder.bypass(element, tag, want)

    def last(self):
        self.coder.mark_last()

    def choose(self, name, **info):
        return self.src.choose(name, **info) if self.encoding else None

    def log(self, name, value):
        self.values.append((name, value))
        return value

    def fixed_bypass(self, element, bits, value, tag=0):
        result = 0
        for i in reversed(range(bits)):
            want = None if value is None else (value >> i) & 1
            result = (result << 1) | self.byp(element, want, tag)
        return result

    def truncated_unary(self, cmax, value, bin_fn):
        count = 0
        while count < cmax:
            want = None if value is None else int(value > count)
            if not bin_fn(count, want):
                break
            count += 1
        return count

    def exp_golomb_bypass(self, element, k, value, tag=0):
        # k-th order Exp-Golomb, subclause 9.3.3.3
        result = 0
        remaining = value
        while True:
            want = None
            if value is not None:
                want = int(remaining >= (1 << k))
            bit = self.byp(element, want, tag)
            if not bit:
                break
            if value is not None:
                remaining -= 1 << k
            result += 1 << k
            k += 1
            if k > 31:
                raise StreamError("Exp-Golomb prefix too long")
        suffix = self.fixed_bypass(element, k, remaining if value is not None else None, tag)
        return result + suffix

    # availability, subclause 6.4.1 with the block's slice address rule

    def available(self, x, y):
        p = self.p
        if x < 0 or y < 0 or x >= p.width or y >= p.height:
            return False
        ctu = (y >> p.log2_ctb) * p.width_ctbs + (x >> p.log2_ctb)
        return p.slice_addr <= ctu <= self.ctu_addr

    # slice data

    def run(self):
        p = self.p
        addr = p.first_ctu
        total = p.width_ctbs * p.height_ctbs
        while True:
            self.ctu_addr = addr
            self.coding_tree_unit(addr)
            self.ctu_count += 1
            want = None
            if self.encoding:
                want = self.src.choose("end_of_slice_segment_flag", ctu=addr, count=self.ctu_count)
                if addr + 1 >= total:
                    want = 1
            end = self.coder.terminate(CODE_END_OF_SLICE, want)
            if end:
                break
            addr += 1
            if addr >= total:
                raise StreamError("slice runs past the picture")
        self.coder.info(CODE_END, 0)
        self.syn.append((SYN_END << 60) | (self.ctu_count << 44))

    def coding_tree_unit(self, addr):
        p = self.p
        column = addr % p.width_ctbs
        row = addr // p.width_ctbs
        self.coder.info(CODE_CTU, 0)
        self.syn.append((SYN_CTU << 60) | (addr << 44) | (column << 35) | (row << 26))
        self.ctb_x = column << p.log2_ctb
        self.ctb_y = row << p.log2_ctb
        if p.slice_sao_luma_flag or p.slice_sao_chroma_flag:
            self.sao(column, row, addr)
        self.is_qp_delta_coded = 0
        self.qp_delta = 0
        self.coding_quadtree(self.ctb_x, self.ctb_y, p.log2_ctb, 0)

    # SAO, subclause 7.3.8.3

    def sao(self, rx, ry, addr):
        p = self.p
        merge_left = merge_up = 0
        if rx > 0 and addr > p.slice_addr:
            merge_left = self.log("sao_merge_left_flag", self.dec(CTX["sao_merge_flag"], self.choose("sao_merge_left_flag"), LAST))
        if ry > 0 and not merge_left and addr - p.width_ctbs >= p.slice_addr:
            merge_up = self.log("sao_merge_up_flag", self.dec(CTX["sao_merge_flag"], self.choose("sao_merge_up_flag"), LAST))
        components = []
        if p.slice_sao_luma_flag:
            components.append(0)
        if p.slice_sao_chroma_flag:
            components += [1, 2]
        type_chroma = 0
        class_chroma = 0
        for c_idx in components:
            sao_type = 0
            offsets = [0, 0, 0, 0]
            signs = 0
            band = 0
            eo_class = 0
            if not merge_left and not merge_up:
                if c_idx == 2:
                    sao_type = type_chroma
                else:
                    want = self.choose("sao_type_idx", c_idx=c_idx)
                    bin0 = self.dec(CTX["sao_type_idx"], None if want is None else int(want != 0))
                    if bin0:
                        bin1 = self.byp(B_SAO_TYPE_IDX, None if want is None else int(want == 2))
                        sao_type = 1 + bin1
                    self.last()
                    type_chroma = sao_type
                if sao_type:
                    cmax = (1 << (min(10 if p.bit_depth_10 else 8, 10) - 5)) - 1
                    want = self.choose("sao_offsets", c_idx=c_idx, cmax=cmax, sao_type=sao_type)
                    for i in range(4):
                        w = None if want is None else want[i]
                        offsets[i] = self.truncated_unary(cmax, w, lambda n, b: self.byp(B_SAO_OFFSET_ABS, b))
                        self.last()
                    if sao_type == 1:
                        for i in range(4):
                            if offsets[i]:
                                w = None if want is None else want[4 + i]
                                signs |= self.byp(B_SAO_OFFSET_SIGN, w, LAST) << i
                        w = self.choose("sao_band_position")
                        band = self.fixed_bypass(B_SAO_BAND_POSITION, 5, w)
                        self.last()
                    else:
                        if c_idx == 2:
                            eo_class = class_chroma
                        else:
                            w = self.choose("sao_eo_class")
                            eo_class = self.fixed_bypass(B_SAO_EO_CLASS, 2, w)
                            self.last()
                            class_chroma = eo_class
                        signs = (int(offsets[2] != 0) << 2) | (int(offsets[3] != 0) << 3)
            word = (SYN_SAO << 60) | (c_idx << 58) | (sao_type << 56)
            for i in range(4):
                word |= offsets[i] << (36 + 5 * i)
            word |= signs << 32
            word |= band << 27
            word |= eo_class << 25
            word |= merge_left << 24
            word |= merge_up << 23
            self.syn.append(word)

    # coding quadtree, subclause 7.3.8.4

    def coding_quadtree(self, x0, y0, log2_size, depth):
        p = self.p
        size = 1 << log2_size
        if x0 + size <= p.width and y0 + size <= p.height and log2_size > p.log2_min_cb:
            cond_l = self.available(x0 - 1, y0) and self.pic.depth[((x0 - 1) >> 3, y0 >> 3)] > depth
            cond_a = self.available(x0, y0 - 1) and self.pic.depth[(x0 >> 3, (y0 - 1) >> 3)] > depth
            want = self.choose("split_cu_flag", x0=x0, y0=y0, log2_size=log2_size, depth=depth)
            split = self.dec(CTX["split_cu_flag"] + int(cond_l) + int(cond_a), want, LAST)
        else:
            split = int(log2_size > p.log2_min_cb)
        if p.cu_qp_delta_enabled and log2_size >= p.log2_ctb - p.diff_cu_qp_delta_depth:
            self.is_qp_delta_coded = 0
            self.qp_delta = 0
        if split:
            half = size >> 1
            for dy in (0, half):
                for dx in (0, half):
                    if x0 + dx < p.width and y0 + dy < p.height:
                        self.coding_quadtree(x0 + dx, y0 + dy, log2_size - 1, depth + 1)
        else:
            self.coding_unit(x0, y0, log2_size, depth)

    # coding unit, subclause 7.3.8.5

    def coding_unit(self, x0, y0, log2_size, depth):
        p = self.p
        size = 1 << log2_size
        self.coder.info(CODE_CU, (((x0 - self.ctb_x) >> 3) << 5) | (((y0 - self.ctb_y) >> 3) << 2) | (log2_size - 3))
        cu = {"x": x0, "y": y0, "log2": log2_size, "size": size, "depth": depth}
        self.cu_x0, self.cu_y0, self.cu_size = x0, y0, size
        bypass_flag = 0
        if p.transquant_bypass_enabled:
            bypass_flag = self.dec(CTX["cu_transquant_bypass_flag"], self.choose("cu_transquant_bypass_flag", **cu), LAST)
        self.cu_bypass = bypass_flag
        skip = 0
        if p.slice_type != SLICE_I:
            cond_l = self.available(x0 - 1, y0) and self.pic.skip[((x0 - 1) >> 3, y0 >> 3)]
            cond_a = self.available(x0, y0 - 1) and self.pic.skip[(x0 >> 3, (y0 - 1) >> 3)]
            skip = self.dec(CTX["cu_skip_flag"] + int(cond_l) + int(cond_a), self.choose("cu_skip_flag", **cu), LAST)
        intra = int(p.slice_type == SLICE_I)
        part = PART_2Nx2N
        cu_word = (SYN_CU << 60) | (x0 << 47) | (y0 << 34) | ((log2_size - 3) << 32) | (skip << 31)
        if skip:
            self.syn.append(cu_word | (bypass_flag << 26))
            self.pic.set_cu(x0, y0, size, depth, 1)
            self.pic.set_mode(x0, y0, size, None)
            self.prediction_unit(x0, y0, size, size, 0, depth, skip=True)
            return
        if p.slice_type != SLICE_I:
            intra = self.dec(CTX["pred_mode_flag"], self.choose("pred_mode_flag", **cu), LAST)
        if not intra or log2_size == p.log2_min_cb:
            part = self.part_mode(intra, log2_size, cu)
        self.syn.append(cu_word | (intra << 30) | (part << 27) | (bypass_flag << 26))
        self.pic.set_cu(x0, y0, size, depth, 0)
        merge_2nx2n = False
        if intra:
            self.intra_prediction(x0, y0, log2_size, part)
        else:
            self.pic.set_mode(x0, y0, size, None)
            for index, (px, py, w, h) in enumerate(partitions(part, size)):
                merge = self.prediction_unit(x0 + px, y0 + py, w, h, index, depth)
                if part == PART_2Nx2N and merge:
                    merge_2nx2n = True
        root_cbf = 1
        if not intra and not merge_2nx2n:
            root_cbf = self.dec(CTX["rqt_root_cbf"], self.choose("rqt_root_cbf", **cu), LAST)
        if root_cbf:
            self.intra = intra
            self.part = part
            if intra:
                self.max_trafo_depth = p.max_th_depth_intra + int(part == PART_NxN)
            else:
                self.max_trafo_depth = p.max_th_depth_inter
            self.transform_tree(x0, y0, x0, y0, log2_size, 0, 0, [1, 1])

    def part_mode(self, intra, log2_size, cu):
        p = self.p
        base = CTX["part_mode"]
        allowed = [PART_2Nx2N, PART_NxN] if intra else list(PART_BINS[self.part_table(log2_size)])
        want = self.choose("part_mode", intra=intra, allowed=allowed, **cu)
        if intra:
            bin0 = self.dec(base, None if want is None else int(want == PART_2Nx2N), LAST)
            return PART_2Nx2N if bin0 else PART_NxN
        bits = None if want is None else PART_BINS[self.part_table(log2_size)][want]
        string = []

        def nxt(ctx=None):
            index = len(string)
            w = None if bits is None else int(bits[index])
            if ctx is None:
                b = self.byp(B_PART_MODE, w)
            else:
                b = self.dec(base + ctx, w)
            string.append(str(b))
            return "".join(string)

        table = PART_BINS[self.part_table(log2_size)]
        decoded = {v: k for k, v in table.items()}
        s = nxt(0)
        while s not in decoded:
            index = len(s)
            if index == 1:
                s = nxt(1)
            elif index == 2:
                s = nxt(2 if log2_size == p.log2_min_cb else 3)
            elif index == 3:
                s = nxt(None)
            else:
                raise StreamError("bad part_mode")
        self.last()
        return decoded[s]

    def part_table(self, log2_size):
        p = self.p
        if log2_size > p.log2_min_cb:
            return "amp" if p.amp_enabled else "plain"
        return "min8" if log2_size == 3 else "min"

    # intra prediction modes, subclause 8.4.2

    def candidate_mode(self, x, y, x_pb, y_pb, above):
        if not self.available(x, y):
            return 1
        mode = self.pic.intra_mode.get((x >> 2, y >> 2))
        if mode is None:
            return 1
        if above and y < ((y_pb >> self.p.log2_ctb) << self.p.log2_ctb):
            return 1
        return mode

    def mpm_list(self, x_pb, y_pb):
        a = self.candidate_mode(x_pb - 1, y_pb, x_pb, y_pb, False)
        b = self.candidate_mode(x_pb, y_pb - 1, x_pb, y_pb, True)
        if a == b:
            if a < 2:
                return [0, 1, 26]
            return [a, 2 + ((a + 29) % 32), 2 + ((a - 2 + 1) % 32)]
        third = 0 if 0 not in (a, b) else (1 if 1 not in (a, b) else 26)
        return [a, b, third]

    def intra_prediction(self, x0, y0, log2_size, part):
        count = 4 if part == PART_NxN else 1
        pb = (1 << log2_size) >> (1 if count == 4 else 0)
        offsets = [(0, 0), (pb, 0), (0, pb), (pb, pb)][:count]
        wants = [None] * count
        flags = []
        for i in range(count):
            if self.encoding:
                # the generator picks the mode when it sees the candidate list, below
                wants[i] = self.src.choose("intra_luma_plan", index=i, count=count, x0=x0, y0=y0, log2=log2_size)
            flags.append(self.dec(CTX["prev_intra_luma_pred_flag"], None if wants[i] is None else wants[i][0],
                                  LAST | (i << 4)))
        modes = []
        self.predicted_luma_scan = []
        for i in range(count):
            x_pb, y_pb = x0 + offsets[i][0], y0 + offsets[i][1]
            candidates = self.mpm_list(x_pb, y_pb)
            want_idx = None
            if self.encoding:
                want_idx = self.src.choose("intra_luma_mode", plan=wants[i], candidates=candidates, index=i)
            if flags[i]:
                idx = self.truncated_unary(2, want_idx, lambda n, b: self.byp(B_MPM_IDX, b, i << 4))
                self.last()
                mode = candidates[idx]
                self.predicted_luma_scan.append(0)
            else:
                rem = self.fixed_bypass(B_REM_INTRA, 5, want_idx, i << 4)
                self.last()
                mode = rem
                for c in sorted(candidates):
                    if mode >= c:
                        mode += 1
                self.predicted_luma_scan.append(scan_of_mode(rem + 2))
            modes.append(mode)
            self.pic.set_mode(x_pb, y_pb, pb, mode)
        want = self.choose("intra_chroma_pred_mode", luma=modes[0])
        bin0 = self.dec(CTX["intra_chroma_pred_mode"], None if want is None else int(want != 4))
        chroma = 4
        if bin0:
            chroma = self.fixed_bypass(B_CHROMA_MODE, 2, want)
        self.last()
        if chroma == 4:
            mode_c = modes[0]
            self.predicted_chroma_scan = self.predicted_luma_scan[0]
        else:
            mode_c = (0, 26, 10, 1)[chroma]
            self.predicted_chroma_scan = scan_of_mode(mode_c)
            if mode_c == modes[0]:
                mode_c = 34
        self.luma_modes = modes
        self.chroma_mode = mode_c
        all_modes = modes if count == 4 else modes * 4
        word = (SYN_INTRA_PU << 60)
        for i in range(4):
            word |= all_modes[i] << (54 - 6 * i)
        word |= chroma << 33
        word |= mode_c << 27
        self.syn.append(word)

    # prediction unit, subclause 7.3.8.6

    def prediction_unit(self, x0, y0, w, h, index, depth, skip=False):
        p = self.p
        tag = index << 4
        info = {"x0": x0, "y0": y0, "w": w, "h": h, "index": index}
        merge = 1
        merge_idx = 0
        pred = PRED_L0
        ref = [0, 0]
        mvp = [0, 0]
        mvds = []
        if not skip:
            merge = self.dec(CTX["merge_flag"], self.choose("merge_flag", **info), LAST | tag)
        if merge:
            if p.max_num_merge_cand > 1:
                want = self.choose("merge_idx", cmax=p.max_num_merge_cand - 1, **info)
                merge_idx = self.truncated_unary(
                    p.max_num_merge_cand - 1, want,
                    lambda n, b: self.dec(CTX["merge_idx"], b, tag) if n == 0 else self.byp(B_MERGE_IDX, b, tag))
                self.last()
        else:
            if p.slice_type == SLICE_B:
                want = self.choose("inter_pred_idc", small=(w + h == 12), **info)
                if w + h != 12:
                    bin0 = self.dec(CTX["inter_pred_idc"] + depth, None if want is None else int(want == PRED_BI), tag)
                    if bin0:
                        pred = PRED_BI
                    else:
                        pred = self.dec(CTX["inter_pred_idc"] + 4, None if want is None else int(want == PRED_L1), tag)
                else:
                    pred = self.dec(CTX["inter_pred_idc"] + 4, None if want is None else int(want == PRED_L1), tag)
                self.last()
            for lx in (0, 1):
                if pred == (PRED_L1 if lx == 0 else PRED_L0):
                    continue
                ltag = tag | (lx << 1)
                ref_max = p.num_ref_idx_l0_minus1 if lx == 0 else p.num_ref_idx_l1_minus1
                if ref_max > 0:
                    want = self.choose("ref_idx", cmax=ref_max, list=lx, **info)
                    ref[lx] = self.truncated_unary(
                        ref_max, want,
                        lambda n, b: self.dec(CTX["ref_idx"] + n, b, ltag) if n < 2 else self.byp(B_REF_IDX, b, ltag))
                    self.last()
                if lx == 1 and p.mvd_l1_zero_flag and pred == PRED_BI:
                    pass
                else:
                    want = self.choose("mvd", list=lx, **info)
                    mvds.append((lx, self.mvd_coding(want, ltag)))
                mvp[lx] = self.dec(CTX["mvp_flag"], self.choose("mvp_flag", list=lx, **info), LAST | ltag)
        word = ((SYN_INTER_PU << 60) | (index << 58) | (merge << 57) | (merge_idx << 54) | (pred << 52)
                | (ref[0] << 48) | (ref[1] << 44) | (mvp[0] << 43) | (mvp[1] << 42))
        self.syn.append(word)
        for lx, (mx, my) in mvds:
            self.syn.append((SYN_MVD << 60) | (lx << 59) | (index << 57)
                            | (signed_field(mx, 16) << 32) | (signed_field(my, 16) << 16))
        return merge

    def mvd_coding(self, want, tag):
        # subclause 7.3.8.9, components 0 (horizontal) and 1 (vertical)
        absolute = [None, None] if want is None else [abs(want[0]), abs(want[1])]
        greater0 = [0, 0]
        greater1 = [0, 0]
        for c in (0, 1):
            w = None if want is None else int(absolute[c] > 0)
            greater0[c] = self.dec(CTX["abs_mvd_greater0_flag"], w, LAST | tag | c)
        for c in (0, 1):
            if greater0[c]:
                w = None if want is None else int(absolute[c] > 1)
                greater1[c] = self.dec(CTX["abs_mvd_greater1_flag"], w, LAST | tag | c)
        result = [0, 0]
        for c in (0, 1):
            if greater0[c]:
                magnitude = 1
                if greater1[c]:
                    w = None if want is None else absolute[c] - 2
                    magnitude = 2 + self.exp_golomb_bypass(B_ABS_MVD_MINUS2, 1, w, tag | c)
                    self.last()
                w = None if want is None else int(want[c] < 0)
                sign = self.byp(B_MVD_SIGN, w, LAST | tag | c)
                result[c] = -magnitude if sign else magnitude
        return tuple(result)

    # transform tree, subclause 7.3.8.8

    def transform_tree(self, x0, y0, x_base, y_base, log2_size, depth, blk_idx, parent_cbf):
        p = self.p
        info = {"x0": x0, "y0": y0, "log2": log2_size, "depth": depth, "intra": self.intra}
        if (log2_size <= p.log2_max_tb and log2_size > p.log2_min_tb and depth < self.max_trafo_depth
                and not (self.intra and self.part == PART_NxN and depth == 0)):
            split = self.dec(CTX["split_transform_flag"] + 5 - log2_size, self.choose("split_transform_flag", **info), LAST)
        else:
            inter_split = (p.max_th_depth_inter == 0 and not self.intra and self.part != PART_2Nx2N and depth == 0)
            split = int(log2_size > p.log2_max_tb or (self.intra and self.part == PART_NxN and depth == 0) or inter_split)
        cbf = [0, 0]
        if log2_size > 2:
            for c in (0, 1):
                if depth == 0 or parent_cbf[c]:
                    want = self.choose("cbf_chroma", c_idx=c + 1, **info)
                    cbf[c] = self.dec(CTX["cbf_chroma"] + depth, want, LAST)
        else:
            cbf = list(parent_cbf) if depth > 0 else [0, 0]
        if split:
            half = 1 << (log2_size - 1)
            for i, (dx, dy) in enumerate(((0, 0), (half, 0), (0, half), (half, half))):
                self.transform_tree(x0 + dx, y0 + dy, x0, y0, log2_size - 1, depth + 1, i, cbf)
            return
        cbf_luma = 1
        if self.intra or depth != 0 or cbf[0] or cbf[1]:
            cbf_luma = self.dec(CTX["cbf_luma"] + (1 if depth == 0 else 0), self.choose("cbf_luma", **info), LAST)
        self.transform_unit(x0, y0, x_base, y_base, log2_size, depth, blk_idx, cbf_luma, cbf)

    def transform_unit(self, x0, y0, x_base, y_base, log2_size, depth, blk_idx, cbf_luma, cbf):
        p = self.p
        chroma_here = log2_size > 2 or blk_idx == 3
        follow_cb = cbf[0] if chroma_here else 0
        follow_cr = cbf[1] if chroma_here else 0
        self.coder.info(CODE_TU, (((x0 - self.ctb_x) >> 2) << 4) | ((y0 - self.ctb_y) >> 2))
        self.coder.info(CODE_TU_FLAGS, (cbf_luma << 7) | (follow_cb << 6) | (follow_cr << 5))
        coded_here = 0
        if cbf_luma or cbf[0] or cbf[1]:
            if p.cu_qp_delta_enabled and not self.is_qp_delta_coded:
                want = self.choose("cu_qp_delta", x0=x0, y0=y0)
                magnitude = None if want is None else abs(want)
                prefix = self.truncated_unary(
                    5, None if want is None else min(magnitude, 5),
                    lambda n, b: self.dec(CTX["cu_qp_delta_abs"] + (0 if n == 0 else 1), b))
                value = prefix
                if prefix > 4:
                    value += self.exp_golomb_bypass(B_QP_DELTA_ABS, 0, None if want is None else magnitude - 5)
                self.last()
                if value:
                    sign = self.byp(B_QP_DELTA_SIGN, None if want is None else int(want < 0), LAST)
                    value = -value if sign else value
                self.is_qp_delta_coded = 1
                self.qp_delta = value
                coded_here = 1
        self.syn.append((SYN_TU << 60) | (x0 << 47) | (y0 << 34) | ((log2_size - 2) << 32) | (cbf_luma << 31)
                        | (follow_cb << 30) | (follow_cr << 29) | (coded_here << 28)
                        | (signed_field(self.qp_delta, 7) << 21))
        if cbf_luma:
            self.residual(x0, y0, log2_size, 0)
        if log2_size > 2:
            for c in (0, 1):
                if cbf[c]:
                    self.residual(x0 >> 1, y0 >> 1, log2_size - 1, c + 1)
        elif blk_idx == 3:
            for c in (0, 1):
                if cbf[c]:
                    self.residual(x_base >> 1, y_base >> 1, 2, c + 1)

    # residuals with speculation

    def residual(self, x0, y0, log2_size, c_idx):
        true_scan = 0
        kind = None
        if self.intra:
            if c_idx == 0 and log2_size in (2, 3):
                part = self.partition_of(x0, y0)
                true_scan = scan_of_mode(self.luma_modes[part])
                predicted = self.predicted_luma_scan[part]
                kind = KIND_LUMA_4X4 if log2_size == 2 else KIND_LUMA_8X8
            elif c_idx > 0 and log2_size == 2:
                true_scan = scan_of_mode(self.chroma_mode)
                predicted = self.predicted_chroma_scan
                kind = KIND_CHROMA_4X4
        levels = None
        if self.encoding:
            levels = self.src.choose("residual", x0=x0, y0=y0, log2=log2_size, c_idx=c_idx, scan=true_scan,
                                     intra=self.intra, bypass=self.cu_bypass, kind=kind)
        if kind is None:
            self.coder.info(CODE_RESIDUAL, (c_idx << 6) | ((log2_size - 2) << 4) | (true_scan << 2))
            result = self.residual_coding(x0, y0, log2_size, c_idx, true_scan, levels)
        else:
            record = {"kind": kind, "predicted": predicted, "true": true_scan, "c_idx": c_idx,
                      "log2": log2_size, "x": x0, "y": y0, "record_index": len(self.coder.records)}
            if predicted != true_scan and not self.encoding:
                record["wrong_path"] = self.wrong_path(x0, y0, log2_size, c_idx, predicted)
            if predicted == true_scan:
                slot = self.marker_count % CHECKPOINT_SLOTS
                self.marker_count += 1
                self.coder.info(CODE_MARKER, (slot << 4) | (kind << 2) | predicted)
            self.coder.info(CODE_RESIDUAL, (c_idx << 6) | ((log2_size - 2) << 4) | (true_scan << 2))
            self.coder.trace_start()
            result = self.residual_coding(x0, y0, log2_size, c_idx, true_scan, levels)
            record["contexts"], record["contexts_dc"] = self.coder.trace_stop()
            record["replay"] = predicted != true_scan
            self.speculations.append(record)
        self.residuals.append((self.ctu_addr, kind is not None, kind is not None and predicted != true_scan))
        self.emit_groups(x0, y0, log2_size, c_idx, true_scan, *result)

    def wrong_path(self, x0, y0, log2_size, c_idx, scan):
        saved = self.coder.snapshot()
        saved_syn = len(self.syn)
        outcome = {"bins": 0, "contexts": set(), "error": None}
        self.coder.trace_start()
        try:
            self.residual_coding(x0, y0, log2_size, c_idx, scan, None)
        except StreamError as error:
            outcome["error"] = str(error)
        contexts, dc = self.coder.trace_stop()
        outcome["contexts"] = contexts
        outcome["contexts_dc"] = dc
        outcome["bins"] = self.coder.bin_total() - saved["bins"]
        self.coder.restore(saved)
        del self.syn[saved_syn:]
        return outcome

    def partition_of(self, x0, y0):
        if self.part != PART_NxN:
            return 0
        half = self.cu_size >> 1
        return int(x0 - self.cu_x0 >= half) + 2 * int(y0 - self.cu_y0 >= half)

    # residual coding, subclause 7.3.8.11

    def residual_coding(self, x0, y0, log2_size, c_idx, scan_idx, levels):
        p = self.p
        size = 1 << log2_size
        enc = levels is not None
        transform_skip = 0
        if p.transform_skip_enabled and not self.cu_bypass and log2_size <= 2:
            want = self.choose("transform_skip_flag", c_idx=c_idx) if enc else None
            transform_skip = self.dec(CTX["transform_skip_flag"] + (1 if c_idx else 0), want, LAST)

        sub_scan = SCAN[(log2_size - 2, scan_idx)]
        pos_scan = SCAN[(2, scan_idx)]
        groups = 1 << (2 * (log2_size - 2))
        want_last = None
        if enc:
            for i in reversed(range(groups)):
                xs, ys = sub_scan[i]
                for n in reversed(range(16)):
                    xp, yp = pos_scan[n]
                    if levels[((ys << 2) + yp) * size + (xs << 2) + xp]:
                        want_last = ((xs << 2) + xp, (ys << 2) + yp)
                        break
                if want_last:
                    break
            if want_last is None:
                raise StreamError("coded residual without a coefficient")

        # last significant position, coded with x and y swapped for the vertical scan
        coded_last = None
        if enc:
            coded_last = (want_last[1], want_last[0]) if scan_idx == 2 else want_last
        last = []
        for axis in (0, 1):
            base = CTX["last_sig_coeff_x_prefix"] if axis == 0 else CTX["last_sig_coeff_y_prefix"]
            if c_idx == 0:
                offset = 3 * (log2_size - 2) + ((log2_size - 1) >> 2)
                shift = (log2_size + 1) >> 2
            else:
                offset = 15
                shift = log2_size - 2
            want_prefix = None
            if enc:
                want_prefix = last_prefix_of(coded_last[axis])
            prefix = self.truncated_unary(
                (log2_size << 1) - 1, want_prefix,
                lambda n, b, base=base, offset=offset, shift=shift: self.dec(base + offset + (n >> shift), b))
            self.last()
            last.append(prefix)
        values = []
        for axis in (0, 1):
            prefix = last[axis]
            if prefix > 3:
                bits = (prefix >> 1) - 1
                want = None
                if enc:
                    want = coded_last[axis] - (1 << bits) * (2 + (prefix & 1))
                element = B_LAST_X_SUFFIX if axis == 0 else B_LAST_Y_SUFFIX
                suffix = self.fixed_bypass(element, bits, want)
                self.last()
                values.append((1 << bits) * (2 + (prefix & 1)) + suffix)
            else:
                values.append(prefix)
        last_x, last_y = values
        if scan_idx == 2:
            last_x, last_y = last_y, last_x
        if last_x >= size or last_y >= size:
            raise StreamError("last position outside the block")

        # sub-blocks from the last one down to 0
        width_groups = size >> 2
        last_group = groups - 1
        while True:
            xs, ys = sub_scan[last_group]
            if xs == last_x >> 2 and ys == last_y >> 2:
                break
            last_group -= 1
        last_pos = 15
        while True:
            xp, yp = pos_scan[last_pos]
            if (xs << 2) + xp == last_x and (ys << 2) + yp == last_y:
                break
            last_pos -= 1

        out = [0] * (size * size)
        coded_group = {}
        greater1_state = None
        transform_skip_flag = transform_skip
        sig_base = CTX["sig_coeff_flag"]
        for i in reversed(range(last_group + 1)):
            xs, ys = sub_scan[i]
            self.coder.info(CODE_GROUP, (xs << 5) | (ys << 2))
            if i == 0:
                self.coder.trace_mark_dc()
            group_levels = None
            if enc:
                group_levels = [levels[((ys << 2) + yp) * size + (xs << 2) + xp] for (xp, yp) in pos_scan]
            infer_dc = 0
            if 0 < i < last_group:
                right = coded_group.get((xs + 1, ys), 0) if xs + 1 < width_groups else 0
                below = coded_group.get((xs, ys + 1), 0) if ys + 1 < width_groups else 0
                ctx = CTX["coded_sub_block_flag"] + min(right + below, 1) + (2 if c_idx else 0)
                want = None if not enc else int(any(group_levels))
                flag = self.dec(ctx, want, LAST)
                infer_dc = 1
            else:
                flag = 1
            coded_group[(xs, ys)] = flag

            sig = [0] * 16
            start = 15
            if i == last_group:
                start = last_pos - 1
                sig[last_pos] = 1
                xp, yp = pos_scan[last_pos]
                self.coder.info(CODE_SIG_INFERRED, ((yp << 2) | xp) << 4)
            if flag:
                prev_csbf = 0
                if xs + 1 < width_groups:
                    prev_csbf += coded_group.get((xs + 1, ys), 0)
                if ys + 1 < width_groups:
                    prev_csbf += coded_group.get((xs, ys + 1), 0) << 1
                for n in range(start, -1, -1):
                    xp, yp = pos_scan[n]
                    if n > 0 or not infer_dc:
                        xc, yc = (xs << 2) + xp, (ys << 2) + yp
                        ctx_inc = sig_ctx_inc(log2_size, c_idx, scan_idx, xc, yc, xs, ys, xp, yp, prev_csbf)
                        want = None if not enc else int(group_levels[n] != 0)
                        sig[n] = self.dec(sig_base + ctx_inc, want, LAST | (yp << 2) | xp)
                        if sig[n]:
                            infer_dc = 0
                    else:
                        sig[n] = 1
                        self.coder.info(CODE_SIG_INFERRED, ((yp << 2) | xp) << 4)
                if enc and any(sig[n] != int(group_levels[n] != 0) for n in range(16)):
                    raise StreamError("significance does not match the levels")

            # greater-than-one and greater-than-two flags, subclause 9.3.4.2.6
            positions = [n for n in range(15, -1, -1) if sig[n]]
            if not positions:
                continue
            ctx_set = 0 if (i == 0 or c_idx > 0) else 2
            if greater1_state is not None and greater1_state == 0:
                ctx_set += 1
            greater1_ctx = 1
            gt1 = {}
            first_gt1 = -1
            for count, n in enumerate(positions[:8]):
                xp, yp = pos_scan[n]
                ctx = CTX["coeff_abs_level_greater1_flag"] + ctx_set * 4 + min(3, greater1_ctx) + (16 if c_idx else 0)
                want = None if not enc else int(abs(group_levels[n]) > 1)
                gt1[n] = self.dec(ctx, want, LAST | (yp << 2) | xp)
                if gt1[n]:
                    greater1_ctx = 0
                    if first_gt1 < 0:
                        first_gt1 = n
                elif greater1_ctx > 0:
                    greater1_ctx += 1
            greater1_state = greater1_ctx
            gt2 = {}
            if first_gt1 >= 0:
                xp, yp = pos_scan[first_gt1]
                want = None if not enc else int(abs(group_levels[first_gt1]) > 2)
                gt2[first_gt1] = self.dec(CTX["coeff_abs_level_greater2_flag"] + ctx_set + (4 if c_idx else 0),
                                          want, LAST | (yp << 2) | xp)
            first_sig = positions[-1]
            last_sig = positions[0]
            sign_hidden = (p.sign_data_hiding and not self.cu_bypass and last_sig - first_sig > 3)
            signs = {}
            for n in positions:
                if sign_hidden and n == first_sig:
                    continue
                xp, yp = pos_scan[n]
                want = None if not enc else int(group_levels[n] < 0)
                signs[n] = self.byp(B_COEFF_SIGN, want, LAST | (yp << 2) | xp)
            rice = 0
            absolute_sum = 0
            for count, n in enumerate(positions):
                xp, yp = pos_scan[n]
                base_level = 1 + gt1.get(n, 0) + gt2.get(n, 0)
                threshold = ((3 if n == first_gt1 else 2) if count < 8 else 1)
                magnitude = base_level
                if base_level == threshold:
                    want = None if not enc else abs(group_levels[n]) - base_level
                    remaining = self.coeff_abs_level_remaining(rice, want, (yp << 2) | xp)
                    magnitude = base_level + remaining
                    if magnitude > 3 * (1 << rice):
                        rice = min(rice + 1, 4)
                absolute_sum += magnitude
                level = -magnitude if signs.get(n, 0) else magnitude
                if sign_hidden and n == first_sig and absolute_sum % 2 == 1:
                    level = -level
                if enc and level != group_levels[n]:
                    raise StreamError(f"level {level} coded for {group_levels[n]}")
                if not -32768 <= level <= 32767:
                    raise StreamError("level out of range")
                out[((ys << 2) + yp) * size + (xs << 2) + xp] = level
        return out, transform_skip_flag

    def coeff_abs_level_remaining(self, rice, value, position):
        # prefix of at most four ones with a rice suffix, then Exp-Golomb of order rice + 1, subclause 9.3.3.11
        want_prefix = None
        if value is not None:
            if value < (4 << rice):
                want_prefix = value >> rice
            else:
                want_prefix = 4
                while value - (4 << rice) >= escape_limit(want_prefix + 1, rice):
                    want_prefix += 1
        prefix = 0
        while True:
            want = None if value is None else int(prefix < want_prefix)
            if not self.byp(B_COEFF_REMAINING, want, position):
                break
            prefix += 1
            if prefix > 32:
                raise StreamError("coeff_abs_level_remaining prefix too long")
        if prefix < 4:
            suffix = self.fixed_bypass(B_COEFF_REMAINING, rice,
                                       None if value is None else value - (prefix << rice), position)
            result = (prefix << rice) + suffix
        else:
            k = rice + 1 + (prefix - 4)
            base = escape_limit(prefix, rice)
            suffix = self.fixed_bypass(B_COEFF_REMAINING, k,
                                       None if value is None else value - (4 << rice) - base, position)
            result = (4 << rice) + base + suffix
        self.last()
        return result

    def emit_groups(self, x0, y0, log2_size, c_idx, scan_idx, levels, transform_skip):
        size = 1 << log2_size
        sub_scan = SCAN[(log2_size - 2, scan_idx)]
        for i in reversed(range(len(sub_scan))):
            xs, ys = sub_scan[i]
            block = [levels[((ys << 2) + y) * size + (xs << 2) + x] for y in range(4) for x in range(4)]
            if not any(block):
                continue
            self.syn.append((SYN_GROUP << 60) | (c_idx << 58) | (x0 << 45) | (y0 << 32) | (log2_size << 29)
                            | (xs << 26) | (ys << 23) | (transform_skip << 22) | (self.cu_bypass << 21))
            word = 0
            for k, level in enumerate(block):
                word |= (level & 0xFFFF) << (16 * k)
            self.coef.append(word)


def escape_limit(prefix, rice):
    # sum of the Exp-Golomb steps taken by the ones past the first four
    total = 0
    k = rice + 1
    for _ in range(prefix - 4):
        total += 1 << k
        k += 1
    return total


def last_prefix_of(value):
    if value < 4:
        return value
    prefix = 4
    while True:
        bits = (prefix >> 1) - 1
        low = (1 << bits) * (2 + (prefix & 1))
        if low <= value < low + (1 << bits):
            return prefix
        prefix += 1


def sig_ctx_inc(log2_size, c_idx, scan_idx, xc, yc, xs, ys, xp, yp, prev_csbf):
    # subclause 9.3.4.2.5
    if log2_size == 2:
        sig = CTX_IDX_MAP_4X4[(yc << 2) + xc]
    elif xc + yc == 0:
        sig = 0
    else:
        if prev_csbf == 0:
            sig = 2 if xp + yp == 0 else (1 if xp + yp < 3 else 0)
        elif prev_csbf == 1:
            sig = 2 if yp == 0 else (1 if yp == 1 else 0)
        elif prev_csbf == 2:
            sig = 2 if xp == 0 else (1 if xp == 1 else 0)
        else:
            sig = 2
        if c_idx == 0:
            if xs > 0 or ys > 0:
                sig += 3
            if log2_size == 3:
                sig += 9 if scan_idx == 0 else 15
            else:
                sig += 21
        else:
            sig += 9 if log2_size == 3 else 12
    return sig if c_idx == 0 else 27 + sig


# part_mode bin strings, subclause 9.3.3.7
PART_BINS = {
    "plain": {PART_2Nx2N: "1", PART_2NxN: "01", PART_Nx2N: "00"},
    "amp": {PART_2Nx2N: "1", PART_2NxN: "011", PART_2NxnU: "0100", PART_2NxnD: "0101",
            PART_Nx2N: "001", PART_nLx2N: "0000", PART_nRx2N: "0001"},
    "min8": {PART_2Nx2N: "1", PART_2NxN: "01", PART_Nx2N: "00"},
    "min": {PART_2Nx2N: "1", PART_2NxN: "01", PART_Nx2N: "001", PART_NxN: "000"},
}


def partitions(part, size):
    half = size >> 1
    quarter = size >> 2
    return {
        PART_2Nx2N: [(0, 0, size, size)],
        PART_2NxN: [(0, 0, size, half), (0, half, size, half)],
        PART_Nx2N: [(0, 0, half, size), (half, 0, half, size)],
        PART_NxN: [(0, 0, half, half), (half, 0, half, half), (0, half, half, half), (half, half, half, half)],
        PART_2NxnU: [(0, 0, size, quarter), (0, quarter, size, size - quarter)],
        PART_2NxnD: [(0, 0, size, size - quarter), (0, size - quarter, size, quarter)],
        PART_nLx2N: [(0, 0, quarter, size), (quarter, 0, size - quarter, size)],
        PART_nRx2N: [(0, 0, size - quarter, size), (size - quarter, 0, quarter, size)],
    }[part]
