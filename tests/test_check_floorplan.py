# ----------------------------------------------------------------------------
# test_check_floorplan.py
# Point-in-L test of the floorplan check
# ----------------------------------------------------------------------------

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))

import check_floorplan as cf  # noqa: E402

# The L of route-6: side 187.38 um, core margin 1.08 um
SIDE = 187.38
MARGIN = 1.08
HALF = SIDE / 2
CORE = [(MARGIN, MARGIN), (SIDE - MARGIN, MARGIN), (SIDE - MARGIN, HALF - MARGIN), (HALF - MARGIN, HALF - MARGIN),
        (HALF - MARGIN, SIDE - MARGIN), (MARGIN, SIDE - MARGIN)]


def test_cell_in_top_row_is_inside():
    # route-6's cell _121886_ ends at y = 186.3, the core's top edge, which
    # SIDE - MARGIN gives as 186.29999999999998
    for x, y in ((42.984, 186.03), (43.308, 186.03), (42.984, 186.3), (43.308, 186.3)):
        assert cf.inside(CORE, x, y)


def test_points_outside_the_l():
    assert not cf.inside(CORE, 43.0, 186.31)
    assert not cf.inside(CORE, 100.0, 100.0)
    assert not cf.inside(CORE, 0.5, 50.0)
    assert not cf.inside(CORE, 150.0, 93.0)


def test_points_inside_the_l():
    assert cf.inside(CORE, 50.0, 150.0)
    assert cf.inside(CORE, 150.0, 50.0)
    assert cf.inside(CORE, HALF - MARGIN, HALF - MARGIN)


def test_reset_sync_flops():
    # The eight synchroniser flops of route-18's final database, two of
    # them named after the nets they drive
    names = ["core_rst_sync$_DFF_P_", "fab_rst_sync$_DFF_P_", "u_core_reset_sync.assert_stage$_DFF_P_",
             "u_core_reset_sync.first_stage$_DFF_PN1_", "u_core_reset_sync.release_q$_DFF_PN1_",
             "u_fab_reset_sync.assert_stage$_DFF_P_", "u_fab_reset_sync.first_stage$_DFF_PN1_",
             "u_fab_reset_sync.release_q$_DFF_PN1_"]
    assert all(cf.RESET_SYNC_FLOP.search(name) for name in names)
    assert len(names) == cf.RESET_SYNC_FLOPS
    for name in ("fab_rst_sync_hold$_DFF_P_", "u_core_side.core_rst_sync_q", "u_fill_fifo.u_rd_gray_sync.first_stage[0]$_SDFF_PP0_"):
        assert not cf.RESET_SYNC_FLOP.search(name)
