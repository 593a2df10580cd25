import pytest

from seeder.params import params_for


@pytest.mark.parametrize("variant, expected", [
    ("A", dict(w=6, p=4, l=2, k=2, t_r=28, t_k=720, w2=480, t12=40, t23=28, t_l=1000, c_r=8,
               g=(-115, 13, 141), h=(85, 85, 85))),
    ("B", dict(w=8, p=8, l=4, k=2, t_r=96, t_k=720, w2=480, t12=40, t23=28, t_l=1000, c_r=1,
               g=(-115, 13, 141), h=(93, 5, 148))),
])
def test_variant_parameters(variant, expected):
    params = params_for(variant)
    actual = {name: getattr(params, name) for name in expected}
    actual["g"], actual["h"] = tuple(actual["g"]), tuple(actual["h"])
    assert actual == expected


@pytest.mark.parametrize("variant", ["A", "B"])
def test_schedule_and_limits(variant):
    params = params_for(variant)
    assert (params.t_test, params.c_p, params.circle_delay) == (40, 36, 3)
    assert (params.queue_max, params.store_max, params.merge_max) == (128, 64, 48)
    assert (params.route_window, params.route_queue, params.middle_max) == (52, 8, 16)
