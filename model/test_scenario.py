# Scenario tests

import random

from model import images
from model.scenario import Scenario, host_order, record_address, touched_slices


def test_host_order():
    order = host_order(85, 6, 10, 4)
    assert touched_slices(85, 6, 10, 4) == [(0, 0), (0, 1), (1, 0), (1, 1)]
    expected = ([(x, y) for y in (6, 7) for x in range(85, 90)]
                + [(x, y) for y in (6, 7) for x in range(90, 95)]
                + [(x, y) for y in (8, 9) for x in range(85, 90)]
                + [(x, y) for y in (8, 9) for x in range(90, 95)])
    assert order == expected
    print("host order of a window over four slices checked")


def test_record_address():
    assert record_address(0x10000, 0, 0) == 0x10000
    assert record_address(0x10000, 1, 2) == 0x10000 + 18 * 112
    assert record_address(0, 399, 15) + 111 == 716799
    print("record addresses checked")


def test_window_versions():
    rng = random.Random(5)
    scenario = Scenario(16, seed=5)
    scenario.load_image(images.panel(16, images.MIXED, rng))
    before = scenario.panel()
    content = images.text(30, 5, rng)
    scenario.run_window(200, 11, 30, 5, content)
    scenario.run_window(200, 11, 30, 5, content)
    versions = scenario.versions[16 + 2]
    assert [version.first_line for version in versions] == [8, 3, 3]
    assert scenario.version_index()[18] == (18 << 8) | 3
    assert len(scenario.host) == 300

    # Lines and slices outside the window keep their pixels
    after = scenario.panel()
    assert after[:11] == before[:11]
    for y in range(11, 16):
        assert after[y][:180] == before[y][:180]
        assert after[y][270:] == before[y][270:]
    print("versions of a slice written twice checked")
