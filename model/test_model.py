import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import siso_model as model

HAND_TABLE = model.Table((16, -8, 4, 0), (0, 10, 20, 30, 40, 50, 60, 70))


def test_branch_metric_by_hand():
    # r = 10, p = (160, -80, 40, 0), largest d is 7 at j = 0, least -83 at j = 8, La = 5
    expected = [100, 90, 75, 65, 70, 60, 45, 35, 5, 15, 20, 30, 55, 65, 70, 80]
    assert model.branch_metrics(10, 5, HAND_TABLE) == expected


def test_branch_metric_negative_apriori():
    gammas = model.branch_metrics(10, -7, HAND_TABLE)
    assert gammas[:8] == [95, 85, 70, 60, 65, 55, 40, 30]
    assert gammas[8:] == [12, 22, 27, 37, 62, 72, 77, 87]


def test_branch_metric_clamp():
    # r = 100: largest d(4) = 135, d(0) = 75, d(8) = -195, so every b(k) = 1 branch is clamped to 0
    gammas = model.branch_metrics(100, 31, HAND_TABLE)
    assert gammas[4] == 95 + 31
    assert gammas[0] == 75 - 135 + 95 + 31
    assert gammas[8:] == [0] * 8
    assert max(gammas) <= 127


def test_table_words():
    table = model.Table((-1, 0, 0, -256), (8191,) + (0,) * 7)
    words = table.register_words(7)
    assert words[0] == 0x000001FF
    assert words[1] == 0x0001FFF8
    assert words[2] == 0x00000000
    assert words[3] == 0x00000000
    assert model.Table.unpack(table.pack()) == table
    top = model.Table((0,) * 4, (0,) * 7 + (8191,))
    assert top.register_words(5)[4] == (5 << 12) | 0xFFF
    assert top.register_words(5)[3] == 0x80000000


def test_window_table():
    assert [(model.window_count(w), model.window_bounds(w)[-1]) for w in (16, 20, 24)] == [
        (32, (496, 512)), (26, (500, 512)), (22, (504, 512))]


def test_wrapped_compare_edges():
    arith = model.WrappedMetrics()
    assert arith.pick(0, 511) == 511
    assert arith.pick(511, 0) == 511
    assert arith.pick(1000, 10) == 10
    assert arith.pick(10, 1000) == 10
    assert arith.pick(700, 700) == 700
    assert model.wrapped_difference(0, 512) == -512
    assert model.wrapped_difference(512, 1) == 511
    assert model.wrapped_difference(0, 1023) == 1


def test_wrapped_compare_rejects_512():
    arith = model.WrappedMetrics()
    try:
        arith.pick(0, 512)
    except AssertionError:
        return
    raise AssertionError("difference -512 was accepted")


def test_rounding_half_up():
    assert model.scale_llr(-1651, 0) == 0
    assert model.scale_llr(1651, 0) == 0
    assert model.scale_llr(-1, 7) == -1
    assert model.scale_llr(-4, 7) == -3
    assert model.scale_llr(4, 7) == 4
    assert model.scale_llr(-5, 7) == -4
    assert model.scale_llr(-1, 4) == 0
    assert model.scale_llr(-3, 4) == -1


def test_saturation():
    assert model.scale_llr(-37, 7) == -32
    assert model.scale_llr(-38, 7) == -32
    assert model.scale_llr(-1651, 7) == -32
    assert model.scale_llr(35, 7) == 31
    assert model.scale_llr(36, 7) == 31
    assert model.scale_llr(1651, 7) == 31


def test_acs_by_hand():
    gammas = model.branch_metrics(10, 5, HAND_TABLE)
    arith = model.WrappedMetrics()
    alpha = model.forward_step([0] * 8, gammas, arith)
    # state s' takes the larger of branches 2s' and 2s'+1
    assert alpha == [100, 75, 70, 45, 15, 30, 65, 80]
    beta = model.backward_step([0] * 8, gammas, arith)
    # state s takes the larger of branches s and s+8
    assert beta == [100, 90, 75, 65, 70, 65, 70, 80]


def test_wide_agrees_on_short_extreme_frame():
    table = model.Table((255, -256, 255, -256), (8191, 0, 8191, 0, 0, 8191, 0, 8191))
    samples = [[(-128 if (k * 7 + t) % 3 else 127) for k in range(model.STEPS)]
               for t in range(model.TILES)]
    apriori = [[(31 if (k + t) % 5 else -32) for k in range(model.STEPS)]
               for t in range(model.TILES)]
    _, wrapped, wide = model.check_wide_agreement(samples, table, 7, 24, apriori, apriori)
    assert wide.largest_compare <= 508
    assert wrapped.largest_compare == wide.largest_compare


def main():
    tests = [(name, item) for name, item in sorted(globals().items())
             if name.startswith("test_") and callable(item)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
        else:
            print(f"ok   {name}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
