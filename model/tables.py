"""Arithmetic coder tables and the initValue table of the 186 contexts."""

# rangeTabLps, by pStateIdx (rows) and qRangeIdx (columns).
# ITU-T H.265 (HEVC), subclause 9.3.4.3.2, Table 9-46.
RANGE_TAB_LPS = (
    (128, 176, 208, 240), (128, 167, 197, 227), (128, 158, 187, 216), (123, 150, 178, 205),
    (116, 142, 169, 195), (111, 135, 160, 185), (105, 128, 152, 175), (100, 122, 144, 166),
    (95, 116, 137, 158), (90, 110, 130, 150), (85, 104, 123, 142), (81, 99, 117, 135),
    (77, 94, 111, 128), (73, 89, 105, 122), (69, 85, 100, 116), (66, 80, 95, 110),
    (62, 76, 90, 104), (59, 72, 86, 99), (56, 69, 81, 94), (53, 65, 77, 89),
    (51, 62, 73, 85), (48, 59, 69, 80), (46, 56, 66, 76), (43, 53, 63, 72),
    (41, 50, 59, 69), (39, 48, 56, 65), (37, 45, 54, 62), (35, 43, 51, 59),
    (33, 41, 48, 56), (32, 39, 46, 53), (30, 37, 43, 50), (29, 35, 41, 48),
    (27, 33, 39, 45), (26, 31, 37, 43), (24, 30, 35, 41), (23, 28, 33, 39),
    (22, 27, 32, 37), (21, 26, 30, 35), (20, 24, 29, 33), (19, 23, 27, 31),
    (18, 22, 26, 30), (17, 21, 25, 28), (16, 20, 23, 27), (15, 19, 22, 25),
    (14, 18, 21, 24), (14, 17, 20, 23), (13, 16, 19, 22), (12, 15, 18, 21),
    (12, 14, 17, 20), (11, 14, 16, 19), (11, 13, 15, 18), (10, 12, 15, 17),
    (10, 12, 14, 16), (9, 11, 13, 15), (9, 11, 12, 14), (8, 10, 12, 14),
    (8, 9, 11, 13), (7, 9, 11, 12), (7, 9, 10, 12), (7, 8, 10, 11),
    (6, 8, 9, 11), (6, 7, 9, 10), (6, 7, 8, 9), (2, 2, 2, 2),
)

# State after an LPS, by pStateIdx.
# ITU-T H.265 (HEVC), subclause 9.3.4.3.2.2, Table 9-47.
TRANS_IDX_LPS = (
    0, 0, 1, 2, 2, 4, 4, 5, 6, 7, 8, 9, 9, 11, 11, 12,
    13, 13, 15, 15, 16, 16, 18, 18, 19, 19, 21, 21, 22, 22, 23, 24,
    24, 25, 26, 26, 27, 27, 28, 29, 29, 30, 30, 30, 31, 32, 32, 33,
    33, 33, 34, 34, 35, 35, 35, 36, 36, 36, 37, 37, 37, 38, 38, 63,
)


def trans_idx_mps(state):
    # same subclause: an MPS steps up to 62, and state 63 (terminate) stays
    return state if state >= 62 else state + 1


# Context allocation: (name, first index, count)
CONTEXT_ELEMENTS = (
    ("sao_merge_flag", 0, 1),
    ("sao_type_idx", 1, 1),
    ("split_cu_flag", 2, 3),
    ("cu_transquant_bypass_flag", 5, 1),
    ("cu_skip_flag", 6, 3),
    ("pred_mode_flag", 9, 1),
    ("part_mode", 10, 4),
    ("prev_intra_luma_pred_flag", 14, 1),
    ("intra_chroma_pred_mode", 15, 1),
    ("rqt_root_cbf", 16, 1),
    ("merge_flag", 17, 1),
    ("merge_idx", 18, 1),
    ("inter_pred_idc", 19, 5),
    ("ref_idx", 24, 2),
    ("mvp_flag", 26, 1),
    ("split_transform_flag", 27, 3),
    ("cbf_luma", 30, 2),
    ("cbf_chroma", 32, 5),
    ("abs_mvd_greater0_flag", 37, 1),
    ("abs_mvd_greater1_flag", 38, 1),
    ("cu_qp_delta_abs", 39, 2),
    ("transform_skip_flag", 41, 2),
    ("last_sig_coeff_x_prefix", 43, 18),
    ("last_sig_coeff_y_prefix", 61, 18),
    ("coded_sub_block_flag", 79, 4),
    ("sig_coeff_flag", 83, 44),
    ("coeff_abs_level_greater1_flag", 127, 24),
    ("coeff_abs_level_greater2_flag", 151, 6),
    ("explicit_rdpcm_flag", 157, 2),
    ("explicit_rdpcm_dir_flag", 159, 2),
    ("log2_res_scale_abs_plus1", 161, 8),
    ("res_scale_sign_flag", 169, 2),
    ("cu_chroma_qp_offset_flag", 171, 1),
    ("cu_chroma_qp_offset_idx", 172, 1),
    ("palette_mode_flag", 173, 1),
    ("tu_residual_act_flag", 174, 1),
    ("palette_run_prefix", 175, 8),
    ("copy_above_palette_indices_flag", 183, 1),
    ("copy_above_indices_for_final_run_flag", 184, 1),
    ("palette_transpose_flag", 185, 1),
)

CONTEXT_COUNT = 186
CTX = {name: first for name, first, _ in CONTEXT_ELEMENTS}

# initValue by element, for init types 0, 1 and 2 (subclause 9.3.2.2).
# Version 1 elements: ITU-T H.265 (04/2013), subclause 9.3.2.2, Tables 9-5 to 9-37.
# Range-extension and screen-content elements: ITU-T H.265 (12/2016), subclause 9.3.2.2,
# the tables of the elements named.
# A context that the standard does not initialize for an init type (for example
# cu_skip_flag in I slices, or explicit_rdpcm_flag in I slices) gets 154.
U = 154
INIT_VALUES = {
    "sao_merge_flag": ((153,), (153,), (153,)),
    "sao_type_idx": ((200,), (185,), (160,)),
    "split_cu_flag": ((139, 141, 157), (107, 139, 126), (107, 139, 126)),
    "cu_transquant_bypass_flag": ((154,), (154,), (154,)),
    "cu_skip_flag": ((U, U, U), (197, 185, 201), (197, 185, 201)),
    "pred_mode_flag": ((U,), (149,), (134,)),
    "part_mode": ((184, U, U, U), (154, 139, 154, 154), (154, 139, 154, 154)),
    "prev_intra_luma_pred_flag": ((184,), (154,), (183,)),
    "intra_chroma_pred_mode": ((63,), (152,), (152,)),
    "rqt_root_cbf": ((U,), (79,), (79,)),
    "merge_flag": ((U,), (110,), (154,)),
    "merge_idx": ((U,), (122,), (137,)),
    "inter_pred_idc": ((U,) * 5, (95, 79, 63, 31, 31), (95, 79, 63, 31, 31)),
    "ref_idx": ((U, U), (153, 153), (153, 153)),
    "mvp_flag": ((U,), (168,), (168,)),
    "split_transform_flag": ((153, 138, 138), (124, 138, 94), (224, 167, 122)),
    "cbf_luma": ((111, 141), (153, 111), (153, 111)),
    "cbf_chroma": ((94, 138, 182, 154, 154), (149, 107, 167, 154, 154), (149, 92, 167, 154, 154)),
    "abs_mvd_greater0_flag": ((U,), (140,), (169,)),
    "abs_mvd_greater1_flag": ((U,), (198,), (198,)),
    "cu_qp_delta_abs": ((154, 154), (154, 154), (154, 154)),
    "transform_skip_flag": ((139, 139), (139, 139), (139, 139)),
    "last_sig_coeff_x_prefix": (
        (110, 110, 124, 125, 140, 153, 125, 127, 140, 109, 111, 143, 127, 111, 79, 108, 123, 63),
        (125, 110, 94, 110, 95, 79, 125, 111, 110, 78, 110, 111, 111, 95, 94, 108, 123, 108),
        (125, 110, 124, 110, 95, 94, 125, 111, 111, 79, 125, 126, 111, 111, 79, 108, 123, 93),
    ),
    "last_sig_coeff_y_prefix": (
        (110, 110, 124, 125, 140, 153, 125, 127, 140, 109, 111, 143, 127, 111, 79, 108, 123, 63),
        (125, 110, 94, 110, 95, 79, 125, 111, 110, 78, 110, 111, 111, 95, 94, 108, 123, 108),
        (125, 110, 124, 110, 95, 94, 125, 111, 111, 79, 125, 126, 111, 111, 79, 108, 123, 93),
    ),
    "coded_sub_block_flag": ((91, 171, 134, 141), (121, 140, 61, 154), (121, 140, 61, 154)),
    "sig_coeff_flag": (
        (111, 111, 125, 110, 110, 94, 124, 108, 124, 107, 125, 141, 179, 153, 125, 107,
         125, 141, 179, 153, 125, 107, 125, 141, 179, 153, 125, 140, 139, 182, 182, 152,
         136, 152, 136, 153, 136, 139, 111, 136, 139, 111, 141, 111),
        (155, 154, 139, 153, 139, 123, 123, 63, 153, 166, 183, 140, 136, 153, 154, 166,
         183, 140, 136, 153, 154, 166, 183, 140, 136, 153, 154, 170, 153, 123, 123, 107,
         121, 107, 121, 167, 151, 183, 140, 151, 183, 140, 140, 140),
        (170, 154, 139, 153, 139, 123, 123, 63, 124, 166, 183, 140, 136, 153, 154, 166,
         183, 140, 136, 153, 154, 166, 183, 140, 136, 153, 154, 170, 153, 138, 138, 122,
         121, 122, 121, 167, 151, 183, 140, 151, 183, 140, 140, 140),
    ),
    "coeff_abs_level_greater1_flag": (
        (140, 92, 137, 138, 140, 152, 138, 139, 153, 74, 149, 92, 139, 107, 122, 152,
         140, 179, 166, 182, 140, 227, 122, 197),
        (154, 196, 196, 167, 154, 152, 167, 182, 182, 134, 149, 136, 153, 121, 136, 137,
         169, 194, 166, 167, 154, 167, 137, 182),
        (154, 196, 167, 167, 154, 152, 167, 182, 182, 134, 149, 136, 153, 121, 136, 122,
         169, 208, 166, 167, 154, 152, 167, 182),
    ),
    "coeff_abs_level_greater2_flag": (
        (138, 153, 136, 167, 152, 152), (107, 167, 91, 122, 107, 167), (107, 167, 91, 107, 107, 167),
    ),
    "explicit_rdpcm_flag": ((U, U), (139, 139), (139, 139)),
    "explicit_rdpcm_dir_flag": ((U, U), (139, 139), (139, 139)),
    "log2_res_scale_abs_plus1": ((154,) * 8, (154,) * 8, (154,) * 8),
    "res_scale_sign_flag": ((154, 154), (154, 154), (154, 154)),
    "cu_chroma_qp_offset_flag": ((154,), (154,), (154,)),
    "cu_chroma_qp_offset_idx": ((154,), (154,), (154,)),
    "palette_mode_flag": ((154,), (154,), (154,)),
    "tu_residual_act_flag": ((154,), (154,), (154,)),
    "palette_run_prefix": ((154,) * 8, (154,) * 8, (154,) * 8),
    "copy_above_palette_indices_flag": ((154,), (154,), (154,)),
    "copy_above_indices_for_final_run_flag": ((154,), (154,), (154,)),
    "palette_transpose_flag": ((154,), (154,), (154,)),
}

# Entries whose value the standard leaves undefined for an init type and that get 154.
# Version 1 elements without a context in I slices are listed too.
UNDEFINED_INIT = {
    0: ("cu_skip_flag", "pred_mode_flag", "part_mode[1..3]", "rqt_root_cbf", "merge_flag",
        "merge_idx", "inter_pred_idc", "ref_idx", "mvp_flag", "abs_mvd_greater0_flag",
        "abs_mvd_greater1_flag", "explicit_rdpcm_flag", "explicit_rdpcm_dir_flag"),
}


def _flatten():
    table = [[None] * CONTEXT_COUNT for _ in range(3)]
    for name, first, count in CONTEXT_ELEMENTS:
        values = INIT_VALUES[name]
        for init_type in range(3):
            row = values[init_type]
            if len(row) != count:
                raise ValueError(f"{name}: {len(row)} init values for {count} contexts")
            for i, value in enumerate(row):
                table[init_type][first + i] = value
    for init_type in range(3):
        if None in table[init_type]:
            raise ValueError(f"init type {init_type}: context {table[init_type].index(None)} unset")
    return tuple(tuple(row) for row in table)


INIT_VALUE = _flatten()


def init_type_of(slice_type, cabac_init_flag):
    # slice_type as in the SLICE register: 0 B, 1 P, 2 I
    if slice_type == 2:
        return 0
    if slice_type == 1:
        return 2 if cabac_init_flag else 1
    return 1 if cabac_init_flag else 2


def context_state(init_value, slice_qp):
    """Return (pStateIdx, valMPS) from initValue and SliceQpY (9.3.2.2)."""
    slope = init_value >> 4
    offset = init_value & 15
    m = slope * 5 - 45
    n = (offset << 3) - 16
    qp = min(max(slice_qp, 0), 51)
    pre = min(max(((m * qp) >> 4) + n, 1), 126)
    mps = 1 if pre > 63 else 0
    state = pre - 64 if mps else 63 - pre
    return state, mps


def initial_contexts(slice_type, cabac_init_flag, slice_qp):
    row = INIT_VALUE[init_type_of(slice_type, cabac_init_flag)]
    return [list(context_state(value, slice_qp)) for value in row]
