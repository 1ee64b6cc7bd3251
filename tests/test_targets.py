import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "scripts"))

import targets  # noqa: E402

INSERTION = {"bre_slice": 250.0, "bre_search": 340.0}
REGISTERS = [530.0, 540.0, 550.0]


def partition_pins(slices, search):
    pins = {f"u_slice{index}": ("bre_slice", arrival) for index, arrival in enumerate(slices)}
    pins["u_search"] = ("bre_search", search)
    return pins


def results(pins):
    rows = targets.clock_alignment_rows(pins, INSERTION, REGISTERS, "test")
    return {row.target: row.passed for row in rows}


# CLOCK ALIGNMENT
def test_aligned_registers_pass_with_pins_apart():
    passed = results(partition_pins([290.0, 292.0, 288.0, 291.0], 200.0))
    assert all(passed.values())


def test_far_slice_late_fails():
    passed = results(partition_pins([290.0, 292.0, 390.0, 391.0], 200.0))
    assert not passed["clock at u_slice2/clk"]
    assert not passed["clock spread over partition registers"]


def test_spread_fails_within_each_bound():
    passed = results(partition_pins([255.0, 255.0, 255.0, 255.0], 225.0))
    assert passed["clock at u_slice0/clk"] and passed["clock at u_search/clk"]
    assert not passed["clock spread over partition registers"]
