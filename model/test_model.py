#!/usr/bin/env python3
"""Self-test of the model: tables, the arithmetic coder and the committed cases."""

import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_tables  # noqa: E402
import tables  # noqa: E402
from cabac_encoder import ArithmeticEncoder  # noqa: E402
from cabac_model import ArithmeticDecoder, check_case  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.environ.get("CABAC_CASES", os.path.join(ROOT, "tests", "cases"))


def test_range_table():
    table = tables.RANGE_TAB_LPS
    assert len(table) == 64 and all(len(row) == 4 for row in table)
    assert table[0] == (128, 176, 208, 240)
    assert table[12] == (77, 94, 111, 128)
    assert table[62] == (6, 7, 8, 9) and table[63] == (2, 2, 2, 2)
    for state in range(1, 64):
        assert all(table[state][q] <= table[state - 1][q] for q in range(4)), state
    for state in range(63):
        assert all(table[state][q] < table[state][q + 1] for q in range(3)), state


def test_transitions():
    assert len(tables.TRANS_IDX_LPS) == 64
    assert tables.TRANS_IDX_LPS[63] == 63
    for state in range(63):
        assert tables.TRANS_IDX_LPS[state] <= max(state - 1, 0)
        assert tables.trans_idx_mps(state) == min(state + 1, 62)
    for state in range(1, 63):
        assert tables.TRANS_IDX_LPS[state] >= tables.TRANS_IDX_LPS[state - 1]


def test_init_values():
    assert [len(row) for row in tables.INIT_VALUE] == [186, 186, 186]
    assert sum(count for _, _, count in tables.CONTEXT_ELEMENTS) == 186
    ctx = tables.CTX
    assert [row[ctx["sao_type_idx"]] for row in tables.INIT_VALUE] == [200, 185, 160]
    assert [row[ctx["sig_coeff_flag"]] for row in tables.INIT_VALUE] == [111, 155, 170]
    assert [row[ctx["split_transform_flag"]] for row in tables.INIT_VALUE] == [153, 124, 224]
    assert [row[ctx["coeff_abs_level_greater1_flag"] + 23] for row in tables.INIT_VALUE] == [197, 182, 182]
    assert tables.INIT_VALUE[0][ctx["cu_skip_flag"]] == 154
    assert tables.context_state(154, 26) == (0, 1)
    assert tables.context_state(63, 22) == (1, 0)
    assert tables.init_type_of(2, 1) == 0 and tables.init_type_of(1, 1) == 2 and tables.init_type_of(0, 1) == 1


def test_package_is_current():
    with open(os.path.join(ROOT, "rtl", "cabac_tables_pkg.sv")) as handle:
        assert handle.read() == gen_tables.render(), "rtl/cabac_tables_pkg.sv differs from model/gen_tables.py"


def random_round_trip(seed, count):
    rng = random.Random(seed)
    contexts = [[rng.randrange(63), rng.randrange(2)] for _ in range(8)]
    plan = []
    for _ in range(count):
        if rng.random() < 0.3:
            plan.append(("bypass", None, rng.randrange(2)))
        else:
            ctx = rng.randrange(8)
            skew = rng.random() < 0.7
            plan.append(("decision", ctx, int(rng.random() < (0.9 if skew else 0.5))))
    plan.append(("terminate", None, 1))

    encoder = ArithmeticEncoder()
    state = [list(c) for c in contexts]
    for kind, ctx, value in plan:
        if kind == "decision":
            encoder.decision(state[ctx], value)
        elif kind == "bypass":
            encoder.bypass(value)
        else:
            encoder.terminate(value)
    data = encoder.data()

    for signed in (False, True):
        decoder = ArithmeticDecoder(data)
        state = [list(c) for c in contexts]
        for step, (kind, ctx, value) in enumerate(plan):
            if kind == "decision":
                got = decoder.decision_signed(state[ctx]) if signed else decoder.decision(state[ctx])
            elif kind == "bypass":
                got = decoder.bypass()
            else:
                got = decoder.terminate()
            assert got == value, f"seed {seed} bin {step}: decoded {got}, encoded {value}"


def test_arithmetic_round_trip():
    for seed in range(40):
        random_round_trip(seed, 3000)


def test_committed_cases():
    names = sorted(os.listdir(CASES))
    assert names, f"no cases in {CASES}"
    for name in names:
        errors = check_case(os.path.join(CASES, name), verbose=False)
        assert not errors, f"{name}: {errors}"


def test_regenerated_case():
    import gen_cases
    from cabac_model import write_case
    for name in ("small", "mispredict", "ctb16_replay"):
        with tempfile.TemporaryDirectory() as folder:
            write_case(folder, gen_cases.build(name), name)
            for file in ("job.hex", "stream.hex", "syn.hex", "coef.hex", "records.hex"):
                with open(os.path.join(folder, file)) as new, open(os.path.join(CASES, name, file)) as old:
                    assert new.read() == old.read(), f"{name}/{file} differs from a fresh generation"


def main():
    failed = 0
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_")]
    for name, test in tests:
        try:
            test()
            print(f"ok   {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {error}")
    print(f"{len(tests) - failed} of {len(tests)} passed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
