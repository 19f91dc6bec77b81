012 SRAM clock pins on their own branch buffers
===============================================

The tree builder would put the 16 SRAMs on a macro tree of their own, clocked well before the
registers that feed them. The clock stage therefore takes their clock pins off the net before the
tree is built. In run 010 each SRAM was then connected to the leaf net of its bank-side registers
(``bank_ce`` and ``bank_we``, the ungated registers that drive its inputs).

The clock tree check failed at SS and TT on that layout, and sign-off's clock check failed on the
clock pin slew at TT::

   clock_tree: SS core_clk insertion mean 275.4 ps, 260.6 to 347.2 ps, skew 86.5 ps, 16139 registers,
        clock pin slew up to 160.4 ps
   clock_tree: SS 71.8 ps from the mean at u_tile_cache.bank_ce[14]$_DFF_P_ (347.2 ps)
   clock_tree: FAIL SS core_clk port registers within 44.5 ps of the mean: worst 71.8 ps at
        u_tile_cache.bank_ce[14]$_DFF_P_, 11 of 2693 over
   fail slew/func/TT: 123.12 ps (at most 60), u_tile_cache.bank_ce[14]$_DFF_P_/CLK; 31 of 16225 pins over

Cause
-----

The SRAM's clock pin added its load to a leaf net that the tree had sized for about 20 flop pins. The
edge on that net slowed to 160 ps at SS, and the registers on it became the latest of the tree, 72 ps
after the mean, while the bound of the tree was 30 ps.

Fix
---

Each SRAM now gets a BUFx12 of its own beside its clock pin, driven from the net that feeds the leaf
buffer of its bank-side registers. The SRAM is clocked at the same depth as those registers, and
their leaf net keeps its own load.

================================  ================  ==================
Figure (extracted, own check)     SRAM on the leaf  SRAM on own buffer
================================  ================  ==================
Skew of core_clk, SS              86.5 ps           39.5 ps
Worst port register, SS           71.8 ps           25.7 ps
Clock pin slew, SS                160.4 ps          38.4 ps
Clock pin slew, TT                121.8 ps          27.8 ps
Insertion delay, mean SS / FF     275 / 165 ps      276 / 165 ps
Setup WNS SS, final               +19.7 ps          +19.3 ps
Hold WNS FF, final                +7.8 ps           +8.3 ps
================================  ================  ==================

The check passed at SS, FF and TT in both modes. In shift mode the timer does not pass the clock
through a gate whose test enable is held at 1, so the check there covers only the 2,712 registers
that no gate drives.
