Run 036: first layouts of release 2.2
=====================================

The RTL with the SRAM clock gates and the held words (commit c2b0355) went through the flow
four times, each to the routed layout (the flow takes about two minutes to GDS at 8
threads), changing only how the flow hangs each SRAM's clock gate after the tree. Before
routing, the power was estimated from the plan's budget with the bank activity monitor's
count on the new RTL: the macros are clocked in 12.09% of the bank cycles, 6.50 mW at their
clock pins, for an estimate of 91.8 mW, 86.2 pJ a sample.

Synthesis gives 58,583 cells (release 2.1: 55,876 from its RTL); scan swaps 17,273 flops;
placement reaches 56.3% with a worst setup slack of +41.8 ps at SS.

==========================================  ========  ========  =========  ==========  ======
Clock gate of each SRAM                     SS setup  FF hold   cells      hold cells  SRAM
                                            (ps)      (ps)                             offset
==========================================  ========  ========  =========  ==========  ======
A: ICGx4 on the branch net                  +9.3      +14.0     84,598     15,305      +52
B: ICGx8DC on the branch net                +6.5      +13.7     84,318     n/a         +62
C: ICGx4 one tree level above the branch    +10.9     +13.9     83,643     14,500      +27
release 2.1 (buffer on the branch net)      +19.9     +13.3     74,854     10,426      n/a
==========================================  ========  ========  =========  ==========  ======

(Figures of the flow's own extraction; the SRAM offset is the SRAM's clock arrival at FF
against its address registers', on bank 0.)

In A the gate took 62.6 ps at FF, where the buffer it replaced took about 25: from the
report of the hold path into ``u_bank0`` ::

   31.3  167.3 ^ clkbuf_leaf_30_clk/Y (BUFx12_ASAP7_75t_L)
   62.6  229.9 ^ u_tile_cache.gen_macro_gate[0].u_macro_gate.u_icg/GCLK (ICGx4_ASAP7_75t_L)
         232.3 ^ u_tile_cache.u_bank0.u_ram/clk (fakeram_256x64)

against 180.4 ps at the address register. B's larger gate loaded the branch net (78 fF, 42
ps slew) and took 68.9 ps, no faster. A search that moved each gate up the tree by the
arrivals before routing read the gate at about half its routed delay and left 13 of 16
gates in place. C takes every gate's clock from the net one buffer above the branch: the
SRAMs lie within 45.4 ps of the registers that drive their inputs at SS (34.0 at FF), and
the SRAM read cycle has +78.5 ps at SS (release 2.1: +73.6). C is the flow's setting.

The sign-off's power check on layout C (``--only power``) gave 91.96 mW, 86.3 pJ a sample,
with the macros' clock pins at 6.50 mW. Against release 2.1 the clock tree's buffers rose
from 5.64 to 6.46 mW and the reference bus from 6.83 to 7.38 mW.

The layout has 11.7% more cells than release 2.1. Synthesis adds 2,707 and the held words
1,000 flops; the rest is hold repair (+4,074) and the clock tree (1,454 buffers against
914). Global placement spread the request queue's entries over most of the die's width
(x from 72 to 260 um, against 184 to 267 um in release 2.1), and the tree builder then
clocks each of its 17 gates 145 to 162 ps after the root and reaches the gate's registers
180 to 204 ps later (release 2.1: 111 ps), which it balances with deeper branches
everywhere. Timing closes, and the power of these buffers counts in the 86.3 pJ, so the
floorplan stays release 2.0's; a region for the request queue was not tried.
