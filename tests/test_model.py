# ----------------------------------------------------------------------------
# test_model.py
# Checks of the reference model
# ----------------------------------------------------------------------------

import os
import random
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import kamacite_model as km  # noqa: E402

TABLE_FILE = os.path.join(ROOT, "tests", "cases", "snoop_outcomes.hex")

DATA_WORDS = [0, (1 << 64) - 1, 0x0123456789ABCDEF, 0x8000000000000001]
DATA_WORDS += [random.Random(seed).getrandbits(64) for seed in range(4)]


def flip(data, check, position):
    """Flip one of the 72 code bits: 0 to 63 data, 64 to 71 check."""
    if position < 64:
        return data ^ 1 << position, check
    return data, check ^ 1 << position - 64


# ----------------------------------------------------------------------------
# SEC-DED
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("data", DATA_WORDS)
def test_ecc_single_error_corrected_at_every_position(data):
    check = km.ecc_encode(data)
    assert km.ecc_decode(data, check) == (km.ECC_OK, data, check)
    for position in range(72):
        bad_data, bad_check = flip(data, check, position)
        assert km.ecc_decode(bad_data, bad_check) == (km.ECC_CORRECTED, data, check)


@pytest.mark.parametrize("data", DATA_WORDS[:3])
def test_ecc_double_error_detected_for_every_pair(data):
    check = km.ecc_encode(data)
    for first in range(72):
        for second in range(first + 1, 72):
            bad_data, bad_check = flip(data, check, first)
            bad_data, bad_check = flip(bad_data, bad_check, second)
            assert km.ecc_decode(bad_data, bad_check)[0] == km.ECC_DOUBLE


def test_ecc_code_layout():
    assert km.DATA_POSITIONS[0] == 3
    assert km.DATA_POSITIONS[-1] == 71
    # Data bit 0 sits at position 3, covered by check bits 0 and 1
    assert km.ecc_encode(1) == 0b10000011
    assert km.ecc_encode(0) == 0


def test_poisoned_line_decodes_as_double_error():
    beat = random.Random(7).getrandbits(256)
    check = km.poison_check(km.beat_check(beat))
    statuses, _ = km.beat_decode(beat, check)
    assert statuses == [km.ECC_DOUBLE] * 4


# ----------------------------------------------------------------------------
# Snoop outcome table
# ----------------------------------------------------------------------------

def entry(unit_state, own, probe_result):
    return km.outcome_table()[km.table_index(unit_state, own, probe_result)]


def test_table_file_matches_model():
    with open(TABLE_FILE, encoding="ascii") as handle:
        lines = handle.read().split("\n")
    assert lines[-1] == ""
    values = [int(line, 16) for line in lines[:-1]]
    assert all(len(line) == 2 for line in lines[:-1])
    assert values == km.outcome_table()


def test_table_rows_of_interface_5_2():
    # Nothing: the probe response alone
    assert entry(km.UNIT_NOTHING, 0, km.PRS_MISS) == 0x0C
    assert entry(km.UNIT_NOTHING, 0, km.PRS_MODIFIED) == 0x0F
    assert entry(km.UNIT_NOTHING, 1, km.PRS_CLEAN) == 0x0C
    # Shared read ahead: delivered shared and hit, or delivered invalid
    assert entry(km.UNIT_SHARED_AHEAD, 0, km.PRS_MISS) == 0x05
    assert entry(km.UNIT_SHARED_AHEAD, 1, km.PRS_MISS) == 0x00
    # Read for ownership ahead: forwarded, hitm
    assert entry(km.UNIT_OWN_AHEAD, 0, km.PRS_MISS) == 0x17
    assert entry(km.UNIT_OWN_AHEAD, 1, km.PRS_CLEAN) == 0x12
    # Read not ordered ahead: no effect
    assert entry(km.UNIT_READ_NOT_AHEAD, 0, km.PRS_CLEAN) == 0x09
    # Unissued writeback: hitm and cancelled
    assert entry(km.UNIT_WB_NOT_ISSUED, 1, km.PRS_MISS) == 0x2E
    # Issued writeback: no effect
    assert entry(km.UNIT_WB_ISSUED, 1, km.PRS_MODIFIED) == 0x0E


def test_table_impossible_combinations():
    assert entry(km.UNIT_WB_NOT_ISSUED, 0, km.PRS_MODIFIED) == km.IMPOSSIBLE
    for unit_state in range(8):
        for own in (0, 1):
            assert entry(unit_state, own, km.PRS_RESERVED) == km.IMPOSSIBLE
    for index in range(56, 64):
        assert km.outcome_table()[index] == km.IMPOSSIBLE


def test_forward_at_most_once_and_cap():
    read = km.ReadEntry(own=True, ordered_ahead=True)
    assert read.unit_state() == km.UNIT_OWN_AHEAD
    assert read.apply_snoop(inbound_own=False, probe_slot=2)
    assert read.unit_state() == km.UNIT_SHARED_AHEAD
    assert not read.apply_snoop(inbound_own=True, probe_slot=3)
    assert read.forward_slot == 2
    assert read.unit_state() == km.UNIT_OWN_AHEAD_SPENT
    assert km.delivered_state(True, read.cap, False) == km.STATE_INVALID


def test_delivered_state_cap():
    assert km.delivered_state(True, km.CAP_NONE, False) == km.STATE_EXCLUSIVE
    assert km.delivered_state(False, km.CAP_NONE, False) == km.STATE_SHARED
    assert km.delivered_state(True, km.CAP_SHARED, False) == km.STATE_SHARED
    assert km.delivered_state(True, km.CAP_NONE, True) == km.STATE_INVALID


# ----------------------------------------------------------------------------
# Bounds, throughput and registers
# ----------------------------------------------------------------------------

def test_snoop_bounds_of_spec_10_1():
    bounds = km.snoop_bounds(delay_ns=0.0)
    assert bounds["probe_ns"] == pytest.approx(5.694, abs=0.001)
    assert bounds["result_ns"] == pytest.approx(6.111, abs=0.001)
    bounds = km.snoop_bounds()
    assert round(bounds["probe_core_clocks"], 1) == 5.4
    assert round(bounds["result_fab_clocks"], 1) == 5.1
    assert km.bounds_met(bounds)


def test_bounds_fail_when_the_synchroniser_is_too_slow():
    assert not km.bounds_met(km.snoop_bounds(delay_ns=2.5))


def test_throughput_and_depth_of_spec_10_2():
    assert km.throughput_gbps() == pytest.approx(25.6)
    assert km.entry_lifetime() == 45
    assert km.depth_needed(km.entry_lifetime()) <= km.QUEUE_DEPTH_MIN
    assert km.lifetime_covered(km.QUEUE_DEPTH_MIN) == 48


def test_configuration_registers():
    registers = km.ConfigRegisters(queue_depth=24, agent=2)
    assert registers.packet(km.UC_READ, km.register_address(km.REG_ID)) == \
        (km.CODE_DONE, 0x4B42 << 48 | 2 << 8 | 24)
    assert registers.burst() == 4
    registers.packet(km.UC_WRITE, km.register_address(km.REG_CONTROL), 0)
    assert registers.burst() == 1
    address = km.register_address(km.REG_SCRATCH, lane=3)
    assert registers.packet(km.UC_WRITE, address, 0xBEEF) == (km.CODE_DONE, 0xBEEF << 48)
    assert registers.packet(km.UC_READ, km.register_address(8)) == (km.CODE_UNKNOWN, 0)
    registers.values[km.REG_RETRIES] = km.ALL_ONES_64
    registers.count(km.REG_RETRIES)
    assert registers.read(km.REG_RETRIES) == km.ALL_ONES_64
    assert km.in_window(address)
    assert not km.in_window(address & ~(1 << 45))
