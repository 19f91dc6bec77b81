Run 048: release 4.0
====================

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit 1e01151 beside the
lock, with an empty build folder, in 63 min 32 s on 15 cores beside the 14 further DRC draws
of run 049 (two at a time). It rebuilt release 3.0's routed layout from dfb3668 and held its
DEF to the released one (76ae31f3...), built the wide-memory layout, whose DEF equals run
047's (9b17de3c...), and judged it at the release bars::

   SIGNOFF PASS parnaiba_erc_1250_w128: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check found all 17 figures equal to those of run 047, so every figure of run
047's record stands for the release. Every own check passed, among them::

   area: 5,670 hold cells, within the plan's 6,000
   unit_zones: PASS all 16 units inside their zones
   same_lef_pins: PASS outline 253.476 x 140.940 um and 1537 pins equal release 3.0's, shape by shape
   RESET AFTER SCAN PASS
   check_views: passed

The GDS of run 047, on which run 049 drew, holds the same layout as this run's
(``scripts/same_gds.py``: 291 cells).
